// ------------------------------------------------------------------
// bfd_return.sv: in-order return by credits, return buffer and egress
// ------------------------------------------------------------------

module bfd_return
  import bfd_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       hold_n,
  input  logic                       test_mode,

  // Tags from dispatch
  input  logic                       tag_push,
  input  logic [1:0]                 tag_engine,
  output logic                       tag_full,

  // South return station
  input  logic                       beat_valid,
  input  logic                       beat_last,
  input  logic [DECISION_WIDTH-1:0]  beat_data,
  input  logic [3:0]                 engine_done,
  input  logic [3:0]                 engine_failed,

  // Credits toward the engines (south credit station)
  output logic [3:0]                 credit,

  // Egress port
  output logic                       out_valid,
  input  logic                       out_ready,
  output logic [DECISION_WIDTH-1:0]  out_data,
  output logic                       out_last
);

  // A credit decided in one cycle brings its beat into the egress
  // register twelve edges later, so twelve entries cover every beat in
  // flight and egress streams without a gap.
  localparam int         TAG_DEPTH      = 20;
  localparam int         REPORT_DEPTH   = 8;
  localparam int         RETURN_DEPTH   = 12;
  localparam logic [8:0] CORRECTED_LAST = 9'd128;
  localparam logic [8:0] FAILED_LAST    = 9'd288;

  // ----------------------------------------------------------------
  // Declarations
  // ----------------------------------------------------------------

  logic                                        tag_clk;
  logic [TAG_DEPTH-1:0][1:0]                   tag_q;
  logic [4:0]                                  tag_write_q;
  logic [4:0]                                  tag_read_q;
  logic [4:0]                                  tag_count_q;
  logic                                        tag_pop;

  logic [3:0]                                  report_ready;
  logic [3:0]                                  report_head_failed;

  logic [1:0]                                  head_engine;
  logic                                        head_valid;
  logic                                        head_failed;
  logic [8:0]                                  credits_issued_q;
  logic                                        issue;
  logic                                        final_credit;
  logic [3:0]                                  credit_q;
  logic [3:0]                                  reserved_q;

  logic [RETURN_DEPTH-1:0]                     buffer_clk;
  logic [RETURN_DEPTH-1:0][DECISION_WIDTH-1:0] buffer_data;
  logic [RETURN_DEPTH-1:0]                     buffer_last;
  logic [3:0]                                  buffer_write_q;
  logic [3:0]                                  buffer_read_q;
  logic [3:0]                                  buffer_count_q;
  logic                                        buffer_empty;
  logic                                        buffer_write;
  logic                                        buffer_take;
  logic [DECISION_WIDTH-1:0]                   buffer_head_data;
  logic                                        buffer_head_last;

  logic                                        egress_clk;
  logic                                        egress_free;
  logic                                        egress_load;
  logic                                        egress_pending;
  logic                                        egress_open;
  logic                                        egress_enable;

  logic                                        out_valid_q;
  logic [DECISION_WIDTH-1:0]                   out_data_q;
  logic                                        out_last_q;

  // ----------------------------------------------------------------
  // Tag FIFO
  // ----------------------------------------------------------------

  bfd_clock_gate u_tag_gate (
    .clk         (clk),
    .enable      (tag_push),
    .test_enable (test_mode),
    .gated_clk   (tag_clk)
  );

  always_ff @(posedge tag_clk) begin
    tag_q[tag_write_q] <= tag_engine;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_write_q <= '0;
      tag_read_q  <= '0;
      tag_count_q <= '0;
    end else begin
      tag_count_q <= tag_count_q + {4'd0, tag_push} - {4'd0, tag_pop};
      if (tag_push) begin
        tag_write_q <= (tag_write_q == 5'(TAG_DEPTH - 1)) ? 5'd0 : tag_write_q + 5'd1;
      end
      if (tag_pop) begin
        tag_read_q <= (tag_read_q == 5'(TAG_DEPTH - 1)) ? 5'd0 : tag_read_q + 5'd1;
      end
    end
  end

  assign tag_full    = tag_count_q == 5'(TAG_DEPTH);
  assign head_valid  = tag_count_q != 5'd0;
  assign head_engine = tag_q[tag_read_q];

  // ----------------------------------------------------------------
  // Finished reports per engine
  // ----------------------------------------------------------------

  for (genvar e = 0; e < 4; e++) begin : g_report
    logic [REPORT_DEPTH-1:0] failed_q;
    logic [2:0]              write_q;
    logic [2:0]              read_q;
    logic [3:0]              count_q;
    logic                    pop;

    assign pop = tag_pop & (head_engine == 2'(e));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        failed_q <= '0;
        write_q  <= '0;
        read_q   <= '0;
        count_q  <= '0;
      end else begin
        count_q <= count_q + {3'd0, engine_done[e]} - {3'd0, pop};
        if (engine_done[e]) begin
          failed_q[write_q] <= engine_failed[e];
          write_q           <= write_q + 3'd1;
        end
        if (pop) begin
          read_q <= read_q + 3'd1;
        end
      end
    end

    assign report_ready[e]       = count_q != 4'd0;
    assign report_head_failed[e] = failed_q[read_q];
  end

  assign head_failed = report_head_failed[head_engine];

  // ----------------------------------------------------------------
  // Credits
  // ----------------------------------------------------------------

  // Only the engine at the head of the tag FIFO gets credits, exactly
  // as many as its codeword has beats. The head moves on with the last
  // credit, so the next codeword's credits follow in the next cycle.
  // A credit needs a free buffer entry for every beat in flight, so
  // out_ready low never has to stop an engine.
  assign issue        = head_valid & report_ready[head_engine] & (reserved_q < 4'(RETURN_DEPTH));
  assign final_credit = head_failed ? (credits_issued_q == FAILED_LAST)
                                    : (credits_issued_q == CORRECTED_LAST);
  assign tag_pop      = issue & final_credit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits_issued_q <= '0;
      credit_q         <= '0;
      reserved_q       <= '0;
    end else begin
      if (issue) begin
        credits_issued_q <= final_credit ? 9'd0 : credits_issued_q + 9'd1;
      end
      for (int e = 0; e < 4; e++) begin
        credit_q[e] <= issue & (head_engine == 2'(e));
      end
      reserved_q <= reserved_q + {3'd0, issue} - {3'd0, egress_load};
    end
  end

  assign credit = credit_q;

  // ----------------------------------------------------------------
  // Return buffer
  // ----------------------------------------------------------------

  assign egress_free  = ~out_valid_q | out_ready;
  assign buffer_empty = buffer_count_q == 4'd0;
  assign buffer_take  = egress_free & ~buffer_empty;
  assign buffer_write = beat_valid & ~(egress_free & buffer_empty);
  assign egress_load  = egress_free & egress_pending;

  // out_ready reaches each clock gate's enable through one kit cell,
  // which synthesis cannot merge into deeper logic. Its budget counts
  // from the registers' clock arrival, while the gates are clocked
  // ahead of them.
  assign egress_pending = ~buffer_empty | beat_valid;
  assign egress_open    = (~out_valid_q & egress_pending) | ~rst_n;

  AO21x1_ASAP7_75t_L u_egress_enable (
    .A1 (out_ready),
    .A2 (egress_pending),
    .B  (egress_open),
    .Y  (egress_enable)
  );

  for (genvar i = 0; i < RETURN_DEPTH; i++) begin : g_buffer
    logic select;
    logic stall_write_n;
    logic fill_write_n;
    logic enable;

    // Written behind a stalled egress register, or behind older beats
    assign select        = beat_valid & (buffer_write_q == 4'(i));
    assign stall_write_n = ~(select & out_valid_q);
    assign fill_write_n  = ~(select & ~buffer_empty);

    OAI21x1_ASAP7_75t_L u_enable (
      .A1 (out_ready),
      .A2 (stall_write_n),
      .B  (fill_write_n),
      .Y  (enable)
    );

    bfd_clock_gate u_buffer_gate (
      .clk         (clk),
      .enable      (enable),
      .test_enable (test_mode),
      .gated_clk   (buffer_clk[i])
    );

    logic [DECISION_WIDTH-1:0] data_q;
    logic                      last_q;

    always_ff @(posedge buffer_clk[i]) begin
      data_q <= beat_data;
      last_q <= beat_last;
    end

    assign buffer_data[i] = data_q;
    assign buffer_last[i] = last_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_write_q <= '0;
      buffer_read_q  <= '0;
      buffer_count_q <= '0;
    end else begin
      buffer_count_q <= buffer_count_q + {3'd0, buffer_write} - {3'd0, buffer_take};
      if (buffer_write) begin
        buffer_write_q <= (buffer_write_q == 4'(RETURN_DEPTH - 1)) ? 4'd0 : buffer_write_q + 4'd1;
      end
      if (buffer_take) begin
        buffer_read_q <= (buffer_read_q == 4'(RETURN_DEPTH - 1)) ? 4'd0 : buffer_read_q + 4'd1;
      end
    end
  end

  assign buffer_head_data = buffer_data[buffer_read_q];
  assign buffer_head_last = buffer_last[buffer_read_q];

  // ----------------------------------------------------------------
  // Egress register
  // ----------------------------------------------------------------

  bfd_clock_gate u_egress_gate (
    .clk         (clk),
    .enable      (egress_enable),
    .test_enable (test_mode),
    .gated_clk   (egress_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n || !hold_n) begin
      out_valid_q <= 1'b0;
    end else if (egress_free) begin
      out_valid_q <= ~buffer_empty | beat_valid;
    end
  end

  always_ff @(posedge egress_clk) begin
    out_data_q <= buffer_empty ? beat_data : buffer_head_data;
  end

  always_ff @(posedge egress_clk) begin
    if (!rst_n) begin
      out_last_q <= 1'b0;
    end else begin
      out_last_q <= buffer_empty ? beat_last : buffer_head_last;
    end
  end

  assign out_valid = out_valid_q;
  assign out_data  = out_data_q;
  assign out_last  = out_last_q;

endmodule

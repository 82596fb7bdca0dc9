// ------------------------------------------------------------------
// bfd_egress_pipeline.sv: credit-driven return of codeword beats
// ------------------------------------------------------------------

module bfd_egress_pipeline
  import bfd_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      port_rst_n,

  // Credit pin
  input  logic                      ret_credit,

  // Oldest codeword held
  input  logic                      head_ready,
  input  logic                      head_failed,
  input  logic                      head_channel_slot,
  input  logic                      head_decision_slot,
  input  logic                      head_decision_half,
  input  logic [2:0]                head_entry,
  output logic                      egress_end,
  output logic                      egress_early,

  // Status word of an entry
  output logic [2:0]                status_entry,
  input  logic [STATUS_WIDTH-1:0]   status_word,

  // Memory read
  output logic                      read,
  output logic                      read_channel,
  output logic                      read_slot,
  output logic [COLUMN_WIDTH-1:0]   read_address,
  input  logic [CHANNEL_WIDTH-1:0]  channel_data  [2],
  input  logic [DECISION_WIDTH-1:0] decision_data [4],

  // Return pins
  output logic                      ret_valid,
  output logic                      ret_last,
  output logic [DECISION_WIDTH-1:0] ret_data,

  output logic                      active
);

  // Assertions arm once the reset has acted (bfd_check_arm)
  logic checks_armed;

  bfd_check_arm u_check_arm (
    .clk   (clk),
    .rst_n (rst_n),
    .armed (checks_armed)
  );

  localparam int BEAT_WIDTH     = 9;
  localparam int CORRECTED_LAST = 128;
  localparam int FAILED_LAST    = 288;
  localparam int EARLY_BEATS    = 48;

  logic                      credit_q;
  logic [BEAT_WIDTH-1:0]     beat_q;
  logic                      last_beat;
  logic                      from_channel;

  logic                      read_q;
  logic                      read_channel_q;
  logic                      read_slot_q;
  logic [COLUMN_WIDTH-1:0]   read_address_q;
  logic                      read_half_q;
  logic                      read_last_q;
  logic [2:0]                read_entry_q;

  logic                      fetch_q;
  logic [8:0]                fetch_select_q;
  logic                      fetch_last_q;
  logic [2:0]                fetch_entry_q;
  logic [3:0]                source;

  logic                      data_valid_q;
  logic                      data_last_q;
  logic [DECISION_WIDTH-1:0] data_q;
  logic [DECISION_WIDTH-1:0] sources [9];
  logic [DECISION_WIDTH-1:0] selected;

  // The return latency is fixed at four edges from the credit pin:
  //   e    credit register
  //   e+1  read address register, drives the macro pins
  //   e+2  macro samples the address, data out 240 ps later
  //   e+3  data register after an AND-OR select of the macro outputs
  //   e+4  output register at the pins
  // The macro output is registered close to the macros, so that its
  // clock-to-output and the select share a cycle with nothing else.

  // ----------------------------------------------------------------
  // Credit register and beat count
  // ----------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      credit_q <= 1'b0;
    end else begin
      credit_q <= ret_credit;
    end
  end

  assign last_beat  = head_failed ? beat_q == BEAT_WIDTH'(FAILED_LAST)
                                  : beat_q == BEAT_WIDTH'(CORRECTED_LAST);
  assign egress_end = credit_q && last_beat;

  // A codeword behind the head can reach the head no sooner than
  // EARLY_BEATS cycles from now
  assign egress_early = beat_q < BEAT_WIDTH'(EARLY_BEATS);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_q <= '0;
    end else if (credit_q) begin
      beat_q <= last_beat ? '0 : beat_q + 1'b1;
    end
  end

  // ----------------------------------------------------------------
  // Read address register
  // ----------------------------------------------------------------

  // Failed: hard then reliability half of each channel word.
  // Corrected: one decision column per beat from the codeword's half
  // of its decision slot. Both end with the entry's status word.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_q <= 1'b0;
    end else begin
      read_q <= credit_q;
    end
  end

  assign from_channel = head_failed && !last_beat;

  always_ff @(posedge clk) begin
    if (credit_q) begin
      read_channel_q <= from_channel;
      read_slot_q    <= from_channel ? head_channel_slot : head_decision_slot;
      read_half_q    <= head_failed && beat_q[0];
      read_last_q    <= last_beat;
      read_entry_q   <= head_entry;
      if (head_failed) begin
        read_address_q <= beat_q[BEAT_WIDTH-1:1];
      end else begin
        read_address_q <= {head_decision_half, beat_q[COLUMN_WIDTH-2:0]};
      end
    end
  end

  assign read         = read_q && !read_last_q;
  assign read_channel = read_channel_q;
  assign read_slot    = read_slot_q;
  assign read_address = read_address_q;

  // ----------------------------------------------------------------
  // Macro stage
  // ----------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_q <= 1'b0;
    end else begin
      fetch_q <= read_q;
    end
  end

  // Sources 0 to 3 are the channel halves (slot, half), 4 to 7 the
  // decision memories (slot, parity) and 8 the status word
  always_comb begin
    if (read_last_q) begin
      source = 4'd8;
    end else if (read_channel_q) begin
      source = {2'b00, read_slot_q, read_half_q};
    end else begin
      source = {2'b01, read_slot_q, read_address_q[0]};
    end
  end

  always_ff @(posedge clk) begin
    if (read_q) begin
      fetch_select_q <= 9'(1) << source;
      fetch_last_q   <= read_last_q;
      fetch_entry_q  <= read_entry_q;
    end
  end

  assign status_entry = fetch_entry_q;

  // ----------------------------------------------------------------
  // Data register
  // ----------------------------------------------------------------

  for (genvar slot = 0; slot < 2; slot++) begin : g_sources
    assign sources[2 * slot]     = channel_data[slot][DECISION_WIDTH-1:0];
    assign sources[2 * slot + 1] = channel_data[slot][CHANNEL_WIDTH-1:DECISION_WIDTH];
    assign sources[4 + 2 * slot]     = decision_data[2 * slot];
    assign sources[4 + 2 * slot + 1] = decision_data[2 * slot + 1];
  end

  assign sources[8] = status_word;

  always_comb begin
    selected = '0;
    for (int index = 0; index < 9; index++) begin
      selected |= sources[index] & {DECISION_WIDTH{fetch_select_q[index]}};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_valid_q <= 1'b0;
    end else begin
      data_valid_q <= fetch_q;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_q) begin
      data_q      <= selected;
      data_last_q <= fetch_last_q;
    end
  end

  // ----------------------------------------------------------------
  // Output registers
  // ----------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      ret_valid <= 1'b0;
      ret_last  <= 1'b0;
    end else begin
      ret_valid <= data_valid_q;
      ret_last  <= data_valid_q && data_last_q;
    end
  end

  always_ff @(posedge clk) begin
    if (data_valid_q) begin
      ret_data <= data_q;
    end
  end

  assign active = credit_q
               || read_q
               || fetch_q
               || data_valid_q
               || ret_valid;

  // ----------------------------------------------------------------
  // Assertions
  // ----------------------------------------------------------------

  // A credit is granted only for a codeword whose decode has ended
  assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    !credit_q || head_ready);

endmodule

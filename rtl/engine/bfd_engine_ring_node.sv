// ------------------------------------------------------------------
// bfd_engine_ring_node.sv: engine register ring node and status copies
// ------------------------------------------------------------------

module bfd_engine_ring_node (
  input  logic        ring_clk,
  input  logic        ring_rst_n,

  // Ring
  input  logic [7:0]  ring_in,
  input  logic        ring_in_valid,
  output logic [7:0]  ring_out,
  output logic        ring_out_valid,

  // Core domain
  input  logic        core_rst_n,
  input  logic        copy_request,
  input  logic [31:0] copy_codewords,
  input  logic [31:0] copy_failed,
  input  logic [31:0] copy_iterations,
  input  logic [31:0] copy_rollbacks,
  output logic        copy_acknowledge
);

  localparam logic [31:0] ENGINE_ID        = 32'h4246_4445;

  localparam logic [2:0]  COMMAND_BYTE     = 3'd0;
  localparam logic [2:0]  ADDRESS_BYTE     = 3'd1;
  localparam logic [2:0]  RESPONSE_BYTE    = 3'd6;

  localparam logic [7:0]  ADDRESS_LAST     = 8'h04;

  localparam logic [1:0]  RESPONSE_DONE    = 2'h1;
  localparam logic [1:0]  RESPONSE_REFUSED = 2'h2;
  localparam logic [1:0]  RESPONSE_BAD     = 2'h3;

  logic        core_ready;
  logic        request_sync;
  logic        acknowledge_q;

  logic [31:0] codewords_q;
  logic [31:0] failed_q;
  logic [31:0] iterations_q;
  logic [31:0] rollbacks_q;

  logic [2:0]  position_q;
  logic        taken_q;
  logic        write_q;
  logic [1:0]  response_q;
  logic [31:0] read_q;

  logic [2:0]  hop;
  logic [7:0]  node_byte;
  logic        replace;
  logic        refused;
  logic        bad;
  logic [31:0] register_value;

  // ----------------------------------------------------------------
  // Status copies
  // ----------------------------------------------------------------

  bfd_sync u_core_ready_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (core_rst_n),
    .q     (core_ready)
  );

  bfd_sync u_request_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (copy_request),
    .q     (request_sync)
  );

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      acknowledge_q <= 1'b0;
    end else begin
      acknowledge_q <= request_sync;
    end
  end

  assign copy_acknowledge = acknowledge_q;

  // Copies read zero while the core is in reset, as its counters do
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n || !core_ready) begin
      codewords_q  <= '0;
      failed_q     <= '0;
      iterations_q <= '0;
      rollbacks_q  <= '0;
    end else if (request_sync && !acknowledge_q) begin
      codewords_q  <= copy_codewords;
      failed_q     <= copy_failed;
      iterations_q <= copy_iterations;
      rollbacks_q  <= copy_rollbacks;
    end
  end

  // ----------------------------------------------------------------
  // Access decision at the address byte
  // ----------------------------------------------------------------

  always_comb begin
    case (ring_in)
      8'h00:   register_value = ENGINE_ID;
      8'h01:   register_value = codewords_q;
      8'h02:   register_value = failed_q;
      8'h03:   register_value = iterations_q;
      8'h04:   register_value = rollbacks_q;
      default: register_value = '0;
    endcase
  end

  assign refused = !core_ready && ring_in != 8'h00;
  assign bad     = write_q || ring_in > ADDRESS_LAST;
  assign hop     = ring_in[6:4];

  // ----------------------------------------------------------------
  // Node register
  // ----------------------------------------------------------------

  // A frame cut short leaves the node at once, and framing restarts
  // with the next valid byte. Every register here is read-only, so a
  // cut frame has nothing to undo.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      position_q <= COMMAND_BYTE;
    end else if (!ring_in_valid || position_q == RESPONSE_BYTE) begin
      position_q <= COMMAND_BYTE;
    end else begin
      position_q <= position_q + 1'b1;
    end
  end

  // Frame state, always written before it is used
  always_ff @(posedge ring_clk) begin
    if (ring_in_valid && position_q == COMMAND_BYTE) begin
      taken_q <= hop == 3'd0;
      write_q <= ring_in[7];
    end
    if (ring_in_valid && position_q == ADDRESS_BYTE) begin
      response_q <= bad     ? RESPONSE_BAD
                  : refused ? RESPONSE_REFUSED
                  :           RESPONSE_DONE;
      read_q     <= refused || bad ? '0 : register_value;
    end
  end

  always_comb begin
    case (position_q)
      COMMAND_BYTE:  node_byte = {ring_in[7], hop - 1'b1, ring_in[3:0]};
      3'd2:          node_byte = read_q[7:0];
      3'd3:          node_byte = read_q[15:8];
      3'd4:          node_byte = read_q[23:16];
      3'd5:          node_byte = read_q[31:24];
      RESPONSE_BYTE: node_byte = {6'b0, response_q};
      default:       node_byte = ring_in;
    endcase
  end

  // The hop count changes in every frame, the data and response bytes
  // only in a read that this node took
  assign replace = ring_in_valid
                && (position_q == COMMAND_BYTE
                 || (taken_q && position_q == RESPONSE_BYTE)
                 || (taken_q && !write_q && position_q != ADDRESS_BYTE));

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_out       <= '0;
      ring_out_valid <= 1'b0;
    end else begin
      ring_out       <= replace ? node_byte : ring_in;
      ring_out_valid <= ring_in_valid;
    end
  end

endmodule

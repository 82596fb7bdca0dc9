// ------------------------------------------------------------------
// bfd_statistics.sv: block counters and their snapshot for the ring
// ------------------------------------------------------------------

module bfd_statistics
  import bfd_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      test_mode,

  // Events
  input  logic                      codeword_started,
  input  logic                      framing_error,
  input  logic                      status_sent,
  input  logic [STATUS_WIDTH-1:0]   status_beat,

  // Snapshot handshake with the ring domain
  input  logic                      snapshot_request,
  output logic                      snapshot_acknowledge,
  output logic [6:0][31:0]          snapshot
);

  localparam int CODEWORDS_IN     = 0;
  localparam int CODEWORDS_OUT    = 1;
  localparam int CODEWORDS_FAILED = 2;
  localparam int ITERATIONS       = 3;
  localparam int ROLLBACKS        = 4;
  localparam int UNDONE_COLUMNS   = 5;
  localparam int FRAMING_ERRORS   = 6;

  logic                       capture_clk;
  logic                       counter_clk;
  logic                       snapshot_clk;
  logic                       event_now;
  logic                       event_held;

  logic                       started_q;
  logic                       framing_q;
  logic                       sent_q;
  logic                       failed_q;
  logic [ITERATION_WIDTH-1:0] iterations_q;
  logic [ROLLBACK_WIDTH-1:0]  rollbacks_q;
  logic [UNDONE_WIDTH-1:0]    undone_q;

  logic [6:0][31:0]           counter_q;
  logic [6:0][31:0]           snapshot_q;
  logic                       request_sync;
  logic                       acknowledge_q;
  logic                       snapshot_load;

  // ----------------------------------------------------------------
  // Event capture
  // ----------------------------------------------------------------

  assign event_now  = codeword_started | framing_error | status_sent;
  assign event_held = started_q | framing_q | sent_q;

  bfd_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (event_now | event_held | ~rst_n),
    .test_enable (test_mode),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    if (!rst_n) begin
      started_q    <= 1'b0;
      framing_q    <= 1'b0;
      sent_q       <= 1'b0;
      failed_q     <= 1'b0;
      iterations_q <= '0;
      rollbacks_q  <= '0;
      undone_q     <= '0;
    end else begin
      started_q    <= codeword_started;
      framing_q    <= framing_error;
      sent_q       <= status_sent;
      failed_q     <= status_sent & ~status_beat[STATUS_RESULT_BIT];
      iterations_q <= status_sent ? status_beat[STATUS_ITERATIONS_LSB +: ITERATION_WIDTH] : '0;
      rollbacks_q  <= status_sent ? status_beat[STATUS_ROLLBACKS_LSB +: ROLLBACK_WIDTH] : '0;
      undone_q     <= status_sent ? status_beat[STATUS_UNDONE_LSB +: UNDONE_WIDTH] : '0;
    end
  end

  // ----------------------------------------------------------------
  // Counters
  // ----------------------------------------------------------------

  bfd_clock_gate u_counter_gate (
    .clk         (clk),
    .enable      (event_held | ~rst_n),
    .test_enable (test_mode),
    .gated_clk   (counter_clk)
  );

  always_ff @(posedge counter_clk) begin
    if (!rst_n) begin
      counter_q <= '0;
    end else begin
      counter_q[CODEWORDS_IN]     <= counter_q[CODEWORDS_IN] + 32'(started_q);
      counter_q[CODEWORDS_OUT]    <= counter_q[CODEWORDS_OUT] + 32'(sent_q);
      counter_q[CODEWORDS_FAILED] <= counter_q[CODEWORDS_FAILED] + 32'(failed_q);
      counter_q[ITERATIONS]       <= counter_q[ITERATIONS] + 32'(iterations_q);
      counter_q[ROLLBACKS]        <= counter_q[ROLLBACKS] + 32'(rollbacks_q);
      counter_q[UNDONE_COLUMNS]   <= counter_q[UNDONE_COLUMNS] + 32'(undone_q);
      counter_q[FRAMING_ERRORS]   <= counter_q[FRAMING_ERRORS] + 32'(framing_q);
    end
  end

  // ----------------------------------------------------------------
  // Snapshot handshake
  // ----------------------------------------------------------------

  // Four-phase: the snapshot is taken as the request rises and stays
  // put until the ring side has dropped and raised it again, so the
  // ring side may copy it whenever it sees the acknowledge high.
  bfd_sync u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (snapshot_request),
    .q     (request_sync)
  );

  assign snapshot_load = rst_n & request_sync & ~acknowledge_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acknowledge_q <= 1'b0;
    end else begin
      acknowledge_q <= request_sync;
    end
  end

  bfd_clock_gate u_snapshot_gate (
    .clk         (clk),
    .enable      (snapshot_load),
    .test_enable (test_mode),
    .gated_clk   (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    snapshot_q <= counter_q;
  end

  assign snapshot_acknowledge = acknowledge_q;
  assign snapshot             = snapshot_q;

endmodule

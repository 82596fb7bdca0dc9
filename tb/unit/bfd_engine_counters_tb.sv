// ------------------------------------------------------------------
// bfd_engine_counters_tb.sv: engine counters and their ring copy
// ------------------------------------------------------------------

`timescale 1ns / 1ps

module bfd_engine_counters_tb;

  import bfd_pkg::*;

  // ----------------------------------------------------------------
  // Settings
  // ----------------------------------------------------------------

  // The iteration sum passes bit 23 and the failed count bit 19, so
  // every counter bit up to there is seen set and carried.
  localparam longint ITERATION_GOAL   = 64'd1 << 24;
  localparam int     RESET_CYCLES     = 4;
  localparam int     QUIET_CYCLES     = 200;
  // A liveness bound of the bench, about four times the longest handshake
  // that its own acknowledge delays allow
  localparam int     COPY_LATENCY     = 128;
  localparam int     ACKNOWLEDGE_MOST = 12;
  localparam int     END_HISTORY      = 1024;
  localparam int     ERROR_LIMIT      = 10;
  localparam longint CYCLE_LIMIT      = 64'd4_000_000;

  // ----------------------------------------------------------------
  // Design
  // ----------------------------------------------------------------

  logic                       clk = 1'b0;
  logic                       rst_n;
  logic                       codeword_end;
  logic                       codeword_failed;
  logic [ITERATION_WIDTH-1:0] codeword_iterations;
  logic [ROLLBACK_WIDTH-1:0]  codeword_rollbacks;
  logic                       copy_acknowledge;
  logic                       copy_request;
  logic [31:0]                copy_codewords;
  logic [31:0]                copy_failed;
  logic [31:0]                copy_iterations;
  logic [31:0]                copy_rollbacks;
  logic                       active;

  bfd_engine_counters dut (
    .clk                 (clk),
    .rst_n               (rst_n),
    .codeword_end        (codeword_end),
    .codeword_failed     (codeword_failed),
    .codeword_iterations (codeword_iterations),
    .codeword_rollbacks  (codeword_rollbacks),
    .copy_acknowledge    (copy_acknowledge),
    .copy_request        (copy_request),
    .copy_codewords      (copy_codewords),
    .copy_failed         (copy_failed),
    .copy_iterations     (copy_iterations),
    .copy_rollbacks      (copy_rollbacks),
    .active              (active)
  );

  always #0.5 clk = !clk;

  // ----------------------------------------------------------------
  // Model
  // ----------------------------------------------------------------

  typedef struct packed {
    logic [31:0] codewords;
    logic [31:0] failed;
    logic [31:0] iterations;
    logic [31:0] rollbacks;
  } counts_t;

  counts_t counts;
  counts_t counts_before;
  counts_t held;
  counts_t sampled;
  longint  iteration_sum;
  longint  failed_sum;
  longint  cycle;
  longint  copies;
  longint  samples;
  longint  end_cycle [END_HISTORY];
  logic    copied;
  logic    request_seen;
  int      acknowledge_wait;
  int      errors;

  function automatic counts_t copy_outputs();
    return '{copy_codewords, copy_failed, copy_iterations, copy_rollbacks};
  endfunction

  function automatic string show(counts_t value);
    return $sformatf("codewords %0d failed %0d iterations %0d rollbacks %0d",
                     value.codewords, value.failed, value.iterations, value.rollbacks);
  endfunction

  task automatic error(string reason);
    errors++;
    if (errors <= ERROR_LIMIT)
      $display("UNIT ERROR bfd_engine_counters cycle %0d: %s", cycle, reason);
  endtask

  // ----------------------------------------------------------------
  // Checks after each edge
  // ----------------------------------------------------------------

  // The copy is loaded on the edge at which copy_request rises, from
  // the counts before that edge, and holds until the next such edge.
  task automatic check_copy();
    if (copy_request && !request_seen) begin
      copies++;
      if (copy_outputs() !== counts_before)
        error($sformatf("copy %0d holds %s, expected %s", copies, show(copy_outputs()), show(counts_before)));
      held   = copy_outputs();
      copied = 1'b1;
    end else if (copied && copy_outputs() !== held) begin
      error($sformatf("copy changed between copies, from %s to %s", show(held), show(copy_outputs())));
      held = copy_outputs();
    end
    request_seen = copy_request;

    if (copy_request !== 1'b0 && copy_request !== 1'b1)
      error("copy_request unknown");
    if (copy_request && !active)
      error("active low during a copy request");
    if (counts.codewords != held.codewords || !copied) begin
      if (!active)
        error("active low with a codeword end not yet copied");
      if (cycle - end_cycle[held.codewords % END_HISTORY] > COPY_LATENCY)
        error($sformatf("codeword end %0d not copied after %0d cycles", held.codewords, COPY_LATENCY));
    end
  endtask

  // Ring side: the request is seen after a random delay, the copy is
  // sampled there and acknowledged, and the acknowledge falls the same
  // way after the request falls.
  task automatic ring_side();
    if (acknowledge_wait > 0) begin
      acknowledge_wait--;
    end else if (copy_request && !copy_acknowledge) begin
      samples++;
      sampled = copy_outputs();
      if (sampled !== held)
        error($sformatf("ring sampled %s, copy was %s", show(sampled), show(held)));
      copy_acknowledge = 1'b1;
      acknowledge_wait = $urandom_range(ACKNOWLEDGE_MOST, 1);
    end else if (!copy_request && copy_acknowledge) begin
      copy_acknowledge = 1'b0;
      acknowledge_wait = $urandom_range(ACKNOWLEDGE_MOST, 1);
    end
  endtask

  // ----------------------------------------------------------------
  // Stimulus, one codeword end per call
  // ----------------------------------------------------------------

  task automatic drive(logic finish, logic failed, int iterations, int rollbacks);
    counts_before = counts;
    codeword_end        = finish;
    codeword_failed     = failed;
    codeword_iterations = ITERATION_WIDTH'(iterations);
    codeword_rollbacks  = ROLLBACK_WIDTH'(rollbacks);
    if (finish) begin
      end_cycle[counts.codewords % END_HISTORY] = cycle + 1;
      counts.codewords  += 1;
      counts.failed     += 32'(failed);
      counts.iterations += 32'(iterations);
      counts.rollbacks  += 32'(rollbacks);
      iteration_sum += iterations;
      failed_sum    += failed;
    end

    @(posedge clk);
    cycle++;
    #0.25;
    check_copy();
    ring_side();
    if (cycle > CYCLE_LIMIT) begin
      error("cycle limit reached");
      finish_run();
    end
  endtask

  task automatic idle(int cycles);
    repeat (cycles) drive(1'b0, 1'b0, 0, 0);
  endtask

  task automatic finish_run();
    if (copies == 0 || samples == 0)
      error("no copy was made");
    if (errors > 0)
      $display("UNIT FAIL bfd_engine_counters %0d errors", errors);
    else
      $display("UNIT PASS bfd_engine_counters %0d cycles %0d codewords %0d failed %0d iterations %0d copies",
               cycle, counts.codewords, failed_sum, iteration_sum, copies);
    $finish;
  endtask

  // ----------------------------------------------------------------
  // Run
  // ----------------------------------------------------------------

  initial begin
    int seed;
    int burst;

    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    counts           = '0;
    held             = '0;
    copied           = 1'b0;
    request_seen     = 1'b0;
    copy_acknowledge = 1'b0;
    acknowledge_wait = 0;
    iteration_sum    = 0;
    failed_sum       = 0;
    cycle            = 0;
    copies           = 0;
    samples          = 0;
    errors           = 0;
    foreach (end_cycle[index])
      end_cycle[index] = 0;

    // Reset
    rst_n = 1'b0;
    codeword_end = 1'b0;
    codeword_failed = 1'b0;
    codeword_iterations = '0;
    codeword_rollbacks = '0;
    repeat (RESET_CYCLES) @(posedge clk);
    #0.25;
    rst_n = 1'b1;

    // A lone codeword end, copied and then quiet
    drive(1'b1, 1'b1, 3, 1);
    idle(QUIET_CYCLES);
    if (copy_outputs() !== counts || active)
      error($sformatf("after a quiet time the copy holds %s with active %b, expected %s",
                      show(copy_outputs()), active, show(counts)));

    // Bursts of codeword ends, mostly long decodes, with gaps between
    while (iteration_sum < ITERATION_GOAL) begin
      burst = $urandom_range(400, 1);
      repeat (burst)
        drive($urandom_range(7, 0) != 0, $urandom_range(1, 0), $urandom_range(15, 8), $urandom_range(2, 0));
      if ($urandom_range(3, 0) == 0)
        idle($urandom_range(80, 1));
    end

    // Drain: the last copy carries every codeword end
    idle(QUIET_CYCLES);
    if (copy_outputs() !== counts || active)
      error($sformatf("at the end the copy holds %s with active %b, expected %s",
                      show(copy_outputs()), active, show(counts)));
    finish_run();
  end

endmodule

// ------------------------------------------------------------------
// bfd_engine_ring_node_tb.sv: ring node counter copy load
// ------------------------------------------------------------------

// The four copy registers are read by hierarchical reference, because
// a node decides one read in seven ring edges and its ports cannot show
// all four copies at every load. The ring reads below check one
// register per copy at the ports as well.

`timescale 1ns / 1ps

module bfd_engine_ring_node_tb;

  // ----------------------------------------------------------------
  // Settings
  // ----------------------------------------------------------------

  localparam int         COPIES         = 400;
  localparam int         RESET_EDGES    = 8;
  localparam int         CORE_SEES_MOST = 8;
  localparam int         GAP_MOST       = 40;
  localparam int         ERROR_LIMIT    = 10;
  localparam longint     EDGE_LIMIT     = 100_000;

  localparam logic [7:0] READ_HOP_0     = 8'h00;
  localparam logic [7:0] DONE           = 8'h01;

  // ----------------------------------------------------------------
  // Design
  // ----------------------------------------------------------------

  logic             clk      = 1'b0;
  logic             ring_clk = 1'b0;
  logic             ring_rst_n;
  logic             core_rst_n;
  logic [7:0]       ring_in;
  logic             ring_in_valid;
  logic [7:0]       ring_out;
  logic             ring_out_valid;
  logic             copy_request;
  logic [3:0][31:0] copy_core;
  logic             copy_acknowledge;

  bfd_engine_ring_node dut (
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_rst_n),
    .ring_in          (ring_in),
    .ring_in_valid    (ring_in_valid),
    .ring_out         (ring_out),
    .ring_out_valid   (ring_out_valid),
    .core_rst_n       (core_rst_n),
    .copy_request     (copy_request),
    .copy_codewords   (copy_core[0]),
    .copy_failed      (copy_core[1]),
    .copy_iterations  (copy_core[2]),
    .copy_rollbacks   (copy_core[3]),
    .copy_acknowledge (copy_acknowledge)
  );

  // Ring edges fall 0.3 ns before clk edges, so the request pin
  // never changes at a ring edge and the synchronizer's count is exact
  always #0.5 clk = !clk;

  initial begin
    #0.2;
    forever #4 ring_clk = !ring_clk;
  end

  // ----------------------------------------------------------------
  // Model
  // ----------------------------------------------------------------

  string            names [4] = '{"CODEWORDS", "FAILED", "ITERATIONS", "ROLLBACKS"};

  logic [3:0][31:0] copy_model;
  logic [3:0][31:0] before_edge;
  logic [3:0][31:0] after_edge;
  logic             acknowledge_model;
  longint           ring_edge;
  longint           load_edge;
  int               high_run;
  int               low_run;
  int               copies;
  int               loads;
  int               reads;
  int               errors;
  logic             armed;
  logic             core_finished;

  // Frame of one read, its decision edge and the bytes seen at ring_out
  logic [7:0]       frame [7];
  logic [7:0]       answer [7];
  int               frame_register;
  longint           frame_command_edge;
  longint           frame_decision_edge;
  int               frame_position;
  logic [31:0]      frame_expected;

  function automatic logic [31:0] answer_data();
    return {answer[5], answer[4], answer[3], answer[2]};
  endfunction

  task automatic error(string reason);
    errors++;
    if (errors <= ERROR_LIMIT)
      $display("UNIT ERROR bfd_engine_ring_node ring edge %0d: %s", ring_edge, reason);
  endtask

  // ----------------------------------------------------------------
  // Core side of the copy handshake
  // ----------------------------------------------------------------

  // New values for all four counters on the clk edge of every request,
  // each different from the last copy, so that a load one edge late
  // shows as a stale value
  initial begin : core_side
    logic [31:0] value;

    core_finished = 1'b0;
    copy_request  = 1'b0;
    copy_core     = '0;
    wait (armed);

    for (int copy = 1; copy <= COPIES; copy++) begin
      repeat ($urandom_range(GAP_MOST, 0)) @(posedge clk);
      @(posedge clk);
      for (int index = 0; index < 4; index++) begin
        value = $urandom;
        if (value == copy_core[index])
          value = ~value;
        copy_core[index] <= value;
      end
      copy_request <= 1'b1;
      copies = copy;

      wait (copy_acknowledge === 1'b1);
      repeat ($urandom_range(CORE_SEES_MOST, 2)) @(posedge clk);
      copy_request <= 1'b0;

      wait (copy_acknowledge === 1'b0);
      repeat ($urandom_range(CORE_SEES_MOST, 2)) @(posedge clk);
      wait (reads == copy);
    end
    core_finished = 1'b1;
  end

  // ----------------------------------------------------------------
  // Ring side, checked after every ring edge
  // ----------------------------------------------------------------

  // The request passes a two-flop synchronizer, so the node loads all
  // four copies and raises the acknowledge on the third edge that
  // samples the request high. The acknowledge falls on the third edge
  // that samples it low.
  always @(posedge ring_clk) begin
    logic request_sampled;
    logic valid_sampled;
    logic loading;

    ring_edge++;
    request_sampled = copy_request;
    valid_sampled   = ring_in_valid;
    before_edge     = {dut.rollbacks_q, dut.iterations_q, dut.failed_q, dut.codewords_q};
    high_run = request_sampled ? high_run + 1 : 0;
    low_run  = request_sampled ? 0 : low_run + 1;
    loading  = armed && high_run == 3;

    // Read decision: the value as it stood before this edge
    if (frame_position == 1 && valid_sampled)
      frame_expected = copy_model[frame_register];

    if (loading) begin
      copy_model        = copy_core;
      acknowledge_model = 1'b1;
      load_edge         = ring_edge;
      loads++;
    end else if (low_run == 3) begin
      acknowledge_model = 1'b0;
    end

    #0.1;
    after_edge = {dut.rollbacks_q, dut.iterations_q, dut.failed_q, dut.codewords_q};

    if (armed) begin
      for (int index = 0; index < 4; index++) begin
        if (loading && after_edge[index] !== copy_model[index])
          error($sformatf("copy %0d: %s holds %h at the acknowledge edge, expected %h (was %h)",
                          loads, names[index], after_edge[index], copy_model[index], before_edge[index]));
        else if (!loading && after_edge[index] !== before_edge[index])
          error($sformatf("copy %0d: %s changed from %h to %h at acknowledge edge + %0d",
                          loads, names[index], before_edge[index], after_edge[index], ring_edge - load_edge));
      end
      if (copy_acknowledge !== acknowledge_model)
        error($sformatf("copy_acknowledge %b, expected %b (request sampled high %0d, low %0d edges in a row)",
                        copy_acknowledge, acknowledge_model, high_run, low_run));
    end

    // ring_out now holds the node's byte for the one sampled at this edge
    if (frame_position >= 0 && valid_sampled) begin
      answer[frame_position] = ring_out;
      frame_position++;
      if (frame_position == 7) begin
        check_read();
        frame_position = -1;
      end
    end

    drive_ring();

    if (ring_edge > EDGE_LIMIT) begin
      error("edge limit reached");
      finish_run();
    end
  end

  // One read per copy, of a register that rotates over the four, and
  // decided either at the acknowledge edge or at the one after it
  task automatic drive_ring();
    if (armed && high_run == 1) begin
      frame_register      = (copies - 1) % 4;
      frame_decision_edge = ring_edge + 2 + ((copies - 1) / 4) % 2;
      frame_command_edge  = frame_decision_edge - 1;
      frame[0] = READ_HOP_0;
      frame[1] = 8'(frame_register + 1);
      for (int index = 2; index < 7; index++)
        frame[index] = 8'h00;
    end

    if (frame_command_edge == ring_edge + 1)
      frame_position = 0;
    ring_in_valid = frame_position >= 0;
    ring_in       = frame_position >= 0 ? frame[frame_position] : 8'h00;
  endtask

  task automatic check_read();
    longint after_load;

    reads++;
    after_load = frame_decision_edge - load_edge;
    if (answer[6] !== DONE)
      error($sformatf("read of %s decided at acknowledge edge + %0d answered %h, expected %h",
                      names[frame_register], after_load, answer[6], DONE));
    else if (answer_data() !== frame_expected)
      error($sformatf("read of %s decided at acknowledge edge + %0d returned %h, expected %h",
                      names[frame_register], after_load, answer_data(), frame_expected));
  endtask

  task automatic finish_run();
    if (loads != COPIES || reads != COPIES)
      error($sformatf("%0d loads and %0d reads for %0d copies", loads, reads, COPIES));
    if (errors > 0)
      $display("UNIT FAIL bfd_engine_ring_node %0d errors", errors);
    else
      $display("UNIT PASS bfd_engine_ring_node %0d ring edges %0d copies %0d reads at and after the load",
               ring_edge, loads, reads);
    $finish;
  endtask

  // ----------------------------------------------------------------
  // Run
  // ----------------------------------------------------------------

  initial begin
    int seed;

    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    ring_edge           = 0;
    load_edge           = 0;
    high_run            = 0;
    low_run             = 0;
    copies              = 0;
    loads               = 0;
    reads               = 0;
    errors              = 0;
    armed               = 1'b0;
    copy_model          = '0;
    acknowledge_model   = 1'b0;
    frame_position      = -1;
    frame_command_edge  = -1;
    frame_decision_edge = -1;
    frame_register      = 0;
    frame_expected      = '0;
    ring_in             = 8'h00;
    ring_in_valid       = 1'b0;

    // Reset
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (RESET_EDGES) @(posedge ring_clk);
    #1;
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;

    // Copies read zero until the first load; the core reset has
    // passed the node's synchronizer after two edges
    repeat (4) @(posedge ring_clk);
    #1;
    armed = 1'b1;

    wait (core_finished);
    repeat (16) @(posedge ring_clk);
    #1;
    finish_run();
  end

endmodule

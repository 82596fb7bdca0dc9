// ------------------------------------------------------------------
// bfd_ring_master_tb.sv: configuration writes at a ring reset and while pending
// ------------------------------------------------------------------

// In a zero-delay simulation every flop sees the fall of the ring hold
// at once, so a spread of path delays is modelled. A second ring master
// gets the ring reset pin SPREAD later, and right after the write's
// decision edge the chosen flops of the first one are forced to the
// second one's values and released. Icarus keeps a released variable at
// its forced value until its next assignment, as IEEE 1800 specifies,
// which is why this bench does not run on Verilator.

`timescale 1ns / 1ps

module bfd_ring_master_tb;

  import bfd_pkg::*;

  // ----------------------------------------------------------------
  // Settings
  // ----------------------------------------------------------------

  localparam real         SPREAD         = 0.050;
  localparam int          FALLS          = 18;
  localparam int          PATTERNS       = 16;
  localparam int          RESET_CYCLES   = 10;
  localparam int          HOLD_CYCLES    = 12;
  localparam int          OPEN_EDGES     = 6;
  localparam int          ANSWER_EDGES   = 12;
  localparam int          ATTEMPTS       = 8;
  localparam int          ERROR_LIMIT    = 10;
  localparam real         TIME_LIMIT_NS  = 1_000_000.0;

  localparam real         RING_PERIOD    = 8.0;
  localparam real         CORE_PERIOD    = 1.0;
  localparam real         SLOW_PERIOD    = 16.0;
  localparam int          CORE_RESET     = 32;
  localparam int          BURST_FRAMES   = 3;

  localparam logic [7:0]  READ_HOP_0     = 8'h00;
  localparam logic [7:0]  WRITE_HOP_0    = 8'h80;
  localparam logic [7:0]  THRESHOLDS     = 8'h01;
  localparam logic [7:0]  WEIGHTS        = 8'h02;
  localparam logic [7:0]  MAX_ITERATIONS = 8'h03;
  localparam logic [7:0]  GENERATION     = 8'h04;
  localparam logic [7:0]  DONE           = 8'h01;
  localparam logic [7:0]  REFUSED        = 8'h02;
  localparam logic [7:0]  NO_ANSWER      = 8'hFF;

  localparam logic [31:0] OLD_VALUE      = 32'h1111_1111;
  localparam logic [31:0] NEW_VALUE      = 32'h3333_3333;
  localparam logic [31:0] PENDING_VALUE  = 32'h6655_4433;
  localparam logic [31:0] LATER_VALUE    = 32'h0000_0075;

  // Fall of ring_rst_n in ps from the decision edge D, never on an edge
  int fall_offsets [FALLS] = '{-12000, -4000, -1000, -200, -75, -55, -45, -35, -25,
                               -20, -15, -5, 5, 25, 75, 4000, 12000, 44000};

  // ----------------------------------------------------------------
  // Design
  // ----------------------------------------------------------------

  logic                             clk      = 1'b0;
  logic                             ring_clk = 1'b0;
  logic                             rst_n;
  logic                             ring_rst_n;
  logic                             late_ring_rst_n;
  logic [7:0]                       ring_in;
  logic                             ring_in_valid;

  logic                             core_south_rst_n;
  logic                             ring_hold_n;
  logic                             ring_top_rst_n;
  logic                             late_ring_hold_n;
  logic                             late_ring_top_rst_n;
  logic                             stage_late;
  logic                             node_rst_n;

  logic [7:0]                       node_out;
  logic                             node_out_valid;
  logic [7:0]                       ring_out;
  logic                             ring_out_valid;
  logic                             write_request;
  logic [1:0]                       write_select;
  logic [31:0]                      write_data;
  logic                             write_acknowledge;
  logic [CONFIG_GENERATION_BIT-1:0] config_value;
  logic                             config_generation;

  logic [7:0]                       late_node_out;
  logic                             late_node_out_valid;

  bfd_top_reset u_reset (
    .clk                (clk),
    .ring_clk           (ring_clk),
    .rst_n              (rst_n),
    .ring_rst_n         (ring_rst_n),
    .core_hold_n        (),
    .core_south_rst_n   (core_south_rst_n),
    .core_middle_rst_n  (),
    .core_engine_rst_n  (),
    .core_station_rst_n (),
    .ring_hold_n        (ring_hold_n),
    .ring_top_rst_n     (ring_top_rst_n),
    .ring_engine_rst_n  ()
  );

  bfd_top_reset u_late_reset (
    .clk                (clk),
    .ring_clk           (ring_clk),
    .rst_n              (rst_n),
    .ring_rst_n         (late_ring_rst_n),
    .core_hold_n        (),
    .core_south_rst_n   (),
    .core_middle_rst_n  (),
    .core_engine_rst_n  (),
    .core_station_rst_n (),
    .ring_hold_n        (late_ring_hold_n),
    .ring_top_rst_n     (late_ring_top_rst_n),
    .ring_engine_rst_n  ()
  );

  bfd_config u_config (
    .clk               (clk),
    .rst_n             (core_south_rst_n),
    .test_mode         (1'b0),
    .write_request     (write_request),
    .write_select      (write_select),
    .write_data        (write_data),
    .write_acknowledge (write_acknowledge),
    .config_value      (config_value),
    .config_generation (config_generation)
  );

  // Node 0 alone on the ring, its output fed back to the exit register.
  // Its reset stage is the late unit's where the pattern says so.
  assign node_rst_n = stage_late ? late_ring_top_rst_n : ring_top_rst_n;

  bfd_ring_master dut (
    .ring_clk             (ring_clk),
    .rst_n                (node_rst_n),
    .hold_n               (ring_hold_n),
    .ring_in              (ring_in),
    .ring_in_valid        (ring_in_valid),
    .node_out             (node_out),
    .node_out_valid       (node_out_valid),
    .chain_in             (node_out),
    .chain_in_valid       (node_out_valid),
    .ring_out             (ring_out),
    .ring_out_valid       (ring_out_valid),
    .core_ready           (core_south_rst_n),
    .write_request        (write_request),
    .write_select         (write_select),
    .write_data           (write_data),
    .write_acknowledge    (write_acknowledge),
    .config_value         (config_value),
    .config_generation    (config_generation),
    .snapshot_request     (),
    .snapshot_acknowledge (1'b0),
    .snapshot             ('0)
  );

  // Same inputs, hold seen SPREAD later, outputs unused
  bfd_ring_master late (
    .ring_clk             (ring_clk),
    .rst_n                (late_ring_top_rst_n),
    .hold_n               (late_ring_hold_n),
    .ring_in              (ring_in),
    .ring_in_valid        (ring_in_valid),
    .node_out             (late_node_out),
    .node_out_valid       (late_node_out_valid),
    .chain_in             (late_node_out),
    .chain_in_valid       (late_node_out_valid),
    .ring_out             (),
    .ring_out_valid       (),
    .core_ready           (core_south_rst_n),
    .write_request        (),
    .write_select         (),
    .write_data           (),
    .write_acknowledge    (write_acknowledge),
    .config_value         (config_value),
    .config_generation    (config_generation),
    .snapshot_request     (),
    .snapshot_acknowledge (1'b0),
    .snapshot             ('0)
  );

  // The pending write check slows the core clock below the ring clock
  real                              core_period = CORE_PERIOD;

  always #(core_period / 2.0) clk = !clk;

  initial begin
    #0.2;
    forever #(RING_PERIOD / 2.0) ring_clk = !ring_clk;
  end

  // ----------------------------------------------------------------
  // Host side of the ring
  // ----------------------------------------------------------------

  longint      ring_edge;
  longint      command_edge;
  longint      decision_edge;
  logic [7:0]  answer [BURST_FRAMES * 7];
  int          answer_count;
  int          answer_limit;
  int          errors;

  always @(posedge ring_clk) begin
    ring_edge++;
    if (ring_out_valid && answer_count < answer_limit) begin
      answer[answer_count] = ring_out;
      answer_count++;
    end
  end

  task error(string reason);
    errors++;
    if (errors <= ERROR_LIMIT)
      $display("UNIT ERROR bfd_ring_master %s", reason);
  endtask

  // One frame to node 0. The response is NO_ANSWER when the frame was
  // lost.
  task access(input logic [7:0] command, input logic [7:0] address, input logic [31:0] value,
              output logic [7:0] response, output logic [31:0] data);
    logic [7:0] frame [7];

    frame[0] = command;
    frame[1] = address;
    frame[2] = value[7:0];
    frame[3] = value[15:8];
    frame[4] = value[23:16];
    frame[5] = value[31:24];
    frame[6] = 8'h00;
    answer_limit = 7;
    answer_count = 0;

    for (int index = 0; index < 7; index++) begin
      @(negedge ring_clk);
      if (index == 0)
        command_edge = ring_edge + 1;
      ring_in_valid = 1'b1;
      ring_in       = frame[index];
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in       = 8'h00;

    for (int edges = 0; edges < ANSWER_EDGES && answer_count < 7; edges++)
      @(negedge ring_clk);
    response = (answer_count == 7) ? answer[6] : NO_ANSWER;
    data     = {answer[5], answer[4], answer[3], answer[2]};
  endtask

  // Repeated while node 0 refuses, as a host would
  task served(input logic [7:0] command, input logic [7:0] address, input logic [31:0] value,
              output logic [31:0] data, output logic done);
    logic [7:0] response;

    done = 1'b0;
    for (int attempt = 0; attempt < ATTEMPTS && !done; attempt++) begin
      access(command, address, value, response, data);
      done = response == DONE;
    end
  endtask

  // ----------------------------------------------------------------
  // Falls
  // ----------------------------------------------------------------

  string       label;
  int          applied;
  int          lost;
  int          request_splits;

  function string pattern_name(int pattern);
    string name;

    name = "";
    if (pattern[0])
      name = {name, " request_q"};
    if (pattern[1])
      name = {name, " request_select_q request_data_q"};
    if (pattern[2])
      name = {name, " copy_valid_q"};
    if (pattern[3])
      name = {name, " reset stage"};
    if (name == "")
      name = " none";
    return name;
  endfunction

  task reset_both(int cycles);
    ring_in_valid   = 1'b0;
    ring_in         = 8'h00;
    rst_n           = 1'b0;
    ring_rst_n      = 1'b0;
    late_ring_rst_n = 1'b0;
    repeat (cycles) @(posedge ring_clk);
    #2;
    rst_n           = 1'b1;
    ring_rst_n      = 1'b1;
    late_ring_rst_n = 1'b1;
    repeat (OPEN_EDGES) @(posedge ring_clk);
  endtask

  // ring_rst_n falls at D plus the offset, its late copy SPREAD after
  task cut_ring(int offset);
    wait (decision_edge >= 0 && ring_edge == decision_edge - 3);
    #(24.0 + offset / 1000.0);
    ring_rst_n = 1'b0;
    #(SPREAD);
    late_ring_rst_n = 1'b0;
    repeat (HOLD_CYCLES) @(posedge ring_clk);
    #2;
    ring_rst_n      = 1'b1;
    late_ring_rst_n = 1'b1;
  endtask

  // Right after D the late group takes the late instance's values
  task spread(int pattern);
    wait (decision_edge >= 0 && ring_edge == decision_edge);
    #0.001;
    if (dut.request_q !== late.request_q)
      request_splits++;
    if (pattern[0])
      force dut.request_q = late.request_q;
    if (pattern[1]) begin
      force dut.request_select_q = late.request_select_q;
      force dut.request_data_q   = late.request_data_q;
    end
    if (pattern[2])
      force dut.copy_valid_q = late.copy_valid_q;
    #0.001;
    if (pattern[0])
      release dut.request_q;
    if (pattern[1]) begin
      release dut.request_select_q;
      release dut.request_data_q;
    end
    if (pattern[2])
      release dut.copy_valid_q;
  endtask

  task run_fall(int pattern, int offset);
    logic [7:0]  response;
    logic [31:0] data;
    logic [31:0] generation;
    logic [31:0] thresholds;
    logic        done;

    label = $sformatf("fall at D%s%0d ps, late copy to%s", (offset < 0) ? "-" : "+",
                      (offset < 0) ? -offset : offset, pattern_name(pattern));
    stage_late = pattern[3];
    reset_both(RESET_CYCLES);

    // THRESHOLDS = OLD_VALUE, generation 1
    served(WRITE_HOP_0, THRESHOLDS, OLD_VALUE, data, done);
    if (!done) begin
      error($sformatf("%s: first write never done", label));
      return;
    end
    served(READ_HOP_0, GENERATION, '0, generation, done);
    if (!done || generation !== 32'd1) begin
      error($sformatf("%s: generation %h after the first write", label, generation));
      return;
    end

    // The write cut by the ring reset
    command_edge  = -1;
    decision_edge = -1;
    fork
      begin
        access(WRITE_HOP_0, THRESHOLDS, NEW_VALUE, response, data);
      end
      begin
        wait (command_edge >= 0);
        decision_edge = command_edge + 6;
      end
      cut_ring(offset);
      spread(pattern);
    join

    // After the ring reopens
    repeat (OPEN_EDGES) @(posedge ring_clk);
    served(READ_HOP_0, GENERATION, '0, generation, done);
    if (done)
      served(READ_HOP_0, THRESHOLDS, '0, thresholds, done);
    if (!done) begin
      error($sformatf("%s: node 0 refused %0d reads after the ring reopened", label, ATTEMPTS));
      return;
    end

    if (generation !== {31'd0, config_generation} || thresholds !== config_value[31:0])
      error($sformatf("%s: node 0 serves generation %0d THRESHOLDS %h with Done, the core holds generation %0d THRESHOLDS %h",
                      label, generation, thresholds, config_generation, config_value[31:0]));
    if (config_generation === 1'b0 && config_value[31:0] === NEW_VALUE)
      applied++;
    else if (config_generation === 1'b1 && config_value[31:0] === OLD_VALUE)
      lost++;
    else
      error($sformatf("%s: the core toggled to generation %0d with THRESHOLDS %h, which is neither the write applied nor lost",
                      label, config_generation, config_value[31:0]));
  endtask

  // ----------------------------------------------------------------
  // Pending write under later frames
  // ----------------------------------------------------------------

  logic [7:0]  burst [BURST_FRAMES * 7];
  longint      acknowledge_edge;
  int          pending_checks;
  int          pending_passed;

  always @(posedge write_acknowledge)
    if (acknowledge_edge < 0)
      acknowledge_edge = ring_edge;

  function void burst_frame(int frame, logic [7:0] command, logic [7:0] address, logic [31:0] value);
    burst[7 * frame]     = command;
    burst[7 * frame + 1] = address;
    burst[7 * frame + 2] = value[7:0];
    burst[7 * frame + 3] = value[15:8];
    burst[7 * frame + 4] = value[23:16];
    burst[7 * frame + 5] = value[31:24];
    burst[7 * frame + 6] = 8'h00;
  endfunction

  task send_burst();
    answer_limit = BURST_FRAMES * 7;
    answer_count = 0;

    for (int index = 0; index < BURST_FRAMES * 7; index++) begin
      @(negedge ring_clk);
      if (index == 0)
        command_edge = ring_edge + 1;
      ring_in_valid = 1'b1;
      ring_in       = burst[index];
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in       = 8'h00;

    for (int edges = 0; edges < ANSWER_EDGES && answer_count < answer_limit; edges++)
      @(negedge ring_clk);
  endtask

  // A THRESHOLDS write, followed with no gap by a WEIGHTS write and a
  // MAX_ITERATIONS read, whose address and data bytes pass node 0 while
  // the first write's handshake is pending. At the func clock ratio the
  // core takes the write inside the ring cycle after D, before the next
  // address byte reaches node 0, so a select or value that follows the
  // later frames is only seen with the core clock slower than the ring
  // clock. The outcome of a pending write does not depend on the ratio.
  task pending_write(real period);
    logic [CONFIG_GENERATION_BIT-1:0] start_value;
    logic                             start_generation;
    logic [CONFIG_GENERATION_BIT-1:0] expected;
    logic [31:0]                      expected_weights;
    logic [31:0]                      generation;
    logic [31:0]                      thresholds;
    logic [31:0]                      weights;
    logic [31:0]                      iterations;
    logic [31:0]                      read_data;
    logic                             done;
    int                               cycles;
    int                               errors_before;

    label = $sformatf("pending write at clk period %0.1f ns", period);
    pending_checks++;
    errors_before = errors;
    core_period   = period;
    stage_late    = 1'b0;
    cycles        = RESET_CYCLES;
    while (cycles * RING_PERIOD < (CORE_RESET + 2) * period)
      cycles++;
    reset_both(cycles);

    served(READ_HOP_0, GENERATION, '0, generation, done);
    if (!done) begin
      error($sformatf("%s: node 0 refused %0d reads after the reset", label, ATTEMPTS));
      return;
    end
    start_value      = config_value;
    start_generation = config_generation;

    // Decisions at D, D + 7 and D + 9
    burst_frame(0, WRITE_HOP_0, THRESHOLDS, PENDING_VALUE);
    burst_frame(1, WRITE_HOP_0, WEIGHTS, LATER_VALUE);
    burst_frame(2, READ_HOP_0, MAX_ITERATIONS, '0);
    command_edge     = -1;
    acknowledge_edge = -1;
    send_burst();
    decision_edge = command_edge + 6;
    read_data     = {answer[19], answer[18], answer[17], answer[16]};

    if (answer_count < BURST_FRAMES * 7) begin
      error($sformatf("%s: %0d of %0d bytes came back", label, answer_count, BURST_FRAMES * 7));
      return;
    end
    if (acknowledge_edge < 0) begin
      error($sformatf("%s: the core never acknowledged the write", label));
      return;
    end

    // The slow run must let the next frame's address reach node 0 first
    if (period > RING_PERIOD && acknowledge_edge < decision_edge + 3)
      error($sformatf("%s: the core took the write at D+%0d, before the next frame's address could reach write_select",
                      label, acknowledge_edge - decision_edge));

    if (answer[6] !== DONE)
      error($sformatf("%s: the write answered %h, not Done", label, answer[6]));
    if (answer[13] !== REFUSED)
      error($sformatf("%s: the WEIGHTS write decided at D+7 answered %h, not Refused", label, answer[13]));

    // CONFIG_PENDING holds only at the func ratio
    if (period <= CORE_PERIOD) begin
      if (answer[20] !== DONE || read_data !== {28'd0, start_value[41:38]})
        error($sformatf("%s: the MAX_ITERATIONS read decided at D+9 answered %h with data %h, not Done with %h",
                        label, answer[20], read_data, {28'd0, start_value[41:38]}));
    end else if (!(answer[20] === REFUSED && read_data === '0)
                 && !(answer[20] === DONE && read_data === {28'd0, start_value[41:38]})) begin
      error($sformatf("%s: the MAX_ITERATIONS read answered %h with data %h", label, answer[20], read_data));
    end

    // After the handshake
    repeat (OPEN_EDGES) @(posedge ring_clk);
    served(READ_HOP_0, GENERATION, '0, generation, done);
    if (done)
      served(READ_HOP_0, THRESHOLDS, '0, thresholds, done);
    if (done)
      served(READ_HOP_0, WEIGHTS, '0, weights, done);
    if (done)
      served(READ_HOP_0, MAX_ITERATIONS, '0, iterations, done);
    if (!done) begin
      error($sformatf("%s: node 0 refused %0d reads after the handshake", label, ATTEMPTS));
      return;
    end

    expected         = {start_value[41:32], PENDING_VALUE};
    expected_weights = {25'd0, expected[37:35], 1'b0, expected[34:32]};
    if (config_generation !== !start_generation || config_value !== expected)
      error($sformatf("%s: the core holds generation %0d THRESHOLDS %h WEIGHTS %h MAX_ITERATIONS %0d, the write gives generation %0d THRESHOLDS %h WEIGHTS %h MAX_ITERATIONS %0d",
                      label, config_generation, config_value[31:0], {25'd0, config_value[37:35], 1'b0, config_value[34:32]},
                      config_value[41:38], !start_generation, expected[31:0], expected_weights, expected[41:38]));
    if (generation !== {31'd0, config_generation} || thresholds !== config_value[31:0]
        || weights !== {25'd0, config_value[37:35], 1'b0, config_value[34:32]}
        || iterations !== {28'd0, config_value[41:38]})
      error($sformatf("%s: node 0 serves generation %0d THRESHOLDS %h WEIGHTS %h MAX_ITERATIONS %0d, unlike the core",
                      label, generation, thresholds, weights, iterations));

    if (errors == errors_before)
      pending_passed++;
  endtask

  // ----------------------------------------------------------------
  // Run
  // ----------------------------------------------------------------

  initial begin
    ring_edge       = 0;
    answer_count    = 7;
    answer_limit    = 0;
    errors          = 0;
    applied         = 0;
    lost            = 0;
    request_splits  = 0;
    pending_checks  = 0;
    pending_passed  = 0;
    stage_late      = 1'b0;
    rst_n           = 1'b0;
    ring_rst_n      = 1'b0;
    late_ring_rst_n = 1'b0;
    ring_in         = 8'h00;
    ring_in_valid   = 1'b0;

    for (int pattern = 0; pattern < PATTERNS; pattern++)
      for (int fall = 0; fall < FALLS; fall++)
        run_fall(pattern, fall_offsets[fall]);

    // The sweep must straddle the decision and the spread must bite
    if (applied == 0 || lost == 0)
      error($sformatf("sweep gave %0d applied and %0d lost writes, both must occur", applied, lost));
    if (request_splits == 0)
      error("the spread never split request_q between the two copies");

    pending_write(CORE_PERIOD);
    pending_write(SLOW_PERIOD);

    if (errors > 0)
      $display("UNIT FAIL bfd_ring_master %0d errors in %0d falls and %0d pending writes, %0d pending writes passed",
               errors, PATTERNS * FALLS, pending_checks, pending_passed);
    else
      $display("UNIT PASS bfd_ring_master %0d falls (%0d times, %0d spread patterns), %0d applied, %0d lost, request_q split in %0d, %0d of %0d pending writes kept",
               PATTERNS * FALLS, FALLS, PATTERNS, applied, lost, request_splits, pending_passed, pending_checks);
    $finish;
  end

  initial begin
    #(TIME_LIMIT_NS);
    $display("UNIT ERROR bfd_ring_master time limit of %0.0f ns reached", TIME_LIMIT_NS);
    $display("UNIT FAIL bfd_ring_master time limit");
    $finish;
  end

endmodule

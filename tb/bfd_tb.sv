// ------------------------------------------------------------------
// bfd_tb.sv: self-checking top-level testbench of Centaurus-BFD
// ------------------------------------------------------------------

`timescale 1ns/1ps

// BEAT_SPACE is the beat store; make rate-check widens it for the
// 4,000 codewords of test=long_run
module bfd_tb #(parameter int BEAT_SPACE = 1 << 17);

  // ------------------------------------------------------------------
  // Code, port and register constants
  // ------------------------------------------------------------------

  localparam int COLUMNS            = 144;
  localparam int DATA_COLUMNS       = 128;
  localparam int FAILED_BEATS       = 288;
  localparam int SCAN_CHAINS        = 80;
  localparam int ENGINES            = 4;
  localparam int CORE_RESET_CYCLES  = 32;
  localparam int RING_RESET_CYCLES  = 8;
  localparam int RING_NODES         = 5;
  localparam int RING_LATENCY       = 6;
  localparam int FRAME_BYTES        = 7;

  localparam logic [7:0] RESPONSE_NONE    = 8'h00;
  localparam logic [7:0] RESPONSE_DONE    = 8'h01;
  localparam logic [7:0] RESPONSE_REFUSED = 8'h02;
  localparam logic [7:0] RESPONSE_BAD     = 8'h03;

  localparam logic [7:0]  TOP_ID                   = 8'h00;
  localparam logic [7:0]  TOP_THRESHOLDS           = 8'h01;
  localparam logic [7:0]  TOP_WEIGHTS              = 8'h02;
  localparam logic [7:0]  TOP_MAX_ITERATIONS       = 8'h03;
  localparam logic [7:0]  TOP_CONFIG_GENERATION    = 8'h04;
  localparam logic [7:0]  TOP_CODEWORDS_IN         = 8'h08;
  localparam logic [7:0]  TOP_CODEWORDS_OUT        = 8'h09;
  localparam logic [7:0]  TOP_CODEWORDS_FAILED     = 8'h0A;
  localparam logic [7:0]  TOP_ITERATIONS           = 8'h0B;
  localparam logic [7:0]  TOP_ROLLBACKS            = 8'h0C;
  localparam logic [7:0]  TOP_UNDONE_COLUMNS       = 8'h0D;
  localparam logic [7:0]  TOP_FRAMING_ERRORS       = 8'h0E;
  localparam logic [7:0]  ENGINE_ID                = 8'h00;
  localparam logic [7:0]  ENGINE_CODEWORDS         = 8'h01;
  localparam logic [7:0]  ENGINE_ITERATIONS        = 8'h03;
  localparam logic [31:0] TOP_ID_VALUE             = 32'h4246_4401;
  localparam logic [31:0] ENGINE_ID_VALUE          = 32'h4246_4445;

  // Interface values, the late end where the RTL gives a range. CORE_OPEN
  // is a looser bound, and RING_OPEN counts from the last edge with
  // ring_rst_n low.
  localparam int CORE_OPEN            = 16;
  localparam int RING_OPEN            = 4;
  localparam int RING_SEES_CORE_RESET = 3;
  localparam int RING_SEES_CORE_READY = 5;
  localparam int CONFIG_PENDING       = 8;
  localparam int STATISTICS_DELAY     = 9;

  localparam logic [95:0] CONFIG_MASK = {32'h0000_000F, 32'h0000_0077, 32'hFFFF_FFFF};

  // A codeword with W0 = 0 reaches its engine 149 cycles after its first
  // beat (144 beats and five cycles of port latency) and takes 156 cycles
  // of init pass and count. Its decode end reaches the return unit within
  // five cycles, the credit loop takes about 12, and it leaves in 129
  // beats, so its status beat is taken within 451 cycles of its first
  // beat when out_ready stays high.
  localparam int ZERO_LATENCY_LIMIT = 451;

  // Engine work per codeword at 64 bits per cycle, against the 576 cycles
  // that four engines have for each codeword at full ingress rate
  localparam int INIT_CYCLES        = 156;
  localparam int ITERATION_CYCLES   = 158;
  localparam int REPLAY_CYCLES      = 144;
  localparam int ENGINE_BUDGET      = 576;
  localparam real MINIMUM_GBYTES    = 7.1;
  localparam int WINDOW_START       = 16;
  localparam int WINDOW_CODEWORDS   = 48;
  localparam int TAG_ENTRIES        = 20;

  // ------------------------------------------------------------------
  // Vector store
  // ------------------------------------------------------------------

  localparam int CASE_SPACE     = 12;
  localparam int CONFIG_SPACE   = 8;
  localparam int CODEWORD_SPACE = 1 << 12;
  localparam int STATUS_SPACE   = 1 << 12;
  localparam int RING_HISTORY   = 64;

  logic [128:0] beat_memory   [BEAT_SPACE];
  logic [63:0]  status_memory [STATUS_SPACE];
  logic [63:0]  data_memory   [STATUS_SPACE * FAILED_BEATS];
  logic [31:0]  small_buffer  [4];
  logic [31:0]  length_buffer [CODEWORD_SPACE];

  int           codeword_first_beat [CODEWORD_SPACE];
  int           codeword_beat_count [CODEWORD_SPACE];

  string        case_name           [CASE_SPACE];
  int           case_codewords      [CASE_SPACE];
  int           case_first_codeword [CASE_SPACE];
  int           case_configs        [CASE_SPACE];
  logic [95:0]  case_config         [CASE_SPACE][CONFIG_SPACE];
  int           case_status_base    [CASE_SPACE][CONFIG_SPACE];

  int           cases_loaded;
  int           beats_loaded;
  int           codewords_loaded;
  int           statuses_loaded;

  // ------------------------------------------------------------------
  // Ports and design
  // ------------------------------------------------------------------

  logic                   clk;
  logic                   ring_clk;
  logic                   rst_n;
  logic                   ring_rst_n;
  logic                   in_valid;
  wire                    in_ready;
  logic [127:0]           in_data;
  logic                   in_last;
  wire                    out_valid;
  logic                   out_ready;
  wire  [63:0]            out_data;
  wire                    out_last;
  logic [7:0]             ring_in;
  logic                   ring_in_valid;
  wire  [7:0]             ring_out;
  wire                    ring_out_valid;
  logic                   test_mode;
  logic                   scan_en;
  logic [SCAN_CHAINS-1:0] scan_in;
  wire  [SCAN_CHAINS-1:0] scan_out;

  bfd_top dut (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (rst_n),
    .ring_rst_n     (ring_rst_n),
    .in_valid       (in_valid),
    .in_ready       (in_ready),
    .in_data        (in_data),
    .in_last        (in_last),
    .out_valid      (out_valid),
    .out_ready      (out_ready),
    .out_data       (out_data),
    .out_last       (out_last),
    .ring_in        (ring_in),
    .ring_in_valid  (ring_in_valid),
    .ring_out       (ring_out),
    .ring_out_valid (ring_out_valid),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ------------------------------------------------------------------
  // Options, clocks and random streams
  // ------------------------------------------------------------------

  string       test_name;
  string       case_root = "tests/cases/";  // +cases=FOLDER/ names another
  int          seed;
  int          segments;
  real         clock_period_ns;
  real         ring_half_ns;
  real         ring_start_ns;
  real         ring_edge_time;
  bit          options_ready;
  longint      cycle;
  longint      watchdog_cycles;

  int unsigned ingress_random;
  int unsigned egress_random;
  int unsigned test_random;
  int unsigned ring_random;

  function automatic int unsigned next_random(inout int unsigned state);
    int unsigned value;
    value = state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    state = value;
    return value;
  endfunction

  function automatic int random_below(int limit);
    return int'(next_random(test_random) % limit);
  endfunction

  function automatic int unsigned text_hash(string text);
    int unsigned hash;
    hash = 32'd2166136261;
    for (int i = 0; i < text.len(); i++)
      hash = (hash ^ text[i]) * 32'd16777619;
    return hash;
  endfunction

  // Ring clock drifts a few picoseconds per cycle against clk, by a
  // different step in each run, so the crossings see every phase.
  initial begin : clock_generation
    int unsigned hash;

    clk           = 0;
    ring_clk      = 0;
    options_ready = 0;
    test_name     = "workload";
    seed          = 1;
    segments      = 8;
    clock_period_ns = 1.0;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("segments=%d", segments));
    void'($value$plusargs("period_ns=%f", clock_period_ns));
    void'($value$plusargs("cases=%s", case_root));
    hash          = text_hash($sformatf("%s/%0d", test_name, seed));
    ring_half_ns  = 4.0 + 0.001 * (1 + hash % 6);
    ring_start_ns = 0.001 * ((hash >> 8) % 997);
    ring_edge_time = 0.0;
    ingress_random = hash | 1;
    egress_random  = (hash * 32'd747796405) | 1;
    test_random    = (hash ^ 32'h5bd1e995) | 1;
    ring_random    = (hash * 32'd2891336453) | 1;
    options_ready = 1;

    fork
      forever begin
        #(clock_period_ns / 2.0);
        clk = ~clk;
      end
      begin
        #(ring_start_ns);
        forever begin
          #(ring_half_ns);
          ring_clk = ~ring_clk;
          ring_edge_time = $realtime;
        end
      end
    join_none
  end

  always @(posedge clk) begin : cycle_count
    cycle <= cycle + 1;
    if (cycle > watchdog_cycles)
      fail($sformatf("watchdog: run %s still going after %0d cycles", test_name, cycle));
  end

  // ------------------------------------------------------------------
  // Verdict
  // ------------------------------------------------------------------

  function automatic void fail(string reason);
    $display("ERROR %s (cycle %0d, ring edge %0d)", reason, cycle, ring_edge);
    $display("BENCH FAIL %s", test_name);
    $finish;
  endfunction

  function automatic void note(string text);
    $display("[%0d] %s", cycle, text);
  endfunction

  // ------------------------------------------------------------------
  // Vector loading
  // ------------------------------------------------------------------

  function automatic bit file_exists(string path);
    int file;
    file = $fopen(path, "r");
    if (file == 0)
      return 0;
    $fclose(file);
    return 1;
  endfunction

  function automatic bit is_hex_digit(byte character);
    return (character >= "0" && character <= "9") || (character >= "a" && character <= "f")
        || (character >= "A" && character <= "F");
  endfunction

  // Count the data lines of a hex file, skipping blank and comment lines
  function automatic int data_lines(string path);
    int    file;
    int    lines;
    int    position;
    string line;

    file = $fopen(path, "r");
    if (file == 0)
      fail($sformatf("vector file %s is missing", path));
    lines = 0;
    while (!$feof(file)) begin
      line = "";
      if ($fgets(line, file) == 0)
        break;
      position = 0;
      while (position < line.len() && (line[position] == " " || line[position] == "\t"))
        position++;
      if (position < line.len() && is_hex_digit(line[position]))
        lines++;
    end
    $fclose(file);
    return lines;
  endfunction

  function automatic int find_case(string name);
    for (int slot = 0; slot < cases_loaded; slot++)
      if (case_name[slot] == name)
        return slot;
    return -1;
  endfunction

  function automatic int load_case(string name);
    string folder;
    string path;
    int    slot;
    int    count;
    int    beats;
    int    start;

    slot = find_case(name);
    if (slot >= 0)
      return slot;
    if (cases_loaded == CASE_SPACE)
      fail("too many vector cases in one run");
    slot   = cases_loaded;
    folder = {case_root, name, "/"};
    case_name[slot]           = name;
    case_first_codeword[slot] = codewords_loaded;

    // Codeword count
    path = {folder, "count.hex"};
    if (data_lines(path) != 1)
      fail($sformatf("%s must hold one line", path));
    $readmemh(path, small_buffer);
    count = int'(small_buffer[0]);
    if (count < 1 || codewords_loaded + count > CODEWORD_SPACE)
      fail($sformatf("case %s holds %0d codewords, beyond the bench's store", name, count));
    case_codewords[slot] = count;

    // Beats: 144 per codeword unless beats.hex gives each count
    path = {folder, "beats.hex"};
    if (file_exists(path)) begin
      if (data_lines(path) != count)
        fail($sformatf("%s must hold %0d lines", path, count));
      $readmemh(path, length_buffer);
    end else
      for (int index = 0; index < count; index++)
        length_buffer[index] = COLUMNS;
    start = beats_loaded;
    for (int index = 0; index < count; index++) begin
      if (length_buffer[index] < 1)
        fail($sformatf("case %s: codeword %0d has no beat", name, index));
      codeword_first_beat[codewords_loaded + index] = start;
      codeword_beat_count[codewords_loaded + index] = int'(length_buffer[index]);
      start += int'(length_buffer[index]);
    end
    beats = start - beats_loaded;
    path  = {folder, "codewords.hex"};
    if (data_lines(path) != beats)
      fail($sformatf("%s holds %0d lines, not %0d", path, data_lines(path), beats));
    if (start > BEAT_SPACE)
      fail($sformatf("case %s does not fit the beat store", name));
    $readmemh(path, beat_memory, beats_loaded);
    for (int index = 0; index < count; index++)
      for (int beat = 0; beat < codeword_beat_count[codewords_loaded + index]; beat++)
        beat_memory[codeword_first_beat[codewords_loaded + index] + beat][128] =
          beat == codeword_beat_count[codewords_loaded + index] - 1;
    beats_loaded     += beats;
    codewords_loaded += count;

    // Configurations and their expected beats
    case_configs[slot] = 0;
    for (int configuration = 0; configuration < CONFIG_SPACE; configuration++) begin
      path = $sformatf("%sconfig_%0d.hex", folder, configuration);
      if (!file_exists(path))
        break;
      if (data_lines(path) != 3)
        fail($sformatf("%s must hold THRESHOLDS, WEIGHTS and MAX_ITERATIONS", path));
      $readmemh(path, small_buffer);
      case_config[slot][configuration] = {small_buffer[2], small_buffer[1], small_buffer[0]};
      if (statuses_loaded + count > STATUS_SPACE)
        fail($sformatf("case %s does not fit the expectation store", name));
      path = $sformatf("%sexpect_%0d_status.hex", folder, configuration);
      if (data_lines(path) != count)
        fail($sformatf("%s must hold %0d lines", path, count));
      $readmemh(path, status_memory, statuses_loaded);
      path = $sformatf("%sexpect_%0d_data.hex", folder, configuration);
      if (data_lines(path) != count * FAILED_BEATS)
        fail($sformatf("%s must hold %0d lines", path, count * FAILED_BEATS));
      $readmemh(path, data_memory, statuses_loaded * FAILED_BEATS);
      case_status_base[slot][configuration] = statuses_loaded;
      statuses_loaded += count;
      case_configs[slot]++;
    end
    if (case_configs[slot] == 0)
      fail($sformatf("case %s has no config_0.hex", name));

    cases_loaded++;
    note($sformatf("case %s: %0d codewords, %0d configurations", name, count, case_configs[slot]));
    return slot;
  endfunction

  function automatic logic [63:0] expected_status(int slot, int configuration, int index);
    return status_memory[case_status_base[slot][configuration] + index];
  endfunction

  // A codeword with no iteration (W0 = 0, or a framing error) never
  // uses the configuration, so its first expectation holds for any.
  function automatic int expectation_for(int slot, int index, logic [95:0] values);
    for (int configuration = 0; configuration < case_configs[slot]; configuration++)
      if (case_config[slot][configuration] == values)
        return configuration;
    if (expected_status(slot, 0, index)[4:1] == 0)
      return 0;
    return -1;
  endfunction

  function automatic bit is_framing_error(logic [63:0] status);
    return status[0] == 0 && status[4:1] == 0;
  endfunction

  // ------------------------------------------------------------------
  // Configuration generations since core reset
  // ------------------------------------------------------------------

  // Entry g holds the values in force after g applied writes. Writes from
  // generation_certain on may or may not have reached the core yet.
  logic [95:0] generation_config   [$];
  real         generation_decision [$];
  real         generation_deadline [$];
  int          generation_certain;
  int          generation_seen;
  logic [95:0] default_config;
  real         core_release_time;

  function automatic logic [95:0] current_config();
    return generation_config[generation_config.size() - 1];
  endfunction

  function automatic string config_text(logic [95:0] values);
    return $sformatf("THRESHOLDS %h WEIGHTS %h MAX_ITERATIONS %0d", values[31:0], values[63:32], values[95:64]);
  endfunction

  // ------------------------------------------------------------------
  // Ingress driver
  // ------------------------------------------------------------------

  typedef struct {
    int slot;
    int index;
    bit latency_check;
  } offer_t;

  typedef struct {
    int     slot;
    int     index;
    int     sequence_number;
    real    accept_time;
    longint accept_cycle;
    bit     latency_check;
  } expected_t;

  offer_t      ingress_queue [$];
  int          ingress_beat;
  int          ingress_density;
  bit          ingress_pause;
  bit          ingress_withdraw;
  bit          awaiting_open;
  longint      core_release_cycle;
  bit          stall_watch;
  int          stall_cycles;
  int          accepted_codewords;
  longint      last_ingress_cycle;
  longint      last_egress_cycle;
  longint      last_beat_cycle [$];
  expected_t   expected_queue [$];

  function automatic void offer(int slot, int index, bit latency_check = 0);
    offer_t item;
    item.slot          = slot;
    item.index         = index;
    item.latency_check = latency_check;
    ingress_queue.push_back(item);
  endfunction

  function automatic void offer_case(int slot);
    for (int index = 0; index < case_codewords[slot]; index++)
      offer(slot, index);
  endfunction

  function automatic void codeword_started(offer_t item);
    expected_t entry;
    entry.slot            = item.slot;
    entry.index           = item.index;
    entry.sequence_number        = accepted_codewords;
    entry.accept_time     = $realtime;
    entry.accept_cycle    = cycle;
    entry.latency_check   = item.latency_check;
    expected_queue.push_back(entry);
    accepted_codewords++;
  endfunction

  always @(posedge clk) begin : ingress_driver
    bit taken;
    bit present;
    int codeword;

    taken = rst_n && in_valid && in_ready;
    if (rst_n && stall_watch && in_valid && !in_ready)
      stall_cycles++;
    if (rst_n && awaiting_open) begin
      if (in_ready === 1'b1)
        awaiting_open = 0;
      else if (cycle - core_release_cycle > CORE_OPEN)
        fail($sformatf("in_ready still low %0d cycles after the core reset ended", cycle - core_release_cycle));
    end

    // Transfer
    if (taken) begin
      last_ingress_cycle = cycle;
      codeword = case_first_codeword[ingress_queue[0].slot] + ingress_queue[0].index;
      if (ingress_beat == 0)
        codeword_started(ingress_queue[0]);
      if (in_last)
        last_beat_cycle.push_back(cycle);
      ingress_beat++;
      if (ingress_beat == codeword_beat_count[codeword]) begin
        void'(ingress_queue.pop_front());
        ingress_beat = 0;
      end
    end

    // Next beat, held until taken
    present = 0;
    if (ingress_queue.size() != 0) begin
      if (in_valid && !taken && !ingress_withdraw)
        present = 1;
      else if (ingress_beat == 0 && ingress_pause)
        present = 0;
      else
        present = (next_random(ingress_random) % 100) < ingress_density;
    end
    in_valid <= present;
    if (present) begin
      codeword = case_first_codeword[ingress_queue[0].slot] + ingress_queue[0].index;
      in_data <= beat_memory[codeword_first_beat[codeword] + ingress_beat][127:0];
      in_last <= beat_memory[codeword_first_beat[codeword] + ingress_beat][128];
    end else begin
      in_data <= {next_random(ingress_random), next_random(ingress_random),
                  next_random(ingress_random), next_random(ingress_random)};
      in_last <= next_random(ingress_random) % 2;
    end
  end

  // ------------------------------------------------------------------
  // Egress monitor and checker
  // ------------------------------------------------------------------

  logic [63:0] received_beats [$];
  logic [63:0] status_log [$];
  int          egress_density;
  bit          egress_hold;
  logic [63:0] held_data;
  logic        held_last;
  int          core_reset_edges;
  longint      statuses_out;
  longint      statuses_failed;
  longint      iterations_sum;
  longint      rollbacks_sum;
  longint      undone_sum;
  longint      framing_count;
  longint      codewords_checked;
  longint      latency_worst;

  function automatic string status_text(logic [63:0] status);
    return $sformatf("result %0d iterations %0d rollbacks %0d W0/2 %0d W/2 %0d flips %0d undone %0d sequence %0d generation %0d",
                     status[0], status[4:1], status[8:5], status[18:9], status[28:19], status[42:29],
                     status[54:43], status[62:55], status[63]);
  endfunction

  function automatic void check_codeword();
    expected_t   entry;
    logic [63:0] status;
    logic [63:0] expect_status;
    logic [63:0] expect_beat;
    int          generation;
    int          generation_low;
    int          generation_high;
    int          configuration;
    int          location;
    int          beats;
    string       where;

    entry  = expected_queue.pop_front();
    status = received_beats[received_beats.size() - 1];
    where  = $sformatf("codeword %0d of case %s (sequence %0d)", entry.index, case_name[entry.slot], entry.sequence_number);

    // Configuration generation: a write applies from its deadline on and
    // may apply from its decision on
    generation_low  = 0;
    generation_high = 0;
    for (int index = 1; index < generation_config.size(); index++) begin
      if (generation_decision[index] < entry.accept_time)
        generation_high = index;
      if (generation_deadline[index] < entry.accept_time)
        generation_low = index;
    end
    if (generation_high > generation_low + 1)
      fail("bench error: two configuration writes in flight");
    generation = -1;
    if (status[63] == generation_low[0])
      generation = generation_low;
    else if (generation_high != generation_low && status[63] == generation_high[0])
      generation = generation_high;
    if (generation < 0)
      fail($sformatf("%s: generation bit %0d is neither possible value", where, status[63]));
    if (generation < generation_seen)
      fail($sformatf("%s: generation %0d follows a codeword that used generation %0d", where, generation, generation_seen));
    generation_seen = generation;
    configuration = expectation_for(entry.slot, entry.index, generation_config[generation]);
    if (configuration < 0)
      fail($sformatf("bench error: %s has no expectation for %s", where, config_text(generation_config[generation])));

    // Expected status and beat count
    location      = case_status_base[entry.slot][configuration] + entry.index;
    expect_status = status_memory[location];
    expect_status[62:55] = entry.sequence_number[7:0];
    expect_status[63]    = status[63];
    beats = expect_status[0] ? DATA_COLUMNS : FAILED_BEATS;

    // Beats in order
    for (int beat = 0; beat < received_beats.size() - 1; beat++) begin
      if (beat == beats)
        fail($sformatf("%s: beat %0d arrived where the status beat was due (%0d data beats expected)", where, beat, beats));
      expect_beat = data_memory[location * FAILED_BEATS + beat];
      if (received_beats[beat] !== expect_beat)
        fail($sformatf("%s: data beat %0d is %h, expected %h", where, beat, received_beats[beat], expect_beat));
    end
    if (received_beats.size() - 1 != beats)
      fail($sformatf("%s: status beat arrived as beat %0d, expected after %0d data beats", where, received_beats.size() - 1, beats));
    if (status !== expect_status)
      fail($sformatf("%s: status beat %0d is %h (%s), expected %h (%s)", where, beats, status, status_text(status),
                     expect_status, status_text(expect_status)));

    // Latency from idle
    if (entry.latency_check) begin
      if (cycle - entry.accept_cycle > ZERO_LATENCY_LIMIT)
        fail($sformatf("%s: status beat %0d cycles after the first beat, limit %0d", where, cycle - entry.accept_cycle,
                       ZERO_LATENCY_LIMIT));
      if (cycle - entry.accept_cycle > latency_worst)
        latency_worst = cycle - entry.accept_cycle;
    end

    // Tallies
    status_log.push_back(status);
    statuses_out++;
    statuses_failed += status[0] ? 0 : 1;
    iterations_sum  += status[4:1];
    rollbacks_sum   += status[8:5];
    undone_sum      += status[54:43];
    framing_count   += is_framing_error(status) ? 1 : 0;
    codewords_checked++;
  endfunction

  always @(posedge clk) begin : egress_monitor
    if (rst_n) begin
      core_reset_edges = 0;
      if (egress_hold && !(out_valid && out_data === held_data && out_last === held_last))
        fail("egress withdrew or changed a beat before out_ready took it");
      if (out_valid && out_ready) begin
        if (expected_queue.size() == 0)
          fail($sformatf("egress beat %h with no codeword outstanding", out_data));
        received_beats.push_back(out_data);
        last_egress_cycle = cycle;
        if (out_last)
          check_codeword();
        else if (received_beats.size() > FAILED_BEATS)
          fail($sformatf("no status beat after %0d data beats of sequence %0d", FAILED_BEATS, expected_queue[0].sequence_number));
        if (out_last)
          received_beats.delete();
      end
      egress_hold = out_valid && !out_ready;
      held_data   = out_data;
      held_last   = out_last;
    end else begin
      // Ports are closed from the first rising edge with rst_n low
      if (core_reset_edges > 0 && (out_valid !== 1'b0 || in_ready !== 1'b0))
        fail($sformatf("core reset is %0d edges old but out_valid is %b and in_ready %b", core_reset_edges, out_valid, in_ready));
      core_reset_edges++;
      egress_hold = 0;
    end
    out_ready <= (next_random(egress_random) % 100) < egress_density;
  end

  // ------------------------------------------------------------------
  // Core-side waits
  // ------------------------------------------------------------------

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  function automatic bit ingress_idle();
    return ingress_queue.size() == 0 && !in_valid;
  endfunction

  task automatic wait_ingress_idle(int limit);
    longint start;
    start = cycle;
    while (!ingress_idle()) begin
      @(posedge clk);
      if (cycle - start > limit)
        fail($sformatf("ingress still holds %0d codewords after %0d cycles", ingress_queue.size(), limit));
    end
  endtask

  task automatic wait_quiet(int limit);
    longint start;
    start = cycle;
    while (!ingress_idle() || expected_queue.size() != 0 || received_beats.size() != 0) begin
      @(posedge clk);
      if (cycle - start > limit)
        fail($sformatf("block not quiet after %0d cycles: %0d codewords to offer, %0d outstanding, %0d beats of the oldest taken; last ingress beat at cycle %0d, last egress beat at cycle %0d, in_ready %b, out_valid %b",
                       limit, ingress_queue.size(), expected_queue.size(), received_beats.size(), last_ingress_cycle,
                       last_egress_cycle, in_ready, out_valid));
    end
  endtask

  // Stop ingress at the next codeword boundary
  task automatic pause_ingress();
    ingress_pause = 1;
    do
      @(posedge clk);
    while (!(ingress_beat == 0 && !in_valid));
  endtask

  // ------------------------------------------------------------------
  // Ring monitor
  // ------------------------------------------------------------------

  longint     ring_edge;
  longint     ring_last_low_edge;
  longint     ring_first_low_edge;
  real        ring_edge_at        [RING_HISTORY];
  bit         ring_captured_valid [RING_HISTORY];
  logic [7:0] ring_output_byte    [RING_HISTORY];
  bit         ring_taken          [RING_HISTORY];
  bit         ring_alive          [RING_HISTORY];
  bit         ring_framing;

  function automatic bit ring_port_open(longint edge_number);
    return edge_number - ring_last_low_edge >= RING_OPEN;
  endfunction

  // Every byte taken leaves ring_out exactly six ring cycles later, and
  // nothing else leaves. After a ring reset node 0 takes bytes again only
  // once it has sampled a cycle without one.
  always @(posedge ring_clk) begin : ring_monitor
    int  slot;
    bit  path_alive;
    bit  expect_valid;

    slot = int'(ring_edge % RING_HISTORY);
    if (!ring_rst_n && ring_last_low_edge != ring_edge - 1)
      ring_first_low_edge = ring_edge;
    if (!ring_rst_n) begin
      ring_last_low_edge = ring_edge;
      ring_framing       = 0;
    end
    ring_edge_at[slot]        = $realtime;
    ring_captured_valid[slot] = ring_in_valid;
    ring_output_byte[slot]    = ring_out;
    ring_alive[slot]          = ring_rst_n;
    ring_taken[slot]          = ring_port_open(ring_edge) && ring_framing;
    if (ring_port_open(ring_edge) && !ring_in_valid)
      ring_framing = 1;
    if (ring_edge >= RING_LATENCY + 2) begin
      path_alive = ring_taken[(ring_edge - RING_LATENCY) % RING_HISTORY];
      for (int back = 1; back < RING_LATENCY; back++)
        path_alive &= ring_alive[(ring_edge - back) % RING_HISTORY];
      expect_valid = path_alive && ring_captured_valid[(ring_edge - RING_LATENCY) % RING_HISTORY];
      if (ring_out_valid !== expect_valid)
        fail($sformatf("ring_out_valid is %b at ring edge %0d, expected %b: ring_in_valid was %b six edges before, the last edge with ring_rst_n low was %0d",
                       ring_out_valid, ring_edge, expect_valid, ring_captured_valid[(ring_edge - RING_LATENCY) % RING_HISTORY],
                       ring_last_low_edge));
    end
    ring_edge <= ring_edge + 1;
  end

  // ------------------------------------------------------------------
  // Ring accesses
  // ------------------------------------------------------------------

  typedef struct {
    logic [7:0] value;
    bit         valid;
    bit         first;
    longint     at_edge;
  } ring_plan_t;

  logic [7:0] frame_byte  [32];
  bit         frame_valid [32];
  logic [7:0] frame_out   [32];
  longint     frame_first;
  longint     ring_accesses;
  ring_plan_t ring_plan [$];

  task automatic ring_wait(int count);
    repeat (count) @(posedge ring_clk);
  endtask

  // Ring inputs change only here: Verilator lets a task's assignment at
  // an edge reach processes of that same edge, an always block's not.
  always @(posedge ring_clk) begin : ring_driver
    ring_plan_t item;
    if (ring_plan.size() != 0 && (ring_plan[0].at_edge < 0 || ring_plan[0].at_edge == ring_edge)) begin
      item = ring_plan.pop_front();
      if (item.first)
        frame_first = ring_edge + 1;
      ring_in_valid <= item.valid;
      ring_in       <= item.valid ? item.value : 8'(next_random(ring_random));
    end else begin
      if (ring_plan.size() != 0 && ring_plan[0].at_edge >= 0 && ring_plan[0].at_edge < ring_edge)
        fail("bench error: a ring byte missed its edge");
      ring_in_valid <= 0;
      ring_in       <= 8'(next_random(ring_random));
    end
  end

  // Queue the planned bytes, one ring cycle each, the first at a given
  // edge or at the next one
  function automatic void ring_queue(int length, longint at_edge = -1);
    ring_plan_t item;
    for (int i = 0; i < length; i++) begin
      item.value   = frame_byte[i];
      item.valid   = frame_valid[i];
      item.first   = i == 0;
      item.at_edge = i == 0 ? at_edge : -1;
      ring_plan.push_back(item);
    end
  endfunction

  task automatic ring_send(int length, longint at_edge = -1);
    ring_queue(length, at_edge);
    while (ring_plan.size() != 0)
      @(posedge ring_clk);
  endtask

  task automatic ring_collect(int length);
    while (ring_edge <= frame_first + RING_LATENCY + length)
      @(posedge ring_clk);
    for (int i = 0; i < length; i++)
      frame_out[i] = ring_output_byte[(frame_first + RING_LATENCY + i) % RING_HISTORY];
  endtask

  function automatic void plan_frame(bit write, int hop, logic [7:0] address, logic [31:0] data);
    frame_byte[0] = {write, 3'(hop), 4'b0000};
    frame_byte[1] = address;
    frame_byte[2] = data[7:0];
    frame_byte[3] = data[15:8];
    frame_byte[4] = data[23:16];
    frame_byte[5] = data[31:24];
    frame_byte[6] = RESPONSE_NONE;
    for (int i = 0; i < 32; i++)
      frame_valid[i] = i < FRAME_BYTES;
  endfunction

  task automatic ring_access(input bit write, input int hop, input logic [7:0] address, input logic [31:0] data,
                             output logic [7:0] response, output logic [31:0] read_data);
    string what;

    what = $sformatf("%s of register %h at hop %0d", write ? "write" : "read", address, hop);
    plan_frame(write, hop, address, write ? data : 32'h0);
    ring_send(FRAME_BYTES);
    ring_collect(FRAME_BYTES);
    ring_accesses++;
    response  = frame_out[6];
    read_data = {frame_out[5], frame_out[4], frame_out[3], frame_out[2]};
    if (frame_out[1] !== address)
      fail($sformatf("%s: address byte left the ring as %h", what, frame_out[1]));
    if (frame_out[0] !== {write, 3'(hop - RING_NODES), 4'b0000})
      fail($sformatf("%s: command byte left the ring as %h", what, frame_out[0]));
    if (hop >= RING_NODES && (response !== RESPONSE_NONE || {frame_out[5], frame_out[4], frame_out[3], frame_out[2]} !== (write ? data : 32'h0)))
      fail($sformatf("%s: no node exists there, but the frame left with response %h and data %h", what, response, read_data));
    if (!write && response !== RESPONSE_DONE && read_data !== 32'h0)
      fail($sformatf("%s: response %h but data %h instead of 0", what, response, read_data));
  endtask

  task automatic ring_read_expect(int hop, logic [7:0] address, logic [7:0] response_expected, logic [31:0] data_expected);
    logic [7:0]  response;
    logic [31:0] data;
    ring_access(0, hop, address, 0, response, data);
    if (response !== response_expected || data !== data_expected)
      fail($sformatf("read of node %0d register %h: response %h data %h, expected response %h data %h",
                     hop, address, response, data, response_expected, data_expected));
  endtask

  task automatic ring_write_expect(int hop, logic [7:0] address, logic [31:0] data, logic [7:0] response_expected);
    logic [7:0]  response;
    logic [31:0] read_data;
    ring_access(1, hop, address, data, response, read_data);
    if (response !== response_expected)
      fail($sformatf("write of %h to node %0d register %h: response %h, expected %h", data, hop, address, response,
                     response_expected));
  endtask

  task automatic ring_read(int hop, logic [7:0] address, output logic [31:0] data);
    logic [7:0] response;
    ring_access(0, hop, address, 0, response, data);
    if (response !== RESPONSE_DONE)
      fail($sformatf("read of node %0d register %h: response %h", hop, address, response));
  endtask

  // Wait until the ring port is open again and framing
  task automatic ring_settle();
    while (!ring_rst_n || !ring_port_open(ring_edge) || !ring_framing)
      @(posedge ring_clk);
  endtask

  // ------------------------------------------------------------------
  // Configuration over the ring
  // ------------------------------------------------------------------

  task automatic check_config_readback();
    logic [31:0] value;
    logic [95:0] values;
    values = generation_config[generation_certain];
    ring_read(0, TOP_THRESHOLDS, value);
    if (value !== values[31:0])
      fail($sformatf("THRESHOLDS reads %h, expected %h", value, values[31:0]));
    ring_read(0, TOP_WEIGHTS, value);
    if (value !== values[63:32])
      fail($sformatf("WEIGHTS reads %h, expected %h", value, values[63:32]));
    ring_read(0, TOP_MAX_ITERATIONS, value);
    if (value !== values[95:64])
      fail($sformatf("MAX_ITERATIONS reads %h, expected %h", value, values[95:64]));
  endtask

  function automatic real ring_period();
    return 2.0 * ring_half_ns;
  endfunction

  // Record a write that was applied, with the times between which
  // dispatch may first take it and from which it must
  function automatic void record_generation(logic [95:0] values, real decision, real deadline);
    generation_config.push_back(values);
    generation_decision.push_back(decision);
    generation_deadline.push_back(deadline);
    generation_certain = generation_config.size() - 1;
  endfunction

  // Poll CONFIG_GENERATION until the handshake is over, which it must be
  // CONFIG_PENDING ring cycles after the write's decision
  task automatic await_generation();
    logic [7:0]  response;
    logic [31:0] data;
    real         decision;
    forever begin
      ring_access(0, 0, TOP_CONFIG_GENERATION, 0, response, data);
      decision = ring_edge_at[(frame_first + 1) % RING_HISTORY];
      if (response === RESPONSE_DONE)
        break;
      if (response !== RESPONSE_REFUSED)
        fail($sformatf("CONFIG_GENERATION read answered %h", response));
      if (decision > generation_deadline[generation_config.size() - 1])
        fail($sformatf("configuration write still pending %0.1f ring cycles after its decision",
                       (decision - generation_decision[generation_config.size() - 1]) / ring_period()));
    end
    if (data !== 32'(((generation_config.size() - 1) % 2)))
      fail($sformatf("CONFIG_GENERATION reads %h after %0d writes since core reset", data, generation_config.size() - 1));
    generation_certain = generation_config.size() - 1;
  endtask

  // Undefined bits are written as given and must read back as 0
  task automatic config_write(int register, logic [31:0] value);
    logic [95:0] values;
    logic [7:0]  response;
    logic [31:0] data;
    real         decision;
    int          attempts;

    values = current_config();
    values[(register - 1) * 32 +: 32] = value & CONFIG_MASK[(register - 1) * 32 +: 32];
    generation_config.push_back(values);
    generation_decision.push_back(1.0e30);
    generation_deadline.push_back(1.0e30);
    attempts = 0;
    forever begin
      ring_access(1, 0, 8'(register), value, response, data);
      decision = ring_edge_at[(frame_first + FRAME_BYTES - 1) % RING_HISTORY];
      if (response === RESPONSE_DONE)
        break;
      if (response !== RESPONSE_REFUSED)
        fail($sformatf("write of %h to register %0d answered %h", value, register, response));
      attempts++;
      if (attempts > 20)
        fail("configuration write refused 20 times");
    end
    generation_decision[generation_config.size() - 1] = decision;
    generation_deadline[generation_config.size() - 1] = decision + CONFIG_PENDING * ring_period();
    await_generation();
  endtask

  // Write the registers that differ, with ingress stopped at a boundary
  task automatic apply_config(logic [95:0] values);
    values &= CONFIG_MASK;
    for (int register = 1; register <= 3; register++)
      if (current_config()[(register - 1) * 32 +: 32] != values[(register - 1) * 32 +: 32])
        config_write(register, values[(register - 1) * 32 +: 32]);
    check_config_readback();
  endtask

  // ------------------------------------------------------------------
  // Statistics over the ring
  // ------------------------------------------------------------------

  task automatic check_counter(int hop, logic [7:0] address, longint expected, string name);
    logic [31:0] value;
    ring_read(hop, address, value);
    if (value !== 32'(expected))
      fail($sformatf("%s reads %0d, expected %0d", name, value, expected));
  endtask

  // Counters are read with the block quiet, after their copies settle
  task automatic check_statistics(bit engines);
    logic [31:0] value;
    longint      sums [4];

    ring_wait(STATISTICS_DELAY);
    check_counter(0, TOP_CODEWORDS_IN,     accepted_codewords, "CODEWORDS_IN");
    check_counter(0, TOP_CODEWORDS_OUT,    statuses_out,       "CODEWORDS_OUT");
    check_counter(0, TOP_CODEWORDS_FAILED, statuses_failed,    "CODEWORDS_FAILED");
    check_counter(0, TOP_ITERATIONS,       iterations_sum,     "ITERATIONS");
    check_counter(0, TOP_ROLLBACKS,        rollbacks_sum,      "ROLLBACKS");
    check_counter(0, TOP_UNDONE_COLUMNS,   undone_sum,         "UNDONE_COLUMNS");
    check_counter(0, TOP_FRAMING_ERRORS,   framing_count,      "FRAMING_ERRORS");
    if (!engines)
      return;
    for (int field = 0; field < 4; field++)
      sums[field] = 0;
    for (int engine = 0; engine < ENGINES; engine++)
      for (int field = 0; field < 4; field++) begin
        ring_read(engine + 1, 8'(ENGINE_CODEWORDS + field), value);
        sums[field] += value;
      end
    if (sums[0] != statuses_out || sums[1] != statuses_failed || sums[2] != iterations_sum || sums[3] != rollbacks_sum)
      fail($sformatf("engine counters add up to %0d codewords, %0d failed, %0d iterations, %0d rollbacks; expected %0d, %0d, %0d, %0d",
                     sums[0], sums[1], sums[2], sums[3], statuses_out, statuses_failed, iterations_sum, rollbacks_sum));
  endtask

  // ------------------------------------------------------------------
  // Resets
  // ------------------------------------------------------------------

  function automatic bit clear_of_ring_edges();
    real since;
    since = $realtime - ring_edge_time;
    return since > 0.15 && since < ring_half_ns - 0.15;
  endfunction

  // Reset pins move a quarter clk cycle after an edge and away from ring
  // edges, so the bench and the design see the same sampled value.
  task automatic wait_clear_instant();
    forever begin
      @(posedge clk);
      #(clock_period_ns * 0.25);
      if (clear_of_ring_edges())
        break;
      #(clock_period_ns * 0.5);
      if (clear_of_ring_edges())
        break;
    end
  endtask

  // Everything in the core domain is discarded by a core reset
  function automatic void discard_core_state();
    ingress_queue.delete();
    ingress_beat = 0;
    expected_queue.delete();
    received_beats.delete();
    status_log.delete();
    last_beat_cycle.delete();
    accepted_codewords = 0;
    generation_config.delete();
    generation_decision.delete();
    generation_deadline.delete();
    generation_config.push_back(default_config);
    generation_decision.push_back(-1.0);
    generation_deadline.push_back(-1.0);
    generation_certain = 0;
    generation_seen    = 0;
    statuses_out       = 0;
    statuses_failed    = 0;
    iterations_sum     = 0;
    rollbacks_sum      = 0;
    undone_sum         = 0;
    framing_count      = 0;
  endfunction

  task automatic assert_core_reset();
    wait_clear_instant();
    rst_n = 0;
    discard_core_state();
  endtask

  task automatic release_core_reset(int cycles);
    repeat (cycles) @(posedge clk);
    #(clock_period_ns * 0.25);
    rst_n = 1;
    core_release_time  = $realtime;
    core_release_cycle = cycle;
    awaiting_open      = 1;
  endtask

  task automatic core_reset(int cycles);
    assert_core_reset();
    release_core_reset(cycles);
  endtask

  task automatic release_ring_reset(int cycles);
    repeat (cycles) @(posedge ring_clk);
    #(ring_half_ns * 0.5);
    ring_rst_n = 1;
  endtask

  task automatic ring_reset(int cycles, bit first_access = 0);
    wait_clear_instant();
    ring_rst_n = 0;
    release_ring_reset(cycles);
    if (first_access)
      first_ring_access();
  endtask

  // Both resets at once and at their minimum lengths. A codeword offered
  // meanwhile and a ring read take the first cycle each port is open.
  task automatic both_resets(int first_slot = -1);
    wait_clear_instant();
    rst_n      = 0;
    ring_rst_n = 0;
    discard_core_state();
    if (first_slot >= 0)
      offer(first_slot, 0, 0);
    fork
      release_core_reset(CORE_RESET_CYCLES);
      begin
        release_ring_reset(RING_RESET_CYCLES);
        if (first_slot >= 0)
          first_ring_access();
      end
    join
  endtask

  // An ID read whose command byte is taken right after the first open
  // ring edge, at which node 0 samples the idle cycle it needs
  task automatic first_ring_access();
    if (ring_edge > ring_last_low_edge + RING_OPEN)
      fail("bench error: the first open ring edge has passed");
    plan_frame(0, 0, TOP_ID, 0);
    ring_send(FRAME_BYTES, ring_last_low_edge + RING_OPEN);
    ring_collect(FRAME_BYTES);
    if (frame_out[6] !== RESPONSE_DONE || {frame_out[5], frame_out[4], frame_out[3], frame_out[2]} !== TOP_ID_VALUE)
      fail($sformatf("first read after the ring reset: response %h data %h", frame_out[6],
                     {frame_out[5], frame_out[4], frame_out[3], frame_out[2]}));
    ring_accesses++;
  endtask

  // Power-up: both resets longer than their minimum, then the defaults.
  // A codeword offered here waits at in_valid for the port to open.
  task automatic start_block(int first_slot = -1);
    logic [31:0] value;

    rst_n      = 0;
    ring_rst_n = 0;
    discard_core_state();
    if (first_slot >= 0)
      offer(first_slot, 0, 1);
    fork
      release_core_reset(2 * CORE_RESET_CYCLES);
      release_ring_reset(2 * RING_RESET_CYCLES);
    join
    ring_settle();
    ring_read(0, TOP_THRESHOLDS, default_config[31:0]);
    ring_read(0, TOP_WEIGHTS, default_config[63:32]);
    ring_read(0, TOP_MAX_ITERATIONS, default_config[95:64]);
    ring_read(0, TOP_CONFIG_GENERATION, value);
    if (value !== 0)
      fail($sformatf("CONFIG_GENERATION reads %h after reset", value));
    if (default_config[95:64] < 1 || default_config[95:64] > 15 || (default_config[63:32] & ~32'h77) != 0)
      fail($sformatf("reset defaults out of range: %s", config_text(default_config)));
    generation_config[0] = default_config;
    note($sformatf("reset defaults: %s", config_text(default_config)));
  endtask

  task automatic check_defaults();
    ring_read_expect(0, TOP_CONFIG_GENERATION, RESPONSE_DONE, 0);
    ring_read_expect(0, TOP_THRESHOLDS, RESPONSE_DONE, default_config[31:0]);
    ring_read_expect(0, TOP_WEIGHTS, RESPONSE_DONE, default_config[63:32]);
    ring_read_expect(0, TOP_MAX_ITERATIONS, RESPONSE_DONE, default_config[95:64]);
  endtask

  // ------------------------------------------------------------------
  // Run: workload
  // ------------------------------------------------------------------

  task automatic run_workload();
    int     slot;
    int     window;
    longint span;
    real    gbytes;
    real    iterations;
    real    rollbacks;
    real    engine_cycles;
    int     replayed;

    slot = load_case("workload");
    if (case_codewords[slot] < WINDOW_START + WINDOW_CODEWORDS)
      fail($sformatf("the workload holds %0d codewords, fewer than %0d", case_codewords[slot], WINDOW_START + WINDOW_CODEWORDS));
    watchdog_cycles = 4000 + case_codewords[slot] * 400;
    start_block();
    if (default_config != (case_config[slot][0] & CONFIG_MASK))
      fail($sformatf("the reset defaults differ from the workload's configuration 0: %s",
                     config_text(case_config[slot][0])));
    apply_config(case_config[slot][0]);
    ingress_density = 100;
    egress_density  = 100;
    offer_case(slot);
    wait_quiet(case_codewords[slot] * 300 + 4000);

    // Window after the first 16 codewords
    window = accepted_codewords - WINDOW_START;
    span   = last_beat_cycle[accepted_codewords - 1] - last_beat_cycle[WINDOW_START - 1];
    gbytes = 1024.0 * window / span;
    iterations    = 0;
    rollbacks     = 0;
    engine_cycles = 0;
    for (int index = WINDOW_START; index < accepted_codewords; index++) begin
      replayed = status_log[index][8:5];
      if (!status_log[index][0] && replayed > 0)
        replayed--;
      iterations    += status_log[index][4:1];
      rollbacks     += status_log[index][8:5];
      engine_cycles += INIT_CYCLES + ITERATION_CYCLES * status_log[index][4:1] + REPLAY_CYCLES * replayed;
    end
    iterations    /= window;
    rollbacks     /= window;
    engine_cycles /= window;
    $display("FIGURE gbytes_per_s %0.4f", gbytes);
    $display("FIGURE mean_iterations %0.4f", iterations);
    $display("FIGURE rollbacks_per_codeword %0.4f", rollbacks);
    $display("FIGURE engine_cycles_per_codeword %0.2f", engine_cycles);
    $display("FIGURE cycles %0d", cycle);
    note($sformatf("window of %0d codewords over %0d cycles", window, span));
    if (gbytes < MINIMUM_GBYTES)
      fail($sformatf("throughput %0.4f GB/s is under %0.1f", gbytes, MINIMUM_GBYTES));
    if (engine_cycles > ENGINE_BUDGET)
      fail($sformatf("engine work of %0.2f cycles per codeword exceeds %0d", engine_cycles, ENGINE_BUDGET));
    check_statistics(1);
  endtask

  // ------------------------------------------------------------------
  // Run: failures and rollbacks
  // ------------------------------------------------------------------

  function automatic int case_with(int slot, logic [95:0] values);
    for (int configuration = 0; configuration < case_configs[slot]; configuration++)
      if (case_config[slot][configuration] == values)
        return configuration;
    return -1;
  endfunction

  function automatic int longest_failure(int slot, int configuration);
    int          best;
    int          best_cost;
    int          cost;
    logic [63:0] status;
    best      = -1;
    best_cost = -1;
    for (int index = 0; index < case_codewords[slot]; index++) begin
      status = expected_status(slot, configuration, index);
      cost   = status[4:1] * ITERATION_CYCLES + status[8:5] * REPLAY_CYCLES;
      if (!status[0] && cost > best_cost) begin
        best      = index;
        best_cost = cost;
      end
    end
    return best;
  endfunction

  task automatic run_failures();
    string names [5];
    int    slots [5];
    int    failures;
    int    zero;
    int    configuration;
    int    longest;

    names[0] = "failures";
    names[1] = "rollback";
    names[2] = "saturation";
    names[3] = "zero";
    names[4] = "neighbour_undo";
    foreach (names[i])
      slots[i] = load_case(names[i]);
    failures = slots[0];
    zero     = slots[3];
    watchdog_cycles = 600000;
    start_block();
    ingress_density = 100;

    // Every case under each of its configurations, random out_ready
    foreach (slots[i])
      for (int choice = 0; choice < case_configs[slots[i]]; choice++) begin
        apply_config(case_config[slots[i]][choice]);
        egress_density = 50 + random_below(45);
        offer_case(slots[i]);
        wait_ingress_idle(case_codewords[slots[i]] * 4000);
      end
    wait_quiet(40000);
    check_statistics(1);

    // Finished codewords held behind the longest failure, which another
    // engine decodes
    configuration = case_with(failures, default_config);
    if (configuration < 0)
      fail("the failures case has no expectation under the reset defaults");
    longest = longest_failure(failures, configuration);
    if (longest < 0)
      fail("the failures case has no failed codeword under the reset defaults");
    apply_config(default_config);
    note($sformatf("longest failure: codeword %0d (%s)", longest, status_text(expected_status(failures, configuration, longest))));
    egress_density = 70;
    offer(failures, longest);
    for (int i = 0; i < TAG_ENTRIES - 1; i++)
      offer(zero, i % case_codewords[zero]);
    wait_quiet(20000);

    // At the reset defaults one failure must never stall full-rate ingress
    egress_density = 100;
    stall_cycles   = 0;
    stall_watch    = 1;
    offer(failures, longest);
    for (int i = 0; i < TAG_ENTRIES + 8; i++)
      offer(zero, i % case_codewords[zero]);
    wait_ingress_idle(20000);
    stall_watch = 0;
    note($sformatf("ingress stalled %0d cycles behind the longest failure", stall_cycles));
    if (stall_cycles > 10)
      fail($sformatf("ingress stalled %0d cycles behind one failure at the reset defaults", stall_cycles));
    wait_quiet(20000);
    check_statistics(1);
  endtask

  // ------------------------------------------------------------------
  // Run: configuration writes during traffic
  // ------------------------------------------------------------------

  // Change to a configuration while codewords stream. A change of one
  // register lands amid the case's own codewords. For a wider change the
  // other registers are written with ingress stopped at a boundary, and
  // W0 = 0 codewords, which never use the configuration, stream while
  // the last write lands, because the mixture has no expectation.
  task automatic change_config_in_traffic(logic [95:0] values, int zero);
    int last;
    int changes;
    last    = 0;
    changes = 0;
    for (int register = 1; register <= 3; register++)
      if (current_config()[(register - 1) * 32 +: 32] != values[(register - 1) * 32 +: 32]) begin
        last = register;
        changes++;
      end
    if (last == 0)
      last = 1;
    if (changes > 1) begin
      pause_ingress();
      for (int register = 1; register < last; register++)
        if (current_config()[(register - 1) * 32 +: 32] != values[(register - 1) * 32 +: 32])
          config_write(register, values[(register - 1) * 32 +: 32]);
      for (int i = 0; i < 6; i++) begin
        offer_t item;
        item.slot          = zero;
        item.index         = i % case_codewords[zero];
        item.latency_check = 0;
        ingress_queue.push_front(item);
      end
      ingress_pause = 0;
    end
    wait_cycles(random_below(COLUMNS * 2));
    config_write(last, values[(last - 1) * 32 +: 32]);
    check_config_readback();
  endtask

  task automatic run_config();
    int slot;
    int zero;

    slot = load_case("config");
    zero = load_case("zero");
    if (case_configs[slot] < 2)
      fail("the config case needs at least two configurations");
    watchdog_cycles = 600000;
    start_block();
    apply_config(case_config[slot][0]);
    ingress_density = 100;
    egress_density  = 85;

    // Writes land while the whole case streams, several times over
    for (int round = 0; round < 3; round++) begin
      offer_case(slot);
      for (int configuration = 1; configuration <= case_configs[slot]; configuration++) begin
        wait_cycles(200 + random_below(900));
        change_config_in_traffic(case_config[slot][configuration % case_configs[slot]], zero);
      end

      // The same value again still toggles the generation
      wait_cycles(random_below(600));
      config_write(1, current_config()[31:0]);
      wait_ingress_idle(case_codewords[slot] * 2000);
    end
    wait_quiet(40000);
    note($sformatf("%0d configuration writes applied", generation_config.size() - 1));
    check_statistics(1);
  endtask

  // ------------------------------------------------------------------
  // Run: ring accesses
  // ------------------------------------------------------------------

  task automatic run_ring();
    logic [31:0] value;
    logic [7:0]  bad_addresses [7];
    int          slot;
    int          zero;

    slot = load_case("workload");
    zero = load_case("zero");
    watchdog_cycles = 200000;
    start_block();

    // Every node, and hop counts that reach none
    ring_read_expect(0, TOP_ID, RESPONSE_DONE, TOP_ID_VALUE);
    for (int engine = 1; engine <= ENGINES; engine++) begin
      ring_read_expect(engine, ENGINE_ID, RESPONSE_DONE, ENGINE_ID_VALUE);
      for (int field = 0; field < 4; field++)
        ring_read_expect(engine, 8'(ENGINE_CODEWORDS + field), RESPONSE_DONE, 0);
    end
    for (int hop = RING_NODES; hop < 8; hop++) begin
      ring_read_expect(hop, TOP_ID, RESPONSE_NONE, 0);
      ring_write_expect(hop, TOP_THRESHOLDS, 32'hA5A5_5A5A, RESPONSE_NONE);
    end
    for (logic [7:0] address = TOP_CODEWORDS_IN; address <= TOP_FRAMING_ERRORS; address++)
      ring_read_expect(0, address, RESPONSE_DONE, 0);
    check_defaults();

    // Bad accesses have no effect
    bad_addresses[0] = 8'h05;
    bad_addresses[1] = 8'h06;
    bad_addresses[2] = 8'h07;
    bad_addresses[3] = 8'h0F;
    bad_addresses[4] = 8'h10;
    bad_addresses[5] = 8'h80;
    bad_addresses[6] = 8'hFF;
    foreach (bad_addresses[i])
      ring_read_expect(0, bad_addresses[i], RESPONSE_BAD, 0);
    ring_write_expect(0, TOP_ID, 32'h1234_5678, RESPONSE_BAD);
    ring_write_expect(0, TOP_CONFIG_GENERATION, 32'h1, RESPONSE_BAD);
    ring_write_expect(0, TOP_CODEWORDS_IN, 32'h1, RESPONSE_BAD);
    ring_write_expect(0, TOP_FRAMING_ERRORS, 32'h1, RESPONSE_BAD);
    ring_write_expect(0, TOP_MAX_ITERATIONS, 32'h0, RESPONSE_BAD);
    ring_write_expect(0, TOP_MAX_ITERATIONS, 32'h10, RESPONSE_BAD);
    ring_write_expect(0, 8'h05, 32'h1, RESPONSE_BAD);
    for (int engine = 1; engine <= ENGINES; engine++) begin
      ring_read_expect(engine, 8'h05, RESPONSE_BAD, 0);
      ring_read_expect(engine, 8'hFF, RESPONSE_BAD, 0);
      ring_write_expect(engine, ENGINE_ID, 32'h1, RESPONSE_BAD);
      ring_write_expect(engine, ENGINE_CODEWORDS, 32'h1, RESPONSE_BAD);
    end
    check_defaults();

    // Writes that apply, one generation each
    config_write(1, ~default_config[31:0]);
    config_write(2, 32'hFFFF_FF88 | (32'h0000_0071 ^ default_config[63:32]));
    config_write(3, 32'h0000_00FF);
    config_write(3, 32'h1234_5671);
    check_config_readback();
    apply_config(default_config);

    // Cut write frames have no effect, and their bytes before the gap
    // pass unchanged. The bytes after it open a new frame, cut in turn.
    for (int cut = 1; cut < FRAME_BYTES; cut++) begin
      plan_frame(1, 0, TOP_THRESHOLDS, 32'h0F0F_0F0F);
      for (int i = FRAME_BYTES - 1; i >= cut; i--)
        frame_byte[i + 1] = frame_byte[i];
      frame_valid[FRAME_BYTES] = 1;
      frame_valid[cut]         = 0;
      ring_send(FRAME_BYTES + 1);
      ring_collect(FRAME_BYTES + 1);
      for (int i = 1; i < cut; i++)
        if (frame_out[i] !== frame_byte[i])
          fail($sformatf("cut frame (gap at %0d): byte %0d left as %h, entered as %h", cut, i, frame_out[i], frame_byte[i]));
      check_config_readback();
      ring_read_expect(0, TOP_CONFIG_GENERATION, RESPONSE_DONE, 32'((generation_config.size() - 1) % 2));
    end

    // Frames back to back, framing restarts after every seventh byte
    plan_frame(0, 0, TOP_ID, 0);
    for (int i = 0; i < FRAME_BYTES; i++) begin
      frame_byte[i + FRAME_BYTES]  = frame_byte[i];
      frame_valid[i + FRAME_BYTES] = 1;
    end
    frame_byte[FRAME_BYTES] = {1'b0, 3'd4, 4'b0000};
    ring_send(2 * FRAME_BYTES);
    ring_collect(2 * FRAME_BYTES);
    if ({frame_out[5], frame_out[4], frame_out[3], frame_out[2]} !== TOP_ID_VALUE || frame_out[6] !== RESPONSE_DONE
        || {frame_out[12], frame_out[11], frame_out[10], frame_out[9]} !== ENGINE_ID_VALUE || frame_out[13] !== RESPONSE_DONE)
      fail("back-to-back reads of node 0 and engine 3 returned the wrong data");
    ring_accesses += 2;

    // Frames right behind a write: a statistics read is done, a read or a
    // second write of the configuration is refused while the write is
    // pending and acts normally after it
    for (int trial = 0; trial < 2; trial++) begin
      logic [31:0] first_value;
      logic [31:0] second_value;
      logic [95:0] values;
      real         decision;
      first_value  = 32'h5A5A_0000 + 32'(trial);
      second_value = 32'hA5A5_0000 + 32'(trial);
      plan_frame(1, 0, TOP_THRESHOLDS, first_value);
      for (int i = 0; i < FRAME_BYTES; i++) begin
        frame_byte[FRAME_BYTES + i]      = 8'h00;
        frame_byte[2 * FRAME_BYTES + i]  = 8'h00;
        frame_valid[FRAME_BYTES + i]     = 1;
        frame_valid[2 * FRAME_BYTES + i] = 1;
      end
      frame_byte[FRAME_BYTES + 1] = TOP_CODEWORDS_IN;
      if (trial == 0)
        frame_byte[2 * FRAME_BYTES + 1] = TOP_THRESHOLDS;
      else begin
        frame_byte[2 * FRAME_BYTES]     = 8'h80;
        frame_byte[2 * FRAME_BYTES + 1] = TOP_THRESHOLDS;
        for (int i = 0; i < 4; i++)
          frame_byte[2 * FRAME_BYTES + 2 + i] = second_value[8 * i +: 8];
      end
      ring_send(3 * FRAME_BYTES);
      ring_collect(3 * FRAME_BYTES);
      ring_accesses += 3;
      decision = ring_edge_at[(frame_first + FRAME_BYTES - 1) % RING_HISTORY];
      if (frame_out[6] !== RESPONSE_DONE || frame_out[FRAME_BYTES + 6] !== RESPONSE_DONE)
        fail($sformatf("a write and the statistics read behind it answered %h and %h", frame_out[6], frame_out[FRAME_BYTES + 6]));
      values = current_config();
      values[31:0] = first_value;
      record_generation(values, decision, decision + CONFIG_PENDING * ring_period());
      if (trial == 0 && frame_out[20] === RESPONSE_DONE
          && {frame_out[19], frame_out[18], frame_out[17], frame_out[16]} !== first_value)
        fail($sformatf("a read done right after a write of THRESHOLDS %h returned %h", first_value,
                       {frame_out[19], frame_out[18], frame_out[17], frame_out[16]}));
      if (frame_out[20] !== RESPONSE_DONE && frame_out[20] !== RESPONSE_REFUSED)
        fail($sformatf("the access right behind a write answered %h", frame_out[20]));
      if (trial == 1 && frame_out[20] === RESPONSE_DONE) begin
        values[31:0] = second_value;
        decision     = ring_edge_at[(frame_first + 3 * FRAME_BYTES - 1) % RING_HISTORY];
        record_generation(values, decision, decision + CONFIG_PENDING * ring_period());
      end
      ring_wait(CONFIG_PENDING);
      ring_read_expect(0, TOP_CONFIG_GENERATION, RESPONSE_DONE, 32'(generation_certain % 2));
      check_config_readback();
    end
    apply_config(default_config);

    // Traffic with reads in any order against it, then the statistics
    // and the copies of the sleeping engines
    ingress_density = 100;
    egress_density  = 90;
    for (int index = 0; index < 24; index++)
      offer(slot, index % case_codewords[slot]);
    offer(zero, 0);
    repeat (12) begin
      ring_read(1 + random_below(ENGINES), 8'(ENGINE_CODEWORDS + random_below(4)), value);
      ring_read(0, 8'(TOP_CODEWORDS_IN + random_below(7)), value);
    end
    wait_quiet(40000);
    wait_cycles(4000);
    check_statistics(1);

    // Refusals while the core is in reset, the ring still running. A bad
    // access stays bad.
    assert_core_reset();
    ring_wait(RING_SEES_CORE_RESET);
    ring_read_expect(0, TOP_ID, RESPONSE_DONE, TOP_ID_VALUE);
    ring_read_expect(0, 8'h05, RESPONSE_BAD, 0);
    ring_write_expect(0, TOP_ID, 32'h1, RESPONSE_BAD);
    ring_write_expect(0, TOP_MAX_ITERATIONS, 32'h0, RESPONSE_BAD);
    ring_write_expect(1, ENGINE_CODEWORDS, 32'h1, RESPONSE_BAD);
    for (logic [7:0] address = TOP_THRESHOLDS; address <= TOP_CONFIG_GENERATION; address++)
      ring_read_expect(0, address, RESPONSE_REFUSED, 0);
    for (logic [7:0] address = TOP_CODEWORDS_IN; address <= TOP_FRAMING_ERRORS; address++)
      ring_read_expect(0, address, RESPONSE_REFUSED, 0);
    ring_write_expect(0, TOP_THRESHOLDS, ~default_config[31:0], RESPONSE_REFUSED);
    ring_write_expect(0, TOP_MAX_ITERATIONS, 32'(3), RESPONSE_REFUSED);
    for (int engine = 1; engine <= ENGINES; engine++) begin
      ring_read_expect(engine, ENGINE_ID, RESPONSE_DONE, ENGINE_ID_VALUE);
      ring_read_expect(engine, ENGINE_CODEWORDS, RESPONSE_REFUSED, 0);
    end
    release_core_reset(CORE_RESET_CYCLES);
    ring_wait(RING_SEES_CORE_READY + 1);
    check_defaults();
    for (logic [7:0] address = TOP_CODEWORDS_IN; address <= TOP_FRAMING_ERRORS; address++)
      ring_read_expect(0, address, RESPONSE_DONE, 0);
    for (int engine = 1; engine <= ENGINES; engine++)
      for (int field = 0; field < 4; field++)
        ring_read_expect(engine, 8'(ENGINE_CODEWORDS + field), RESPONSE_DONE, 0);
    check_ring_timing(slot);
  endtask

  // ------------------------------------------------------------------
  // Run: random valid and ready patterns
  // ------------------------------------------------------------------

  task automatic run_random();
    int slots [3];
    int slot;

    slots[0] = load_case("workload");
    slots[1] = load_case("zero");
    slots[2] = load_case("failures");
    watchdog_cycles = 120000 * segments;
    start_block();
    apply_config(case_config[slots[0]][0]);
    for (int segment = 0; segment < segments; segment++) begin
      test_random     = text_hash($sformatf("random/%0d/%0d", seed, segment)) | 1;
      ingress_random  = next_random(test_random) | 1;
      egress_random   = next_random(test_random) | 1;
      ingress_density  = 10 + random_below(91);
      egress_density   = 10 + random_below(91);
      ingress_withdraw = segment % 2;
      note($sformatf("segment %0d: in_valid %0d%%, withdrawn %0d, out_ready %0d%%", segment, ingress_density,
                     ingress_withdraw, egress_density));
      for (int i = 0; i < 10; i++) begin
        slot = slots[random_below(3)];
        if (case_with(slot, current_config()) < 0)
          slot = slots[1];
        offer(slot, random_below(case_codewords[slot]));
      end
      wait_quiet(120000);
    end
    check_statistics(1);
  endtask

  // ------------------------------------------------------------------
  // Run: resets
  // ------------------------------------------------------------------

  // Each reset alone in mid-traffic, with accesses behind it and in the
  // first cycle after it
  task automatic resets_alone(int slot, int zero, int workload, int other);
    logic [95:0] values;
    logic [31:0] generation;
    logic [31:0] threshold_before;
    real         start_time;

    // Core reset at its minimum length, ring reads going on. The next
    // codeword waits at in_valid meanwhile.
    note("core reset alone in traffic");
    apply_config(case_config[slot][other]);
    ingress_density = 100;
    egress_density  = 80;
    offer_case(slot);
    wait_cycles(600 + random_below(1200));
    fork
      begin
        assert_core_reset();
        offer(zero, 0);
        offer(zero, 1 % case_codewords[zero]);
        release_core_reset(CORE_RESET_CYCLES);
      end
      begin
        ring_read_expect(0, TOP_ID, RESPONSE_DONE, TOP_ID_VALUE);
        ring_read_expect(4, ENGINE_ID, RESPONSE_DONE, ENGINE_ID_VALUE);
      end
    join
    wait_quiet(20000);
    check_defaults();
    if (accepted_codewords != 2 || status_log.size() != 2)
      fail("the codewords offered across the core reset were not the first two after it");
    apply_config(case_config[workload][0]);
    for (int index = 0; index < 8; index++)
      offer(workload, index);
    wait_quiet(20000);
    check_statistics(0);

    // Core reset held long enough to try every kind of access behind it
    note("accesses behind a core reset");
    apply_config(case_config[slot][other]);
    offer_case(slot);
    wait_cycles(300 + random_below(900));
    assert_core_reset();
    offer(zero, 0);
    ring_wait(RING_SEES_CORE_RESET);
    ring_read_expect(0, TOP_ID, RESPONSE_DONE, TOP_ID_VALUE);
    ring_write_expect(0, TOP_THRESHOLDS, ~default_config[31:0], RESPONSE_REFUSED);
    ring_write_expect(0, TOP_WEIGHTS, 32'h0000_0011, RESPONSE_REFUSED);
    ring_read_expect(0, TOP_THRESHOLDS, RESPONSE_REFUSED, 0);
    ring_read_expect(0, TOP_CONFIG_GENERATION, RESPONSE_REFUSED, 0);
    ring_read_expect(0, TOP_CODEWORDS_OUT, RESPONSE_REFUSED, 0);
    ring_read_expect(2, ENGINE_ID, RESPONSE_DONE, ENGINE_ID_VALUE);
    ring_read_expect(2, ENGINE_ITERATIONS, RESPONSE_REFUSED, 0);
    release_core_reset(CORE_RESET_CYCLES);
    wait_quiet(20000);
    check_defaults();

    // Ring reset alone in mid-traffic, cutting a frame, with a read in the
    // first cycle after it: decoding and configuration go on
    note("ring reset alone in traffic");
    apply_config(case_config[slot][other]);
    offer_case(slot);
    wait_cycles(500 + random_below(1500));
    plan_frame(0, 0, TOP_ID, 0);
    fork
      ring_send(FRAME_BYTES);
      begin
        ring_wait(3);
        ring_reset(RING_RESET_CYCLES, 1);
      end
    join
    ring_read_expect(0, TOP_CONFIG_GENERATION, RESPONSE_DONE, 32'(generation_certain % 2));
    check_config_readback();
    wait_quiet(case_codewords[slot] * 2000);

    // Quiet ring reset: the engines' copies read 0 until a codeword ends
    note("quiet ring reset");
    ring_reset(RING_RESET_CYCLES, 1);
    for (int engine = 1; engine <= ENGINES; engine++)
      for (int field = 0; field < 4; field++)
        ring_read_expect(engine, 8'(ENGINE_CODEWORDS + field), RESPONSE_DONE, 0);
    check_statistics(0);
    for (int index = 0; index < ENGINES; index++)
      offer(zero, index % case_codewords[zero]);
    wait_quiet(20000);
    check_statistics(1);

    // Ring reset held while every engine ends several codewords and goes
    // idle. The copy handshakes wait for the ring, so the full counts
    // must still arrive once it reopens.
    note("ring reset held across codeword ends");
    wait_clear_instant();
    ring_rst_n = 0;
    for (int index = 0; index < 3 * ENGINES; index++)
      offer(zero, index % case_codewords[zero]);
    wait_quiet(20000);
    wait_cycles(2000);
    release_ring_reset(RING_RESET_CYCLES);
    ring_settle();
    check_statistics(1);

    // A burst that runs on past the reopening is lost whole
    note("burst across the ring reopening");
    for (int i = 0; i < 16; i++) begin
      frame_byte[i]  = i % FRAME_BYTES == 0 ? 8'h00 : 8'(i);
      frame_valid[i] = 1;
    end
    fork
      ring_send(16);
      ring_reset(RING_RESET_CYCLES);
    join
    ring_settle();
    ring_read_expect(0, TOP_ID, RESPONSE_DONE, TOP_ID_VALUE);

    // A write cut by a ring reset may land or not, as the generation shows
    note("write cut by a ring reset");
    threshold_before = current_config()[31:0];
    plan_frame(1, 0, TOP_THRESHOLDS, ~threshold_before);
    start_time = $realtime;
    fork
      ring_send(FRAME_BYTES);
      begin
        ring_wait(FRAME_BYTES + random_below(3));
        ring_reset(RING_RESET_CYCLES, 1);
      end
    join
    ring_wait(CONFIG_PENDING);
    ring_read(0, TOP_CONFIG_GENERATION, generation);
    values = current_config();
    values[31:0] = ~threshold_before;
    if (generation[0] != generation_certain[0]) begin
      record_generation(values, start_time, $realtime);
      note("the write cut by the ring reset was applied");
    end
    check_config_readback();
    apply_config(case_config[slot][other]);
    offer_case(slot);
    wait_quiet(case_codewords[slot] * 2000);
  endtask

  // A write of THRESHOLDS is decided when node 0 takes its response byte
  // and then crosses to the core by handshake. The resets go in at a
  // given clk cycle counted from eight ring edges before that edge: core
  // alone (0), ring alone (1) or both (2).
  task automatic reset_in_transfer(int kind, int offset);
    logic [31:0] generation;
    logic [31:0] value;
    logic [31:0] written;
    logic [7:0]  response;
    logic [95:0] values;
    longint      decision;
    real         decision_time;
    real         start_time;
    bit          applied;
    string       where;

    written = ~default_config[31:0];
    where   = $sformatf("reset kind %0d at offset %0d", kind, offset);
    plan_frame(1, 0, TOP_THRESHOLDS, written);
    start_time = $realtime;
    @(posedge ring_clk);
    decision = ring_edge + 12 + FRAME_BYTES;
    ring_queue(FRAME_BYTES, ring_edge + 12);
    fork
      while (ring_plan.size() != 0)
        @(posedge ring_clk);
      begin
        while (ring_edge < decision - 8)
          @(posedge ring_clk);
        wait_cycles(offset);
        case (kind)
          0:       core_reset(CORE_RESET_CYCLES);
          1:       ring_reset(RING_RESET_CYCLES);
          default: both_resets();
        endcase
      end
    join
    if (decision != frame_first + FRAME_BYTES - 1)
      fail("bench error: the write frame did not start at its planned edge");
    if (kind == 0)
      ring_collect(FRAME_BYTES);
    decision_time = ring_edge_at[decision % RING_HISTORY];
    response      = frame_out[6];
    ring_settle();
    while ($realtime < core_release_time + (RING_SEES_CORE_READY + 1) * ring_period())
      @(posedge ring_clk);
    ring_wait(CONFIG_PENDING);
    ring_read(0, TOP_CONFIG_GENERATION, generation);
    ring_read(0, TOP_THRESHOLDS, value);
    applied = generation[0] != generation_certain[0];
    if (value !== (applied ? written : current_config()[31:0]))
      fail($sformatf("%s: THRESHOLDS reads %h with generation %0d", where, value, generation[0]));
    case (kind)
      0: if (applied != (response === RESPONSE_DONE && decision_time > core_release_time))
        fail($sformatf("%s: the write was answered %h %0.3f ns after the core reset ended, and %s applied", where,
                       response, decision_time - core_release_time, applied ? "was" : "was not"));
      1: begin
        if (applied && ring_first_low_edge <= decision)
          fail($sformatf("%s: the ring reset took effect %0d ring edges before the write's response byte, yet the write was applied",
                         where, decision - ring_first_low_edge));
        if (!applied && ring_first_low_edge > decision + CONFIG_PENDING)
          fail($sformatf("%s: a write done %0d ring edges before a ring reset was not applied", where,
                         ring_first_low_edge - decision));
      end
      default:
        if (applied)
          fail($sformatf("%s: a write met by both resets was applied (ring reset %0d ring edges after its response byte)", where,
                         ring_first_low_edge - decision));
    endcase
    if (applied) begin
      values = current_config();
      values[31:0] = written;
      record_generation(values, start_time, $realtime);
      config_write(1, default_config[31:0]);
    end
  endtask

  // Both resets at their minimum length from random states, and each
  // reset in every clk cycle of a configuration transfer
  task automatic resets_together(int zero, int workload);
    int     sweep;
    longint start_cycle;

    for (int trial = 0; trial < 4; trial++) begin
      apply_config(case_config[workload][0]);
      ingress_density = 30 + random_below(71);
      egress_density  = 30 + random_below(71);
      for (int index = 0; index < 12; index++)
        offer(workload, random_below(case_codewords[workload]));
      wait_cycles(200 + random_below(2500));
      plan_frame(0, random_below(RING_NODES), 8'(random_below(2)), 0);
      fork
        ring_send(FRAME_BYTES);
        begin
          ring_wait(random_below(FRAME_BYTES + RING_LATENCY));
          both_resets(zero);
        end
      join
      wait_quiet(40000);
      check_defaults();
      if (status_log.size() != 1)
        fail("the codeword offered across both resets was not the only one returned");
    end

    sweep = (8 + CONFIG_PENDING) * 8;
    egress_density = 100;
    for (int kind = 0; kind < 3; kind++) begin
      apply_config(default_config);
      start_cycle = cycle;
      for (int offset = 0; offset < sweep; offset++)
        reset_in_transfer(kind, offset);
      note($sformatf("reset kind %0d swept over %0d offsets in %0d cycles", kind, sweep, cycle - start_cycle));
      apply_config(case_config[workload][0]);
      offer(zero, kind % case_codewords[zero]);
      offer(workload, kind);
      wait_quiet(4000);
    end
  endtask

  task automatic run_reset();
    int slot;
    int zero;
    int workload;
    int other;

    slot     = load_case("config");
    zero     = load_case("zero");
    workload = load_case("workload");
    watchdog_cycles = 3000000;
    start_block();
    other = case_config[slot][0] != default_config ? 0 : 1;
    if (other >= case_configs[slot])
      fail("the config case has no configuration apart from the reset defaults");
    resets_alone(slot, zero, workload, other);
    resets_together(zero, workload);
  endtask

  // ------------------------------------------------------------------
  // Run: framing errors
  // ------------------------------------------------------------------

  task automatic run_framing();
    localparam int FAILURE_PASSES = 8;
    localparam int FAILURE_RUN    = 8 * ENGINES;
    localparam int MIXED_RUN      = 64;

    int framing;
    int zero;
    int errors;

    framing = load_case("framing");
    zero    = load_case("zero");
    watchdog_cycles = 400000;
    start_block();
    apply_config(case_config[framing][0]);

    // Framing errors alone back to back, then the case as it stands, then
    // with good codewords between. The first stream is long enough that
    // every engine returns more failures in a row than it holds codewords,
    // and each of them must still leave as 289 beats.
    ingress_density = 100;
    egress_density  = 100;
    errors = 0;
    for (int pass = 0; pass < FAILURE_PASSES; pass++)
      for (int index = 0; index < case_codewords[framing]; index++)
        if (is_framing_error(expected_status(framing, 0, index))) begin
          offer(framing, index);
          errors++;
        end
    wait_quiet(errors * 1000);
    if (errors < FAILURE_RUN || framing_count != errors)
      fail($sformatf("%0d framing errors returned from a run of %0d, which must be at least %0d", framing_count, errors,
                     FAILURE_RUN));
    offer_case(framing);
    wait_quiet(case_codewords[framing] * 1000);

    // Random mix of both results with egress slowed, so that finished
    // codewords of either result wait behind one another in every engine
    egress_density = 30;
    for (int i = 0; i < MIXED_RUN; i++)
      if (random_below(2) == 0)
        offer(framing, random_below(case_codewords[framing]));
      else
        offer(zero, random_below(case_codewords[zero]));
    wait_quiet(MIXED_RUN * 2000);

    ingress_density = 70;
    egress_density  = 75;
    for (int index = 0; index < case_codewords[framing]; index++) begin
      offer(framing, index);
      offer(zero, index % case_codewords[zero]);
    end
    wait_quiet(case_codewords[framing] * 2000);
    if (framing_count == 0)
      fail("the framing case produced no framing error");
    check_statistics(0);
  endtask

  // ------------------------------------------------------------------
  // Run: wake from idle, tag FIFO full
  // ------------------------------------------------------------------

  task automatic run_idle();
    int     zero;
    int     workload;
    longint accepted_before;
    int     whole;
    int     gaps [4];

    zero     = load_case("zero");
    workload = load_case("workload");
    watchdog_cycles = 400000;
    ingress_density = 100;
    egress_density  = 100;

    // First codeword offered while the resets are still on
    start_block(zero);
    wait_quiet(2000);
    apply_config(case_config[workload][0]);

    // Idle gaps of growing length, each ended by a W0 = 0 codeword
    gaps[0] = 40;
    gaps[1] = 600;
    gaps[2] = 3000;
    gaps[3] = 9000;
    foreach (gaps[i]) begin
      wait_cycles(gaps[i]);
      offer(zero, (i + 1) % case_codewords[zero], 1);
      offer(workload, i);
      wait_quiet(4000);
    end
    note($sformatf("worst status latency from idle: %0d cycles", latency_worst));
    check_engine_spread(zero, 2);
    check_copy_after_ring_reset(zero);

    // Tag FIFO full: with out_ready low the block takes 20 whole codewords,
    // five per engine, and then stops with at most part of the next one
    // inside, losing nothing
    egress_density = 0;
    wait_cycles(4);
    for (int i = 0; i < TAG_ENTRIES + 4; i++)
      offer(zero, i % case_codewords[zero]);
    accepted_before = accepted_codewords;
    wait_cycles((TAG_ENTRIES + 2) * COLUMNS + 3000);
    whole = accepted_codewords - accepted_before - (ingress_beat != 0 ? 1 : 0);
    note($sformatf("egress stopped: %0d whole codewords and %0d beats of the next taken", whole, ingress_beat));
    if (whole != TAG_ENTRIES || cycle - last_ingress_cycle < 2000)
      fail($sformatf("with egress stopped the block took %0d whole codewords and %0d beats of the next, and its last beat %0d cycles ago; expected %0d and a stop",
                     whole, ingress_beat, cycle - last_ingress_cycle, TAG_ENTRIES));
    if (received_beats.size() != 0)
      fail("beats left while out_ready was low");
    egress_density = 100;
    wait_quiet(20000);
    check_statistics(1);

    // Sequence numbers wrap after 256 codewords
    for (int i = 0; i < 300; i++)
      offer(i % 4 == 0 ? workload : zero, i % case_codewords[i % 4 == 0 ? workload : zero]);
    wait_quiet(300 * 400);
    if (accepted_codewords <= 256)
      fail("bench error: the sequence number did not wrap");
    check_statistics(1);
  endtask

  // ------------------------------------------------------------------
  // Runs: sustained rate behind slow codewords
  // ------------------------------------------------------------------

  localparam int RATE_WINDOW       = 64;
  localparam int TWO_FAILURES_LAST = 80;

  typedef struct {
    int     codeword;
    int     beat;
    longint start;
    int     length;
  } stall_t;

  int     stream_beats;
  longint stream_first_beat [CODEWORD_SPACE];
  longint stream_last_beat  [CODEWORD_SPACE];
  stall_t stream_stalls [$];

  // A stream's codewords all have 144 beats and are taken in order, so
  // the beats taken so far give the codeword and beat of a stall
  always @(posedge clk) begin : stream_monitor
    int     codeword;
    int     last;
    stall_t stall;

    if (rst_n && stall_watch && in_valid) begin
      codeword = stream_beats / COLUMNS;
      last     = stream_stalls.size() - 1;
      if (in_ready) begin
        if (stream_beats % COLUMNS == 0)
          stream_first_beat[codeword] = cycle;
        if (stream_beats % COLUMNS == COLUMNS - 1)
          stream_last_beat[codeword] = cycle;
        stream_beats++;
      end else if (last >= 0 && stream_stalls[last].start + stream_stalls[last].length == cycle)
        stream_stalls[last].length++;
      else begin
        stall.codeword = codeword;
        stall.beat     = stream_beats % COLUMNS;
        stall.start    = cycle;
        stall.length   = 1;
        stream_stalls.push_back(stall);
      end
    end
  end

  // Offer a whole case back to back with out_ready high, and wait until
  // its last status beat has been checked
  task automatic run_stream(int slot);
    for (int index = 0; index < case_codewords[slot]; index++)
      if (codeword_beat_count[case_first_codeword[slot] + index] != COLUMNS)
        fail($sformatf("bench error: codeword %0d of case %s is not 144 beats long", index, case_name[slot]));
    ingress_density = 100;
    egress_density  = 100;
    stream_beats    = 0;
    stream_stalls.delete();
    stall_cycles = 0;
    stall_watch  = 1;
    offer_case(slot);
    wait_quiet(case_codewords[slot] * 400 + 4000);
    stall_watch = 0;
  endtask

  function automatic int longest_stall();
    int longest;
    longest = -1;
    foreach (stream_stalls[i])
      if (longest < 0 || stream_stalls[i].length > stream_stalls[longest].length)
        longest = i;
    return longest;
  endfunction

  // Cycles count from the stream's first beat
  function automatic string stall_text(stall_t stall);
    return $sformatf("%0d cycles from cycle %0d at beat %0d of codeword %0d, first beat at cycle %0d",
                     stall.length, stall.start - stream_first_beat[0], stall.beat, stall.codeword,
                     stream_first_beat[stall.codeword] - stream_first_beat[0]);
  endfunction

  function automatic void report_stalls(string name);
    int longest;

    foreach (stream_stalls[i])
      note($sformatf("%s: ingress stalled %s", name, stall_text(stream_stalls[i])));
    longest = longest_stall();
    $display("FIGURE %s_stall_cycles %0d", name, stall_cycles);
    $display("FIGURE %s_stalls %0d", name, stream_stalls.size());
    $display("FIGURE %s_longest_stall_cycles %0d", name, longest < 0 ? 0 : stream_stalls[longest].length);
    $display("FIGURE %s_longest_stall_codeword %0d", name, longest < 0 ? -1 : stream_stalls[longest].codeword);
  endfunction

  // The slow failure's stream, then the same stream with a two-iteration
  // codeword in its place, each from a quiet block. +stream=NAME offers
  // only that case.
  task automatic run_slow_failure();
    string names [$];
    string stream;
    int    slots [$];
    int    longest;
    string faults;

    if ($value$plusargs("stream=%s", stream))
      names.push_back(stream);
    else begin
      names.push_back("slow_failure");
      names.push_back("slow_failure_control");
    end
    foreach (names[i])
      slots.push_back(load_case(names[i]));
    watchdog_cycles = 20000;
    foreach (slots[i])
      watchdog_cycles += case_codewords[slots[i]] * 800;
    start_block();

    faults = "";
    foreach (slots[i]) begin
      apply_config(case_config[slots[i]][0]);
      run_stream(slots[i]);
      report_stalls(names[i]);
      check_statistics(1);
      longest = longest_stall();
      if (stall_cycles != 0 && faults != "")
        faults = {faults, "; "};
      if (stall_cycles != 0)
        faults = {faults, $sformatf("%s at %s: ingress stalled %0d cycles, the longest stall %s, expected none",
                                    names[i], config_text(case_config[slots[i]][0]), stall_cycles,
                                    stall_text(stream_stalls[longest]))};
    end
    if (faults != "")
      fail(faults);
  endtask

  // A stream from the reset configuration, with its rate from the first
  // beat of codeword 16 to the end of the run, or to the first beat of
  // codeword 80 in test=two_failures. test=long_run holds the sustained
  // rate of the specification's section 5.6: at least 7.1 GB/s over 4,000
  // codewords of the workload channel, stalls allowed. test=long_workload
  // needs 7.1 GB/s over its 400 codewords, and test=low_error_workload and
  // test=failure_every_twelve need it with no ingress stall in that window. test=two_failures reports its rate and stalls,
  // which section 5.5 states, and checks every beat. +stream=NAME offers
  // another case.
  task automatic run_rate_stream();
    string  name;
    int     last;
    bit     stall_free;
    bit     rate_bound;
    int     slot;
    int     count;
    int     window;
    longint window_first;
    longint window_end;
    longint span;
    real    gbytes;
    real    rate;
    real    worst;
    int     worst_first;
    real    iterations;
    real    rollbacks;
    int     failed;
    int     failed_window;
    string  positions;
    longint overlap;
    int     window_stalls;
    int     longest;
    string  stall;
    string  reason;

    name       = test_name;
    last       = test_name == "two_failures" ? TWO_FAILURES_LAST : 0;
    stall_free = test_name != "long_workload" && test_name != "long_run" && test_name != "two_failures";
    rate_bound = test_name != "two_failures";
    stall      = "";
    void'($value$plusargs("stream=%s", name));
    slot  = load_case(name);
    count = case_codewords[slot];
    if (last == 0)
      last = count;
    if (last > count || last < WINDOW_START + RATE_WINDOW)
      fail($sformatf("case %s holds %0d codewords, a window from codeword %0d to %0d needs at least %0d and %0d of them",
                     name, count, WINDOW_START, last, WINDOW_START + RATE_WINDOW, last));
    watchdog_cycles = 20000 + count * 800;
    start_block();
    if (default_config != (case_config[slot][0] & CONFIG_MASK))
      fail($sformatf("the reset defaults differ from configuration 0 of case %s: %s", name, config_text(case_config[slot][0])));
    apply_config(case_config[slot][0]);
    run_stream(slot);
    report_stalls(name);
    check_statistics(1);

    // Rate over the window, and the worst 64 codewords within it
    window       = last - WINDOW_START;
    window_first = stream_first_beat[WINDOW_START];
    window_end   = last < count ? stream_first_beat[last] : stream_last_beat[count - 1] + 1;
    gbytes       = 1024.0 * window / (window_end - window_first);
    worst        = 0.0;
    worst_first  = -1;
    for (int first = WINDOW_START; first + RATE_WINDOW <= last; first++) begin
      span = (first + RATE_WINDOW < last ? stream_first_beat[first + RATE_WINDOW] : window_end) - stream_first_beat[first];
      rate = 1024.0 * RATE_WINDOW / span;
      if (worst_first < 0 || rate < worst) begin
        worst       = rate;
        worst_first = first;
      end
    end

    // Stall cycles after the window's first beat and before its end
    window_stalls = 0;
    foreach (stream_stalls[i]) begin
      overlap = stream_stalls[i].start + stream_stalls[i].length;
      if (overlap > window_end)
        overlap = window_end;
      overlap -= stream_stalls[i].start > window_first ? stream_stalls[i].start : window_first + 1;
      if (overlap > 0)
        window_stalls += int'(overlap);
    end

    // Status fields, in order of the stream since the core reset
    iterations    = 0;
    rollbacks     = 0;
    failed        = 0;
    failed_window = 0;
    positions     = "";
    for (int index = 0; index < count; index++) begin
      if (!status_log[index][0]) begin
        failed++;
        failed_window += index >= WINDOW_START && index < last ? 1 : 0;
        positions = {positions, positions == "" ? "" : ",", $sformatf("%0d", index)};
        note($sformatf("%s: codeword %0d failed at iteration %0d with %0d rollbacks, first beat at cycle %0d", name,
                       index, status_log[index][4:1], status_log[index][8:5], stream_first_beat[index] - stream_first_beat[0]));
      end
      if (index >= WINDOW_START && index < last) begin
        iterations += status_log[index][4:1];
        rollbacks  += status_log[index][8:5];
      end
    end
    iterations /= window;
    rollbacks  /= window;

    $display("FIGURE gbytes_per_s %0.4f", gbytes);
    $display("FIGURE worst_window_gbytes_per_s %0.4f", worst);
    $display("FIGURE worst_window_first_codeword %0d", worst_first);
    $display("FIGURE window_stall_cycles %0d", window_stalls);
    $display("FIGURE mean_iterations %0.4f", iterations);
    $display("FIGURE rollbacks_per_codeword %0.4f", rollbacks);
    $display("FIGURE failed_codewords %0d", failed);
    $display("FIGURE failed_codewords_in_window %0d", failed_window);
    $display("FIGURE failed_positions %s", positions == "" ? "-" : positions);
    $display("FIGURE cycles %0d", stream_last_beat[count - 1] + 1 - stream_first_beat[0]);
    note($sformatf("%s: window of %0d codewords, %0d to %0d, over %0d cycles", name, window, WINDOW_START, last - 1,
                   window_end - window_first));
    longest = longest_stall();
    if (longest >= 0)
      stall = {", the longest stall ", stall_text(stream_stalls[longest])};
    reason = "";
    if (rate_bound && gbytes < MINIMUM_GBYTES)
      reason = $sformatf("%0.4f GB/s is under %0.1f", gbytes, MINIMUM_GBYTES);
    if (stall_free && window_stalls != 0)
      reason = {reason, reason == "" ? "" : " and ", $sformatf("ingress stalled %0d cycles, expected none", window_stalls)};
    if (reason != "")
      fail($sformatf("%s over %s from codeword %0d to %0d (worst window of %0d codewords %0.4f GB/s from codeword %0d, failed codewords %0d at %s, stall cycles %0d%s)",
                     reason, name, WINDOW_START, last - 1, RATE_WINDOW, worst, worst_first, failed,
                     positions == "" ? "none" : positions, window_stalls, stall));
  endtask

  // ------------------------------------------------------------------
  // Ring timing, engine choice and status copies
  // ------------------------------------------------------------------

  localparam int RING_SEES_CORE_RESET_MIN = 2;
  localparam int RING_SEES_CORE_READY_MIN = 2;
  localparam int STATISTICS_DELAY_MIN     = 4;
  localparam int EDGE_PROBES              = 6;
  localparam real PIN_LEADS [EDGE_PROBES] = '{0.3, 7.4, 2.0, 5.5, 0.6, 6.6};
  localparam int WINDOW_READS             = 24;

  real status_beat_times [$];

  always @(posedge clk) begin : status_beat_monitor
    if (!rst_n)
      status_beat_times.delete();
    else if (out_valid && out_ready && out_last)
      status_beat_times.push_back($realtime);
  end

  // Status beats transferred at clk edges before the first clk edge
  // after ring edge edge_number
  function automatic int status_beats_by(longint edge_number);
    real limit;
    int  count;
    limit = ring_edge_at[edge_number % RING_HISTORY] + clock_period_ns - 0.0005;
    count = 0;
    foreach (status_beat_times[i])
      if (status_beat_times[i] < limit)
        count++;
    return count;
  endfunction

  // Queue one frame so that its decision falls at ring edge decision:
  // the address byte of a read, the response byte of a write
  function automatic longint queue_decided_at(bit write, int hop, logic [7:0] address, logic [31:0] data,
                                              longint decision);
    longint start;
    start = decision - (write ? FRAME_BYTES : 2) - hop;
    if (start < ring_edge)
      fail("bench error: a frame was planned for an edge that has passed");
    plan_frame(write, hop, address, data);
    ring_queue(FRAME_BYTES, start);
    return start + 1;
  endfunction

  task automatic frame_result(longint command_edge, output logic [7:0] response, output logic [31:0] read_data);
    while (ring_edge <= command_edge + RING_LATENCY + FRAME_BYTES)
      @(posedge ring_clk);
    for (int i = 0; i < FRAME_BYTES; i++)
      frame_out[i] = ring_output_byte[(command_edge + RING_LATENCY + i) % RING_HISTORY];
    response  = frame_out[6];
    read_data = {frame_out[5], frame_out[4], frame_out[3], frame_out[2]};
    ring_accesses++;
  endtask

  // Return lead ns before ring edge edge_number, moved off any clk edge.
  // Only clk samples rst_n, so the ring edges need no clearance.
  task automatic instant_before(longint edge_number, real lead);
    real target;
    real phase;
    while (ring_edge < edge_number)
      #(0.5);
    target = ring_edge_at[(edge_number - 1) % RING_HISTORY] + ring_period() - lead;
    if (ring_edge != edge_number || target < $realtime)
      fail("bench error: a reset pin missed its ring cycle");
    #(target - $realtime);
    phase = $realtime - clock_period_ns * (0.5 + $floor($realtime / clock_period_ns - 0.5));
    if (phase < 0.05 || phase > clock_period_ns - 0.05)
      #(0.1);
  endtask

  // ------------------------------------------------------------------
  // Core reset seen by the ring
  // ------------------------------------------------------------------

  // rst_n falls lead ns before ring edge F. A read decided at F + offset
  // must get the given response.
  task automatic probe_reset_fall(int offset, int hop, logic [7:0] address, logic [7:0] expected, real lead);
    longint      first_low;
    longint      command_edge;
    logic [7:0]  response;
    logic [31:0] data;

    first_low    = ring_edge + 12;
    command_edge = queue_decided_at(0, hop, address, 0, first_low + offset);
    instant_before(first_low, lead);
    rst_n = 0;
    discard_core_state();
    frame_result(command_edge, response, data);
    if (response !== expected)
      fail($sformatf("read of node %0d register %h decided %0d ring edges after rst_n fell answered %h, expected %h",
                     hop, address, offset, response, expected));
    release_core_reset(CORE_RESET_CYCLES);
    ring_wait(RING_SEES_CORE_READY + 2);
  endtask

  // rst_n rises lead ns before ring edge G
  task automatic probe_reset_rise(int offset, int hop, logic [7:0] address, logic [7:0] expected, real lead);
    longint      first_high;
    longint      command_edge;
    logic [7:0]  response;
    logic [31:0] data;

    assert_core_reset();
    wait_cycles(CORE_RESET_CYCLES);
    first_high   = ring_edge + 12;
    command_edge = queue_decided_at(0, hop, address, 0, first_high + offset);
    instant_before(first_high, lead);
    rst_n = 1;
    core_release_time  = $realtime;
    core_release_cycle = cycle;
    awaiting_open      = 1;
    frame_result(command_edge, response, data);
    if (response !== expected || (response === RESPONSE_DONE && data !== 0))
      fail($sformatf("read of node %0d register %h decided %0d ring edges after rst_n rose answered %h with data %h, expected %h",
                     hop, address, offset, response, data, expected));
    ring_wait(RING_SEES_CORE_READY + 2);
  endtask

  // Engine nodes follow the core reset soonest and the node 0 statistics
  // last, so those are the reads at the two ends. The pin leads reach
  // both ends of each range: a pin late in the ring cycle gives the late
  // end.
  task automatic check_core_reset_edges();
    int  hop;
    real lead;
    for (int probe = 0; probe < EDGE_PROBES; probe++) begin
      hop  = probe % RING_NODES;
      lead = PIN_LEADS[probe];
      probe_reset_fall(RING_SEES_CORE_RESET_MIN - 1, hop, hop == 0 ? TOP_CODEWORDS_OUT : ENGINE_CODEWORDS, RESPONSE_DONE,
                       lead);
      probe_reset_fall(RING_SEES_CORE_RESET, hop, hop == 0 ? TOP_THRESHOLDS : ENGINE_CODEWORDS, RESPONSE_REFUSED, lead);
      probe_reset_rise(RING_SEES_CORE_READY_MIN - 1, 1 + probe % ENGINES, ENGINE_CODEWORDS, RESPONSE_REFUSED, lead);
      probe_reset_rise(RING_SEES_CORE_READY, 0, 8'(TOP_CODEWORDS_IN + probe % 7), RESPONSE_DONE, lead);
    end
    check_defaults();
    note($sformatf("core reset seen by the ring: %0d reads at each end of both edges", EDGE_PROBES));
  endtask

  // ------------------------------------------------------------------
  // Configuration write pending
  // ------------------------------------------------------------------

  // A THRESHOLDS write decided at edge D, then a read of it decided at
  // D + offset
  task automatic probe_config_pending(int offset, logic [7:0] expected);
    logic [95:0] values;
    logic [31:0] written;
    logic [7:0]  write_response;
    logic [7:0]  response;
    logic [31:0] data;
    longint      decision;
    longint      write_first;
    longint      read_first;

    written     = current_config()[31:0] ^ 32'h0000_1111;
    decision    = ring_edge + 12;
    write_first = queue_decided_at(1, 0, TOP_THRESHOLDS, written, decision);
    read_first  = queue_decided_at(0, 0, TOP_THRESHOLDS, 0, decision + offset);
    frame_result(write_first, write_response, data);
    frame_result(read_first, response, data);
    if (write_response !== RESPONSE_DONE)
      fail($sformatf("THRESHOLDS write answered %h", write_response));
    values = current_config();
    values[31:0] = written;
    record_generation(values, ring_edge_at[decision % RING_HISTORY],
                      ring_edge_at[decision % RING_HISTORY] + CONFIG_PENDING * ring_period());
    if (response !== expected || (response === RESPONSE_DONE && data !== written))
      fail($sformatf("THRESHOLDS read decided %0d ring edges after a write of %h answered %h with data %h, expected %h",
                     offset, written, response, data, expected));
    ring_wait(CONFIG_PENDING);
  endtask

  task automatic check_config_pending();
    for (int probe = 0; probe < 2; probe++) begin
      probe_config_pending(CONFIG_PENDING - 1, RESPONSE_REFUSED);
      probe_config_pending(CONFIG_PENDING, RESPONSE_DONE);
    end
    note("configuration write pending for exactly CONFIG_PENDING ring cycles");
    apply_config(default_config);
  endtask

  // ------------------------------------------------------------------
  // Statistics window
  // ------------------------------------------------------------------

  // After each status beat that finds the ring free, one CODEWORDS_OUT
  // read is placed so that the beat sits at one end of the window: just
  // inside its old end, where it must be counted, or one ring cycle
  // short of its new end, where it must not be.
  task automatic check_statistics_window(int slot);
    int          reads;
    int          seen;
    int          low;
    int          high;
    real         beat_time;
    longint      beat_edge;
    longint      decision;
    longint      command_edge;
    logic [7:0]  response;
    logic [31:0] data;

    ingress_density = 100;
    egress_density  = 60;
    for (int index = 0; index < WINDOW_READS + 8; index++)
      offer(slot, index % case_codewords[slot]);
    reads = 0;
    while (reads < WINDOW_READS) begin
      seen = status_beat_times.size();
      while (status_beat_times.size() == seen) begin
        @(posedge clk);
        if (ingress_idle() && expected_queue.size() == 0)
          fail($sformatf("statistics window: only %0d reads placed before the traffic ended", reads));
      end
      #(clock_period_ns * 0.25);
      beat_time = status_beat_times[status_beat_times.size() - 1];
      beat_edge = ring_edge;
      if (ring_edge_at[(ring_edge - 1) % RING_HISTORY] > beat_time)
        beat_edge = ring_edge - 1;
      decision = beat_edge + (reads % 2 == 0 ? STATISTICS_DELAY : STATISTICS_DELAY_MIN - 1);
      command_edge = queue_decided_at(0, 0, TOP_CODEWORDS_OUT, 0, decision);
      frame_result(command_edge, response, data);
      low  = status_beats_by(decision - STATISTICS_DELAY);
      high = status_beats_by(decision - STATISTICS_DELAY_MIN);
      if (response !== RESPONSE_DONE || data < low || data > high)
        fail($sformatf("CODEWORDS_OUT read decided at ring edge %0d answered %h with %0d, expected between %0d and %0d",
                       decision, response, data, low, high));
      reads++;
    end
    note($sformatf("statistics window: %0d CODEWORDS_OUT reads at its ends", reads));
    wait_quiet(40000);
  endtask

  task automatic check_ring_timing(int slot);
    check_core_reset_edges();
    check_config_pending();
    check_statistics_window(slot);
  endtask

  // ------------------------------------------------------------------
  // Engine choice and status copies
  // ------------------------------------------------------------------

  // With the block quiet before each codeword every engine is empty, so
  // round robin gives each engine one codeword in every four.
  task automatic check_engine_spread(int zero, int rounds);
    logic [31:0] start_count [ENGINES];
    logic [31:0] after;

    ring_wait(STATISTICS_DELAY);
    for (int engine = 0; engine < ENGINES; engine++)
      ring_read(engine + 1, ENGINE_CODEWORDS, start_count[engine]);
    for (int index = 0; index < rounds * ENGINES; index++) begin
      offer(zero, index % case_codewords[zero]);
      wait_quiet(4000);
      wait_cycles(16);
    end
    for (int engine = 0; engine < ENGINES; engine++) begin
      ring_read(engine + 1, ENGINE_CODEWORDS, after);
      if (after - start_count[engine] != rounds)
        fail($sformatf("engine %0d took %0d of %0d codewords offered one at a time to a quiet block", engine,
                       after - start_count[engine], rounds * ENGINES));
    end
    note($sformatf("engine choice: %0d each of %0d codewords offered one at a time", rounds, rounds * ENGINES));
  endtask

  // One codeword ends in every engine while the ring is in reset, and
  // the first frame that node 0 can take after it reads engine 0's copy
  task automatic check_copy_after_ring_reset(int zero);
    logic [31:0] start_value;
    logic [31:0] first_value;
    logic [31:0] value;
    logic [7:0]  response;
    longint      command_edge;

    ring_read(1, ENGINE_CODEWORDS, start_value);
    wait_clear_instant();
    ring_rst_n = 0;
    for (int index = 0; index < ENGINES; index++) begin
      offer(zero, index % case_codewords[zero]);
      wait_quiet(4000);
      wait_cycles(16);
    end
    release_ring_reset(RING_RESET_CYCLES);
    command_edge = queue_decided_at(0, 1, ENGINE_CODEWORDS, 0, ring_last_low_edge + RING_OPEN + 3);
    frame_result(command_edge, response, first_value);
    ring_read(1, ENGINE_CODEWORDS, value);
    if (response !== RESPONSE_DONE || first_value !== value || value != start_value + 1)
      fail($sformatf("engine 0 counted %0d codewords before the ring reset; the first read after it answered %h with %0d, a later one %0d",
                     start_value, response, first_value, value));
    note($sformatf("engine 0 copy of %0d codewords read in the first frame after the ring reset", value));
  endtask

  // ------------------------------------------------------------------
  // Main
  // ------------------------------------------------------------------

  initial begin : main
    wait (options_ready);
    cycle              = 0;
    watchdog_cycles    = 100000;
    ring_edge           = 0;
    ring_last_low_edge  = 0;
    ring_first_low_edge = 0;
    ring_framing        = 0;
    last_ingress_cycle  = 0;
    last_egress_cycle   = 0;
    ingress_withdraw    = 0;
    awaiting_open       = 0;
    core_release_cycle  = 0;
    core_release_time   = 0.0;
    rst_n              = 1;
    ring_rst_n         = 1;
    in_valid           = 0;
    in_data            = 0;
    in_last            = 0;
    out_ready          = 0;
    ring_in            = 0;
    ring_in_valid      = 0;
    test_mode          = 0;
    scan_en            = 0;
    scan_in            = 0;
    cases_loaded       = 0;
    beats_loaded       = 0;
    codewords_loaded   = 0;
    statuses_loaded    = 0;
    ingress_beat       = 0;
    ingress_density    = 100;
    ingress_pause      = 0;
    stall_watch        = 0;
    stall_cycles       = 0;
    egress_density     = 100;
    egress_hold        = 0;
    core_reset_edges   = 0;
    codewords_checked  = 0;
    latency_worst      = 0;
    ring_accesses      = 0;
    default_config     = 0;
    discard_core_state();

    // Both pins fall before the first clock edge. A reset flop model acts
    // on the falling edge alone and misses a level held from time zero.
    #(clock_period_ns * 0.25);
    rst_n              = 0;
    ring_rst_n         = 0;

    note($sformatf("run %s, seed %0d, clk %0.3f ns, ring_clk %0.3f ns", test_name, seed, clock_period_ns, 2 * ring_half_ns));
    case (test_name)
      "workload":       run_workload();
      "failures":       run_failures();
      "slow_failure":   run_slow_failure();
      "long_workload", "long_run", "low_error_workload", "two_failures", "failure_every_twelve":
                        run_rate_stream();
      "config":         run_config();
      "ring":           run_ring();
      "random":         run_random();
      "reset":          run_reset();
      "framing":        run_framing();
      "idle":           run_idle();
      default:          fail($sformatf("unknown run %s", test_name));
    endcase

    wait_quiet(1000);
    ring_settle();
    ring_wait(RING_LATENCY + 2);
    note($sformatf("%0d codewords checked, %0d ring accesses", codewords_checked, ring_accesses));
    $display("BENCH PASS");
    $finish;
  end

endmodule

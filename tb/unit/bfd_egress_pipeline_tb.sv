// ------------------------------------------------------------------
// bfd_egress_pipeline_tb.sv: egress beats, memory reads and status
// ------------------------------------------------------------------

// The engine registers its core reset once behind the reset pin, so
// the bench drives rst_n one edge behind port_rst_n in the same way.
// Memories that are not read in a cycle return random words, and a
// word that is read carries the edge that read it, so a data register
// that samples a cycle early or late shows as well as a wrong address.

`timescale 1ns / 1ps

module bfd_egress_pipeline_tb;

  import bfd_pkg::*;

  // ----------------------------------------------------------------
  // Settings
  // ----------------------------------------------------------------

  localparam int     CORRECTED_BEATS = 129;
  localparam int     FAILED_BEATS    = 289;
  localparam int     EARLY_BEATS     = 48;
  localparam int     ENTRIES         = 5;
  localparam int     QUEUE_MOST      = 3;
  localparam int     CODEWORDS       = 2500;
  localparam int     PHASE_CODEWORDS = 20;
  localparam int     RESET_LEAST     = 32;
  localparam int     RESET_MOST      = 40;
  localparam int     RESET_CHANCE    = 12000;
  localparam int     STATUS_HOLD     = 6;
  localparam int     HISTORY         = 8;
  localparam int     COVER_LEAST     = 20;
  localparam int     ERROR_LIMIT     = 10;
  localparam int     ERROR_STOP      = 1000;
  localparam longint CYCLE_LIMIT     = 2_000_000;

  // ----------------------------------------------------------------
  // Design
  // ----------------------------------------------------------------

  logic                      clk = 1'b0;
  logic                      port_reset_n = 1'b0;
  logic                      core_reset_n = 1'b0;
  logic                      ret_credit;
  logic                      head_ready;
  logic                      head_failed;
  logic                      head_channel_slot;
  logic                      head_decision_slot;
  logic                      head_decision_half;
  logic [2:0]                head_entry;
  logic                      egress_end;
  logic                      egress_early;
  logic [2:0]                status_entry;
  logic [STATUS_WIDTH-1:0]   status_word;
  logic                      read;
  logic                      read_channel;
  logic                      read_slot;
  logic [COLUMN_WIDTH-1:0]   read_address;
  logic [CHANNEL_WIDTH-1:0]  channel_data  [2];
  logic [DECISION_WIDTH-1:0] decision_data [4];
  logic                      ret_valid;
  logic                      ret_last;
  logic [DECISION_WIDTH-1:0] ret_data;
  logic                      active;

  bfd_egress_pipeline dut (
    .clk                (clk),
    .rst_n              (core_reset_n),
    .port_rst_n         (port_reset_n),
    .ret_credit         (ret_credit),
    .head_ready         (head_ready),
    .head_failed        (head_failed),
    .head_channel_slot  (head_channel_slot),
    .head_decision_slot (head_decision_slot),
    .head_decision_half (head_decision_half),
    .head_entry         (head_entry),
    .egress_end         (egress_end),
    .egress_early       (egress_early),
    .status_entry       (status_entry),
    .status_word        (status_word),
    .read               (read),
    .read_channel       (read_channel),
    .read_slot          (read_slot),
    .read_address       (read_address),
    .channel_data       (channel_data),
    .decision_data      (decision_data),
    .ret_valid          (ret_valid),
    .ret_last           (ret_last),
    .ret_data           (ret_data),
    .active             (active)
  );

  always #0.5 clk = !clk;

  always_ff @(posedge clk) begin
    core_reset_n <= port_reset_n;
  end

  // Status words of the five entries
  logic [STATUS_WIDTH-1:0] entry_word [ENTRIES];
  logic [STATUS_WIDTH-1:0] stray_word;

  assign status_word = status_entry < 3'(ENTRIES) ? entry_word[status_entry] : stray_word;

  // ----------------------------------------------------------------
  // Model
  // ----------------------------------------------------------------

  typedef struct packed {
    logic       failed;
    logic       channel_slot;
    logic       decision_slot;
    logic       half;
    logic [2:0] entry;
  } codeword_t;

  // A credit as registered at one edge, with the head of that cycle
  typedef struct packed {
    logic                    valid;
    logic                    last;
    logic [8:0]              beat;
    codeword_t               codeword;
    logic [STATUS_WIDTH-1:0] status;
  } credit_t;

  codeword_t               queue [$];
  int                      given [2];
  credit_t                 registered   [HISTORY];
  logic                    port_history [HISTORY];
  logic                    core_history [HISTORY];
  longint                  status_until [ENTRIES];
  int                      count;
  longint                  cycle;
  int                      errors;
  int                      reset_left;

  // Traffic of the current phase, in parts per thousand
  int                      credit_rate;
  int                      ready_rate;
  int                      failed_rate;
  int                      phase_start;

  // Memory read seen before the current edge
  logic                    read_seen;
  logic                    read_channel_seen;
  logic                    read_slot_seen;
  logic [COLUMN_WIDTH-1:0] read_address_seen;

  // Expectations of the current cycle
  logic                    expect_valid;
  logic                    expect_last;
  logic [STATUS_WIDTH-1:0] expect_data;
  credit_t                 expect_beat;
  logic                    expect_active;
  logic                    allow_idle;

  // Coverage
  int                      corrected_done;
  int                      failed_done;
  int                      beats_out;
  int                      beats_dropped;
  int                      back_to_back;
  int                      gaps;
  int                      resets;
  int                      resets_in_codeword;
  int                      credits_at_release;
  int                      reads_checked;
  int                      early_low_cycles;
  int                      corrected_bins [4];
  int                      failed_bins    [2];
  int                      entry_bins     [ENTRIES];

  task automatic error(string reason);
    errors++;
    if (errors <= ERROR_LIMIT)
      $display("UNIT ERROR bfd_egress_pipeline cycle %0d: %s", cycle, reason);
  endtask

  function automatic int index(longint edge_number);
    return int'(edge_number % HISTORY);
  endfunction

  function automatic int beats_of(codeword_t codeword);
    return codeword.failed ? FAILED_BEATS : CORRECTED_BEATS;
  endfunction

  function automatic logic [63:0] random_word();
    return {$urandom, $urandom};
  endfunction

  function automatic logic chance(int per_mille);
    return $urandom_range(999, 0) < per_mille;
  endfunction

  function automatic string describe(credit_t credit);
    if (credit.codeword.failed)
      return $sformatf("beat %0d of a failed codeword (channel slot %0d, entry %0d)",
                       credit.beat, credit.codeword.channel_slot, credit.codeword.entry);
    return $sformatf("beat %0d of a corrected codeword (decision slot %0d, half %0d, entry %0d)",
                     credit.beat, credit.codeword.decision_slot, credit.codeword.half, credit.codeword.entry);
  endfunction

  // Memory word: the reading edge, a marker, the memory and the address
  function automatic logic [63:0] memory_word(logic channel, logic [1:0] memory, logic half,
                                              logic [7:0] address, longint edge_number);
    return {32'(edge_number), 16'hE6E5, channel, memory, half, 4'h0, address};
  endfunction

  function automatic logic [63:0] beat_word(credit_t credit, longint edge_number);
    if (credit.last)
      return credit.status;
    if (credit.codeword.failed)
      return memory_word(1'b1, {1'b0, credit.codeword.channel_slot}, credit.beat[0], credit.beat[8:1],
                         edge_number);
    return memory_word(1'b0, {credit.codeword.decision_slot, credit.beat[0]}, 1'b0,
                       {1'b0, credit.codeword.half, credit.beat[6:1]}, edge_number);
  endfunction

  function automatic logic entry_busy(int entry);
    if (status_until[entry] > cycle)
      return 1'b1;
    foreach (queue[position])
      if (int'(queue[position].entry) == entry)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic int free_entry();
    int start;
    start = $urandom_range(ENTRIES - 1, 0);
    for (int step = 0; step < ENTRIES; step++)
      if (!entry_busy((start + step) % ENTRIES))
        return (start + step) % ENTRIES;
    return -1;
  endfunction

  // ----------------------------------------------------------------
  // Edge model
  // ----------------------------------------------------------------

  // Runs just after each edge with the pins that the edge sampled.
  // The head that the edge leaves in place is driven here as well,
  // because the credit registered at this edge reads it.
  task automatic edge_update();
    logic    port_now;
    logic    core_now;
    logic    credit_now;
    credit_t previous;
    credit_t credit;
    credit_t oldest;
    longint  stamp;
    logic    alive;

    port_now   = port_reset_n;
    credit_now = ret_credit;
    core_now = port_history[index(cycle - 1)];
    previous = registered[index(cycle - 1)];
    port_history[index(cycle)] = port_now;
    core_history[index(cycle)] = core_now;

    // Head leaves on the edge after egress_end
    if (previous.valid && previous.last && queue.size() > 0) begin
      void'(queue.pop_front());
      given[0] = given[1];
      given[1] = 0;
    end

    // Port reset empties the slot manager and the return unit
    if (!port_now) begin
      if (port_history[index(cycle - 1)] && (count != 0 || previous.valid))
        resets_in_codeword++;
      if (port_history[index(cycle - 1)])
        resets++;
      queue.delete();
      given[0] = 0;
      given[1] = 0;
    end

    // Beat count
    if (!core_now)
      count = 0;
    else if (previous.valid)
      count = previous.last ? 0 : count + 1;

    // Inputs of the next cycle
    drive_inputs();

    // Credit registered at this edge
    credit = '0;
    if (port_now && credit_now) begin
      credit.valid    = 1'b1;
      credit.beat     = 9'(count);
      credit.codeword = queue.size() > 0 ? queue[0] : '0;
      credit.last     = count == beats_of(credit.codeword) - 1;
      if (queue.size() == 0)
        error("credit registered with no codeword at the head");
      if (credit.codeword.entry < 3'(ENTRIES))
        credit.status = entry_word[credit.codeword.entry];
      if (credit.last)
        status_until[credit.codeword.entry] = cycle + STATUS_HOLD;
      if (count == 0 && previous.valid && previous.last)
        back_to_back++;
      if (count != 0 && !previous.valid)
        gaps++;
      if (!core_now)
        credits_at_release++;
    end
    registered[index(cycle)] = credit;

    // Beat due at the pins after this edge
    oldest       = registered[index(cycle - 4)];
    stamp        = cycle - 2;
    expect_valid = oldest.valid && core_history[index(cycle - 3)] && core_history[index(cycle - 2)]
                && core_history[index(cycle - 1)] && port_now;
    expect_last  = oldest.last;
    expect_beat  = oldest;
    expect_data  = beat_word(oldest, stamp);
    if (oldest.valid && !expect_valid)
      beats_dropped++;

    // Pipeline occupancy
    expect_active = credit.valid;
    allow_idle    = !credit.valid;
    for (int age = 1; age <= 4; age++) begin
      oldest = registered[index(cycle - age)];
      alive  = oldest.valid;
      for (int stage = 1; stage <= age; stage++)
        alive = alive && (stage == 4 ? port_now : core_history[index(cycle - age + stage)]);
      expect_active = expect_active || alive;
      allow_idle    = allow_idle && !oldest.valid;
    end
  endtask

  // ----------------------------------------------------------------
  // Memories
  // ----------------------------------------------------------------

  // A read sampled at this edge returns its word for one cycle
  task automatic drive_memories();
    for (int slot = 0; slot < 2; slot++) begin
      if (read_seen && read_channel_seen && int'(read_slot_seen) == slot)
        channel_data[slot] = {memory_word(1'b1, 2'(slot), 1'b1, read_address_seen, cycle),
                              memory_word(1'b1, 2'(slot), 1'b0, read_address_seen, cycle)};
      else
        channel_data[slot] = {random_word(), random_word()};
    end

    for (int memory = 0; memory < 4; memory++) begin
      if (read_seen && !read_channel_seen && int'({read_slot_seen, read_address_seen[0]}) == memory)
        decision_data[memory] = memory_word(1'b0, 2'(memory), 1'b0, {1'b0, read_address_seen[7:1]}, cycle);
      else
        decision_data[memory] = random_word();
    end

    stray_word = random_word();
  endtask

  // ----------------------------------------------------------------
  // Stimulus for the next edge
  // ----------------------------------------------------------------

  task automatic new_phase();
    credit_rate = 1000;
    case ($urandom_range(3, 0))
      1:       credit_rate = 950;
      2:       credit_rate = 600;
      3:       credit_rate = 150;
      default: ;
    endcase
    ready_rate = 1000;
    case ($urandom_range(2, 0))
      1:       ready_rate = 20;
      2:       ready_rate = 2;
      default: ;
    endcase
    failed_rate = $urandom_range(2, 0) == 0 ? 100 : $urandom_range(1, 0) ? 500 : 900;
    phase_start = corrected_done + failed_done;
  endtask

  task automatic drive_inputs();
    codeword_t codeword;
    int        entry;
    int        target;

    // Reset pin
    if (reset_left == 0 && $urandom_range(RESET_CHANCE - 1, 0) == 0)
      reset_left = $urandom_range(RESET_MOST, RESET_LEAST);
    if (reset_left > 0) begin
      port_reset_n = 1'b0;
      reset_left--;
    end else begin
      port_reset_n = 1'b1;
    end

    // Decode ends
    if (port_reset_n && queue.size() < QUEUE_MOST && chance(ready_rate)) begin
      entry = free_entry();
      if (entry >= 0) begin
        codeword.failed        = chance(failed_rate);
        codeword.channel_slot  = 1'($urandom);
        codeword.decision_slot = 1'($urandom);
        codeword.half          = 1'($urandom);
        codeword.entry         = 3'(entry);
        entry_word[entry]      = random_word();
        queue.push_back(codeword);
      end
    end

    // Status words of idle entries change at random
    entry = $urandom_range(ENTRIES - 1, 0);
    if (!entry_busy(entry) && chance(250))
      entry_word[entry] = random_word();

    // Head
    if (queue.size() > 0) begin
      head_ready         = 1'b1;
      head_failed        = queue[0].failed;
      head_channel_slot  = queue[0].channel_slot;
      head_decision_slot = queue[0].decision_slot;
      head_decision_half = queue[0].half;
      head_entry         = queue[0].entry;
    end else begin
      head_ready         = 1'b0;
      head_failed        = 1'($urandom);
      head_channel_slot  = 1'($urandom);
      head_decision_slot = 1'($urandom);
      head_decision_half = 1'($urandom);
      head_entry         = 3'($urandom);
    end

    // Credits go to the head, then straight on to the codeword behind it
    target = -1;
    if (queue.size() > 0 && given[0] < beats_of(queue[0]))
      target = 0;
    else if (queue.size() > 1 && given[1] < beats_of(queue[1]))
      target = 1;

    if (!port_reset_n) begin
      ret_credit = 1'($urandom);
    end else if (target >= 0 && chance(credit_rate)) begin
      ret_credit = 1'b1;
      given[target]++;
    end else begin
      ret_credit = 1'b0;
    end
  endtask

  // ----------------------------------------------------------------
  // Checks before the next edge
  // ----------------------------------------------------------------

  task automatic check_cycle();
    credit_t current;
    credit_t previous;
    logic    read_due;

    current  = registered[index(cycle)];
    previous = registered[index(cycle - 1)];

    // Egress end and early window
    if (egress_end !== (current.valid && current.last))
      error($sformatf("egress_end %b, expected %b%s", egress_end, current.valid && current.last,
                      current.valid ? {" with ", describe(current)} : ""));
    if (egress_early !== (count < EARLY_BEATS))
      error($sformatf("egress_early %b at beat count %0d", egress_early, count));
    if (!egress_early)
      early_low_cycles++;

    // Memory read for the credit registered one edge ago
    read_due = previous.valid && core_history[index(cycle)];
    if (read_due && previous.last) begin
      if (read !== 1'b0)
        error($sformatf("memory read (channel %b, slot %0d, address %0d) for the status %s",
                        read_channel, read_slot, read_address, describe(previous)));
    end else if (read_due) begin
      reads_checked++;
      if (read !== 1'b1)
        error($sformatf("no memory read for %s", describe(previous)));
      else if (previous.codeword.failed
               && (read_channel !== 1'b1 || read_slot !== previous.codeword.channel_slot
                   || read_address !== previous.beat[8:1]))
        error($sformatf("read channel %b slot %0d address %0d for %s, expected channel 1 slot %0d address %0d",
                        read_channel, read_slot, read_address, describe(previous),
                        previous.codeword.channel_slot, previous.beat[8:1]));
      else if (!previous.codeword.failed
               && (read_channel !== 1'b0 || read_slot !== previous.codeword.decision_slot
                   || read_address !== {previous.codeword.half, previous.beat[6:0]}))
        error($sformatf("read channel %b slot %0d address %0d for %s, expected channel 0 slot %0d address %0d",
                        read_channel, read_slot, read_address, describe(previous),
                        previous.codeword.decision_slot, {previous.codeword.half, previous.beat[6:0]}));
    end else if (read !== 1'b0) begin
      error($sformatf("memory read (channel %b, slot %0d, address %0d) with no credit one edge before",
                      read_channel, read_slot, read_address));
    end
    read_seen         = read;
    read_channel_seen = read_channel;
    read_slot_seen    = read_slot;
    read_address_seen = read_address;

    // Return pins
    if (ret_valid !== expect_valid) begin
      error($sformatf("ret_valid %b, expected %b%s", ret_valid, expect_valid,
                      expect_beat.valid ? {" for ", describe(expect_beat)} : ""));
    end else if (expect_valid) begin
      if (ret_last !== expect_last)
        error($sformatf("ret_last %b for %s", ret_last, describe(expect_beat)));
      if (ret_data !== expect_data)
        error($sformatf("ret_data %h for %s, expected %h", ret_data, describe(expect_beat), expect_data));
      count_beat(expect_beat);
    end
    if (!ret_valid && ret_last !== 1'b0)
      error("ret_last high without ret_valid");

    // Occupancy
    if (expect_active && active !== 1'b1)
      error("active low with a beat in the pipeline");
    if (allow_idle && active !== 1'b0)
      error("active high with no credit in the last five edges");
  endtask

  task automatic count_beat(credit_t credit);
    beats_out++;
    if (credit.last) begin
      entry_bins[credit.codeword.entry]++;
      if (credit.codeword.failed)
        failed_done++;
      else
        corrected_done++;
      if (corrected_done + failed_done - phase_start >= PHASE_CODEWORDS)
        new_phase();
    end else if (credit.codeword.failed) begin
      failed_bins[credit.codeword.channel_slot]++;
    end else begin
      corrected_bins[{credit.codeword.decision_slot, credit.codeword.half}]++;
    end
  endtask

  // ----------------------------------------------------------------
  // Verdict
  // ----------------------------------------------------------------

  task automatic short_of(string what, int seen, int least);
    if (seen < least)
      error($sformatf("coverage: %s seen %0d times, fewer than %0d", what, seen, least));
  endtask

  task automatic finish_run();
    if (errors == 0) begin
      short_of("corrected codeword", corrected_done, COVER_LEAST);
      short_of("failed codeword", failed_done, COVER_LEAST);
      short_of("back-to-back codewords", back_to_back, COVER_LEAST);
      short_of("gap inside a codeword", gaps, COVER_LEAST);
      short_of("reset inside a codeword", resets_in_codeword, COVER_LEAST);
      short_of("beat cut by a reset", beats_dropped, COVER_LEAST);
      short_of("credit at the core reset release edge", credits_at_release, 1);
      short_of("egress_early low", early_low_cycles, COVER_LEAST);
      foreach (corrected_bins[bin])
        short_of($sformatf("corrected beat from decision slot %0d half %0d", bin / 2, bin % 2),
                 corrected_bins[bin], COVER_LEAST);
      foreach (failed_bins[bin])
        short_of($sformatf("failed beat from channel slot %0d", bin), failed_bins[bin], COVER_LEAST);
      foreach (entry_bins[bin])
        short_of($sformatf("status beat of entry %0d", bin), entry_bins[bin], COVER_LEAST);
    end

    if (errors > 0)
      $display("UNIT FAIL bfd_egress_pipeline %0d errors", errors);
    else
      $display({"UNIT PASS bfd_egress_pipeline ",
                $sformatf("%0d cycles %0d corrected %0d failed %0d beats %0d reads ",
                          cycle, corrected_done, failed_done, beats_out, reads_checked),
                $sformatf("%0d back-to-back %0d gaps %0d resets (%0d in a codeword, %0d beats cut, ",
                          back_to_back, gaps, resets, resets_in_codeword, beats_dropped),
                $sformatf("%0d credits at release)", credits_at_release)});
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

    cycle      = 0;
    count      = 0;
    errors     = 0;
    given[0]   = 0;
    given[1]   = 0;
    reset_left = RESET_LEAST;
    read_seen  = 1'b0;
    foreach (registered[position]) begin
      registered[position]   = '0;
      port_history[position] = 1'b0;
      core_history[position] = 1'b0;
    end
    foreach (entry_word[entry]) begin
      entry_word[entry]   = random_word();
      status_until[entry] = 0;
    end
    foreach (corrected_bins[bin])
      corrected_bins[bin] = 0;
    foreach (failed_bins[bin])
      failed_bins[bin] = 0;
    foreach (entry_bins[bin])
      entry_bins[bin] = 0;
    corrected_done     = 0;
    failed_done        = 0;
    beats_out          = 0;
    beats_dropped      = 0;
    back_to_back       = 0;
    gaps               = 0;
    resets             = 0;
    resets_in_codeword = 0;
    credits_at_release = 0;
    reads_checked      = 0;
    early_low_cycles   = 0;
    new_phase();

    ret_credit = 1'b0;
    drive_memories();
    drive_inputs();

    forever begin
      @(posedge clk);
      cycle++;
      #0.25;
      edge_update();
      drive_memories();
      #0.5;
      check_cycle();
      if (corrected_done + failed_done >= CODEWORDS || errors >= ERROR_STOP)
        finish_run();
      if (cycle >= CYCLE_LIMIT) begin
        error("cycle limit reached");
        finish_run();
      end
    end
  end

endmodule

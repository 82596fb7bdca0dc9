// ------------------------------------------------------------------
// bfd_slot_manager_tb.sv: slot manager ends and failed flags
// ------------------------------------------------------------------

// The entries' failed flags are read by hierarchical reference. Egress
// reads a flag only while its entry is the ready head, so the ports
// cannot show a flag that is written out of turn.

`timescale 1ns / 1ps

module bfd_slot_manager_tb;

  import bfd_pkg::*;

  // ----------------------------------------------------------------
  // Settings
  // ----------------------------------------------------------------

  // Loads, decodes and egress last a few cycles instead of hundreds.
  // The slot manager sees only their first and last cycles, and the
  // short times let ends, starts and egress meet in more orders.
  localparam int     ENTRIES       = 4;
  localparam int     CODEWORDS     = 6000;
  localparam int     RESETS        = 4;
  localparam int     RESET_CYCLES  = 16;
  localparam int     LOAD_MOST     = 8;
  localparam int     DECODE_MOST   = 16;
  localparam int     DRAIN_MOST    = 3;
  localparam int     EGRESS_MOST   = 12;
  localparam int     PHASE_CYCLES  = 400;
  localparam int     QUIET_LIMIT   = 200;
  localparam int     COVER_LEAST   = 20;
  localparam int     ERROR_LIMIT   = 10;
  localparam longint CYCLE_LIMIT   = 500_000;

  // ----------------------------------------------------------------
  // Design
  // ----------------------------------------------------------------

  logic                       clk = 1'b0;
  logic                       rst_n;
  logic                       beat_first;
  logic                       beat_last;
  logic                       beat_error;
  logic                       beat_slot;
  logic [CONFIG_WIDTH-1:0]    slot_config [2];
  logic [1:0]                 channel_free;
  logic                       decoder_idle;
  logic                       decoder_done;
  logic                       decoder_failed;
  logic [STATUS_WIDTH-1:0]    decoder_status;
  logic                       decoder_start;
  logic [CONFIG_WIDTH-1:0]    decoder_config;
  logic                       decoding;
  logic                       decoder_channel_slot;
  logic                       decoder_decision_slot;
  logic                       egress_end;
  logic                       head_ready;
  logic                       head_failed;
  logic                       head_channel_slot;
  logic                       head_decision_slot;
  logic                       status_write;
  logic                       status_slot;
  logic [STATUS_WIDTH-1:0]    status_data;
  logic                       codeword_end;
  logic                       codeword_failed;
  logic [ITERATION_WIDTH-1:0] codeword_iterations;
  logic [ROLLBACK_WIDTH-1:0]  codeword_rollbacks;
  logic                       ret_done;
  logic                       ret_failed;
  logic                       ret_release;
  logic                       active;

  bfd_slot_manager dut (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .port_rst_n            (rst_n),
    .beat_first            (beat_first),
    .beat_last             (beat_last),
    .beat_error            (beat_error),
    .beat_slot             (beat_slot),
    .slot_config           (slot_config),
    .channel_free          (channel_free),
    .decoder_idle          (decoder_idle),
    .decoder_done          (decoder_done),
    .decoder_failed        (decoder_failed),
    .decoder_status        (decoder_status),
    .decoder_start         (decoder_start),
    .decoder_config        (decoder_config),
    .decoding              (decoding),
    .decoder_channel_slot  (decoder_channel_slot),
    .decoder_decision_slot (decoder_decision_slot),
    .egress_end            (egress_end),
    .head_ready            (head_ready),
    .head_failed           (head_failed),
    .head_channel_slot     (head_channel_slot),
    .head_decision_slot    (head_decision_slot),
    .status_write          (status_write),
    .status_slot           (status_slot),
    .status_data           (status_data),
    .codeword_end          (codeword_end),
    .codeword_failed       (codeword_failed),
    .codeword_iterations   (codeword_iterations),
    .codeword_rollbacks    (codeword_rollbacks),
    .ret_done              (ret_done),
    .ret_failed            (ret_failed),
    .ret_release           (ret_release),
    .active                (active)
  );

  always #0.5 clk = !clk;

  // ----------------------------------------------------------------
  // Model
  // ----------------------------------------------------------------

  // Codewords in load order, kept at index count % ENTRIES like the
  // entries, with counts since the last reset
  logic            codeword_loaded [ENTRIES];
  logic            codeword_error  [ENTRIES];
  logic            codeword_result [ENTRIES];
  int              tail_count;
  int              finish_count;
  int              head_count;

  // Reference of the rule: a flag is written only at its own codeword's
  // end, with the decoder's result at a decode end and 1 at a framing end
  logic            flag_known    [ENTRIES];
  logic            flag_expected [ENTRIES];
  logic            flag_previous [ENTRIES];

  // Load writer, decoder and egress
  logic            loading;
  int              load_left;
  logic            load_error;
  logic            decoder_running;
  int              decode_left;
  int              drain_left;
  logic            egress_running;
  int              egress_left;
  int              egress_pause;
  int              reset_left;

  // Outputs sampled before the edge
  logic            end_seen;
  logic            end_decoded;
  logic            start_seen;

  longint          cycle;
  longint          last_end_cycle;
  longint          last_decode_end_cycle;
  int              ends;
  int              resets;
  int              errors;

  // Cases reached
  int              decode_passed;
  int              decode_failed;
  int              framing_ends;
  int              flag_rises [ENTRIES];
  int              flag_falls [ENTRIES];
  int              framing_behind_waiting;
  int              framing_after_decode;
  int              end_with_egress;
  int              two_waiting;

  task automatic error(string reason);
    errors++;
    if (errors <= ERROR_LIMIT)
      $display("UNIT ERROR bfd_slot_manager cycle %0d: %s", cycle, reason);
  endtask

  // ----------------------------------------------------------------
  // Inputs for the next cycle
  // ----------------------------------------------------------------

  task automatic drive();
    logic [1:0] free;

    beat_first     = 1'b0;
    beat_last      = 1'b0;
    beat_error     = 1'($urandom_range(1, 0));
    beat_slot      = 1'($urandom_range(1, 0));
    decoder_done   = 1'b0;
    decoder_failed = 1'b0;
    decoder_status = {$urandom, $urandom};
    egress_end     = 1'b0;
    decoder_idle   = !decoder_running && drain_left == 0;

    // A few resets in mid-traffic, after an end so that entries hold flags
    if (reset_left == 0 && resets < RESETS && ends >= (resets + 1) * CODEWORDS / (RESETS + 1)) begin
      reset_left = $urandom_range(RESET_CYCLES, 2);
      resets++;
    end
    rst_n = reset_left == 0;
    if (reset_left > 0) begin
      reset_left--;
      return;
    end

    // Load: one codeword takes the cycles from its first to its last beat
    free = channel_free;
    if (loading) begin
      if (load_left == 0) begin
        beat_last  = 1'b1;
        beat_error = load_error;
        loading    = 1'b0;
      end else begin
        load_left--;
      end
    end else if (free != 2'b00 && tail_count - head_count < ENTRIES && ends < CODEWORDS
                 && $urandom_range(2, 0) == 0) begin
      beat_first = 1'b1;
      beat_slot  = free == 2'b11 ? 1'($urandom_range(1, 0)) : free[1];
      slot_config[beat_slot] = {$urandom, $urandom};
      loading    = 1'b1;
      load_left  = $urandom_range(LOAD_MOST, 0);
      load_error = $urandom_range(3, 0) == 0;
    end

    // Decoder: done in one cycle, failed valid with it
    if (decoder_running) begin
      if (decode_left == 0) begin
        decoder_done   = 1'b1;
        decoder_failed = 1'($urandom_range(1, 0));
      end else begin
        decode_left--;
      end
    end else if (drain_left > 0) begin
      drain_left--;
    end

    // Egress: phases of fast and slow egress, so that finished codewords
    // wait in some and framing ends meet egress ends in others
    if (cycle % PHASE_CYCLES == 0)
      egress_pause = $urandom_range(3, 0) * 4;
    if (egress_running) begin
      if (egress_left == 0) begin
        egress_end     = 1'b1;
        egress_running = 1'b0;
      end else begin
        egress_left--;
      end
    end else if (head_ready && $urandom_range(egress_pause, 0) == 0) begin
      egress_running = 1'b1;
      egress_left    = $urandom_range(EGRESS_MOST, 0);
    end
  endtask

  // ----------------------------------------------------------------
  // Checks before the edge
  // ----------------------------------------------------------------

  task automatic check_outputs();
    int   finish_entry;
    int   head_entry;
    logic expected;

    finish_entry    = finish_count % ENTRIES;
    head_entry      = head_count % ENTRIES;
    end_seen        = codeword_end;
    end_decoded     = decoder_done;
    start_seen      = decoder_start;

    if (!rst_n)
      return;

    if (decoder_done && !codeword_end)
      error("decoder done without a codeword end");

    if (codeword_end) begin
      if (finish_count >= tail_count || !codeword_loaded[finish_entry]) begin
        error("codeword end with no loaded codeword to finish");
      end else begin
        if (decoder_done && codeword_error[finish_entry])
          error($sformatf("decode end of entry %0d, whose codeword has a framing error", finish_entry));
        if (!decoder_done && !codeword_error[finish_entry])
          error($sformatf("framing end of entry %0d, whose codeword has none", finish_entry));
        expected = decoder_done ? decoder_failed : 1'b1;
        if (codeword_failed !== expected)
          error($sformatf("codeword_failed %b at the end of entry %0d, expected %b",
                          codeword_failed, finish_entry, expected));
      end
    end

    if (decoder_start
        && (finish_count >= tail_count || !codeword_loaded[finish_entry] || codeword_error[finish_entry]))
      error($sformatf("decoder started on entry %0d, which is not a loaded codeword without framing error",
                      finish_entry));

    if (head_ready !== (head_count < finish_count))
      error($sformatf("head_ready %b with %0d codewords finished and not returned",
                      head_ready, finish_count - head_count));
    else if (head_ready && head_failed !== codeword_result[head_entry])
      error($sformatf("head_failed %b for entry %0d, expected %b", head_failed, head_entry,
                      codeword_result[head_entry]));
  endtask

  // ----------------------------------------------------------------
  // Model and flags after the edge
  // ----------------------------------------------------------------

  task automatic update(logic reset);
    int   entry;
    int   end_entry;
    logic result;
    logic flag;

    cycle++;

    if (beat_first && !reset) begin
      entry = tail_count % ENTRIES;
      codeword_loaded[entry] = 1'b0;
      codeword_error[entry]  = 1'b0;
      tail_count++;
    end
    if (beat_last && !reset) begin
      entry = (tail_count - 1) % ENTRIES;
      codeword_loaded[entry] = 1'b1;
      codeword_error[entry]  = beat_error;
    end

    // An end in the first cycle of a reset still writes its flag
    end_entry = -1;
    if (end_seen) begin
      end_entry = finish_count % ENTRIES;
      result    = end_decoded ? decoder_failed : 1'b1;
      if (flag_known[end_entry] && flag_expected[end_entry] != result) begin
        if (result)
          flag_rises[end_entry]++;
        else
          flag_falls[end_entry]++;
      end
      if (end_decoded) begin
        if (result)
          decode_failed++;
        else
          decode_passed++;
        last_decode_end_cycle = cycle;
      end else begin
        framing_ends++;
        if (head_count < finish_count)
          framing_behind_waiting++;
        if (cycle - last_decode_end_cycle <= 3)
          framing_after_decode++;
      end
      if (egress_end)
        end_with_egress++;
      flag_known[end_entry]      = 1'b1;
      flag_expected[end_entry]   = result;
      codeword_result[end_entry] = result;
      finish_count++;
      ends++;
      last_end_cycle = cycle;
    end
    if (egress_end && !reset)
      head_count++;
    if (end_seen && finish_count - head_count == 2)
      two_waiting++;

    if (start_seen && !reset) begin
      decoder_running = 1'b1;
      decode_left     = $urandom_range(DECODE_MOST, 1);
    end
    if (decoder_done) begin
      decoder_running = 1'b0;
      drain_left      = $urandom_range(DRAIN_MOST, 0);
    end

    if (reset) begin
      tail_count      = 0;
      finish_count    = 0;
      head_count      = 0;
      loading         = 1'b0;
      decoder_running = 1'b0;
      drain_left      = 0;
      egress_running  = 1'b0;
      last_end_cycle  = cycle;
    end

    for (int index = 0; index < ENTRIES; index++) begin
      flag = dut.entry_failed[index];
      if (index == end_entry && flag !== flag_expected[index])
        error($sformatf("entry %0d failed flag %b after its own end, expected %b", index, flag,
                        flag_expected[index]));
      else if (index != end_entry && flag !== flag_previous[index])
        error($sformatf("entry %0d failed flag changed from %b to %b outside its own end (finish entry %0d, head entry %0d)",
                        index, flag_previous[index], flag, finish_count % ENTRIES, head_count % ENTRIES));
      flag_previous[index] = flag;
    end

    if (tail_count > finish_count && cycle - last_end_cycle > QUIET_LIMIT)
      error($sformatf("no codeword end for %0d cycles with %0d codewords held", QUIET_LIMIT,
                      tail_count - head_count));
  endtask

  // ----------------------------------------------------------------
  // Run
  // ----------------------------------------------------------------

  task automatic finish_run();
    int rises;
    int falls;

    rises = flag_rises[0];
    falls = flag_falls[0];
    for (int index = 1; index < ENTRIES; index++) begin
      rises = flag_rises[index] < rises ? flag_rises[index] : rises;
      falls = flag_falls[index] < falls ? flag_falls[index] : falls;
    end
    if (decode_passed < COVER_LEAST || decode_failed < COVER_LEAST || framing_ends < COVER_LEAST)
      error($sformatf("ends short of %0d: %0d corrected, %0d failed, %0d framing ends",
                      COVER_LEAST, decode_passed, decode_failed, framing_ends));
    if (rises < COVER_LEAST || falls < COVER_LEAST)
      error($sformatf("flag changes short of %0d in some entry: %0d rises, %0d falls", COVER_LEAST, rises, falls));
    if (framing_behind_waiting < COVER_LEAST || framing_after_decode < COVER_LEAST)
      error($sformatf("framing ends short of %0d: %0d behind a waiting codeword, %0d after a decode end",
                      COVER_LEAST, framing_behind_waiting, framing_after_decode));
    if (end_with_egress < COVER_LEAST || two_waiting < COVER_LEAST || resets < RESETS)
      error($sformatf("cases short: %0d ends with an egress end, %0d times two waiting, %0d resets",
                      end_with_egress, two_waiting, resets));

    if (errors > 0)
      $display("UNIT FAIL bfd_slot_manager %0d errors", errors);
    else
      $display("UNIT PASS bfd_slot_manager %0d cycles %0d corrected %0d failed %0d framing ends %0d resets, flags rise %0d and fall %0d times in each entry at least",
               cycle, decode_passed, decode_failed, framing_ends, resets, rises, falls);
    $finish;
  endtask

  initial begin
    int seed;

    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    tail_count             = 0;
    finish_count           = 0;
    head_count             = 0;
    loading                = 1'b0;
    load_left              = 0;
    load_error             = 1'b0;
    decoder_running        = 1'b0;
    decode_left            = 0;
    drain_left             = 0;
    egress_running         = 1'b0;
    egress_left            = 0;
    egress_pause           = 0;
    reset_left             = RESET_CYCLES;
    cycle                  = 0;
    last_end_cycle         = 0;
    last_decode_end_cycle  = -100;
    ends                   = 0;
    resets                 = 0;
    errors                 = 0;
    decode_passed          = 0;
    decode_failed          = 0;
    framing_ends           = 0;
    framing_behind_waiting = 0;
    framing_after_decode   = 0;
    end_with_egress        = 0;
    two_waiting            = 0;
    slot_config[0]         = '0;
    slot_config[1]         = '0;
    for (int index = 0; index < ENTRIES; index++) begin
      codeword_loaded[index] = 1'b0;
      codeword_error[index]  = 1'b0;
      codeword_result[index] = 1'b0;
      flag_known[index]      = 1'b0;
      flag_expected[index]   = 1'b0;
      flag_previous[index]   = dut.entry_failed[index];
      flag_rises[index]      = 0;
      flag_falls[index]      = 0;
    end

    // Cycles of the run
    forever begin
      logic reset;

      drive();
      reset = !rst_n;
      #0.25;
      check_outputs();
      @(posedge clk);
      #0.25;
      update(reset);

      if (ends >= CODEWORDS && tail_count == head_count && !loading && reset_left == 0)
        finish_run();
      if (cycle > CYCLE_LIMIT) begin
        error("cycle limit reached");
        finish_run();
      end
    end
  end

endmodule

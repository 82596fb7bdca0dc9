// ------------------------------------------------------------------
// bfd_slot_manager_tb.sv: slot manager queue, slots, copies and ends
// ------------------------------------------------------------------

// The entries' failed flags are read by hierarchical reference. Egress
// reads a flag only while its entry is the ready head, so the ports
// cannot show a flag that is written out of turn. Everything else is
// judged at the ports against the bench's own model of the slots.

`timescale 1ns / 1ps

module bfd_slot_manager_tb;

  import bfd_pkg::*;

  // ----------------------------------------------------------------
  // Settings
  // ----------------------------------------------------------------

  // Loads and decodes last a few cycles instead of hundreds. The slot
  // manager sees only their first and last cycles, and the short times
  // let ends, starts, copies and egress meet in more orders. A decode
  // that starts with a copy lasts 70 to 250 cycles instead, longer than
  // the copy as in the engine, because the slot manager asserts that
  // this decode holds the copy's source slot until the copy ends.
  localparam int     ENTRIES           = 5;
  localparam int     COPY_WORDS        = 64;
  localparam int     COPY_CYCLES       = COPY_WORDS + 2;
  localparam int     EARLY_BEATS       = 48;
  localparam int     CODEWORDS         = 6000;
  localparam int     RESETS            = 45;
  localparam int     RESET_CYCLES      = 16;
  localparam int     RESET_GIVEUP      = 20000;
  localparam int     PHASE_CYCLES      = 1500;
  localparam int     QUIET_LIMIT       = 3000;
  localparam int     COVER_LEAST       = 20;
  localparam int     COPY_DECODE_LEAST = 70;
  localparam int     COPY_DECODE_MOST  = 250;
  localparam int     ERROR_LIMIT       = 10;
  localparam int     ERROR_STOP        = 1000;
  localparam longint CYCLE_LIMIT       = 4_000_000;

  // A decode, copy or framing end that is due must come within
  // WAIT_LIMIT cycles. The one cycle of slack covers the cycle after a
  // decode end, in which the status word is written.
  localparam int     WAIT_LIMIT        = 2;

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
  logic                       egress_early;
  logic                       head_ready;
  logic                       head_failed;
  logic                       head_channel_slot;
  logic                       head_decision_slot;
  logic                       head_decision_half;
  logic [2:0]                 head_entry;
  logic [2:0]                 status_entry;
  logic [STATUS_WIDTH-1:0]    status_word;
  logic                       copy_read;
  logic                       copy_write;
  logic                       copy_source_slot;
  logic                       copy_source_half;
  logic                       copy_target_half;
  logic [5:0]                 copy_read_word;
  logic [5:0]                 copy_write_word;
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
    .egress_early          (egress_early),
    .head_ready            (head_ready),
    .head_failed           (head_failed),
    .head_channel_slot     (head_channel_slot),
    .head_decision_slot    (head_decision_slot),
    .head_decision_half    (head_decision_half),
    .head_entry            (head_entry),
    .status_entry          (status_entry),
    .status_word           (status_word),
    .copy_read             (copy_read),
    .copy_write            (copy_write),
    .copy_source_slot      (copy_source_slot),
    .copy_source_half      (copy_source_half),
    .copy_target_half      (copy_target_half),
    .copy_read_word        (copy_read_word),
    .copy_write_word       (copy_write_word),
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
  // entries, with counts since the last reset. The serial number names
  // a codeword across the whole run.
  int                      codeword_serial  [ENTRIES];
  logic                    codeword_loaded  [ENTRIES];
  logic                    codeword_error   [ENTRIES];
  logic                    codeword_result  [ENTRIES];
  logic                    codeword_channel [ENTRIES];
  logic [CONFIG_WIDTH-1:0] codeword_config  [ENTRIES];
  logic                    codeword_slot    [ENTRIES];
  logic                    codeword_half    [ENTRIES];
  int                      tail_count;
  int                      finish_count;
  int                      head_count;
  int                      serial_count;

  // Status words as written
  logic                    status_known    [ENTRIES];
  logic [STATUS_WIDTH-1:0] status_expected [ENTRIES];
  logic                    status_capture;
  int                      status_capture_entry;

  // Reference of the rule: a flag is written only at its own codeword's
  // end, with the decoder's result at a decode end and 1 at a framing end
  logic                    flag_known    [ENTRIES];
  logic                    flag_expected [ENTRIES];
  logic                    flag_previous [ENTRIES];

  // Channel slots, and decision halves with the serial of the codeword
  // in each (-1 when free) and the time it was placed there
  logic                    channel_busy [2];
  int                      half_serial  [2][2];
  longint                  half_placed  [2][2];
  longint                  placements;
  logic                    free_pending;
  logic                    free_slot;
  logic                    free_half;
  int                      free_serial;

  // Decode and copy as the slot manager should run them
  logic                    decode_busy;
  int                      decode_entry;
  logic                    decode_slot;
  logic                    decode_with_copy;
  logic                    copy_active;
  int                      copy_step;
  int                      copy_entry;
  int                      copy_serial;
  int                      copy_decode_serial;
  logic                    copy_from_slot;
  logic                    copy_from_half;
  logic                    copy_to_half;

  // Rule of this cycle, and of the previous one, in which a start that
  // shows now was decided
  logic                    now_waiting;
  logic                    now_decode_due;
  logic [1:0]              now_slot_free;
  logic                    now_candidate;
  logic                    now_source_head;
  logic                    now_occupant_head;
  logic                    now_copy_due;
  logic                    now_source_slot;
  logic                    now_source_half;
  logic                    now_target_half;
  logic                    previous_waiting;
  logic                    previous_idle;
  logic                    previous_copy_active;
  logic                    previous_decode_due;
  logic [1:0]              previous_slot_free;
  logic                    previous_candidate;
  logic                    previous_source_head;
  logic                    previous_occupant_head;
  logic                    previous_early;
  logic                    previous_copy_due;
  logic                    previous_source_slot;
  logic                    previous_source_half;
  logic                    previous_target_half;
  int                      decode_wait;
  int                      copy_wait;
  int                      framing_wait;

  // Return pulses expected in the next cycle
  logic                    expect_done;
  logic                    expect_failed;
  logic                    expect_release;
  logic                    release_deferred;

  // Load writer, decoder and egress
  logic                    loading;
  int                      load_left;
  logic                    load_error;
  logic                    decoder_running;
  int                      decode_left;
  int                      decode_least;
  int                      drain_left;
  logic                    egress_credit;
  int                      egress_count;
  int                      egress_early_beats;
  int                      egress_last_beat;
  int                      reset_left;
  logic                    reset_armed;
  int                      reset_kind;
  int                      reset_wait;
  int                      reset_delay;

  // Settings of the current phase
  int                      load_percent;
  int                      load_most;
  int                      decode_most;
  int                      fail_percent;
  int                      error_percent;
  int                      credit_percent;
  int                      egress_extra;

  // Outputs sampled before the edge
  logic                    checks_on;
  logic                    end_seen;
  logic                    end_decoded;
  logic                    start_seen;
  logic                    start_with_copy;

  longint                  cycle;
  longint                  last_end_cycle;
  longint                  last_decode_end_cycle;
  int                      ends;
  int                      resets;
  int                      errors;

  // Cases reached
  int                      decode_passed;
  int                      decode_failed;
  int                      framing_ends;
  int                      flag_rises [ENTRIES];
  int                      flag_falls [ENTRIES];
  int                      framing_behind_waiting;
  int                      framing_after_decode;
  int                      end_with_egress;
  int                      two_waiting;
  int                      decodes_in_slot [2];
  int                      decodes_with_copy;
  int                      failed_after_copy;
  int                      copies;
  int                      copies_into_half [2];
  int                      copies_head_early;
  int                      refused_source_head;
  int                      refused_early_low;
  int                      five_held;
  int                      both_released;
  int                      status_checks;
  int                      resets_in_copy;
  int                      resets_in_decode;
  int                      failed_beside_decided;

  task automatic error(string reason);
    errors++;
    if (errors <= ERROR_LIMIT)
      $display("UNIT ERROR bfd_slot_manager cycle %0d: %s", cycle, reason);
  endtask

  function automatic int pick(int first, int second, int third, int fourth);
    case ($urandom_range(3, 0))
      0:       return first;
      1:       return second;
      2:       return third;
      default: return fourth;
    endcase
  endfunction

  function automatic int held();
    return tail_count - head_count;
  endfunction

  function automatic int head_serial();
    return head_count < tail_count ? codeword_serial[head_count % ENTRIES] : -1;
  endfunction

  function automatic int entry_of(int serial);
    for (int count = head_count; count < tail_count; count++)
      if (codeword_serial[count % ENTRIES] == serial)
        return count % ENTRIES;
    return -1;
  endfunction

  // Egress counts at least COPY_CYCLES beats after its early window and
  // after its first beat, as the real egress does with 129 or 289 beats
  // and an early window of 48. A shorter one could let a copy's source
  // reach the head with no fault in the slot manager.
  task automatic plan_egress();
    egress_count       = 0;
    egress_early_beats = $urandom_range(3, 0) == 0 ? 0 : $urandom_range(EARLY_BEATS, 1);
    egress_last_beat   = egress_early_beats + COPY_CYCLES + $urandom_range(egress_extra, 0);
  endtask

  task automatic clear_model();
    tail_count      = 0;
    finish_count    = 0;
    head_count      = 0;
    channel_busy[0] = 1'b0;
    channel_busy[1] = 1'b0;
    for (int slot = 0; slot < 2; slot++)
      for (int half = 0; half < 2; half++) begin
        half_serial[slot][half] = -1;
        half_placed[slot][half] = 0;
      end
    for (int index = 0; index < ENTRIES; index++)
      status_known[index] = 1'b0;
    status_capture      = 1'b0;
    free_pending        = 1'b0;
    decode_busy         = 1'b0;
    decode_with_copy    = 1'b0;
    copy_active         = 1'b0;
    copy_step           = 0;
    previous_waiting    = 1'b0;
    previous_decode_due = 1'b0;
    previous_copy_due   = 1'b0;
    previous_candidate  = 1'b0;
    previous_slot_free  = 2'b00;
    decode_wait         = 0;
    copy_wait           = 0;
    framing_wait        = 0;
    loading             = 1'b0;
    decoder_running     = 1'b0;
    decode_least        = 0;
    drain_left          = 0;
    egress_credit       = 1'b0;
    plan_egress();
  endtask

  // ----------------------------------------------------------------
  // Inputs for the next cycle
  // ----------------------------------------------------------------

  task automatic drive();
    logic fire;

    beat_first     = 1'b0;
    beat_last      = 1'b0;
    beat_error     = 1'($urandom_range(1, 0));
    beat_slot      = 1'($urandom_range(1, 0));
    decoder_done   = 1'b0;
    decoder_failed = 1'($urandom_range(1, 0));
    decoder_status = {$urandom, $urandom};
    egress_end     = 1'b0;
    egress_credit  = 1'b0;
    status_entry   = 3'($urandom_range(ENTRIES - 1, 0));
    decoder_idle   = !decoder_running && drain_left == 0;
    egress_early   = egress_count < egress_early_beats;

    // Phases of fast and slow loads, decodes and egress
    if (cycle % PHASE_CYCLES == 0) begin
      load_percent   = pick(100, 60, 30, 5);
      load_most      = pick(1, 4, 12, 40);
      decode_most    = pick(3, 12, 40, 200);
      fail_percent   = pick(10, 30, 50, 70);
      error_percent  = pick(5, 15, 25, 40);
      credit_percent = pick(100, 100, 70, 40);
      egress_extra   = pick(0, 0, 8, 60);
    end

    // Resets in mid-traffic: in a copy, in a decode, or anywhere
    if (reset_left == 0 && !reset_armed && resets < RESETS
        && ends >= (resets + 1) * CODEWORDS / (RESETS + 1)) begin
      reset_armed = 1'b1;
      reset_kind  = resets % 3;
      reset_wait  = 0;
      reset_delay = $urandom_range(300, 0);
    end
    if (reset_armed) begin
      reset_wait++;
      case (reset_kind)
        0:       fire = copy_active && $urandom_range(40, 0) == 0;
        1:       fire = decode_busy && $urandom_range(8, 0) == 0;
        default: fire = reset_wait >= reset_delay;
      endcase
      if (fire || reset_wait > RESET_GIVEUP) begin
        reset_armed = 1'b0;
        reset_left  = $urandom_range(RESET_CYCLES, 2);
        resets++;
        if (copy_active)
          resets_in_copy++;
        if (decode_busy)
          resets_in_decode++;
      end
    end
    rst_n = reset_left == 0;
    if (reset_left > 0) begin
      reset_left--;
      return;
    end

    // Load: at most five codewords held, one in each free channel slot
    if (loading) begin
      if (load_left == 0) begin
        beat_last  = 1'b1;
        beat_error = load_error;
        loading    = 1'b0;
      end else begin
        load_left--;
      end
    end else if ((!channel_busy[0] || !channel_busy[1]) && held() < ENTRIES && ends < CODEWORDS
                 && $urandom_range(99, 0) < load_percent) begin
      beat_first = 1'b1;
      beat_slot  = channel_busy[0] ? 1'b1 : channel_busy[1] ? 1'b0 : 1'($urandom_range(1, 0));
      slot_config[beat_slot] = CONFIG_WIDTH'({$urandom, $urandom});
      loading    = 1'b1;
      load_left  = $urandom_range(load_most, 0);
      load_error = $urandom_range(99, 0) < error_percent;
    end

    // Egress: one beat per credit, ending only on a ready head
    if (head_count < finish_count && $urandom_range(99, 0) < credit_percent) begin
      egress_credit = 1'b1;
      egress_end    = egress_count == egress_last_beat;
    end

    // Decoder: done in one cycle, failed and status taken with it. Half
    // of the decodes that could end with an egress end are cut short to
    // meet it, since both channel slots then free in one cycle.
    if (decoder_running) begin
      if (decode_left == 0 || (egress_end && decode_least == 0 && $urandom_range(1, 0) == 0)) begin
        decoder_done   = 1'b1;
        decoder_failed = $urandom_range(99, 0) < fail_percent;
      end else begin
        decode_left--;
      end
      if (decode_least > 0)
        decode_least--;
    end else if (drain_left > 0) begin
      drain_left--;
    end
  endtask

  // ----------------------------------------------------------------
  // Checks before the edge
  // ----------------------------------------------------------------

  task automatic check_returns();
    int releases;

    if (checks_on) begin
      if (ret_done !== expect_done || ret_failed !== expect_failed || ret_release !== expect_release)
        error($sformatf("ret_done %b ret_failed %b ret_release %b, expected %b %b %b",
                        ret_done, ret_failed, ret_release, expect_done, expect_failed, expect_release));
    end

    releases = 0;
    if (rst_n && decoder_done && !decoder_failed)
      releases++;
    if (rst_n && egress_end && codeword_result[head_count % ENTRIES])
      releases++;
    if (releases == 2)
      both_released++;
    expect_done      = rst_n && decoder_done && !decoder_failed;
    expect_failed    = rst_n && codeword_end && (!decoder_done || decoder_failed);
    expect_release   = rst_n && (releases > 0 || release_deferred);
    release_deferred = rst_n && releases == 2;
  endtask

  // A decode that starts with a copy takes the copy's source slot,
  // including the half that is still read for the copy
  task automatic start_decode(logic with_copy);
    int   entry;
    logic slot;
    logic copied;

    entry = finish_count % ENTRIES;
    slot  = decoder_decision_slot;

    if (with_copy) begin
      if (slot !== copy_from_slot)
        error($sformatf("decoder started on entry %0d with a copy in decision slot %0d, not in the copy's source slot %0d",
                        entry, slot, copy_from_slot));
    end else if (!previous_waiting)
      error($sformatf("decoder started on entry %0d, which is not a loaded codeword without framing error",
                      entry));
    else if (previous_copy_active)
      error($sformatf("decoder started on entry %0d during a copy", entry));
    else if (!previous_idle)
      error($sformatf("decoder started on entry %0d while decoder_idle was low", entry));
    else if (!previous_slot_free[slot])
      error($sformatf("decoder started on entry %0d in decision slot %0d, which was not wholly free",
                      entry, slot));

    if (decoder_channel_slot !== codeword_channel[entry])
      error($sformatf("decoder_channel_slot %b for entry %0d, loaded into channel slot %b",
                      decoder_channel_slot, entry, codeword_channel[entry]));
    if (decoder_config !== codeword_config[entry])
      error($sformatf("decoder_config %h for entry %0d, loaded with %h", decoder_config, entry,
                      codeword_config[entry]));

    for (int half = 0; half < 2; half++) begin
      copied = with_copy && slot == copy_from_slot && half == copy_from_half
            && half_serial[slot][half] == copy_serial;
      if (half_serial[slot][half] >= 0 && !copied)
        error($sformatf("decision slot %0d half %0d given to codeword %0d while codeword %0d holds it",
                        slot, half, codeword_serial[entry], half_serial[slot][half]));
      half_serial[slot][half] = codeword_serial[entry];
    end
    decode_busy      = 1'b1;
    decode_entry     = entry;
    decode_slot      = slot;
    decode_with_copy = with_copy;
    decodes_in_slot[slot]++;
    if (with_copy) begin
      copy_decode_serial = codeword_serial[entry];
      decodes_with_copy++;
    end
  endtask

  task automatic start_copy();
    string reason;
    logic  target_slot;

    if (!previous_copy_due) begin
      if (previous_copy_active)
        reason = "a copy was running";
      else if (!previous_waiting)
        reason = "no loaded codeword waited to decode";
      else if (!previous_idle)
        reason = "decoder_idle was low";
      else if (!previous_candidate)
        reason = "the decision slots did not hold one codeword each";
      else if (previous_source_head)
        reason = "its source was the egress head";
      else
        reason = "the codeword in the target slot was the head and egress_early was low";
      error($sformatf("copy from decision slot %0d half %0d started although %s",
                      copy_source_slot, copy_source_half, reason));
      copy_from_slot = copy_source_slot;
      copy_from_half = copy_source_half;
      copy_to_half   = copy_target_half;
    end else begin
      copy_from_slot = previous_source_slot;
      copy_from_half = previous_source_half;
      copy_to_half   = previous_target_half;
      if (previous_occupant_head)
        copies_head_early++;
    end

    target_slot = !copy_from_slot;
    copy_serial = half_serial[copy_from_slot][copy_from_half];
    copy_entry  = entry_of(copy_serial);
    if (half_serial[target_slot][copy_to_half] >= 0)
      error($sformatf("decision slot %0d half %0d given to copied codeword %0d while codeword %0d holds it",
                      target_slot, copy_to_half, copy_serial, half_serial[target_slot][copy_to_half]));
    half_serial[target_slot][copy_to_half] = copy_serial;
    copy_active        = 1'b1;
    copy_step          = 0;
    copy_decode_serial = -1;
    copies++;
    copies_into_half[copy_to_half]++;
  endtask

  task automatic check_copy();
    logic read_expected;
    logic write_expected;

    if (!copy_active)
      return;

    read_expected  = copy_step < COPY_WORDS;
    write_expected = copy_step >= 2;
    if (copy_read !== read_expected || (read_expected && copy_read_word !== 6'(copy_step)))
      error($sformatf("copy cycle %0d: copy_read %b word %0d, expected %b word %0d", copy_step,
                      copy_read, copy_read_word, read_expected, copy_step));
    if (copy_write !== write_expected || (write_expected && copy_write_word !== 6'(copy_step - 2)))
      error($sformatf("copy cycle %0d: copy_write %b word %0d, expected %b word %0d", copy_step,
                      copy_write, copy_write_word, write_expected, copy_step - 2));
    if (copy_source_slot !== copy_from_slot || copy_source_half !== copy_from_half
        || copy_target_half !== copy_to_half)
      error($sformatf("copy cycle %0d: source slot %b half %b and target half %b, expected %b %b %b",
                      copy_step, copy_source_slot, copy_source_half, copy_target_half, copy_from_slot,
                      copy_from_half, copy_to_half));
    if (head_serial() == copy_serial)
      error($sformatf("copy cycle %0d: the copied codeword (entry %0d) is the egress head",
                      copy_step, copy_entry));
    if (!decode_busy || codeword_serial[decode_entry] != copy_decode_serial || decode_slot !== copy_from_slot)
      error($sformatf("copy cycle %0d: decision slot %0d is not held by the decode that started with the copy",
                      copy_step, copy_from_slot));
  endtask

  task automatic check_ends();
    int   finish_entry;
    logic expected;

    finish_entry = finish_count % ENTRIES;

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
        if (!decoder_done && decode_busy)
          error($sformatf("framing end of entry %0d while entry %0d decodes", finish_entry, decode_entry));
        expected = decoder_done ? decoder_failed : 1'b1;
        if (codeword_failed !== expected)
          error($sformatf("codeword_failed %b at the end of entry %0d, expected %b",
                          codeword_failed, finish_entry, expected));
      end
    end
  endtask

  task automatic check_head();
    int entry;

    entry = head_count % ENTRIES;
    if (head_ready !== (head_count < finish_count)) begin
      error($sformatf("head_ready %b with %0d codewords finished and not returned",
                      head_ready, finish_count - head_count));
    end else if (head_ready) begin
      if (head_failed !== codeword_result[entry])
        error($sformatf("head_failed %b for entry %0d, expected %b", head_failed, entry,
                        codeword_result[entry]));
      else if (head_channel_slot !== codeword_channel[entry])
        error($sformatf("head_channel_slot %b for entry %0d, loaded into %b", head_channel_slot, entry,
                        codeword_channel[entry]));
      else if (!head_failed
               && (head_decision_slot !== codeword_slot[entry] || head_decision_half !== codeword_half[entry]))
        error($sformatf("head entry %0d in decision slot %b half %b, placed in slot %b half %b",
                        entry, head_decision_slot, head_decision_half, codeword_slot[entry],
                        codeword_half[entry]));
    end
    if (held() > 0 && head_entry !== 3'(entry))
      error($sformatf("head_entry %0d, expected %0d", head_entry, entry));
    if (held() > 0 && !active)
      error($sformatf("active low with %0d codewords held", held()));
  endtask

  task automatic check_slots();
    int entry;

    if (channel_free !== {!channel_busy[1], !channel_busy[0]})
      error($sformatf("channel_free %b, expected %b", channel_free, {!channel_busy[1], !channel_busy[0]}));

    entry = status_entry;
    if (status_known[entry]) begin
      status_checks++;
      if (status_word !== status_expected[entry])
        error($sformatf("status word of entry %0d is %h, written as %h", entry, status_word,
                        status_expected[entry]));
    end

    if (decode_busy && (decoder_decision_slot !== decode_slot
                        || decoder_channel_slot !== codeword_channel[decode_entry]))
      error($sformatf("decision slot %b and channel slot %b changed during the decode of entry %0d",
                      decoder_decision_slot, decoder_channel_slot, decode_entry));
  endtask

  // The rule of this cycle, and waits on starts that were due
  task automatic check_rule();
    int   finish_entry;
    logic single [2];
    logic busy_half [2];
    int   source_serial;
    int   occupant_serial;
    logic framing_due;

    finish_entry = finish_count % ENTRIES;
    now_waiting  = finish_count < tail_count && codeword_loaded[finish_entry] && !decode_busy
                && !codeword_error[finish_entry];
    framing_due  = finish_count < tail_count && codeword_loaded[finish_entry] && !decode_busy
                && codeword_error[finish_entry];
    for (int slot = 0; slot < 2; slot++) begin
      now_slot_free[slot] = half_serial[slot][0] < 0 && half_serial[slot][1] < 0;
      single[slot]        = (half_serial[slot][0] < 0) != (half_serial[slot][1] < 0);
      busy_half[slot]     = half_serial[slot][1] >= 0;
    end

    now_candidate     = now_waiting && decoder_idle && !copy_active && single[0] && single[1];
    now_source_head   = 1'b0;
    now_occupant_head = 1'b0;
    now_copy_due      = 1'b0;
    if (now_candidate) begin
      now_source_slot   = half_placed[1][busy_half[1]] > half_placed[0][busy_half[0]];
      now_source_half   = busy_half[now_source_slot];
      now_target_half   = !busy_half[!now_source_slot];
      source_serial     = half_serial[now_source_slot][now_source_half];
      occupant_serial   = half_serial[!now_source_slot][busy_half[!now_source_slot]];
      now_source_head   = source_serial == head_serial();
      now_occupant_head = occupant_serial == head_serial();
      now_copy_due      = !now_source_head && (!now_occupant_head || egress_early);
      if (now_source_head && !(previous_candidate && previous_source_head))
        refused_source_head++;
      if (!now_source_head && now_occupant_head && !egress_early
          && !(previous_candidate && previous_occupant_head && !previous_early))
        refused_early_low++;
    end

    // A decode is due in a wholly free slot, or with a copy that is due
    now_decode_due = now_waiting && decoder_idle && !copy_active && (now_slot_free != 2'b00 || now_copy_due);

    // A start shows in the cycle after its decision
    if (decoder_start)
      decode_wait = 0;
    else if (previous_decode_due)
      decode_wait++;
    else
      decode_wait = 0;
    if (decode_wait >= WAIT_LIMIT) begin
      error($sformatf("entry %0d was due to decode for %0d cycles without a start", finish_entry,
                      decode_wait));
      decode_wait = 0;
    end

    if (copy_active && copy_step == 0)
      copy_wait = 0;
    else if (previous_copy_due)
      copy_wait++;
    else
      copy_wait = 0;
    if (copy_wait >= WAIT_LIMIT) begin
      error($sformatf("a copy from decision slot %0d half %0d was due for %0d cycles without a start",
                      previous_source_slot, previous_source_half, copy_wait));
      copy_wait = 0;
    end

    if (codeword_end && !decoder_done)
      framing_wait = 0;
    else if (framing_due)
      framing_wait++;
    else
      framing_wait = 0;
    if (framing_wait >= WAIT_LIMIT) begin
      error($sformatf("entry %0d with a framing error was due to end for %0d cycles", finish_entry,
                      framing_wait));
      framing_wait = 0;
    end

    previous_waiting       = now_waiting;
    previous_idle          = decoder_idle;
    previous_copy_active   = copy_active;
    previous_decode_due    = now_decode_due;
    previous_slot_free     = now_slot_free;
    previous_candidate     = now_candidate;
    previous_source_head   = now_source_head;
    previous_occupant_head = now_occupant_head;
    previous_early         = egress_early;
    previous_copy_due      = now_copy_due;
    previous_source_slot   = now_source_slot;
    previous_source_half   = now_source_half;
    previous_target_half   = now_target_half;
  endtask

  task automatic check_outputs();
    end_seen        = codeword_end;
    end_decoded     = decoder_done;
    start_seen      = decoder_start;
    start_with_copy = 1'b0;

    check_returns();
    if (!rst_n)
      return;

    // Copy and decode starts of this cycle
    if (!copy_active && (copy_read || copy_write)) begin
      if (copy_read && !copy_write && copy_read_word == 6'd0) begin
        start_copy();
        start_with_copy = 1'b1;
      end else begin
        error($sformatf("copy_read %b word %0d, copy_write %b word %0d outside a copy",
                        copy_read, copy_read_word, copy_write, copy_write_word));
      end
    end
    if (decoder_start)
      start_decode(start_with_copy);
    else if (start_with_copy)
      error($sformatf("copy from decision slot %0d half %0d started without a decode", copy_from_slot,
                      copy_from_half));

    check_copy();
    check_ends();
    check_head();
    check_slots();
    check_rule();
  endtask

  // ----------------------------------------------------------------
  // Model and flags after the edge
  // ----------------------------------------------------------------

  task automatic update(logic reset);
    int   entry;
    int   end_entry;
    logic result;
    logic flag;
    int   held_before;

    cycle++;
    held_before = held();

    // Status written in the cycle after a decode end
    if (status_capture && !reset) begin
      status_expected[status_capture_entry] = decoder_status;
      status_known[status_capture_entry]    = 1'b1;
    end
    status_capture = 1'b0;

    // Half of a corrected codeword freed one cycle after its egress end
    if (free_pending && !reset) begin
      if (half_serial[free_slot][free_half] != free_serial)
        error($sformatf("model: decision slot %0d half %0d holds codeword %0d at the egress of %0d",
                        free_slot, free_half, half_serial[free_slot][free_half], free_serial));
      half_serial[free_slot][free_half] = -1;
    end
    free_pending = 1'b0;

    // The source half stays with the decode that started with the copy
    if (copy_active && !reset) begin
      if (copy_step == COPY_CYCLES - 1) begin
        half_placed[!copy_from_slot][copy_to_half]  = ++placements;
        if (copy_entry >= 0) begin
          codeword_slot[copy_entry] = !copy_from_slot;
          codeword_half[copy_entry] = copy_to_half;
        end
        copy_active = 1'b0;
      end else begin
        copy_step++;
      end
    end

    if (beat_first && !reset) begin
      entry = tail_count % ENTRIES;
      codeword_serial[entry]  = serial_count++;
      codeword_loaded[entry]  = 1'b0;
      codeword_error[entry]   = 1'b0;
      codeword_channel[entry] = beat_slot;
      codeword_config[entry]  = slot_config[beat_slot];
      status_known[entry]     = 1'b0;
      channel_busy[beat_slot] = 1'b1;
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
        decode_busy = 1'b0;
        if (result) begin
          half_serial[decode_slot][0] = -1;
          half_serial[decode_slot][1] = -1;
          if (half_serial[!decode_slot][0] >= 0 || half_serial[!decode_slot][1] >= 0)
            failed_beside_decided++;
          if (decode_with_copy)
            failed_after_copy++;
        end else begin
          half_serial[decode_slot][1]  = -1;
          half_placed[decode_slot][0]  = ++placements;
          codeword_slot[end_entry]     = decode_slot;
          codeword_half[end_entry]     = 1'b0;
          channel_busy[codeword_channel[end_entry]] = 1'b0;
        end
        status_known[end_entry] = 1'b0;
        status_capture          = 1'b1;
        status_capture_entry    = end_entry;
      end else begin
        framing_ends++;
        if (head_count < finish_count)
          framing_behind_waiting++;
        if (cycle - last_decode_end_cycle <= 3)
          framing_after_decode++;
        status_expected[end_entry] = '0;
        status_expected[end_entry][STATUS_SEQUENCE_LSB +: SEQUENCE_WIDTH] =
            codeword_config[end_entry][CONFIG_SEQUENCE_LSB +: SEQUENCE_WIDTH];
        status_expected[end_entry][STATUS_GENERATION_BIT] = codeword_config[end_entry][CONFIG_GENERATION_BIT];
        status_known[end_entry] = 1'b1;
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

    if (egress_end && !reset) begin
      entry = head_count % ENTRIES;
      if (codeword_result[entry]) begin
        channel_busy[codeword_channel[entry]] = 1'b0;
      end else begin
        free_pending = 1'b1;
        free_slot    = codeword_slot[entry];
        free_half    = codeword_half[entry];
        free_serial  = codeword_serial[entry];
      end
      head_count++;
    end
    if (end_seen && finish_count - head_count == 2)
      two_waiting++;
    if (held() == ENTRIES && held_before < ENTRIES)
      five_held++;

    // Decoder and egress of the bench
    if (start_seen && !reset) begin
      decoder_running = 1'b1;
      decode_left     = $urandom_range(decode_most, 1);
      decode_least    = 0;
      if (start_with_copy) begin
        decode_left  = $urandom_range(COPY_DECODE_MOST, COPY_DECODE_LEAST);
        decode_least = COPY_DECODE_LEAST;
      end
    end
    if (decoder_done) begin
      decoder_running = 1'b0;
      drain_left      = $urandom_range(3, 0);
    end
    if (egress_credit) begin
      if (egress_end)
        plan_egress();
      else
        egress_count++;
    end

    if (reset) begin
      clear_model();
      last_end_cycle = cycle;
      checks_on      = 1'b1;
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

    if (tail_count > finish_count && cycle - last_end_cycle > QUIET_LIMIT) begin
      error($sformatf("no codeword end for %0d cycles with %0d codewords held", QUIET_LIMIT, held()));
      last_end_cycle = cycle;
    end
  endtask

  // ----------------------------------------------------------------
  // Run
  // ----------------------------------------------------------------

  task automatic short_of(string name, int count, int least);
    if (count < least)
      error($sformatf("case short of %0d: %s reached %0d times", least, name, count));
  endtask

  task automatic finish_run();
    int    rises;
    int    falls;
    string summary;

    rises = flag_rises[0];
    falls = flag_falls[0];
    for (int index = 1; index < ENTRIES; index++) begin
      rises = flag_rises[index] < rises ? flag_rises[index] : rises;
      falls = flag_falls[index] < falls ? flag_falls[index] : falls;
    end
    short_of("corrected decode end", decode_passed, COVER_LEAST);
    short_of("failed decode end", decode_failed, COVER_LEAST);
    short_of("framing end", framing_ends, COVER_LEAST);
    short_of("flag rise in each entry", rises, COVER_LEAST);
    short_of("flag fall in each entry", falls, COVER_LEAST);
    short_of("framing end behind a waiting codeword", framing_behind_waiting, COVER_LEAST);
    short_of("framing end after a decode end", framing_after_decode, COVER_LEAST);
    short_of("end with an egress end", end_with_egress, COVER_LEAST);
    short_of("two codewords waiting", two_waiting, COVER_LEAST);
    short_of("decode in decision slot 0", decodes_in_slot[0], COVER_LEAST);
    short_of("decode in decision slot 1", decodes_in_slot[1], COVER_LEAST);
    short_of("decode started with a copy", decodes_with_copy, COVER_LEAST);
    short_of("failed decode started with a copy", failed_after_copy, COVER_LEAST);
    short_of("copy into a lower half", copies_into_half[0], COVER_LEAST);
    short_of("copy into an upper half", copies_into_half[1], COVER_LEAST);
    short_of("copy beside the head in its early window", copies_head_early, COVER_LEAST);
    short_of("copy refused with its source at the head", refused_source_head, COVER_LEAST);
    short_of("copy refused with egress_early low", refused_early_low, COVER_LEAST);
    short_of("five codewords held", five_held, COVER_LEAST);
    short_of("both channel slots freed in one cycle", both_released, COVER_LEAST);
    short_of("failed decode beside a decided codeword", failed_beside_decided, COVER_LEAST);
    short_of("status word read back", status_checks, COVER_LEAST);
    short_of("reset", resets, RESETS);
    short_of("reset during a copy", resets_in_copy, RESETS / 4);
    short_of("reset during a decode", resets_in_decode, RESETS / 4);

    summary = {$sformatf("%0d cycles, %0d corrected, %0d failed, %0d framing ends, %0d ends with an egress end, ",
                         cycle, decode_passed, decode_failed, framing_ends, end_with_egress),
               $sformatf("%0d copies (%0d into a lower half, %0d into an upper half, %0d beside the early head), ",
                         copies, copies_into_half[0], copies_into_half[1], copies_head_early),
               $sformatf("%0d decodes started with a copy (%0d failed), ", decodes_with_copy, failed_after_copy),
               $sformatf("copies refused %0d times at the head and %0d times late, five held %0d times, ",
                         refused_source_head, refused_early_low, five_held),
               $sformatf("%0d double releases, %0d failures beside a decided codeword, %0d status reads, ",
                         both_released, failed_beside_decided, status_checks),
               $sformatf("%0d resets (%0d in a copy, %0d in a decode), ", resets, resets_in_copy, resets_in_decode),
               $sformatf("flags rise %0d and fall %0d times in each entry at least", rises, falls)};
    if (errors > 0)
      $display("UNIT FAIL bfd_slot_manager %0d errors: %s", errors, summary);
    else
      $display("UNIT PASS bfd_slot_manager %s", summary);
    $finish;
  endtask

  initial begin
    int seed;

    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    serial_count           = 0;
    placements             = 0;
    load_left              = 0;
    load_error             = 1'b0;
    decode_left            = 0;
    load_percent           = 100;
    load_most              = 4;
    decode_most            = 12;
    fail_percent           = 30;
    error_percent          = 15;
    credit_percent         = 100;
    egress_extra           = 8;
    reset_left             = RESET_CYCLES;
    reset_armed            = 1'b0;
    reset_kind             = 0;
    reset_wait             = 0;
    reset_delay            = 0;
    cycle                  = 0;
    last_end_cycle         = 0;
    last_decode_end_cycle  = -100;
    ends                   = 0;
    resets                 = 0;
    errors                 = 0;
    checks_on              = 1'b0;
    expect_done            = 1'b0;
    expect_failed          = 1'b0;
    expect_release         = 1'b0;
    release_deferred       = 1'b0;
    decode_passed          = 0;
    decode_failed          = 0;
    framing_ends           = 0;
    framing_behind_waiting = 0;
    framing_after_decode   = 0;
    end_with_egress        = 0;
    two_waiting            = 0;
    copies                 = 0;
    decodes_with_copy      = 0;
    failed_after_copy      = 0;
    copies_head_early      = 0;
    refused_source_head    = 0;
    refused_early_low      = 0;
    five_held              = 0;
    both_released          = 0;
    status_checks          = 0;
    resets_in_copy         = 0;
    resets_in_decode       = 0;
    failed_beside_decided  = 0;
    slot_config[0]         = '0;
    slot_config[1]         = '0;
    for (int slot = 0; slot < 2; slot++) begin
      decodes_in_slot[slot]  = 0;
      copies_into_half[slot] = 0;
    end
    for (int index = 0; index < ENTRIES; index++) begin
      codeword_serial[index]  = -1;
      codeword_loaded[index]  = 1'b0;
      codeword_error[index]   = 1'b0;
      codeword_result[index]  = 1'b0;
      codeword_channel[index] = 1'b0;
      codeword_config[index]  = '0;
      codeword_slot[index]    = 1'b0;
      codeword_half[index]    = 1'b0;
      flag_known[index]       = 1'b0;
      flag_expected[index]    = 1'b0;
      flag_previous[index]    = dut.entry_failed[index];
      flag_rises[index]       = 0;
      flag_falls[index]       = 0;
    end
    clear_model();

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

      if (ends >= CODEWORDS && held() == 0 && !loading && reset_left == 0 && !reset_armed)
        finish_run();
      if (cycle > CYCLE_LIMIT || errors >= ERROR_STOP) begin
        error("run stopped early");
        finish_run();
      end
    end
  end

endmodule

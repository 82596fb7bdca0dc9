// ------------------------------------------------------------------
// bfd_slot_manager.sv: codeword queue, slots, decoder start and end
// ------------------------------------------------------------------

module bfd_slot_manager
  import bfd_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       port_rst_n,

  // Load writer
  input  logic                       beat_first,
  input  logic                       beat_last,
  input  logic                       beat_error,
  input  logic                       beat_slot,
  input  logic [CONFIG_WIDTH-1:0]    slot_config [2],
  output logic [1:0]                 channel_free,

  // Decoder
  input  logic                       decoder_idle,
  input  logic                       decoder_done,
  input  logic                       decoder_failed,
  input  logic [STATUS_WIDTH-1:0]    decoder_status,
  output logic                       decoder_start,
  output logic [CONFIG_WIDTH-1:0]    decoder_config,
  output logic                       decoding,
  output logic                       decoder_channel_slot,
  output logic                       decoder_decision_slot,

  // Egress
  input  logic                       egress_end,
  input  logic                       egress_early,
  output logic                       head_ready,
  output logic                       head_failed,
  output logic                       head_channel_slot,
  output logic                       head_decision_slot,
  output logic                       head_decision_half,
  output logic [2:0]                 head_entry,

  // Status words, one per entry
  input  logic [2:0]                 status_entry,
  output logic [STATUS_WIDTH-1:0]    status_word,

  // Copy of a corrected codeword into a free half of the other slot
  output logic                       copy_read,
  output logic                       copy_write,
  output logic                       copy_source_slot,
  output logic                       copy_source_half,
  output logic                       copy_target_half,
  output logic [5:0]                 copy_read_word,
  output logic [5:0]                 copy_write_word,

  // Codeword end, for the counters
  output logic                       codeword_end,
  output logic                       codeword_failed,
  output logic [ITERATION_WIDTH-1:0] codeword_iterations,
  output logic [ROLLBACK_WIDTH-1:0]  codeword_rollbacks,

  // Pins
  output logic                       ret_done,
  output logic                       ret_failed,
  output logic                       ret_release,

  output logic                       active
);

  // Assertions arm once the reset has acted (bfd_check_arm)
  logic checks_armed;

  bfd_check_arm u_check_arm (
    .clk   (clk),
    .rst_n (rst_n),
    .armed (checks_armed)
  );

  // Two channel slots, and two decision slots of two halves each that
  // hold up to three decided codewords
  localparam int ENTRIES     = 5;
  localparam int COPY_WORDS  = 64;
  localparam int COPY_CYCLES = COPY_WORDS + 2;

  // Entry index with a wrap bit
  typedef logic [3:0] pointer_t;

  function automatic pointer_t advance(input pointer_t pointer);
    if (pointer[2:0] == 3'(ENTRIES - 1)) begin
      advance = {~pointer[3], 3'd0};
    end else begin
      advance = {pointer[3], pointer[2:0] + 3'd1};
    end
  endfunction

  pointer_t           head_q;
  pointer_t           finish_q;
  pointer_t           tail_q;
  logic [2:0]         head_index;
  logic [2:0]         finish_index;
  logic [2:0]         tail_index;
  logic [2:0]         load_index_q;
  logic [2:0]         done_index_q;
  logic [2:0]         held_q;

  logic [ENTRIES-1:0] entry_loaded;
  logic [ENTRIES-1:0] entry_error;
  logic [ENTRIES-1:0] entry_failed;
  logic [ENTRIES-1:0] entry_channel_slot;
  logic [ENTRIES-1:0] entry_decision_slot;
  logic [ENTRIES-1:0] entry_decision_half;
  logic [STATUS_WIDTH-1:0] entry_status [ENTRIES];

  logic [1:0]         channel_busy;
  logic [1:0]         release_channel;
  logic               release_deferred_q;

  // Decision halves: busy flag and the entry that holds each
  logic [1:0][1:0]    half_busy;
  logic [1:0][1:0]    half_set;
  logic [1:0][1:0]    half_clear;
  logic [2:0]         half_entry [2][2];
  logic [1:0]         slot_free;
  logic [1:0]         slot_single;
  logic               youngest_slot_q;

  logic               egress_ended_q;
  logic               ended_corrected_q;
  logic               ended_decision_slot_q;
  logic               ended_decision_half_q;

  logic               decoding_q;
  logic               start_q;
  logic               done_q;
  logic               channel_slot_q;
  logic               decision_slot_q;

  logic               finish_waiting;
  logic               framing_end;
  logic               start_now;
  logic               free_decision;
  logic               decode_end;

  logic               copy_q;
  logic [6:0]         copy_count_q;
  logic               copy_source_slot_q;
  logic               copy_source_half_q;
  logic               copy_target_half_q;
  logic [2:0]         copy_entry_q;
  logic               copy_start;
  logic               copy_end;
  logic [1:0]         source_busy;
  logic [1:0]         target_busy;
  logic               copy_source_half_now;
  logic               copy_target_half_now;
  logic [2:0]         copy_source_entry;
  logic [2:0]         copy_occupant_entry;

  logic [CONFIG_WIDTH-1:0] finish_config;
  logic [STATUS_WIDTH-1:0] framing_status;

  assign head_index   = head_q[2:0];
  assign finish_index = finish_q[2:0];
  assign tail_index   = tail_q[2:0];

  // ----------------------------------------------------------------
  // Next codeword to finish
  // ----------------------------------------------------------------

  assign finish_waiting = finish_q != tail_q
                       && entry_loaded[finish_index]
                       && !decoding_q
                       && !done_q;

  for (genvar slot = 0; slot < 2; slot++) begin : g_slot_state
    assign slot_free[slot]   = half_busy[slot] == 2'b00;
    assign slot_single[slot] = half_busy[slot] == 2'b01 || half_busy[slot] == 2'b10;
  end

  // A codeword with a framing error is never decoded and takes no
  // decision slot. A decode that needs a copy starts with it, in the
  // slot that the copy leaves.
  assign free_decision = copy_start ? youngest_slot_q : !slot_free[0];
  assign framing_end   = finish_waiting && entry_error[finish_index];
  assign start_now     = (finish_waiting
                          && !entry_error[finish_index]
                          && decoder_idle
                          && slot_free != 2'b00)
                      || copy_start;
  assign decode_end    = decoding_q && decoder_done;

  // ----------------------------------------------------------------
  // Queue entries in load order
  // ----------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (beat_first) begin
      entry_loaded[tail_index]       <= 1'b0;
      entry_channel_slot[tail_index] <= beat_slot;
      load_index_q                   <= tail_index;
    end
    if (beat_last) begin
      entry_loaded[load_index_q] <= 1'b1;
      entry_error[load_index_q]  <= beat_error;
    end
    if (start_now) begin
      entry_decision_slot[finish_index] <= free_decision;
      entry_decision_half[finish_index] <= 1'b0;
    end
    if (copy_end) begin
      entry_decision_slot[copy_entry_q] <= !copy_source_slot_q;
      entry_decision_half[copy_entry_q] <= copy_target_half_q;
    end
    if (decode_end) begin
      entry_failed[finish_index] <= decoder_failed;
      done_index_q               <= finish_index;
    end
    if (framing_end) begin
      entry_failed[finish_index] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_q   <= '0;
      finish_q <= '0;
      tail_q   <= '0;
      held_q   <= '0;
    end else begin
      if (beat_first) begin
        tail_q <= advance(tail_q);
      end
      if (framing_end || decode_end) begin
        finish_q <= advance(finish_q);
      end
      if (egress_end) begin
        head_q <= advance(head_q);
      end
      held_q <= held_q + {2'd0, beat_first} - {2'd0, egress_end};
    end
  end

  assign head_ready         = head_q != finish_q;
  assign head_failed        = entry_failed[head_index];
  assign head_channel_slot  = entry_channel_slot[head_index];
  assign head_decision_slot = entry_decision_slot[head_index];
  assign head_decision_half = entry_decision_half[head_index];
  assign head_entry         = head_index;

  // ----------------------------------------------------------------
  // Status words
  // ----------------------------------------------------------------

  assign finish_config = slot_config[entry_channel_slot[finish_index]];

  // Failed with every count zero, sequence and generation as loaded
  always_comb begin
    framing_status = '0;
    framing_status[STATUS_SEQUENCE_LSB +: SEQUENCE_WIDTH] =
        finish_config[CONFIG_SEQUENCE_LSB +: SEQUENCE_WIDTH];
    framing_status[STATUS_GENERATION_BIT] = finish_config[CONFIG_GENERATION_BIT];
  end

  // The decoder's status is valid in the cycle after its end
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (done_q && done_index_q == 3'(entry)) begin
        entry_status[entry] <= decoder_status;
      end else if (framing_end && finish_index == 3'(entry)) begin
        entry_status[entry] <= framing_status;
      end
    end
  end

  assign status_word = entry_status[status_entry];

  // ----------------------------------------------------------------
  // Channel slots
  // ----------------------------------------------------------------

  // A corrected codeword frees its channel slot at decode end, a
  // failed one at egress end, since it leaves from its channel bits
  for (genvar slot = 0; slot < 2; slot++) begin : g_channel
    assign release_channel[slot] =
        (decode_end && !decoder_failed && channel_slot_q == slot[0])
     || (egress_end && head_failed && head_channel_slot == slot[0]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        channel_busy[slot] <= 1'b0;
      end else begin
        channel_busy[slot] <= (channel_busy[slot] && !release_channel[slot])
                           || (beat_first && beat_slot == slot[0]);
      end
    end
  end

  assign channel_free = ~channel_busy;

  // ----------------------------------------------------------------
  // Decision slots
  // ----------------------------------------------------------------

  // A decode takes a whole slot, since its parity columns reach into
  // the upper half. A corrected codeword keeps the lower half until its
  // egress ends, and a failed one frees the slot at decode end. The
  // half is freed one cycle after egress end, while the last read is
  // still on the macro pins. The half that a copy leaves passes to the
  // decode that started with the copy.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      egress_ended_q <= 1'b0;
    end else begin
      egress_ended_q <= egress_end;
    end
  end

  always_ff @(posedge clk) begin
    if (egress_end) begin
      ended_corrected_q     <= !head_failed;
      ended_decision_slot_q <= head_decision_slot;
      ended_decision_half_q <= head_decision_half;
    end
  end

  for (genvar slot = 0; slot < 2; slot++) begin : g_decision
    for (genvar half = 0; half < 2; half++) begin : g_half
      assign half_set[slot][half] =
          (start_now && free_decision == slot[0])
       || (copy_start && !youngest_slot_q == slot[0] && copy_target_half_now == half[0]);

      assign half_clear[slot][half] =
          (decode_end && decision_slot_q == slot[0] && (decoder_failed || half == 1))
       || (egress_ended_q && ended_corrected_q
           && ended_decision_slot_q == slot[0] && ended_decision_half_q == half[0]);
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        half_busy[slot] <= 2'b00;
      end else begin
        half_busy[slot] <= (half_busy[slot] & ~half_clear[slot]) | half_set[slot];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_now) begin
      half_entry[free_decision][0] <= finish_index;
    end
    if (copy_start) begin
      half_entry[!youngest_slot_q][copy_target_half_now] <= copy_source_entry;
    end
  end

  // The youngest decided codeword in a decision slot, which is the one
  // to move when each slot holds one
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      youngest_slot_q <= 1'b0;
    end else if (decode_end && !decoder_failed) begin
      youngest_slot_q <= decision_slot_q;
    end else if (copy_end) begin
      youngest_slot_q <= !copy_source_slot_q;
    end
  end

  // ----------------------------------------------------------------
  // Copy between decision slots
  // ----------------------------------------------------------------

  // When a loaded codeword waits and each decision slot holds one
  // codeword, the younger moves into the free half of the older one's
  // slot, and the decode starts at once in the slot that it leaves. Its
  // init pass reads nothing and writes address k from column 2k on,
  // after the copy has read k in its cycle k + 1, so the two share the
  // slot's regfiles. The copied codeword must
  // not reach the egress head while its slot is still read, so the
  // codeword ahead of it must have more beats left than the copy has
  // reads.
  assign source_busy          = youngest_slot_q ? half_busy[1] : half_busy[0];
  assign target_busy          = youngest_slot_q ? half_busy[0] : half_busy[1];
  assign copy_source_half_now = source_busy[1];
  assign copy_target_half_now = target_busy[0];
  assign copy_source_entry    = half_entry[youngest_slot_q][copy_source_half_now];
  assign copy_occupant_entry  = half_entry[!youngest_slot_q][!copy_target_half_now];

  assign copy_start = !copy_q
                   && finish_waiting
                   && !entry_error[finish_index]
                   && decoder_idle
                   && slot_single == 2'b11
                   && copy_source_entry != head_index
                   && (copy_occupant_entry != head_index || egress_early);
  assign copy_end   = copy_q && copy_count_q == 7'(COPY_CYCLES - 1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      copy_q       <= 1'b0;
      copy_count_q <= '0;
    end else begin
      copy_q       <= copy_start || (copy_q && !copy_end);
      copy_count_q <= copy_q ? copy_count_q + 7'd1 : 7'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (copy_start) begin
      copy_source_slot_q <= youngest_slot_q;
      copy_source_half_q <= copy_source_half_now;
      copy_target_half_q <= copy_target_half_now;
      copy_entry_q       <= copy_source_entry;
    end
  end

  // Reads in the first 64 cycles, each word written two cycles later
  assign copy_read        = copy_q && copy_count_q < 7'(COPY_WORDS);
  assign copy_write       = copy_q && copy_count_q >= 7'd2;
  assign copy_source_slot = copy_source_slot_q;
  assign copy_source_half = copy_source_half_q;
  assign copy_target_half = copy_target_half_q;
  assign copy_read_word   = copy_count_q[5:0];
  assign copy_write_word  = 6'(copy_count_q - 7'd2);

  // ----------------------------------------------------------------
  // Decoder control
  // ----------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_q    <= 1'b0;
      decoding_q <= 1'b0;
      done_q     <= 1'b0;
    end else begin
      start_q    <= start_now;
      decoding_q <= start_now || (decoding_q && !decoder_done);
      done_q     <= decode_end;
    end
  end

  always_ff @(posedge clk) begin
    if (start_now) begin
      channel_slot_q  <= entry_channel_slot[finish_index];
      decision_slot_q <= free_decision;
    end
  end

  assign decoder_start         = start_q;
  assign decoding              = decoding_q;
  assign decoder_channel_slot  = channel_slot_q;
  assign decoder_decision_slot = decision_slot_q;
  assign decoder_config        = slot_config[channel_slot_q];

  // ----------------------------------------------------------------
  // Codeword end
  // ----------------------------------------------------------------

  assign codeword_end        = decode_end || framing_end;
  assign codeword_failed     = framing_end || decoder_failed;
  assign codeword_iterations = decode_end ? decoder_status[STATUS_ITERATIONS_LSB +: ITERATION_WIDTH]
                                          : '0;
  assign codeword_rollbacks  = decode_end ? decoder_status[STATUS_ROLLBACKS_LSB +: ROLLBACK_WIDTH]
                                          : '0;

  // ----------------------------------------------------------------
  // Return pulses
  // ----------------------------------------------------------------

  // Both channel slots can free in one cycle, so the second pulse
  // follows one cycle later
  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      ret_done    <= 1'b0;
      ret_failed  <= 1'b0;
      ret_release <= 1'b0;
    end else begin
      ret_done    <= decode_end && !decoder_failed;
      ret_failed  <= (decode_end && decoder_failed) || framing_end;
      ret_release <= release_channel != 2'b00 || release_deferred_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_deferred_q <= 1'b0;
    end else begin
      release_deferred_q <= release_channel == 2'b11;
    end
  end

  assign active = head_q != tail_q
               || egress_ended_q
               || ret_release
               || release_deferred_q;

  // ----------------------------------------------------------------
  // Assertions
  // ----------------------------------------------------------------

  assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    !decoder_done || decoding_q);

  assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    !beat_first || (held_q != 3'(ENTRIES) && !channel_busy[beat_slot]));

  assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    held_q <= 3'(ENTRIES));

  assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    !egress_end || head_ready);

  assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    !release_deferred_q || release_channel == 2'b00);

  assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    !decode_end || (half_busy[decision_slot_q] == 2'b11 && channel_busy[channel_slot_q]));

  assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    (half_set & half_clear) == '0
    && (copy_start || (half_set & half_busy) == '0));

  // A codeword never leaves a slot that is being copied from, and the
  // decode that starts with a copy owns that slot
  assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    !copy_q || (copy_entry_q != head_index && decoding_q
                && decision_slot_q == copy_source_slot_q));

endmodule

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
  output logic                       head_ready,
  output logic                       head_failed,
  output logic                       head_channel_slot,
  output logic                       head_decision_slot,

  // Status word written behind the codeword's last decision column
  output logic                       status_write,
  output logic                       status_slot,
  output logic [STATUS_WIDTH-1:0]    status_data,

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

  localparam int ENTRIES = 4;

  // Entry index with a wrap bit
  typedef logic [2:0] pointer_t;

  pointer_t           head_q;
  pointer_t           finish_q;
  pointer_t           tail_q;
  logic [1:0]         head_index;
  logic [1:0]         finish_index;
  logic [1:0]         tail_index;
  logic [1:0]         load_index;

  logic [ENTRIES-1:0] entry_loaded;
  logic [ENTRIES-1:0] entry_error;
  logic [ENTRIES-1:0] entry_failed;
  logic [ENTRIES-1:0] entry_channel_slot;
  logic [ENTRIES-1:0] entry_decision_slot;

  logic [1:0]         channel_busy;
  logic [1:0]         decision_busy;
  logic [1:0]         release_channel;
  logic [1:0]         release_decision;
  logic               release_deferred_q;
  logic               egress_ended_q;
  logic               ended_decision_slot_q;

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

  logic [CONFIG_WIDTH-1:0] finish_config;
  logic [STATUS_WIDTH-1:0] framing_status;

  assign head_index   = head_q[1:0];
  assign finish_index = finish_q[1:0];
  assign tail_index   = tail_q[1:0];
  assign load_index   = tail_index - 1'b1;

  // ----------------------------------------------------------------
  // Next codeword to finish
  // ----------------------------------------------------------------

  // Nothing starts or ends in the cycle after a decode end, when that
  // codeword's status word takes the shared decision write port
  assign finish_waiting = finish_q != tail_q
                       && entry_loaded[finish_index]
                       && !decoding_q
                       && !done_q;

  // Every codeword takes a decision slot for its status word, also
  // one with a framing error, which is never decoded
  assign free_decision  = decision_busy[0];
  assign framing_end    = finish_waiting
                       && entry_error[finish_index]
                       && decision_busy != 2'b11;
  assign start_now      = finish_waiting
                       && !entry_error[finish_index]
                       && decoder_idle
                       && decision_busy != 2'b11;
  assign decode_end     = decoding_q && decoder_done;

  // ----------------------------------------------------------------
  // Queue entries in load order
  // ----------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (beat_first) begin
      entry_loaded[tail_index]       <= 1'b0;
      entry_channel_slot[tail_index] <= beat_slot;
    end
    if (beat_last) begin
      entry_loaded[load_index] <= 1'b1;
      entry_error[load_index]  <= beat_error;
    end
    if (start_now || framing_end) begin
      entry_decision_slot[finish_index] <= free_decision;
    end
    if (decode_end) begin
      entry_failed[finish_index] <= decoder_failed;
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
    end else begin
      if (beat_first) begin
        tail_q <= tail_q + 1'b1;
      end
      if (framing_end || decode_end) begin
        finish_q <= finish_q + 1'b1;
      end
      if (egress_end) begin
        head_q <= head_q + 1'b1;
      end
    end
  end

  assign head_ready         = head_q != finish_q;
  assign head_failed        = entry_failed[head_index];
  assign head_channel_slot  = entry_channel_slot[head_index];
  assign head_decision_slot = entry_decision_slot[head_index];

  // ----------------------------------------------------------------
  // Slots
  // ----------------------------------------------------------------

  // A corrected codeword frees its channel slot at decode end, a
  // failed one at egress end, since it leaves from its channel bits.
  // The decision slot is freed one cycle after egress end, because the
  // status read is still on the macro pins in the cycle after it, and
  // a framing error's status write could otherwise meet it there.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      egress_ended_q <= 1'b0;
    end else begin
      egress_ended_q <= egress_end;
    end
  end

  always_ff @(posedge clk) begin
    if (egress_end) begin
      ended_decision_slot_q <= head_decision_slot;
    end
  end

  for (genvar slot = 0; slot < 2; slot++) begin : g_slot
    assign release_channel[slot] =
        (decode_end && !decoder_failed && channel_slot_q == slot[0])
     || (egress_end && head_failed && head_channel_slot == slot[0]);

    assign release_decision[slot] = egress_ended_q && ended_decision_slot_q == slot[0];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        channel_busy[slot]  <= 1'b0;
        decision_busy[slot] <= 1'b0;
      end else begin
        channel_busy[slot]  <= (channel_busy[slot] && !release_channel[slot])
                            || (beat_first && beat_slot == slot[0]);
        decision_busy[slot] <= (decision_busy[slot] && !release_decision[slot])
                            || ((start_now || framing_end) && free_decision == slot[0]);
      end
    end
  end

  assign channel_free = ~channel_busy;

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

  assign status_write = done_q || framing_end;
  assign status_slot  = framing_end ? free_decision : decision_slot_q;
  assign status_data  = framing_end ? framing_status : decoder_status;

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
    !beat_first || ((tail_q - head_q) != 3'(ENTRIES) && !channel_busy[beat_slot]));

  assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    (tail_q - head_q) <= 3'(ENTRIES));

  assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    !egress_end || head_ready);

  assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    !release_deferred_q || release_channel == 2'b00);

  assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    !decode_end || (decision_busy[decision_slot_q] && channel_busy[channel_slot_q]));

endmodule

// ------------------------------------------------------------------
// bfd_engine.sv: decoder engine partition
// ------------------------------------------------------------------

module bfd_engine
  import bfd_pkg::*;
(
  input  logic                      clk,
  input  logic                      ring_clk,
  input  logic                      rst_n,
  input  logic                      ring_rst_n,

  // Test
  input  logic                      test_mode,
  input  logic                      scan_en,
  input  logic [15:0]               scan_in,
  output logic [15:0]               scan_out,

  // Load from the spine
  input  logic                      load_wake,
  input  logic                      load_valid,
  input  logic                      load_first,
  input  logic                      load_last,
  input  logic [CHANNEL_WIDTH-1:0]  load_data,
  input  logic [CONFIG_WIDTH-1:0]   load_config,
  input  logic                      load_error,

  // Return to the spine
  input  logic                      ret_credit,
  output logic                      ret_valid,
  output logic                      ret_last,
  output logic [DECISION_WIDTH-1:0] ret_data,
  output logic                      ret_done,
  output logic                      ret_failed,
  output logic                      ret_release,

  // Register ring
  input  logic [7:0]                ring_in,
  input  logic                      ring_in_valid,
  output logic [7:0]                ring_out,
  output logic                      ring_out_valid
);

  // Assertions arm once the reset has acted (bfd_check_arm)
  logic checks_armed;

  bfd_check_arm u_check_arm (
    .clk   (clk),
    .rst_n (rst_n),
    .armed (checks_armed)
  );

  logic                       core_clk;
  logic                       core_rst_n;
  // busy stays a net of its own, so that synthesis leaves load_wake
  // and rst_n one gate from the root gate's enable. Their budgets count
  // from the registers' clock arrival while the gate is clocked at the
  // root, which leaves these two inputs the least time in the engine.
  (* keep *)
  logic                       busy;
  logic                       slots_active;
  logic                       egress_active;
  logic                       counters_active;

  // Load writer
  logic                       beat_valid;
  logic                       beat_first;
  logic                       beat_last;
  logic                       beat_error;
  logic                       beat_slot;
  logic [COLUMN_WIDTH-1:0]    beat_column;
  logic [CHANNEL_WIDTH-1:0]   beat_data;
  logic [CONFIG_WIDTH-1:0]    slot_config [2];
  logic [1:0]                 channel_free;

  // Decoder
  logic                       decoder_start;
  logic [CONFIG_WIDTH-1:0]    decoder_config;
  logic                       decoder_idle;
  logic                       decoder_done;
  logic                       decoder_failed;
  logic [STATUS_WIDTH-1:0]    decoder_status;
  logic                       decoding;
  logic                       decoder_channel_slot;
  logic                       decoder_decision_slot;
  logic                       channel_read;
  logic [COLUMN_WIDTH-1:0]    channel_column;
  logic [CHANNEL_WIDTH-1:0]   channel_data;
  logic                       decision_read;
  logic [COLUMN_WIDTH-1:0]    decision_read_column;
  logic [DECISION_WIDTH-1:0]  decision_read_data;
  logic                       decision_write;
  logic [COLUMN_WIDTH-1:0]    decision_write_column;
  logic [DECISION_WIDTH-1:0]  decision_write_data;
  logic                       log_read;
  logic                       log_write;
  logic [COLUMN_WIDTH-1:0]    log_column;
  logic [LOG_WIDTH-1:0]       log_write_data;
  logic [LOG_WIDTH-1:0]       log_read_data;

  // Egress
  logic                       egress_end;
  logic                       head_ready;
  logic                       head_failed;
  logic                       head_channel_slot;
  logic                       head_decision_slot;
  logic                       head_decision_half;
  logic [2:0]                 head_entry;
  logic                       egress_early;
  logic                       egress_read;
  logic                       egress_channel;
  logic                       egress_slot;
  logic [COLUMN_WIDTH-1:0]    egress_address;

  // Status words
  logic [2:0]                 status_entry;
  logic [STATUS_WIDTH-1:0]    status_word;
  // Copy between decision slots
  logic                       copy_read;
  logic                       copy_write;
  logic                       copy_source_slot;
  logic                       copy_source_half;
  logic                       copy_target_half;
  logic [5:0]                 copy_read_word;
  logic [5:0]                 copy_write_word;

  // Counters
  logic                       codeword_end;
  logic                       codeword_failed;
  logic [ITERATION_WIDTH-1:0] codeword_iterations;
  logic [ROLLBACK_WIDTH-1:0]  codeword_rollbacks;
  logic                       copy_request;
  logic                       copy_acknowledge;
  logic [31:0]                copy_codewords;
  logic [31:0]                copy_failed;
  logic [31:0]                copy_iterations;
  logic [31:0]                copy_rollbacks;

  // Memory pins
  logic                       channel_enable         [2];
  logic                       channel_write          [2];
  logic [COLUMN_WIDTH-1:0]    channel_address        [2];
  logic [CHANNEL_WIDTH-1:0]   channel_write_data     [2];
  logic [CHANNEL_WIDTH-1:0]   channel_read_data      [2];
  logic                       decision_read_enable   [4];
  logic [COLUMN_WIDTH-2:0]    decision_read_address  [4];
  logic [DECISION_WIDTH-1:0]  decision_data          [4];
  logic                       decision_write_enable  [4];
  logic [COLUMN_WIDTH-2:0]    decision_write_address [4];
  logic [DECISION_WIDTH-1:0]  decision_write_word    [4];

  // ----------------------------------------------------------------
  // Root clock gate and core reset
  // ----------------------------------------------------------------

  // Wake and reset reach the gate straight from the pins, because no
  // register behind the gate can see them while the engine sleeps
  bfd_clock_gate u_root_gate (
    .clk         (clk),
    .enable      (load_wake || busy || !rst_n),
    .test_enable (test_mode),
    .gated_clk   (core_clk)
  );

  // Reset register at the pin. Its own asserted output keeps the gate
  // open, so it always sees the release. The port valid registers and
  // the return outputs take the pin itself, so that every port closes
  // and opens on the same edge as the pin, one edge ahead of the core.
  always_ff @(posedge core_clk) begin
    core_rst_n <= rst_n;
  end

  assign busy = !core_rst_n
             || beat_valid
             || slots_active
             || egress_active
             || counters_active;

  // Every load beat and credit arrives while the root gate is open
  assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    !(load_valid || ret_credit) || load_wake || busy);

  // ----------------------------------------------------------------
  // Load writer
  // ----------------------------------------------------------------

  bfd_load_writer u_load_writer (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .port_rst_n   (rst_n),
    .load_valid   (load_valid),
    .load_first   (load_first),
    .load_last    (load_last),
    .load_data    (load_data),
    .load_config  (load_config),
    .load_error   (load_error),
    .channel_free (channel_free),
    .beat_valid   (beat_valid),
    .beat_first   (beat_first),
    .beat_last    (beat_last),
    .beat_error   (beat_error),
    .beat_slot    (beat_slot),
    .beat_column  (beat_column),
    .beat_data    (beat_data),
    .slot_config  (slot_config)
  );

  // ----------------------------------------------------------------
  // Slot manager
  // ----------------------------------------------------------------

  bfd_slot_manager u_slot_manager (
    .clk                   (core_clk),
    .rst_n                 (core_rst_n),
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
    .head_decision_half    (head_decision_half),
    .head_entry            (head_entry),
    .egress_early          (egress_early),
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
    .active                (slots_active)
  );

  // ----------------------------------------------------------------
  // Decoder
  // ----------------------------------------------------------------

  bfd_decoder u_decoder (
    .clk                   (core_clk),
    .rst_n                 (core_rst_n),
    .test_mode             (test_mode),
    .start                 (decoder_start),
    .start_config          (decoder_config),
    .idle                  (decoder_idle),
    .channel_read          (channel_read),
    .channel_column        (channel_column),
    .channel_data          (channel_data),
    .decision_read         (decision_read),
    .decision_read_column  (decision_read_column),
    .decision_read_data    (decision_read_data),
    .decision_write        (decision_write),
    .decision_write_column (decision_write_column),
    .decision_write_data   (decision_write_data),
    .log_read              (log_read),
    .log_write             (log_write),
    .log_column            (log_column),
    .log_write_data        (log_write_data),
    .log_read_data         (log_read_data),
    .done                  (decoder_done),
    .failed                (decoder_failed),
    .status                (decoder_status)
  );

  // ----------------------------------------------------------------
  // Egress
  // ----------------------------------------------------------------

  bfd_egress_pipeline u_egress (
    .clk                (core_clk),
    .rst_n              (core_rst_n),
    .port_rst_n         (rst_n),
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
    .read               (egress_read),
    .read_channel       (egress_channel),
    .read_slot          (egress_slot),
    .read_address       (egress_address),
    .channel_data       (channel_read_data),
    .decision_data      (decision_data),
    .ret_valid          (ret_valid),
    .ret_last           (ret_last),
    .ret_data           (ret_data),
    .active             (egress_active)
  );

  // ----------------------------------------------------------------
  // Memories
  // ----------------------------------------------------------------

  bfd_memory_select u_memory_select (
    .clk                    (core_clk),
    .rst_n                  (core_rst_n),
    .beat_valid             (beat_valid),
    .beat_slot              (beat_slot),
    .beat_column            (beat_column),
    .beat_data              (beat_data),
    .decoding               (decoding),
    .decoder_channel_slot   (decoder_channel_slot),
    .decoder_decision_slot  (decoder_decision_slot),
    .channel_read           (channel_read),
    .channel_column         (channel_column),
    .channel_data           (channel_data),
    .decision_read          (decision_read),
    .decision_read_column   (decision_read_column),
    .decision_read_data     (decision_read_data),
    .decision_write         (decision_write),
    .decision_write_column  (decision_write_column),
    .decision_write_data    (decision_write_data),
    .egress_read            (egress_read),
    .egress_channel         (egress_channel),
    .egress_slot            (egress_slot),
    .egress_address         (egress_address),
    .copy_read              (copy_read),
    .copy_write             (copy_write),
    .copy_source_slot       (copy_source_slot),
    .copy_source_half       (copy_source_half),
    .copy_target_half       (copy_target_half),
    .copy_read_word         (copy_read_word),
    .copy_write_word        (copy_write_word),
    .channel_enable         (channel_enable),
    .channel_write          (channel_write),
    .channel_address        (channel_address),
    .channel_write_data     (channel_write_data),
    .channel_read_data      (channel_read_data),
    .decision_read_enable   (decision_read_enable),
    .decision_read_address  (decision_read_address),
    .decision_data          (decision_data),
    .decision_write_enable  (decision_write_enable),
    .decision_write_address (decision_write_address),
    .decision_write_word    (decision_write_word)
  );

  for (genvar slot = 0; slot < 2; slot++) begin : g_channel_ram
    bfd_channel_ram u_ram (
      .clk        (core_clk),
      .enable     (channel_enable[slot]),
      .write      (channel_write[slot]),
      .address    (channel_address[slot]),
      .write_data (channel_write_data[slot]),
      .read_data  (channel_read_data[slot])
    );
  end

  for (genvar memory = 0; memory < 4; memory++) begin : g_decision_ram
    bfd_decision_ram u_ram (
      .clk           (core_clk),
      .read          (decision_read_enable[memory]),
      .read_address  (decision_read_address[memory]),
      .read_data     (decision_data[memory]),
      .write         (decision_write_enable[memory]),
      .write_address (decision_write_address[memory]),
      .write_data    (decision_write_word[memory])
    );
  end

  bfd_log_ram u_log_ram (
    .clk        (core_clk),
    .enable     (log_read || log_write),
    .write      (log_write),
    .address    (log_column),
    .write_data (log_write_data),
    .read_data  (log_read_data)
  );

  // ----------------------------------------------------------------
  // Status counters and ring node
  // ----------------------------------------------------------------

  bfd_engine_counters u_counters (
    .clk                 (core_clk),
    .rst_n               (core_rst_n),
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
    .active              (counters_active)
  );

  bfd_engine_ring_node u_ring_node (
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_rst_n),
    .ring_in          (ring_in),
    .ring_in_valid    (ring_in_valid),
    .ring_out         (ring_out),
    .ring_out_valid   (ring_out_valid),
    .core_rst_n       (core_rst_n),
    .copy_request     (copy_request),
    .copy_codewords   (copy_codewords),
    .copy_failed      (copy_failed),
    .copy_iterations  (copy_iterations),
    .copy_rollbacks   (copy_rollbacks),
    .copy_acknowledge (copy_acknowledge)
  );

  // ----------------------------------------------------------------
  // Scan
  // ----------------------------------------------------------------

  // Chains are stitched after synthesis
  assign scan_out = '0;

endmodule

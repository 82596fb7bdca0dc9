// ------------------------------------------------------------------
// bfd_memory_select.sv: slot memory pins for load, decode and egress
// ------------------------------------------------------------------

module bfd_memory_select
  import bfd_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  // Load writer
  input  logic                      beat_valid,
  input  logic                      beat_slot,
  input  logic [COLUMN_WIDTH-1:0]   beat_column,
  input  logic [CHANNEL_WIDTH-1:0]  beat_data,

  // Decoder
  input  logic                      decoding,
  input  logic                      decoder_channel_slot,
  input  logic                      decoder_decision_slot,
  input  logic                      channel_read,
  input  logic [COLUMN_WIDTH-1:0]   channel_column,
  output logic [CHANNEL_WIDTH-1:0]  channel_data,
  input  logic                      decision_read,
  input  logic [COLUMN_WIDTH-1:0]   decision_read_column,
  output logic [DECISION_WIDTH-1:0] decision_read_data,
  input  logic                      decision_write,
  input  logic [COLUMN_WIDTH-1:0]   decision_write_column,
  input  logic [DECISION_WIDTH-1:0] decision_write_data,

  // Egress
  input  logic                      egress_read,
  input  logic                      egress_channel,
  input  logic                      egress_slot,
  input  logic [COLUMN_WIDTH-1:0]   egress_address,

  // Copy between decision slots
  input  logic                      copy_read,
  input  logic                      copy_write,
  input  logic                      copy_source_slot,
  input  logic                      copy_source_half,
  input  logic                      copy_target_half,
  input  logic [5:0]                copy_read_word,
  input  logic [5:0]                copy_write_word,

  // Channel memories
  output logic                      channel_enable         [2],
  output logic                      channel_write          [2],
  output logic [COLUMN_WIDTH-1:0]   channel_address        [2],
  output logic [CHANNEL_WIDTH-1:0]  channel_write_data     [2],
  input  logic [CHANNEL_WIDTH-1:0]  channel_read_data      [2],

  // Decision memories, slot s in 2s (even columns) and 2s+1 (odd)
  output logic                      decision_read_enable   [4],
  output logic [COLUMN_WIDTH-2:0]   decision_read_address  [4],
  input  logic [DECISION_WIDTH-1:0] decision_data          [4],
  output logic                      decision_write_enable  [4],
  output logic [COLUMN_WIDTH-2:0]   decision_write_address [4],
  output logic [DECISION_WIDTH-1:0] decision_write_word    [4]
);

  // Assertions arm once the reset has acted (bfd_check_arm)
  logic checks_armed;

  bfd_check_arm u_check_arm (
    .clk   (clk),
    .rst_n (rst_n),
    .armed (checks_armed)
  );

  logic [1:0] channel_owned;
  logic [1:0] decision_owned;
  logic [1:0] load_hit;
  logic [1:0] decoder_hit;
  logic [1:0] egress_hit;
  logic [3:0] read_select_q;

  logic [COLUMN_WIDTH-2:0]   slot_read_address [2];
  logic [COLUMN_WIDTH-2:0]   slot_write_address [2];
  logic                      copy_hit [2];
  logic                      copy_capture_q;
  logic [DECISION_WIDTH-1:0] copy_data_q [2];

  // ----------------------------------------------------------------
  // Channel memories
  // ----------------------------------------------------------------

  // One user per slot at a time: the load writer fills a free slot,
  // the decoder reads its own, and the egress reads a failed codeword
  // that still holds its slot after decode end.
  for (genvar slot = 0; slot < 2; slot++) begin : g_channel
    assign channel_owned[slot] = decoding && decoder_channel_slot == slot[0];
    assign load_hit[slot]      = beat_valid && beat_slot == slot[0];
    assign decoder_hit[slot]   = channel_owned[slot] && channel_read;
    assign egress_hit[slot]    = egress_read && egress_channel && egress_slot == slot[0];

    assign channel_enable[slot]     = load_hit[slot] || decoder_hit[slot] || egress_hit[slot];
    assign channel_write[slot]      = load_hit[slot];
    assign channel_write_data[slot] = beat_data;

    always_comb begin
      if (load_hit[slot]) begin
        channel_address[slot] = beat_column;
      end else if (channel_owned[slot]) begin
        channel_address[slot] = channel_column;
      end else begin
        channel_address[slot] = egress_address;
      end
    end

    assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
      int'(load_hit[slot]) + int'(decoder_hit[slot]) + int'(egress_hit[slot]) <= 1);

    assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
      !channel_owned[slot] || (!load_hit[slot] && !egress_hit[slot]));
  end

  assign channel_data = channel_read_data[decoder_channel_slot];

  // ----------------------------------------------------------------
  // Decision memories
  // ----------------------------------------------------------------

  // The decoder owns a whole slot while it decodes. A copy reads the
  // slot of a decode that has just started, whose init pass writes but
  // never reads, and writes a free half of the other slot. Egress never
  // reads a copy's source.
  for (genvar slot = 0; slot < 2; slot++) begin : g_decision_slot
    assign decision_owned[slot] = decoding && decoder_decision_slot == slot[0];
    assign copy_hit[slot]       = copy_read && copy_source_slot == slot[0];

    always_comb begin
      if (copy_hit[slot]) begin
        slot_read_address[slot] = {copy_source_half, copy_read_word};
      end else if (decision_owned[slot]) begin
        slot_read_address[slot] = decision_read_column[COLUMN_WIDTH-1:1];
      end else begin
        slot_read_address[slot] = egress_address[COLUMN_WIDTH-1:1];
      end
    end

    assign slot_write_address[slot] = decision_owned[slot] ? decision_write_column[COLUMN_WIDTH-1:1]
                                                           : {copy_target_half, copy_write_word};
  end

  for (genvar memory = 0; memory < 4; memory++) begin : g_decision
    localparam logic SLOT   = memory[1];
    localparam logic PARITY = memory[0];

    always_comb begin
      if (decision_owned[SLOT]) begin
        decision_read_enable[memory]  = copy_hit[SLOT]
                                     || (decision_read && decision_read_column[0] == PARITY);
        decision_write_enable[memory] = decision_write && decision_write_column[0] == PARITY;
        decision_write_word[memory]   = decision_write_data;
      end else begin
        decision_read_enable[memory]  = egress_read && !egress_channel
                                     && egress_slot == SLOT
                                     && egress_address[0] == PARITY;
        decision_write_enable[memory] = copy_write && copy_source_slot != SLOT;
        decision_write_word[memory]   = copy_data_q[PARITY];
      end
    end

    assign decision_read_address[memory]  = slot_read_address[SLOT];
    assign decision_write_address[memory] = slot_write_address[SLOT];

    // The macro returns an undefined word for this case
    assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
      !(decision_read_enable[memory] && decision_write_enable[memory]
        && decision_read_address[memory] == decision_write_address[memory]));
  end

  // Copy data, one even and one odd column a cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      copy_capture_q <= 1'b0;
    end else begin
      copy_capture_q <= copy_read;
    end
  end

  always_ff @(posedge clk) begin
    if (copy_capture_q) begin
      copy_data_q[0] <= decision_data[{copy_source_slot, 1'b0}];
      copy_data_q[1] <= decision_data[{copy_source_slot, 1'b1}];
    end
  end

  // Read data to the decoder, selected by a registered one-hot code
  always_ff @(posedge clk) begin
    if (decision_read) begin
      for (int memory = 0; memory < 4; memory++) begin
        read_select_q[memory] <= {decoder_decision_slot, decision_read_column[0]} == 2'(memory);
      end
    end
  end

  always_comb begin
    decision_read_data = '0;
    for (int memory = 0; memory < 4; memory++) begin
      decision_read_data |= decision_data[memory] & {DECISION_WIDTH{read_select_q[memory]}};
    end
  end

  // ----------------------------------------------------------------
  // Assertions
  // ----------------------------------------------------------------

  // The decoder touches memory only between its start and its end,
  // and nothing else touches the decision slot it owns
  assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    !(channel_read || decision_read || decision_write) || decoding);

  assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    !decoding || !(egress_read && !egress_channel && egress_slot == decoder_decision_slot));

  // A copy reads only the slot of the decode that started with it, and
  // only while that decode reads nothing
  assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    !copy_read || (decoding && copy_source_slot == decoder_decision_slot && !decision_read));

  assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    !copy_write || (decoding && copy_source_slot == decoder_decision_slot));

  assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    !(copy_read && egress_read && !egress_channel && egress_slot == copy_source_slot));

endmodule

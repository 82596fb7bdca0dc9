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

  // Status word
  input  logic                      status_write,
  input  logic                      status_slot,
  input  logic [STATUS_WIDTH-1:0]   status_data,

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

  localparam int STATUS_COLUMN = 144;

  logic [1:0] channel_owned;
  logic [1:0] decision_owned;
  logic [1:0] load_hit;
  logic [1:0] decoder_hit;
  logic [1:0] egress_hit;
  logic [3:0] read_select_q;

  logic [COLUMN_WIDTH-2:0]   slot_read_address [2];
  logic [COLUMN_WIDTH-2:0]   write_address;
  logic [DECISION_WIDTH-1:0] write_word;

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

  // Decoder writes and status writes never meet, because a status
  // word is written only while no codeword is decoding. One write word
  // and address therefore serve all four memories.
  assign write_word    = status_write ? status_data : decision_write_data;
  assign write_address = status_write ? (COLUMN_WIDTH-1)'(STATUS_COLUMN / 2)
                                      : decision_write_column[COLUMN_WIDTH-1:1];

  for (genvar slot = 0; slot < 2; slot++) begin : g_decision_slot
    assign decision_owned[slot]    = decoding && decoder_decision_slot == slot[0];
    assign slot_read_address[slot] = decision_owned[slot] ? decision_read_column[COLUMN_WIDTH-1:1]
                                                          : egress_address[COLUMN_WIDTH-1:1];
  end

  for (genvar memory = 0; memory < 4; memory++) begin : g_decision
    localparam logic SLOT   = memory[1];
    localparam logic PARITY = memory[0];

    always_comb begin
      if (decision_owned[SLOT]) begin
        decision_read_enable[memory]  = decision_read && decision_read_column[0] == PARITY;
        decision_write_enable[memory] = decision_write && decision_write_column[0] == PARITY;
      end else begin
        decision_read_enable[memory]  = egress_read && !egress_channel
                                     && egress_slot == SLOT
                                     && egress_address[0] == PARITY;
        decision_write_enable[memory] = status_write && status_slot == SLOT
                                     && PARITY == 1'b0;
      end
    end

    assign decision_read_address[memory]  = slot_read_address[SLOT];
    assign decision_write_address[memory] = write_address;
    assign decision_write_word[memory]    = write_word;

    // The macro returns an undefined word for this case
    assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
      !(decision_read_enable[memory] && decision_write_enable[memory]
        && decision_read_address[memory] == decision_write_address[memory]));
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
    !(decision_write && status_write));

  assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    !decoding || (!(egress_read && !egress_channel && egress_slot == decoder_decision_slot)
               && !(status_write && status_slot == decoder_decision_slot)));

endmodule

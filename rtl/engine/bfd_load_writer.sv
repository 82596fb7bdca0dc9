// ------------------------------------------------------------------
// bfd_load_writer.sv: load port registers and channel slot writes
// ------------------------------------------------------------------

module bfd_load_writer
  import bfd_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     port_rst_n,

  // Load pins
  input  logic                     load_valid,
  input  logic                     load_first,
  input  logic                     load_last,
  input  logic [CHANNEL_WIDTH-1:0] load_data,
  input  logic [CONFIG_WIDTH-1:0]  load_config,
  input  logic                     load_error,

  // Slot state
  input  logic [1:0]               channel_free,

  // Beat written this cycle
  output logic                     beat_valid,
  output logic                     beat_first,
  output logic                     beat_last,
  output logic                     beat_error,
  output logic                     beat_slot,
  output logic [COLUMN_WIDTH-1:0]  beat_column,
  output logic [CHANNEL_WIDTH-1:0] beat_data,

  // Configuration snapshot of each channel slot
  output logic [CONFIG_WIDTH-1:0]  slot_config [2]
);

  // Assertions arm once the reset has acted (bfd_check_arm)
  logic checks_armed;

  bfd_check_arm u_check_arm (
    .clk   (clk),
    .rst_n (rst_n),
    .armed (checks_armed)
  );

  localparam int COLUMNS = 144;

  logic                    valid_q;
  logic                    first_q;
  logic                    last_q;
  logic                    error_q;
  logic                    slot_q;
  logic [COLUMN_WIDTH-1:0] column_q;
  logic                    first_at_pin;
  logic                    free_slot;

  assign first_at_pin = load_valid && load_first;
  assign free_slot    = !channel_free[0];

  // ----------------------------------------------------------------
  // Port registers
  // ----------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= load_valid;
    end
  end

  // Qualified by the valid register
  always_ff @(posedge clk) begin
    first_q <= load_first;
    last_q  <= load_last;
    error_q <= load_error;
  end

  always_ff @(posedge clk) begin
    if (load_valid) begin
      beat_data <= load_data;
    end
  end

  // The slot is chosen as the first beat arrives, so that the
  // configuration is captured straight into that slot's register
  always_ff @(posedge clk) begin
    if (first_at_pin) begin
      slot_q <= free_slot;
    end
  end

  for (genvar slot = 0; slot < 2; slot++) begin : g_config
    always_ff @(posedge clk) begin
      if (first_at_pin && free_slot == slot[0]) begin
        slot_config[slot] <= load_config;
      end
    end
  end

  // ----------------------------------------------------------------
  // Column count
  // ----------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (valid_q) begin
      column_q <= beat_column + 1'b1;
    end
  end

  assign beat_valid  = valid_q;
  assign beat_first  = valid_q && first_q;
  assign beat_last   = valid_q && last_q;
  assign beat_error  = error_q;
  assign beat_slot   = slot_q;
  assign beat_column = first_q ? '0 : column_q;

  // ----------------------------------------------------------------
  // Assertions
  // ----------------------------------------------------------------

  // A codeword is 144 columns, and only a free slot is loaded
  assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    !beat_last || beat_column == COLUMN_WIDTH'(COLUMNS - 1));

  assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    !first_at_pin || channel_free != 2'b00);

endmodule

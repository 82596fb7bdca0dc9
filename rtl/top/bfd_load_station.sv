// ------------------------------------------------------------------
// bfd_load_station.sv: middle spine register for load and credits
// ------------------------------------------------------------------

module bfd_load_station
  import bfd_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       test_mode,

  // From the south station
  input  logic                       in_valid,
  input  logic [1:0]                 in_engine,
  input  logic                       in_first,
  input  logic                       in_last,
  input  logic                       in_error,
  input  logic [CHANNEL_WIDTH-1:0]   in_data,
  input  logic [CONFIG_WIDTH-1:0]    in_config,
  input  logic [3:0]                 in_credit,

  // Toward the engines
  output logic                       out_valid,
  output logic [1:0]                 out_engine,
  output logic                       out_first,
  output logic                       out_last,
  output logic                       out_error,
  output logic [CHANNEL_WIDTH-1:0]   out_data,
  output logic [CONFIG_WIDTH-1:0]    out_config,
  output logic [3:0]                 out_credit
);

  logic                     control_clk;
  logic                     data_clk;
  logic                     config_clk;
  logic                     valid_q;
  logic [3:0]               credit_q;
  logic [1:0]               engine_q;
  logic                     first_q;
  logic                     last_q;
  logic                     error_q;
  logic [CHANNEL_WIDTH-1:0] data_q;
  logic [CONFIG_WIDTH-1:0]  config_q;

  // ----------------------------------------------------------------
  // Clock gates
  // ----------------------------------------------------------------

  bfd_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (in_valid | valid_q | (in_credit != 4'd0) | (credit_q != 4'd0) | ~rst_n),
    .test_enable (test_mode),
    .gated_clk   (control_clk)
  );

  bfd_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (test_mode),
    .gated_clk   (data_clk)
  );

  bfd_clock_gate u_config_gate (
    .clk         (clk),
    .enable      (in_valid & in_first),
    .test_enable (test_mode),
    .gated_clk   (config_clk)
  );

  // ----------------------------------------------------------------
  // Registers
  // ----------------------------------------------------------------

  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      valid_q  <= 1'b0;
      credit_q <= '0;
    end else begin
      valid_q  <= in_valid;
      credit_q <= in_credit;
    end
  end

  always_ff @(posedge data_clk) begin
    engine_q <= in_engine;
    first_q  <= in_first;
    last_q   <= in_last;
    error_q  <= in_error;
    data_q   <= in_data;
  end

  always_ff @(posedge config_clk) begin
    config_q <= in_config;
  end

  assign out_valid  = valid_q;
  assign out_engine = engine_q;
  assign out_first  = first_q;
  assign out_last   = last_q;
  assign out_error  = error_q;
  assign out_data   = data_q;
  assign out_config = config_q;
  assign out_credit = credit_q;

endmodule

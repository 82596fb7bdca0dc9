// ------------------------------------------------------------------
// bfd_engine_station.sv: top-side registers beside one engine's pins
// ------------------------------------------------------------------

module bfd_engine_station
  import bfd_pkg::*;
#(
  parameter logic [1:0] ENGINE = 2'd0
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       test_mode,

  // From the middle station and dispatch
  input  logic                       in_valid,
  input  logic [1:0]                 in_engine,
  input  logic                       in_first,
  input  logic                       in_last,
  input  logic                       in_error,
  input  logic [CHANNEL_WIDTH-1:0]   in_data,
  input  logic [CONFIG_WIDTH-1:0]    in_config,
  input  logic                       in_credit,
  input  logic                       in_wake,

  // Engine load pins
  output logic                       load_wake,
  output logic                       load_valid,
  output logic                       load_first,
  output logic                       load_last,
  output logic                       load_error,
  output logic [CHANNEL_WIDTH-1:0]   load_data,
  output logic [CONFIG_WIDTH-1:0]    load_config,
  output logic                       ret_credit,

  // Engine return pins
  input  logic                       ret_valid,
  input  logic                       ret_last,
  input  logic [DECISION_WIDTH-1:0]  ret_data,
  input  logic                       ret_done,
  input  logic                       ret_failed,
  input  logic                       ret_release,

  // Toward the middle station
  output logic                       beat_valid,
  output logic                       beat_last,
  output logic [DECISION_WIDTH-1:0]  beat_data,
  output logic                       done,
  output logic                       failed,
  output logic                       release_slot
);

  logic                      select;
  logic                      load_control_clk;
  logic                      load_data_clk;
  logic                      load_config_clk;
  logic                      return_control_clk;
  logic                      return_data_clk;

  logic                      wake_q;
  logic                      valid_q;
  logic                      credit_q;
  logic                      first_q;
  logic                      last_q;
  logic                      error_q;
  logic [CHANNEL_WIDTH-1:0]  data_q;
  logic [CONFIG_WIDTH-1:0]   config_q;

  logic                      beat_valid_q;
  logic                      beat_last_q;
  logic [DECISION_WIDTH-1:0] beat_data_q;
  logic                      done_q;
  logic                      failed_q;
  logic                      release_q;
  logic                      return_event;

  assign select = in_valid & (in_engine == ENGINE);

  // ----------------------------------------------------------------
  // Load side
  // ----------------------------------------------------------------

  bfd_clock_gate u_load_control_gate (
    .clk         (clk),
    .enable      (select | valid_q | in_wake | wake_q | in_credit | credit_q | ~rst_n),
    .test_enable (test_mode),
    .gated_clk   (load_control_clk)
  );

  bfd_clock_gate u_load_data_gate (
    .clk         (clk),
    .enable      (select),
    .test_enable (test_mode),
    .gated_clk   (load_data_clk)
  );

  bfd_clock_gate u_load_config_gate (
    .clk         (clk),
    .enable      (select & in_first),
    .test_enable (test_mode),
    .gated_clk   (load_config_clk)
  );

  always_ff @(posedge load_control_clk) begin
    if (!rst_n) begin
      wake_q   <= 1'b0;
      valid_q  <= 1'b0;
      credit_q <= 1'b0;
    end else begin
      wake_q   <= in_wake;
      valid_q  <= select;
      credit_q <= in_credit;
    end
  end

  always_ff @(posedge load_data_clk) begin
    first_q <= in_first;
    last_q  <= in_last;
    error_q <= in_error;
    data_q  <= in_data;
  end

  always_ff @(posedge load_config_clk) begin
    config_q <= in_config;
  end

  assign load_wake   = wake_q;
  assign load_valid  = valid_q;
  assign load_first  = first_q;
  assign load_last   = last_q;
  assign load_error  = error_q;
  assign load_data   = data_q;
  assign load_config = config_q;
  assign ret_credit  = credit_q;

  // ----------------------------------------------------------------
  // Return side
  // ----------------------------------------------------------------

  // A finished codeword is reported by ret_done or by ret_failed; either
  // pulse pushes one report, failed when ret_failed is high.
  assign return_event = ret_valid | ret_done | ret_failed | ret_release;

  bfd_clock_gate u_return_control_gate (
    .clk         (clk),
    .enable      (return_event | beat_valid_q | done_q | release_q | ~rst_n),
    .test_enable (test_mode),
    .gated_clk   (return_control_clk)
  );

  bfd_clock_gate u_return_data_gate (
    .clk         (clk),
    .enable      (ret_valid),
    .test_enable (test_mode),
    .gated_clk   (return_data_clk)
  );

  always_ff @(posedge return_control_clk) begin
    if (!rst_n) begin
      beat_valid_q <= 1'b0;
      done_q       <= 1'b0;
      failed_q     <= 1'b0;
      release_q    <= 1'b0;
    end else begin
      beat_valid_q <= ret_valid;
      done_q       <= ret_done | ret_failed;
      failed_q     <= ret_failed;
      release_q    <= ret_release;
    end
  end

  always_ff @(posedge return_data_clk) begin
    beat_last_q <= ret_last;
    beat_data_q <= ret_data;
  end

  assign beat_valid   = beat_valid_q;
  assign beat_last    = beat_last_q;
  assign beat_data    = beat_data_q;
  assign done         = done_q;
  assign failed       = failed_q;
  assign release_slot = release_q;

endmodule

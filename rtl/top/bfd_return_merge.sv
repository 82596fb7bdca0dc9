// ------------------------------------------------------------------
// bfd_return_merge.sv: middle spine register joining the return buses
// ------------------------------------------------------------------

module bfd_return_merge
  import bfd_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            test_mode,

  // From the engine stations
  input  logic [3:0]                      in_valid,
  input  logic [3:0]                      in_last,
  input  logic [3:0][DECISION_WIDTH-1:0]  in_data,
  input  logic [3:0]                      in_done,
  input  logic [3:0]                      in_failed,
  input  logic [3:0]                      in_release,

  // Toward the south station
  output logic                            out_valid,
  output logic                            out_last,
  output logic [DECISION_WIDTH-1:0]       out_data,
  output logic [3:0]                      out_status,
  output logic [3:0]                      out_done,
  output logic [3:0]                      out_failed,
  output logic [3:0]                      out_release
);

  logic                      control_clk;
  logic                      data_clk;
  logic                      merged_valid;
  logic                      merged_last;
  logic [DECISION_WIDTH-1:0] merged_data;
  logic                      any_event;
  logic                      any_held;

  logic                      valid_q;
  logic                      last_q;
  logic [DECISION_WIDTH-1:0] data_q;
  logic [3:0]                status_q;
  logic [3:0]                done_q;
  logic [3:0]                failed_q;
  logic [3:0]                release_q;

  // ----------------------------------------------------------------
  // Merge
  // ----------------------------------------------------------------

  // Credits go to one engine at a time and every engine's path has
  // the same latency, so at most one bus carries a beat in any cycle.
  always_comb begin
    merged_data = '0;
    for (int e = 0; e < 4; e++) begin
      merged_data = merged_data | (in_data[e] & {DECISION_WIDTH{in_valid[e]}});
    end
  end

  assign merged_valid = in_valid != 4'd0;
  assign merged_last  = (in_valid & in_last) != 4'd0;

  assign any_event = merged_valid | (in_done != 4'd0) | (in_release != 4'd0);
  assign any_held  = valid_q | (done_q != 4'd0) | (release_q != 4'd0);

  // ----------------------------------------------------------------
  // Registers
  // ----------------------------------------------------------------

  bfd_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (any_event | any_held | ~rst_n),
    .test_enable (test_mode),
    .gated_clk   (control_clk)
  );

  bfd_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (merged_valid),
    .test_enable (test_mode),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      valid_q   <= 1'b0;
      status_q  <= '0;
      done_q    <= '0;
      failed_q  <= '0;
      release_q <= '0;
    end else begin
      valid_q   <= merged_valid;
      status_q  <= in_valid & in_last;
      done_q    <= in_done;
      failed_q  <= in_failed;
      release_q <= in_release;
    end
  end

  always_ff @(posedge data_clk) begin
    last_q <= merged_last;
    data_q <= merged_data;
  end

  assign out_valid   = valid_q;
  assign out_last    = last_q;
  assign out_data    = data_q;
  assign out_status  = status_q;
  assign out_done    = done_q;
  assign out_failed  = failed_q;
  assign out_release = release_q;

endmodule

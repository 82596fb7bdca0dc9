// ------------------------------------------------------------------
// bfd_clock_gate.sv: integrated clock gate with test enable
// ------------------------------------------------------------------

module bfd_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  // Kit cell rather than a behavioural latch, so that simulation
  // orders the latch against the rising edge as the silicon does
  ICGx1_ASAP7_75t_L u_cell (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule

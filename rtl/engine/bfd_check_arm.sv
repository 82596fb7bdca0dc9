// ------------------------------------------------------------------
// bfd_check_arm.sv: arms a unit's assertions once its reset has acted
// ------------------------------------------------------------------

// A run from a random start first sees random values come down the
// top's reset pipeline, so a unit's registers can hold random values
// while its reset reads as released. The unit's assertions arm after
// CYCLES consecutive edges with rst_n low, which only the reset itself
// (32 cycles at least) gives; they stay armed through later resets.
// Only assertions read armed, so synthesis removes this module, and the
// starting values below act in simulation alone.
module bfd_check_arm #(
  parameter int CYCLES = 8
) (
  input  logic clk,
  input  logic rst_n,
  output logic armed
);

  localparam int COUNT_WIDTH = $clog2(CYCLES);

  logic [COUNT_WIDTH-1:0] count   = '0;
  logic                   armed_q = 1'b0;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      count <= '0;
    end else if (count == COUNT_WIDTH'(CYCLES - 1)) begin
      armed_q <= 1'b1;
    end else begin
      count <= count + 1'b1;
    end
  end

  assign armed = armed_q;

endmodule

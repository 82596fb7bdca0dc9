// ------------------------------------------------------------------
// bfd_check_count.sv: unsatisfied check count per bit, thermometer
// ------------------------------------------------------------------

module bfd_check_count #(
  parameter int WIDTH = 64
) (
  input  logic [3:0][WIDTH-1:0]  checks,
  output logic [3:0][WIDTH-1:0]  at_least
);

  // at_least[m] bit j is set when m + 1 or more of the four checks
  // of bit j are unsatisfied.
  logic [WIDTH-1:0] a;
  logic [WIDTH-1:0] b;
  logic [WIDTH-1:0] c;
  logic [WIDTH-1:0] d;

  assign a = checks[0];
  assign b = checks[1];
  assign c = checks[2];
  assign d = checks[3];

  assign at_least[0] = a | b | c | d;
  assign at_least[1] = (a & b) | (c & d) | ((a | b) & (c | d));
  assign at_least[2] = ((a & b) & (c | d)) | ((c & d) & (a | b));
  assign at_least[3] = a & b & c & d;

endmodule

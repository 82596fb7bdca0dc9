// ------------------------------------------------------------------
// bfd_compressor_4_2.sv: exact 4-2 compressor from two full adders
// ------------------------------------------------------------------

// The first adder's carry leaves as carry_out and never depends on
// carry_in, so a row of these compressors does not ripple.
module bfd_compressor_4_2 (
  input  logic [3:0] x,
  input  logic       carry_in,
  output logic       sum,
  output logic       carry,
  output logic       carry_out
);

  logic partial_sum;

  bfd_full_adder first (
    .a         (x[1]),
    .b         (x[2]),
    .carry_in  (x[3]),
    .sum       (partial_sum),
    .carry_out (carry_out)
  );

  bfd_full_adder second (
    .a         (partial_sum),
    .b         (x[0]),
    .carry_in  (carry_in),
    .sum       (sum),
    .carry_out (carry)
  );

endmodule

// ------------------------------------------------------------------
// bfd_compressor_level.sv: one 4-2 level halving a number set
// ------------------------------------------------------------------

module bfd_compressor_level #(
  parameter int COUNT = 8,
  parameter int WIDTH = 1
) (
  input  logic [COUNT-1:0][WIDTH-1:0]   numbers,
  output logic [COUNT/2-1:0][WIDTH:0]   reduced
);

  // Each group of four numbers becomes a sum and a carry vector. A
  // compressor's carry_out enters the next bit's carry_in, and the
  // top bit's carry_out becomes the sum vector's extra bit.
  for (genvar group = 0; group < COUNT / 4; group++) begin : row
    logic [WIDTH:0] chain;
    logic [WIDTH:0] sum_vector;
    logic [WIDTH:0] carry_vector;

    assign chain[0]        = 1'b0;
    assign carry_vector[0] = 1'b0;
    assign sum_vector[WIDTH] = chain[WIDTH];

    for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : column
      bfd_compressor_4_2 compressor (
        .x         ({numbers[4*group+3][bit_index],
                     numbers[4*group+2][bit_index],
                     numbers[4*group+1][bit_index],
                     numbers[4*group][bit_index]}),
        .carry_in  (chain[bit_index]),
        .sum       (sum_vector[bit_index]),
        .carry     (carry_vector[bit_index+1]),
        .carry_out (chain[bit_index+1])
      );
    end

    assign reduced[2*group]   = sum_vector;
    assign reduced[2*group+1] = carry_vector;
  end

endmodule

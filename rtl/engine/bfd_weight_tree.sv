// ------------------------------------------------------------------
// bfd_weight_tree.sv: pipelined 4-2 compressor population count
// ------------------------------------------------------------------

module bfd_weight_tree #(
  parameter int INPUTS       = 256,
  parameter int FIRST_LEVELS = 5
) (
  input  logic                      clk,
  input  logic [INPUTS-1:0]         bits,
  output logic [$clog2(INPUTS):0]   total
);

  localparam int LEVELS = $clog2(INPUTS) - 1;

  // Compressor levels
  for (genvar level = 0; level <= LEVELS; level++) begin : stage
    localparam int COUNT = INPUTS >> level;
    localparam int WIDTH = level + 1;

    logic [COUNT-1:0][WIDTH-1:0] numbers;

    if (level == 0) begin : leaves
      assign numbers = bits;
    end else begin : compress
      logic [COUNT-1:0][WIDTH-1:0] reduced;

      bfd_compressor_level #(
        .COUNT (2 * COUNT),
        .WIDTH (WIDTH - 1)
      ) compressors (
        .numbers (stage[level-1].numbers),
        .reduced (reduced)
      );

      // Pipeline register between the two weight stages
      if (level == FIRST_LEVELS) begin : split
        always_ff @(posedge clk) begin
          numbers <= reduced;
        end
      end else begin : direct
        assign numbers = reduced;
      end
    end
  end

  // Final carry-propagate addition
  assign total = stage[LEVELS].numbers[0] + stage[LEVELS].numbers[1];

endmodule

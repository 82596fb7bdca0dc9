// ------------------------------------------------------------------
// bfd_syndrome_array.sv: syndrome flops with one clock gate per row
// ------------------------------------------------------------------

module bfd_syndrome_array #(
  parameter int ROWS  = 16,
  parameter int WIDTH = 64
) (
  input  logic                            clk,
  input  logic                            test_mode,
  input  logic                            clear,
  input  logic [3:0][ROWS-1:0]            flip_select,
  input  logic [3:0][WIDTH-1:0]           flip_mask,
  input  logic                            flip_any,
  input  logic [3:0][ROWS-1:0]            undo_select,
  input  logic [3:0][WIDTH-1:0]           undo_mask,
  output logic [ROWS-1:0][WIDTH-1:0]      syndrome
);

  for (genvar row = 0; row < ROWS; row++) begin : check_row
    logic [WIDTH-1:0] flip_bits;
    logic [WIDTH-1:0] undo_bits;
    logic [WIDTH-1:0] next_row;
    logic             write;
    logic             row_clock;

    // Masks for this row
    assign flip_bits = ({WIDTH{flip_select[0][row]}} & flip_mask[0])
                     | ({WIDTH{flip_select[1][row]}} & flip_mask[1])
                     | ({WIDTH{flip_select[2][row]}} & flip_mask[2])
                     | ({WIDTH{flip_select[3][row]}} & flip_mask[3]);
    assign undo_bits = ({WIDTH{undo_select[0][row]}} & undo_mask[0])
                     | ({WIDTH{undo_select[1][row]}} & undo_mask[1])
                     | ({WIDTH{undo_select[2][row]}} & undo_mask[2])
                     | ({WIDTH{undo_select[3][row]}} & undo_mask[3]);

    // A flip and an undo can reach one row in the same cycle.
    assign next_row = (syndrome[row] ^ flip_bits ^ undo_bits) & {WIDTH{~clear}};

    // Row clock gate, closed for a column without flips
    assign write = clear
                 | (flip_any & flip_select[0][row])
                 | (flip_any & flip_select[1][row])
                 | (flip_any & flip_select[2][row])
                 | (flip_any & flip_select[3][row])
                 | undo_select[0][row]
                 | undo_select[1][row]
                 | undo_select[2][row]
                 | undo_select[3][row];

    bfd_clock_gate gate (
      .clk         (clk),
      .enable      (write),
      .test_enable (test_mode),
      .gated_clk   (row_clock)
    );

    logic [WIDTH-1:0] value;

    always_ff @(posedge row_clock) begin
      value <= next_row;
    end

    assign syndrome[row] = value;
  end

endmodule

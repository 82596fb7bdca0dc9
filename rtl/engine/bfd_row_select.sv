// ------------------------------------------------------------------
// bfd_row_select.sv: one-hot selection of one syndrome row
// ------------------------------------------------------------------

module bfd_row_select #(
  parameter int ROWS  = 16,
  parameter int WIDTH = 64
) (
  input  logic [ROWS-1:0][WIDTH-1:0]  rows,
  input  logic [ROWS-1:0]             select,
  output logic [WIDTH-1:0]            selected
);

  always_comb begin
    selected = '0;
    for (int row = 0; row < ROWS; row++) begin
      selected = selected | (rows[row] & {WIDTH{select[row]}});
    end
  end

endmodule

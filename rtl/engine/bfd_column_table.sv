// ------------------------------------------------------------------
// bfd_column_table.sv: block rows and shifts of one block column
// ------------------------------------------------------------------

module bfd_column_table (
  input  logic [7:0]       column,
  output logic [3:0][3:0]  rows,
  output logic [3:0][5:0]  shifts
);

  import bfd_code_pkg::*;

  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      rows[slot]   = 4'(H_ROW[column][slot]);
      shifts[slot] = 6'(H_SHIFT[column][slot]);
    end
  end

endmodule

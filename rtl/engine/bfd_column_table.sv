// ------------------------------------------------------------------
// bfd_column_table.sv: block rows and shifts of one block column
// ------------------------------------------------------------------

module bfd_column_table (
  input  logic [7:0]       column,
  output logic [3:0][3:0]  rows,
  output logic [3:0][5:0]  shifts
);

  import bfd_code_pkg::*;

  assign rows   = H_ROW[16 * int'(column) +: 16];
  assign shifts = H_SHIFT[24 * int'(column) +: 24];

endmodule

// ------------------------------------------------------------------
// bfd_column_table_tb.sv: column table against the model's matrix
// ------------------------------------------------------------------

`timescale 1ns / 1ps

module bfd_column_table_tb;

  localparam int BLOCK_COLUMNS = 144;
  localparam int ERROR_LIMIT   = 10;

  logic [7:0]      column;
  logic [3:0][3:0] rows;
  logic [3:0][5:0] shifts;

  bfd_column_table dut (
    .column (column),
    .rows   (rows),
    .shifts (shifts)
  );

  // Block rows of slots 3 to 0, then their shifts
  logic [39:0] expected [BLOCK_COLUMNS];

  initial begin
    string  path;
    int     errors;
    int     checked;

    path = "tests/cases/column_table/columns.hex";
    void'($value$plusargs("columns=%s", path));
    foreach (expected[index])
      expected[index] = 'x;
    $readmemh(path, expected);

    errors  = 0;
    checked = 0;
    for (int index = 0; index < BLOCK_COLUMNS; index++) begin
      column = 8'(index);
      #1;

      // Icarus reads an index out of the table's range as unknown, so
      // a wrong index shows here even where Verilator would wrap it
      if ($isunknown(expected[index])) begin
        errors++;
        $display("UNIT ERROR bfd_column_table column %0d: no entry in %s", index, path);
      end else if ({rows, shifts} !== expected[index]) begin
        errors++;
        if (errors <= ERROR_LIMIT)
          $display("UNIT ERROR bfd_column_table column %0d: rows %h shifts %h, expected rows %h shifts %h",
                   index, rows, shifts, expected[index][39:24], expected[index][23:0]);
      end
      checked++;
    end

    if (errors > 0)
      $display("UNIT FAIL bfd_column_table %0d of %0d columns wrong", errors, checked);
    else
      $display("UNIT PASS bfd_column_table %0d columns, rows and shifts as in the model", checked);
    $finish;
  end

endmodule

# ------------------------------------------------------------------
# mutant_20.sed: engine mutant 20, a deliberate fault
# ------------------------------------------------------------------

# Applied to rtl/engine/bfd_column_table.sv: bit 13 of the H_SHIFT index inverted
s/H_SHIFT\[24 \* int'(column) +: 24\]/H_SHIFT[$signed({1'b1, 13'(24 * column)}) +: 24]/

# ------------------------------------------------------------------
# mutant_94.sed: engine mutant 94, a deliberate fault
# ------------------------------------------------------------------

# Applied to rtl/engine/bfd_egress_pipeline.sv: read_last_q stuck at 0 in '!read_last_q'
s/^  assign read         = read_q && !read_last_q;$/  assign read         = read_q;/

# ------------------------------------------------------------------
# mutant_8.sed: engine mutant 8, a deliberate fault
# ------------------------------------------------------------------

# Applied to rtl/engine/bfd_memory_select.sv: 'egress_read && !egress_channel' stuck at 1, decision memory 1 only
s/^\(        decision_read_enable\[memory\]  = \)egress_read && !egress_channel$/\1(memory == 1 ? 1'b1 : egress_read \&\& !egress_channel)/

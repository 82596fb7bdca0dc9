# ------------------------------------------------------------------
# mutant_13.sed: engine mutant 13, a deliberate fault
# ------------------------------------------------------------------

# Applied to rtl/engine/bfd_engine.sv: the load writer's valid term of busy inverted
s/^\(             || \)beat_valid$/\1!beat_valid/

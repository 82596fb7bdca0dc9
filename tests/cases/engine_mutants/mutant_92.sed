# ------------------------------------------------------------------
# mutant_92.sed: engine mutant 92, a deliberate fault
# ------------------------------------------------------------------

# Applied to rtl/engine/bfd_egress_pipeline.sv: egress_early stuck at 1
s/^  assign egress_early = beat_q < BEAT_WIDTH'(EARLY_BEATS);$/  assign egress_early = 1'b1;/

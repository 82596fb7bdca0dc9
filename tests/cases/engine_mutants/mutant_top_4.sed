# ------------------------------------------------------------------
# mutant_top_4.sed: top mutant 4, a deliberate fault
# ------------------------------------------------------------------

# Applied to rtl/engine/bfd_slot_manager.sv: 'egress_ended_q && ended_corrected_q' stuck at 1 in the clear of a decision half
s/^       || (egress_ended_q && ended_corrected_q$/       || (1'b1/

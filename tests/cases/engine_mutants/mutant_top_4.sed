# ------------------------------------------------------------------
# mutant_top_4.sed: top mutant 4, a deliberate fault
# ------------------------------------------------------------------

# Applied to rtl/engine/bfd_slot_manager.sv: 'egress_ended_q && ended_corrected_q' stuck at 1 in the clear of the upper half of decision slot 1
s/^       || (egress_ended_q && ended_corrected_q$/       || ((slot == 1 \&\& half == 1 || egress_ended_q \&\& ended_corrected_q)/

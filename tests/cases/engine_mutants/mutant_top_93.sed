# ------------------------------------------------------------------
# mutant_top_93.sed: top mutant 93, a deliberate fault
# ------------------------------------------------------------------

# Applied to rtl/engine/bfd_slot_manager.sv: decode_end stuck at 1 as the condition of 'entry_failed[finish_index] <= decoder_failed;'
/^    if (decode_end) begin$/{N;s/^    if (decode_end) begin\n\(      entry_failed\[finish_index\] <= decoder_failed;\)$/    if (1'b1) begin\n\1/}

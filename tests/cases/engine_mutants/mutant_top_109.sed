# ------------------------------------------------------------------
# mutant_top_109.sed: top mutant 109, a deliberate fault
# ------------------------------------------------------------------

# Applied to rtl/top/bfd_ring_master.sv: write_decision stuck at 1 as the condition of the request_select_q and request_data_q load
s/^    if (write_decision) begin$/    if (1'b1) begin/

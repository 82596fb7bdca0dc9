# ------------------------------------------------------------------
# floorplan_short_ring_chains.tcl: deliberate test fault, one ring chain
# ------------------------------------------------------------------

# Leaves the top with ring clock chain 78 alone, too short for the
# ring clock's flops, which the floorplan check must report
dict set domains ring_clk {78}

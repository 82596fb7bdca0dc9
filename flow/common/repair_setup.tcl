# ------------------------------------------------------------------
# repair_setup.tcl: setup repair after placement buffering
# ------------------------------------------------------------------

# The stock flow repairs setup only after the clock tree. Repairing it
# here, on placement parasitics, shows the long paths of the RTL early
# and leaves the tree a placed design that meets its period.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -setup_margin 0 -verbose

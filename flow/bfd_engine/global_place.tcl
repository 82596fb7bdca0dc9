# ------------------------------------------------------------------
# global_place.tcl: engine steps after global placement
# ------------------------------------------------------------------

source $::env(BFD_SCAN_TCL)
source $::env(BFD_SPARE_TCL)
estimate_parasitics -placement

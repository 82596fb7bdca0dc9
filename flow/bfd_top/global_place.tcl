# ------------------------------------------------------------------
# global_place.tcl: top steps after global placement
# ------------------------------------------------------------------

source $::env(BFD_SCAN_TCL)
estimate_parasitics -placement

# ------------------------------------------------------------------
# global_place.tcl: top steps after global placement
# ------------------------------------------------------------------

source $::env(BFD_SCAN_TCL)

# Port buffers from this step and the spares join the supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
estimate_parasitics -placement

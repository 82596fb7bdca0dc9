# ------------------------------------------------------------------
# route.tcl: engine detailed route, extraction and timing
# ------------------------------------------------------------------

source $::env(BFD_CORNERS_TCL)

set reports $::env(BFD_REPORTS)

# ------------------------------------------------------------------
# Design
# ------------------------------------------------------------------

read_corners
read_db $::env(BFD_ODB_IN)
set ::clock_tree_built 1
read_sdc $::env(BFD_SDC)
set_wire_models

if {![grt::have_routes]} {
    error "route.tcl: the database holds no global route"
}

# ------------------------------------------------------------------
# Route
# ------------------------------------------------------------------

set_routing_layers -signal M2-M6 -clock M2-M6

set route_start [clock seconds]
detailed_route \
    -output_drc           $reports/drc.rpt \
    -drc_report_iter_step 5 \
    -verbose 1
puts "route.tcl: detailed route in [expr {[clock seconds] - $route_start}] s"

# Markers left in the router's own report
set violations 0
set handle [open $reports/drc.rpt]
while {[gets $handle line] >= 0} {
    if {[string match "violation type:*" $line]} {
        incr violations
    }
}
close $handle
set summary [open $reports/drc_summary.rpt w]
puts $summary "violations $violations"
close $summary

# ------------------------------------------------------------------
# Results
# ------------------------------------------------------------------

# The database is written ahead of extraction, which drops the
# router's patches
write_db $::env(BFD_ODB_OUT)

# One set of extraction rules serves both corners. The SPEF is read
# for each corner, since a single read annotates only the first.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $reports/bfd_engine.spef
read_spef -corner slow $reports/bfd_engine.spef
read_spef -corner fast $reports/bfd_engine.spef
report_stage "Detailed route stage" $reports/timing.rpt

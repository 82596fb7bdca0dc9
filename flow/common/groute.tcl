# ------------------------------------------------------------------
# groute.tcl: global route and repair on its parasitics
# ------------------------------------------------------------------

source $::env(BFD_CORNERS_TCL)
source $::env(BFD_ECO_PROCS)

set reports $::env(BFD_REPORTS)

# ------------------------------------------------------------------
# Design
# ------------------------------------------------------------------

read_corners
read_db $::env(BFD_ODB_IN)
set ::clock_tree_built 1
read_sdc $::env(BFD_SDC)
set_wire_models
set_dont_use $::env(DONT_USE_CELLS)

# ------------------------------------------------------------------
# Layers
# ------------------------------------------------------------------

# The engine routes signals on M2 to M6 and the top on M2 to M7, which
# leaves the engine's M6 supply pins to the top's M7 straps. Clock nets
# stay on M4 and above, where the tree's wire model put them.
set layers $::env(BFD_LAYERS)
set_routing_layers -signal $layers -clock $::env(BFD_CLOCK_LAYERS)
set_global_routing_layer_adjustment $layers 0.25

# Legalization after each repair keeps the placement's free sites
set padding $::env(BFD_CELL_PAD)
set_placement_padding -global -left $padding -right $padding

# ------------------------------------------------------------------
# Route
# ------------------------------------------------------------------

# Overflow summary from the router's final congestion table
proc route_and_record {label args} {
    global reports
    set log $reports/groute_$label.log
    tee -file $log -quiet [list global_route {*}$args -allow_congestion -verbose \
        -congestion_report_file $reports/congestion_$label.rpt]
    set total ""
    set handle [open $log]
    while {[gets $handle line] >= 0} {
        if {[regexp {^Total\s.*\s(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$} $line -> horizontal vertical all]} {
            set total [list $horizontal $vertical $all]
        }
    }
    close $handle
    if {$total eq ""} {
        error "groute.tcl: no overflow total in $log"
    }
    lassign $total horizontal vertical all
    set summary [open $reports/congestion_summary.rpt a]
    puts $summary [format "overflow %-14s horizontal %6d  vertical %6d  total %6d" \
        $label $horizontal $vertical $all]
    close $summary
    return $all
}

file delete $reports/congestion_summary.rpt
set route_start [clock seconds]
pin_access
route_and_record first
puts "groute.tcl: first route in [expr {[clock seconds] - $route_start}] s"

estimate_parasitics -global_routing
report_corner_slacks groute stdout

# ------------------------------------------------------------------
# Repair on global route parasitics
# ------------------------------------------------------------------

# Slew and capacitance first, then setup and hold, each followed by
# legalization and an incremental route of the nets that moved
set repair_start [clock seconds]
repair_design -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing

repair_timing -setup -hold \
    -setup_margin $::env(BFD_SETUP_MARGIN) \
    -hold_margin  $::env(BFD_HOLD_MARGIN) \
    -repair_tns 100 \
    -max_buffer_percent $::env(BFD_MAX_BUFFERS) \
    -verbose
global_route -start_incremental

# Memory input hold pads
# The engine's memory inputs get their hold pads here, on global route
# parasitics, to the ECO's limit and some margin, so that the ECO after
# detailed route finds few. Found there, 223 of them took the first two
# ECO rounds of engine-eco-14, which routed 6,435 and 2,288 nets again.
# Global route predicts the routed hold of a memory input within 3.6 ps
# for 95% of them (engine-groute-9 against engine-route-6), while
# placement estimates after the tree missed it by up to 41 ps once 714
# pads crowded the pin channels.
if {[info exists ::env(BFD_MEMORY_PAD_LIMIT)]} {
    set memory_pads [pad_memory_hold $::env(BFD_MEMORY_PAD_LIMIT) hold_pad_groute 40]
    puts "groute.tcl: $memory_pads delay buffers at memory inputs"
}

detailed_placement
route_and_record final -end_incremental
puts "groute.tcl: repair took [expr {[clock seconds] - $repair_start}] s"

check_placement -verbose
estimate_parasitics -global_routing

# ------------------------------------------------------------------
# Results
# ------------------------------------------------------------------

write_db $::env(BFD_ODB_OUT)
report_stage "Global route stage" $reports/timing.rpt

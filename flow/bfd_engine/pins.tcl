# ------------------------------------------------------------------
# pins.tcl: engine pins on the spine edge, grouped by bus
# ------------------------------------------------------------------

source $::env(BFD_GRID_TCL)

# ------------------------------------------------------------------
# Order along the east edge, south to north
# ------------------------------------------------------------------

# The test and ring groups face the spine's south end, where their top
# ports are. The clock pin sits near the middle of the edge, between
# the return and load groups, with the root gate's enable pins.
set pin_groups {
    test   {scan_in scan_out scan_en test_mode}
    ring   {ring_clk ring_rst_n ring_in_valid ring_in ring_out_valid ring_out}
    return {ret_credit ret_valid ret_last ret_done ret_failed ret_release ret_data}
    clock  {rst_n clk load_wake}
    load   {load_valid load_first load_last load_error load_config load_data}
}

set block [ord::get_db_block]
set ports {}
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    lappend ports [$bterm getName]
}

# Bits of a bus from bit 0 upwards
proc bus_bits {ports bus} {
    set bits {}
    foreach port $ports {
        if {$port eq $bus} {
            lappend bits [list -1 $port]
        } elseif {[regexp "^${bus}\\\[(\\d+)\\\]\$" $port -> index]} {
            lappend bits [list $index $port]
        }
    }
    return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}

set ordered {}
set group_starts {}
foreach {group buses} $pin_groups {
    lappend group_starts [llength $ordered]
    foreach bus $buses {
        set bits [bus_bits $ports $bus]
        if {![llength $bits]} {
            error "pins.tcl: bus $bus matches no port"
        }
        lappend ordered {*}$bits
    }
}

# Every port must be in the list, so that a new port is never placed
# by chance
foreach port $ports {
    if {$port ni $ordered} {
        error "pins.tcl: port $port is in no pin group"
    }
}

# ------------------------------------------------------------------
# Spacing
# ------------------------------------------------------------------

# Pins alternate between M4 and M6 and spread over the edge with a gap
# of eight steps between groups. Each pin then moves to the nearest
# track of its layer.
set die        [$block getDieArea]
set edge_x     [$die xMax]
set margin     [to_dbu 2.0]
set gap_steps  8
set slots      [expr {[llength $ordered] + $gap_steps * ([dict size $pin_groups] - 1)}]
set step       [expr {([$die dy] - 2 * $margin) / $slots}]
set step       [snap $step [to_dbu 0.048] down]
if {$step < [to_dbu 0.192]} {
    error "pins.tcl: [llength $ordered] pins do not fit the edge"
}

set layers     {M4 M6}
set pin_length 0.192
set widths     {M4 0.024 M6 0.032}
set slot       0
set index      0
foreach port $ordered {
    if {$index in $group_starts && $index > 0} {
        incr slot $gap_steps
    }
    set layer [lindex $layers [expr {$index % 2}]]
    set y [expr {[$die yMin] + $margin + $slot * $step}]
    set y [snap_to_track $y $layer y]
    place_pin -pin_name $port -layer $layer \
        -location [list [to_microns $edge_x] [to_microns $y]] \
        -pin_size [list $pin_length [dict get $widths $layer]] \
        -force_to_die_boundary
    incr slot
    incr index
}

puts "pins.tcl: [llength $ordered] pins on the east edge, [to_microns $step] um apart"

# ------------------------------------------------------------------
# pins.tcl: top ports at the south end of the spine
# ------------------------------------------------------------------

source $::env(BFD_GRID_TCL)

# ------------------------------------------------------------------
# Order along the south edge, west to east
# ------------------------------------------------------------------

# Ingress and egress take the middle of the spine with the clocks
# between them, the ring and test ports the sides
set pin_groups {
    test    {scan_in test_mode scan_en}
    ring    {ring_clk ring_rst_n ring_in_valid ring_in ring_out_valid ring_out}
    ingress {in_valid in_ready in_last in_data}
    clock   {rst_n clk}
    egress  {out_valid out_ready out_last out_data}
    scan    {scan_out}
}

set block [ord::get_db_block]
set ports {}
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    lappend ports [$bterm getName]
}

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
foreach port $ports {
    if {$port ni $ordered} {
        error "pins.tcl: port $port is in no pin group"
    }
}

# ------------------------------------------------------------------
# Spacing
# ------------------------------------------------------------------

# The spine lies between the engine columns. Ports alternate between
# M5 and M7 and move to the nearest track of their layer.
set die        [$block getDieArea]
set spine      [to_dbu $::env(BFD_SPINE_WIDTH)]
set spine_west [expr {[$die xMin] + ([$die dx] - $spine) / 2}]
set margin     [to_dbu 1.0]
set gap_steps  4
set slots      [expr {[llength $ordered] + $gap_steps * ([dict size $pin_groups] - 1)}]
set step       [expr {($spine - 2 * $margin) / $slots}]
set step       [snap $step [to_dbu 0.004] down]
if {$step < [to_dbu 0.064]} {
    error "pins.tcl: [llength $ordered] ports do not fit the spine"
}

set layers     {M5 M7}
set pin_length 0.192
set widths     {M5 0.024 M7 0.032}
set slot       0
set index      0
foreach port $ordered {
    if {$index in $group_starts && $index > 0} {
        incr slot $gap_steps
    }
    set layer [lindex $layers [expr {$index % 2}]]
    set x [expr {$spine_west + $margin + $slot * $step}]
    set x [snap_to_track $x $layer x]
    place_pin -pin_name $port -layer $layer \
        -location [list [to_microns $x] [to_microns [$die yMin]]] \
        -pin_size [list [dict get $widths $layer] $pin_length] \
        -force_to_die_boundary
    incr slot
    incr index
}

puts "pins.tcl: [llength $ordered] ports on the south edge, [to_microns $step] um apart"

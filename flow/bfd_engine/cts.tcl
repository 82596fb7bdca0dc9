# ------------------------------------------------------------------
# cts.tcl: engine clock tree, timing repair and legalization
# ------------------------------------------------------------------

source $::env(BFD_CORNERS_TCL)
source $::env(BFD_GRID_TCL)

set reports $::env(BFD_REPORTS)

# ------------------------------------------------------------------
# Design
# ------------------------------------------------------------------

read_corners
read_db $::env(BFD_ODB_IN)
read_sdc $::env(BFD_SDC)
set_wire_models
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]

# Legalization keeps the placement's free site beside each cell
set_placement_padding -global -left $::env(BFD_CELL_PAD) -right $::env(BFD_CELL_PAD)

# ------------------------------------------------------------------
# Memory clock pins
# ------------------------------------------------------------------

# The tree builder puts the memories on a macro tree of their own,
# clocked well before the registers, and their inputs then need many
# hold buffers. The memory clock pins leave the clock nets here and
# join the register tree once it is built.
set memory_clock_pins {}
foreach inst [block_instances] {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
        lappend memory_clock_pins [list $iterm $net]
    }
}
if {![llength $memory_clock_pins]} {
    error "cts.tcl: no memory clock pin found"
}
foreach entry $memory_clock_pins {
    [lindex $entry 0] disconnect
}
puts "cts.tcl: [llength $memory_clock_pins] memory clock pins taken off the clock nets"

# ------------------------------------------------------------------
# Root clock gate
# ------------------------------------------------------------------

# The wake and reset inputs reach the root gate's enable against the
# registers' mean clock arrival, while the gate itself is clocked at
# the root. Every picosecond of insertion below the gate is lost on
# that path, so the gate, which synthesis left at the smallest drive,
# is upsized to drive the tree's first buffer with a sharp edge.
set root_gate_master [[ord::get_db] findMaster $::env(BFD_ROOT_GATE)]
set root_gates {}
foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend root_gates $inst
    }
}
if {[llength $root_gates] != 1} {
    error "cts.tcl: [llength $root_gates] clock gates on the clk port, one expected"
}
set root_gate [lindex $root_gates 0]
puts "cts.tcl: root gate [$root_gate getName] from [[$root_gate getMaster] getName] to [$root_gate_master getName]"
$root_gate swapMaster $root_gate_master

# ------------------------------------------------------------------
# Tree
# ------------------------------------------------------------------

set tree_start [clock seconds]
clock_tree_synthesis \
    -root_buf BUFx12_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -sink_clustering_enable \
    -repair_clock_nets
puts "cts.tcl: tree built in [expr {[clock seconds] - $tree_start}] s"

# ------------------------------------------------------------------
# Memories on the register tree
# ------------------------------------------------------------------

# Net that a clock net descends from through buffers, or the net itself
proc tree_root {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return $net
        }
        set inst [$driver getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} {
            return $net
        }
        set net [[$inst findITerm A] getNet]
    }
    error "cts.tcl: clock buffer chain deeper than 64 from [$net getName]"
}

# Leaf nets of a tree: buffered clock nets that reach register clock
# pins and descend from the given root net
proc leaf_nets {block root} {
    set leaves {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" || $net eq $root} continue
        set registers 0
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } elseif {[[$iterm getMTerm] getSigType] eq "CLOCK"
                      && ![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
                incr registers
            }
        }
        if {!$registers || $driver eq ""} continue
        if {![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
        if {[tree_root $net] ne $root} continue
        lappend leaves [list $net $driver]
    }
    return $leaves
}

# A memory clock pin loads as much as 25 registers, so each memory gets
# a buffer of its own at its pins. That buffer takes the place of one
# more leaf buffer, fed from the branch above the leaf nearest to it.
set memory_buffer [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set memories {}
foreach entry $memory_clock_pins {
    lassign $entry iterm old_net
    dict lappend memories [[$iterm getInst] getName] $entry
}

set number 0
dict for {name entries} $memories {
    set root [lindex $entries 0 1]
    set leaves [leaf_nets $block $root]
    if {![llength $leaves]} {
        error "cts.tcl: no leaf of the tree on [$root getName] for $name"
    }

    set sum_x 0
    set sum_y 0
    foreach entry $entries {
        lassign [[lindex $entry 0] getAvgXY] found x y
        incr sum_x $x
        incr sum_y $y
    }
    set pin_x [expr {$sum_x / [llength $entries]}]
    set pin_y [expr {$sum_y / [llength $entries]}]

    set best ""
    set best_distance 0
    foreach leaf $leaves {
        lassign $leaf net driver
        lassign [[$driver getInst] getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $driver
            set best_distance $distance
        }
    }
    set branch [[[$best getInst] findITerm A] getNet]

    set buffer [odb::dbInst_create $block $memory_buffer "clkbuf_memory_$number"]
    set net    [odb::dbNet_create $block "clknet_memory_$number"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $branch
    [$buffer findITerm Y] connect $net
    foreach entry $entries {
        [lindex $entry 0] connect $net
    }
    $buffer setLocation $pin_x $pin_y
    $buffer setPlacementStatus PLACED
    puts [format "cts.tcl: %s on clkbuf_memory_%d from %s, %.1f um from the nearest leaf" \
        $name $number [$branch getName] [to_microns $best_distance]]
    incr number
}
puts "cts.tcl: $number memories on the register tree"

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

detailed_placement
estimate_parasitics -placement

# ------------------------------------------------------------------
# Constraints on the built tree
# ------------------------------------------------------------------

# Read again with the tree in place, so that the port budgets count
# from the registers' mean clock arrival at every corner
set ::clock_tree_built 1
read_sdc $::env(BFD_SDC)
estimate_parasitics -placement
report_clocks $reports/clock.rpt
report_corner_slacks tree stdout

# ------------------------------------------------------------------
# Setup and hold repair
# ------------------------------------------------------------------

# Setup is repaired to a small margin, since it improves after
# detailed routing. Hold keeps a margin for flat timing at the top,
# which reads a block's hold a few picoseconds worse than alone.
set repair_start [clock seconds]
repair_timing -setup -hold \
    -setup_margin $::env(BFD_SETUP_MARGIN) \
    -hold_margin  $::env(BFD_HOLD_MARGIN) \
    -repair_tns 100 \
    -max_buffer_percent $::env(BFD_MAX_BUFFERS) \
    -verbose
puts "cts.tcl: repair took [expr {[clock seconds] - $repair_start}] s"

detailed_placement
check_placement -verbose
estimate_parasitics -placement

# ------------------------------------------------------------------
# Results
# ------------------------------------------------------------------

write_db $::env(BFD_ODB_OUT)
report_stage "Clock tree stage" $reports/timing.rpt

# ------------------------------------------------------------------
# eco_reset_default.tcl: MAX_ITERATIONS reset value on the final top
# ------------------------------------------------------------------

source $::env(BFD_CORNERS_TCL)
source $::env(BFD_ECO_PROCS)

set reports $::env(BFD_REPORTS)
set step    $::env(BFD_ECO_STEP)

# ------------------------------------------------------------------
# Design
# ------------------------------------------------------------------

read_corners
read_db $::env(BFD_ODB_IN)
set ::clock_tree_built 1
read_sdc $::env(BFD_SDC)
set_wire_models
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(BFD_LAYERS) -clock $::env(BFD_CLOCK_LAYERS)

set block [ord::get_db_block]
set db    [ord::get_db]
set units [$block getDbUnitsPerMicron]

# Cells and nets of this ECO carry one prefix
set prefix   eco_reset_default
set register "u_config.max_iterations_q\\\[1\\\]_reg"

# Setup at SS and hold at FF, in ps, into the changed register
proc register_slacks {label} {
    global reports register
    set pin [get_pins $register/D]
    set setup [expr {[[lindex [find_timing_paths -to $pin -path_delay max -scenes slow] 0] slack] * 1e12}]
    set hold  [expr {[[lindex [find_timing_paths -to $pin -path_delay min -scenes fast] 0] slack] * 1e12}]
    set line [format "%-8s %-36s setup SS %7.1f ps  hold FF %7.1f ps" $label $register/D $setup $hold]
    puts "eco_reset_default.tcl: $line"
    set handle [open $reports/register_path.rpt a]
    puts $handle $line
    close $handle
}

# ------------------------------------------------------------------
# Step 1: gate and placement
# ------------------------------------------------------------------

if {$step eq "place"} {
    file delete $reports/register_path.rpt
    estimate_parasitics -placement
    register_slacks frozen

    set flop [$block findInst $register]
    if {$flop eq "NULL"} {
        error "eco_reset_default.tcl: register $register not found"
    }
    set data_d [$flop findITerm D]
    set frozen_d [$data_d getNet]
    set d_driver [$frozen_d getFirstOutput]
    set d_pin [get_pins "[[$d_driver getInst] getName]/[[$d_driver getMTerm] getName]"]

    # Core reset
    # The reset input of the D net's driver is the copy of the middle
    # station's synchronized core reset nearest the register. It is found
    # through its buffers and inverters back to the synchronizer's last
    # flop (u_reset.core_middle_*), since synthesis keeps no net of the
    # reset's RTL name.
    proc reset_source {net} {
        for {set level 0} {$level < 12} {incr level} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} {
                return ""
            }
            set inst [$driver getInst]
            set master [[$inst getMaster] getName]
            if {[string match u_reset.core_middle_* [$inst getName]]} {
                return [$inst getName]
            }
            if {![regexp {^(BUF|INV)} $master]} {
                return ""
            }
            set net [[$inst findITerm A] getNet]
        }
        return ""
    }
    set reset_net ""
    foreach iterm [[$d_driver getInst] getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL"} continue
        set source [reset_source $net]
        if {$source ne ""} {
            set reset_net $net
            set reset_flop $source
        }
    }
    if {$reset_net eq ""} {
        error "eco_reset_default.tcl: no input of [[$d_driver getInst] getName] comes from the core reset"
    }
    set reset_driver [$reset_net getFirstOutput]
    set reset_pin [get_pins "[[$reset_driver getInst] getName]/[[$reset_driver getMTerm] getName]"]

    # The register holds its value, not its inverse, if reset forces D
    # to 1 (the frozen reset value of bit 1) and D follows the data
    # otherwise. Anything else stops the ECO.
    set_case_analysis 0 $reset_pin
    set in_reset [sta::pin_sim_logic_value $d_pin]
    unset_case_analysis $reset_pin
    set_case_analysis 1 $reset_pin
    set running [sta::pin_sim_logic_value $d_pin]
    unset_case_analysis $reset_pin
    puts "eco_reset_default.tcl: D of $register is $in_reset in reset and $running out of it,\
          reset from net [$reset_net getName] of $reset_flop"
    if {$in_reset ne "1" || $running in {0 1}} {
        error "eco_reset_default.tcl: D of $register does not take 1 from the reset"
    }

    # Gate
    # D and the reset make the register's value 0 in reset and leave it
    # as it was otherwise
    set gate [odb::dbInst_create $block [$db findMaster AND2x2_ASAP7_75t_L] ${prefix}_and]
    foreach supply {VDD VSS} {
        [$gate findITerm $supply] connect [$block findNet $supply]
    }
    [$gate findITerm A] connect $frozen_d
    [$gate findITerm B] connect $reset_net
    set gated_d [odb::dbNet_create $block ${prefix}_net_d]
    [$gate findITerm Y] connect $gated_d
    $data_d disconnect
    $data_d connect $gated_d
    $gate setDoNotTouch 1

    # Placement
    # The gate starts between the D driver and the register, and the
    # fill and decap cells within reach are removed so that legalization
    # finds sites there. Every other cell is locked, so only the gate
    # moves. The fill is destroyed before the locked list is made.
    lassign [$flop getLocation] flop_x flop_y
    lassign [[$d_driver getInst] getLocation] driver_x driver_y
    set target_x [expr {($flop_x + $driver_x) / 2}]
    set target_y [expr {($flop_y + $driver_y) / 2}]
    set removed {}
    set reach_um $::env(BFD_ECO_FILL_REACH)
    for {set attempt 1} {$attempt <= 4} {incr attempt} {
        set reach [expr {int($reach_um * $units)}]
        foreach inst [$block getInsts] {
            if {![regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} continue
            set box [$inst getBBox]
            if {[$box xMax] < $target_x - $reach || [$box xMin] > $target_x + $reach
                || [$box yMax] < $target_y - $reach || [$box yMin] > $target_y + $reach} continue
            lappend removed [list [$inst getName] [[$inst getMaster] getName]]
            odb::dbInst_destroy $inst
        }
        foreach inst [$block getInsts] {
            if {[$inst getPlacementStatus] eq "PLACED" && $inst ne $gate} {
                $inst setPlacementStatus LOCKED
            }
        }
        $gate setLocation $target_x $target_y
        $gate setPlacementStatus PLACED
        dpl::set_padding_inst $gate 1 1
        set failed [catch {detailed_placement} message]
        foreach inst [$block getInsts] {
            if {[$inst getPlacementStatus] eq "LOCKED"} {
                $inst setPlacementStatus PLACED
            }
        }
        if {!$failed} break
        puts "eco_reset_default.tcl: legalization within $reach_um um failed: $message"
        set reach_um [expr {2 * $reach_um}]
    }
    if {$failed} {
        error "eco_reset_default.tcl: no site for the gate within $reach_um um"
    }
    check_placement -verbose
    lassign [$gate getLocation] x y
    puts [format "eco_reset_default.tcl: %s placed at %.3f %.3f um, %d fill and decap cells removed within %s um" \
              [$gate getName] [expr {$x / double($units)}] [expr {$y / double($units)}] [llength $removed] $reach_um]
    set handle [open $reports/removed_fill.txt w]
    foreach entry $removed {
        puts $handle [join $entry " "]
    }
    close $handle

    estimate_parasitics -placement
    register_slacks placed

    write_db $::env(BFD_ODB_OUT)
    exit
}

# ------------------------------------------------------------------
# Step 2: route, fill and extraction
# ------------------------------------------------------------------

set gate [$block findInst ${prefix}_and]
if {$gate eq "NULL"} {
    error "eco_reset_default.tcl: the placed database holds no cell of this ECO"
}

# The gate's nets and the small signal nets of the cells beside it lose
# their wires. A cell that an earlier session found with a pin without
# an access point loses the wires of all its nets, within a wider reach.
set stuck [read_stuck_cells $::env(BFD_ECO_STUCK)]
set reach 1
if {[llength $stuck]} {
    set reach 4
    if {[lsearch -exact $stuck $gate] >= 0} {
        move_cells [list $gate]
    }
    puts "eco_reset_default.tcl: [llength $stuck] cells with stuck pins"
}
lassign [clear_wires [concat [list $gate] $stuck] $reach $stuck] neighbours cleared kept
puts "eco_reset_default.tcl: $neighbours cells beside the gate, $cleared nets to route again,\
      $kept clock and large nets kept"

global_route -allow_congestion
route_or_stop $reports/drc.rpt $::env(BFD_ECO_LOG) $::env(BFD_ECO_STUCK) eco_reset_default.tcl

# Markers left in the router's own report
set violations 0
set handle [open $reports/drc.rpt]
while {[gets $handle line] >= 0} {
    if {[regexp {^\s*violation type:} $line]} {
        incr violations
    }
}
close $handle
set summary [open $reports/drc_summary.rpt w]
puts $summary "violations $violations"
close $summary
puts "eco_reset_default.tcl: $violations router violations"

# Fill
# The sites freed around the gate take the fill and decap masters that
# the frozen top uses
set masters [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(FILLER|DECAP)} $master]} {
        dict set masters $master 1
    }
}
if {[dict size $masters] == 0} {
    error "eco_reset_default.tcl: the database holds no fill or decap cell"
}
filler_placement [lsort [dict keys $masters]]
check_placement -verbose

# The database is written before extraction, which drops the router's
# patches
write_db $::env(BFD_ODB_OUT)
write_def [file rootname $::env(BFD_ODB_OUT)].def

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
set spef [file rootname $::env(BFD_ODB_OUT)].spef
write_spef $spef
estimate_parasitics -placement
read_spef -corner slow $spef
read_spef -corner fast $spef
register_slacks routed
report_stage "MAX_ITERATIONS reset value ECO, routed" $reports/timing.rpt

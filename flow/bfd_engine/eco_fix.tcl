# ------------------------------------------------------------------
# eco_fix.tcl: slew fixes on the zero-change undo ECO's routed engine
# ------------------------------------------------------------------

# The ECO joins spare gates wherever they stand to the frozen nets that
# the patch reads. On the engine of release 1.2 spare_commit_gate_16
# hangs 55 um from iteration[1]_reg, which drives 13 other loads beside
# it, and its input saw 0.323 ns of slew at SS against the
# specification's 0.32 ns. Each net with an input pin over the limit
# gets a BUFx4f beside its driver that drives the slow loads, so that
# the driver no longer sees the long wire. Fill and decap cells within
# reach of the new cell are removed, every other cell is locked, and the
# new cell's nets and those of its neighbours are routed again. A
# database with nothing to fix passes through.

source $::env(BFD_CORNERS_TCL)
source $::env(BFD_ECO_PROCS)

set reports $::env(BFD_REPORTS)

read_corners
read_db $::env(BFD_ODB_IN)
set ::clock_tree_built 1
read_sdc $::env(BFD_SDC)
set_wire_models
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(BFD_LAYERS) -clock $::env(BFD_CLOCK_LAYERS)

estimate_parasitics -placement
read_spef -corner slow $::env(BFD_SPEF)
read_spef -corner fast $::env(BFD_SPEF)
report_corner_slacks before stdout

set block [ord::get_db_block]
set db    [ord::get_db]
set units [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------
# Data pins over the slew limit
# ------------------------------------------------------------------

# 20 ps under the specification's 0.32 ns, as in the engine's own fix
# stage
set data_limit 300.0
set master [$db findMaster BUFx4f_ASAP7_75t_L]
set nets [dict create]
foreach pin [get_pins -hierarchical * -filter "direction==input"] {
    if {[get_property $pin slew_max] < $data_limit} continue
    if {[get_property $pin lib_pin_name] eq "CLK"} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {$inst eq "NULL"} continue
    puts [format "eco_fix.tcl: %s slew %.1f ps" [get_full_name $pin] [get_property $pin slew_max]]
    dict lappend nets [get_full_name $net] [$inst findITerm [get_property $pin lib_pin_name]]
}

set added {}
set targets [dict create]
dict for {name loads} $nets {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
    set output [$net getFirstOutput]
    if {$output eq "NULL"} {
        puts "eco_fix.tcl: slow net $name has no driving cell, left as it is"
        continue
    }
    set count [expr {[llength $added] + 1}]
    set buffer [odb::dbInst_create $block $master "eco_slew_fix_$count"]
    set branch [odb::dbNet_create $block "eco_slew_fix_net_$count"]
    # The spares are dont_touch: the flag is lifted for the move alone
    foreach iterm $loads {
        set load [$iterm getInst]
        set held [$load isDoNotTouch]
        $load setDoNotTouch 0
        $iterm disconnect
        $iterm connect $branch
        $load setDoNotTouch $held
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $branch
    dict set targets [$buffer getName] [[$output getInst] getLocation]
    lappend added $buffer
    puts "eco_fix.tcl: net $name: [llength $loads] slow loads behind [$buffer getName],\
          beside [[$output getInst] getName]"
}

if {[llength $added] == 0} {
    puts "eco_fix.tcl: nothing to fix"
    write_db $::env(BFD_ODB_OUT)
    file copy -force $::env(BFD_SPEF) $reports/bfd_engine.spef
    exit
}

# ------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------

set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $added $inst] < 0} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}

# Where legalization finds too few free sites, the reach doubles
set removed 0
set reach_um $::env(BFD_ECO_FILL_REACH)
for {set attempt 1} {$attempt <= 4} {incr attempt} {
    set reach [expr {int($reach_um * $units)}]
    foreach inst [$block getInsts] {
        if {![regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} continue
        set box [$inst getBBox]
        dict for {name target} $targets {
            lassign $target x y
            if {[$box xMax] < $x - $reach || [$box xMin] > $x + $reach
                || [$box yMax] < $y - $reach || [$box yMin] > $y + $reach} continue
            incr removed
            odb::dbInst_destroy $inst
            break
        }
    }
    foreach cell $added {
        $cell setLocation {*}[dict get $targets [$cell getName]]
        $cell setPlacementStatus PLACED
        dpl::set_padding_inst $cell 1 1
    }
    if {![catch {detailed_placement} message]} break
    puts "eco_fix.tcl: legalization within $reach_um um failed: $message"
    set reach_um [expr {2 * $reach_um}]
}
check_placement -verbose
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
puts "eco_fix.tcl: $removed fill and decap cells removed within $reach_um um"
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

# ------------------------------------------------------------------
# Route
# ------------------------------------------------------------------

set stuck_file $reports/stuck.txt
set stuck [read_stuck_cells $stuck_file]
set cleared [clear_wires $added 2 $stuck]
puts "eco_fix.tcl: [llength $added] cells added, [lindex $cleared 1] nets to route again"

global_route -allow_congestion
# A stop on DRT-1231 lists the stuck cell and ends the session with
# status 3, and make starts the stage again
route_or_stop $reports/drc.rpt $::env(BFD_STAGE_LOG) $stuck_file eco_fix.tcl

# Written before extraction, which rewrites the wires that it reads
write_db $::env(BFD_ODB_OUT)

extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
write_spef $reports/bfd_engine.spef
estimate_parasitics -placement
read_spef -corner slow $reports/bfd_engine.spef
read_spef -corner fast $reports/bfd_engine.spef
report_corner_slacks after stdout
set worst 0.0
foreach pin [get_pins -hierarchical * -filter "direction==input"] {
    if {[get_property $pin lib_pin_name] eq "CLK"} continue
    set slew [get_property $pin slew_max]
    if {$slew > $worst} { set worst $slew }
}
puts [format "eco_fix.tcl: worst data input slew %.1f ps" $worst]

set violations 0
set handle [open $reports/drc.rpt]
while {[gets $handle line] >= 0} {
    if {[regexp {^\s*violation type:} $line]} { incr violations }
}
close $handle
puts "eco_fix.tcl: $violations router violations"

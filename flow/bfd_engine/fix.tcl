# ------------------------------------------------------------------
# fix.tcl: last slew and hold fixes on the engine's routed ECO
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
set_routing_layers -signal $::env(BFD_LAYERS) -clock $::env(BFD_CLOCK_LAYERS)

estimate_parasitics -placement
read_spef -corner slow $::env(BFD_SPEF)
read_spef -corner fast $::env(BFD_SPEF)
report_corner_slacks before stdout

set block [ord::get_db_block]

# New cells and nets carry the pass number, since the second pass
# starts from the first's database
set pass $::env(BFD_FIX_PASS)
set db    [ord::get_db]
set added {}

proc place_new {inst x y} {
    global added
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend added $inst
}

# ------------------------------------------------------------------
# Clock leaves over the slew limit
# ------------------------------------------------------------------

# The ECO rounds clone a slow leaf only when its sinks split into a near
# and a far group. On release-4's engine eight syndrome registers in
# the outer column, behind the channel memories, saw 249 ps of clock
# slew at TT from a leaf whose sinks stand on both sides of the column.
# The slow sinks of such a leaf get a repeater of the driver's size at
# their own centre, which adds one stage to them only. The stage runs
# twice, and its second pass takes only the slowest leaves, since every
# repeater delays its registers' clock and can cost hold on the paths
# into them (a pass at 55 ps left -5.5 ps of hold at FF behind it).
set slew_limit $::env(BFD_FIX_CLOCK_LIMIT)
set leaves [dict create]
foreach pin [get_pins -hierarchical */CLK] {
    if {[get_property $pin slew_max] <= $slew_limit} continue
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    if {$net eq "NULL"} continue
    set inst [sta::sta_to_db_inst [$pin instance]]
    dict lappend leaves [$net getName] [$inst findITerm [get_property $pin lib_pin_name]]
}
set repeaters 0
dict for {name sinks} $leaves {
    set net    [$block findNet $name]
    set output [$net getFirstOutput]
    if {$output eq "NULL" || ![string match BUF* [[[$output getInst] getMaster] getName]]} {
        puts "fix.tcl: slow clock net $name has no buffer as its driver, left as it is"
        continue
    }
    set driver [$output getInst]
    set sum_x 0
    set sum_y 0
    foreach iterm $sinks {
        lassign [[$iterm getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
    }
    incr repeaters
    set repeater [odb::dbInst_create $block [$driver getMaster] "clock_repeater_${pass}_$repeaters"]
    set leaf     [odb::dbNet_create $block "clock_repeater_net_${pass}_$repeaters"]
    $leaf setSigType CLOCK
    foreach iterm $sinks {
        $iterm disconnect
        $iterm connect $leaf
    }
    [$repeater findITerm A] connect $net
    [$repeater findITerm Y] connect $leaf
    place_new $repeater [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]
    puts "fix.tcl: clock net $name: [llength $sinks] slow sinks behind [$repeater getName]"
}

# ------------------------------------------------------------------
# Data pins over the slew limit
# ------------------------------------------------------------------

# The ECO rounds leave a slow net alone when its driver is already the
# largest buffer. On release-4's engine a BUFx24 on the spine side drove
# seven rotator inputs in the outer column, 80 um away, at 0.364 ns
# against 0.32. The slow loads get a BUFx4f at their own centre.
set data_limit 300.0
set data_master [$db findMaster BUFx4f_ASAP7_75t_L]
set nets [dict create]
foreach pin [get_pins -hierarchical * -filter "direction==input"] {
    if {[get_property $pin slew_max] < $data_limit} continue
    if {[get_property $pin lib_pin_name] eq "CLK"} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {$inst eq "NULL"} continue
    dict lappend nets [get_full_name $net] [$inst findITerm [get_property $pin lib_pin_name]]
}
set data_buffers 0
dict for {name loads} $nets {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
    set sum_x 0
    set sum_y 0
    foreach iterm $loads {
        lassign [[$iterm getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
    }
    incr data_buffers
    set buffer [odb::dbInst_create $block $data_master "slew_fix_${pass}_$data_buffers"]
    set branch [odb::dbNet_create $block "slew_fix_net_${pass}_$data_buffers"]
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $branch
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $branch
    place_new $buffer [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]
    puts "fix.tcl: net $name: [llength $loads] slow loads behind [$buffer getName]"
}

# ------------------------------------------------------------------
# Register inputs under the hold limit
# ------------------------------------------------------------------

# Flat timing reads hold inside an engine 4 to 6 ps worse than the
# engine alone, and release-4's engine left its ECO rounds at +2.4 ps at
# FF. Each register input under the limit (ps) gets one BUFx2 at the
# pin for each 10 ps that it lacks, at most three, where setup leaves
# 40 ps a pad.
set hold_limit 5.0
set pad_master [$db findMaster BUFx2_ASAP7_75t_L]
set pads 0
# The endpoints are gathered before any edit, since an edit leaves the
# timing paths found before it invalid. Their names are read out before
# any slack query, because a query searches again and frees the paths
# still to be read (top-fix-2 stopped on an OpenSTA assertion so).
set names {}
foreach path_end [find_timing_paths -path_delay min -group_path_count 100 -endpoint_path_count 1 \
                      -slack_max $hold_limit] {
    lappend names [get_full_name [$path_end pin]]
}

set limits [dict create]
foreach name $names {
    dict set limits $name $hold_limit
}
puts "fix.tcl: [llength $names] register inputs under $hold_limit ps"

set endpoints {}
foreach name [dict keys $limits] {
    set pin [sta::find_pin $name]
    if {[catch {sta::sta_to_db_inst [$pin instance]} inst]} {
        set inst NULL
    }
    if {$inst eq "NULL" || $inst eq ""
        || ![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
        puts "fix.tcl: hold endpoint $name is no register input, left as it is"
        continue
    }
    lappend endpoints [list $name [$inst findITerm [get_property $pin lib_pin_name]] \
                           [get_property $pin slack_min] [get_property $pin slack_max] \
                           [dict get $limits $name]]
}
foreach endpoint $endpoints {
    lassign $endpoint name iterm slack setup limit
    set stages [expr {min(3, int(ceil(($limit - $slack) / 10.0)))}]
    if {$setup < 40.0 * $stages} {
        puts "fix.tcl: $name hold $slack ps, setup $setup ps: no room for $stages pads"
        continue
    }
    puts "fix.tcl: $name hold $slack ps, setup $setup ps: $stages pads"
    lassign [$iterm getAvgXY] found x y
    for {set stage 0} {$stage < $stages} {incr stage} {
        incr pads
        set net  [$iterm getNet]
        set pad  [odb::dbInst_create $block $pad_master "hold_fix_${pass}_$pads"]
        set load [odb::dbNet_create $block "hold_fix_net_${pass}_$pads"]
        $iterm disconnect
        $iterm connect $load
        [$pad findITerm A] connect $net
        [$pad findITerm Y] connect $load
        place_new $pad $x $y
    }
}
puts "fix.tcl: $repeaters clock repeaters, $data_buffers slew buffers, $pads hold pads"
if {[llength $added] == 0} {
    puts "fix.tcl: nothing to fix"
    write_db $::env(BFD_ODB_OUT)
    file copy -force $::env(BFD_SPEF) $reports/bfd_engine.spef
    exit
}

# ------------------------------------------------------------------
# Legalize and route the touched nets again
# ------------------------------------------------------------------

# Cells whose pins an earlier session found without an access point
# (DRT-1231) move off their neighbours too, and every net on them
# loses its wires
set stuck_file $reports/stuck.txt
set stuck [read_stuck_cells $stuck_file]

# Only the new and stuck cells move, with sites kept clear beside them
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact [concat $added $stuck] $inst] < 0} {
        $inst setPlacementStatus LOCKED
    }
}
foreach inst $added {
    dpl::set_padding_inst $inst 1 1
}
foreach inst $stuck {
    dpl::set_padding_inst $inst 2 2
}
detailed_placement
check_placement -verbose
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

# The new cells' nets lose their wires, and so do the signal nets of
# at most eight pins on the cells within 2 um of them, so that no pin
# beside a new cell is left without an access point. Every net on a
# stuck cell loses its wires too.
set cleared [clear_wires $added 2 $stuck]
puts "fix.tcl: [llength $added] cells added, [llength $stuck] stuck cells moved, [lindex $cleared 1] nets to route again"

global_route -allow_congestion
# A stop on DRT-1231 lists the stuck cell and ends the session with
# status 3, and make starts the stage again, as the ECO rounds do
route_or_stop $reports/drc.rpt $::env(BFD_STAGE_LOG) $stuck_file fix.tcl

# Written before extraction, which rewrites the wires that it reads
write_db $::env(BFD_ODB_OUT)

# ------------------------------------------------------------------
# Results
# ------------------------------------------------------------------

extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
write_spef $reports/bfd_engine.spef
estimate_parasitics -placement
read_spef -corner slow $reports/bfd_engine.spef
read_spef -corner fast $reports/bfd_engine.spef
report_corner_slacks after stdout
set worst 0.0
foreach pin [get_pins -hierarchical */CLK] {
    set slew [get_property $pin slew_max]
    if {$slew > $worst} { set worst $slew }
}
puts [format "fix.tcl: worst register clock slew %.1f ps" $worst]

set violations 0
set handle [open $reports/drc.rpt]
while {[gets $handle line] >= 0} {
    if {[regexp {^\s*violation type:} $line]} { incr violations }
}
close $handle
puts "fix.tcl: $violations router violations"

# ------------------------------------------------------------------
# fix.tcl: last hold and clock slew fixes on the top's routed ECO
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

# The ECO clones a slow leaf beside its original and moves the far
# sinks to the clone, which keeps the wire to them as long as before.
# On top-eco-11 the two reset synchronizer flops, 87 um from their
# clone, saw 77 ps of clock slew at TT against the specification's
# 60 ps. A leaf whose sinks all stand at least 40 um from its driver
# gets a repeater of the driver's size halfway to them, which adds one
# stage to those sinks only.
set slew_limit 55.0
set leaves [dict create]
foreach pin [get_pins -hierarchical */CLK] {
    if {[get_property $pin slew_max] <= $slew_limit} continue
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    if {$net ne "NULL"} {
        dict set leaves [$net getName] $net
    }
}
set repeaters 0
dict for {name net} $leaves {
    set output [$net getFirstOutput]
    if {$output eq "NULL" || ![string match BUF* [[[$output getInst] getMaster] getName]]} {
        puts "fix.tcl: slow clock net $name has no buffer as its driver, left as it is"
        continue
    }
    set driver [$output getInst]
    lassign [$driver getLocation] driver_x driver_y
    set sinks {}
    set near 0
    set sum_x 0
    set sum_y 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        lassign [[$iterm getInst] getLocation] x y
        if {abs($x - $driver_x) + abs($y - $driver_y) < [expr {40 * [$block getDbUnitsPerMicron]}]} {
            incr near
        }
        lappend sinks $iterm
        incr sum_x $x
        incr sum_y $y
    }
    if {$near || [llength $sinks] == 0} {
        puts "fix.tcl: slow clock net $name has sinks near its driver, left as it is"
        continue
    }
    set x [expr {($driver_x + $sum_x / [llength $sinks]) / 2}]
    set y [expr {($driver_y + $sum_y / [llength $sinks]) / 2}]
    incr repeaters
    set repeater [odb::dbInst_create $block [$driver getMaster] "clock_repeater_$repeaters"]
    set leaf     [odb::dbNet_create $block "clock_repeater_net_$repeaters"]
    $leaf setSigType CLOCK
    foreach iterm $sinks {
        $iterm disconnect
        $iterm connect $leaf
    }
    [$repeater findITerm A] connect $net
    [$repeater findITerm Y] connect $leaf
    place_new $repeater $x $y
    puts "fix.tcl: clock net $name: [llength $sinks] sinks behind [$repeater getName]"
}

# ------------------------------------------------------------------
# Register inputs under the hold limit
# ------------------------------------------------------------------

# top-eco-11 left one register input 2.8 ps short of hold at FF on its
# own extraction (u_return_south.data_q[55]_reg/D, launched 62 ps
# earlier in the tree), which sign-off confirmed. Each register input
# under the limit (ps) gets one BUFx2 at the pin for each 10 ps that it
# lacks, at most three, where setup leaves 40 ps a pad. Engine input
# pins under the limit on the engine's timing view are padded the same
# way on the top's side, since top-fix-3 left u_engine2/load_data[48]
# at +1 ps on the view and flat timing then found -0.8 ps at the
# engine's register.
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

# Flat timing measures the mean clock arrival of the port budgets over
# the registers of both levels, which came out about 7 ps earlier at FF
# than over the top's registers and engine pins: in_data[12] into
# u_dispatch.g_entry[1].data_q[12] had +6.3 ps of hold at sign-off and
# -0.9 ps flat (release-3). Register inputs reached from an input port
# therefore keep 10 ps more.
set port_hold_limit 15.0
set port_names {}
foreach path_end [find_timing_paths -from [all_inputs -no_clocks] -path_delay min \
                      -group_path_count 1000 -endpoint_path_count 1 -slack_max $port_hold_limit] {
    lappend port_names [get_full_name [$path_end pin]]
}
set limits [dict create]
foreach name $names {
    dict set limits $name $hold_limit
}
foreach name $port_names {
    dict set limits $name $port_hold_limit
}
puts "fix.tcl: [llength $names] register inputs under $hold_limit ps, [llength $port_names] reached from\
      input ports under $port_hold_limit ps"

set endpoints {}
foreach name [dict keys $limits] {
    set pin [sta::find_pin $name]
    if {[catch {sta::sta_to_db_inst [$pin instance]} inst]} {
        set inst NULL
    }
    if {$inst eq "NULL" || $inst eq ""
        || !([[$inst getMaster] isBlock] || [regexp {^(SDF|DFF)} [[$inst getMaster] getName]])} {
        puts "fix.tcl: hold endpoint $name is no register or engine input, left as it is"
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
        set pad  [odb::dbInst_create $block $pad_master "hold_fix_$pads"]
        set load [odb::dbNet_create $block "hold_fix_net_$pads"]
        $iterm disconnect
        $iterm connect $load
        [$pad findITerm A] connect $net
        [$pad findITerm Y] connect $load
        place_new $pad $x $y
    }
}
puts "fix.tcl: $repeaters clock repeaters, $pads hold pads"
if {[llength $added] == 0} {
    error "fix.tcl: nothing to fix"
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
write_spef $reports/bfd_top.spef
estimate_parasitics -placement
read_spef -corner slow $reports/bfd_top.spef
read_spef -corner fast $reports/bfd_top.spef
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

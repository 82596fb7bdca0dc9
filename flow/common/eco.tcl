# ------------------------------------------------------------------
# eco.tcl: timing ECO on the routed database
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

# Extracted parasitics of the routed layout, read for each corner,
# since a single read annotates only the first. The repair estimates
# the nets that it changes from placement.
set spef_in $::env(BFD_SPEF)
estimate_parasitics -placement
read_spef -corner slow $spef_in
read_spef -corner fast $spef_in
report_corner_slacks routed stdout

set block [ord::get_db_block]
define_process_corner -ext_model_index 0 X

# Engine clock balance on the extracted routes, where the level asks
# for it, with the trial buffers timed on the same parasitics
if {$::env(BFD_ECO_REBALANCE) ne ""} {
    source $::env(BFD_BALANCE_TCL)
    read_engine_latency $::env(BFD_BLOCK_LATENCY)
    proc balance_parasitics {} {
        estimate_parasitics -placement
        read_spef -corner slow $::spef_in
        read_spef -corner fast $::spef_in
    }
}

# ------------------------------------------------------------------
# One round: repair, legalize, route the touched nets again, extract
# ------------------------------------------------------------------

# Ports whose net meets logic without a buffer get one, placed at the
# pin: sign-off wants a buffer at every port that switches, and scan
# stitching after the port buffering joined some scan ports straight to
# their flops. Nets with many loads are left to the repair and listed.
proc buffer_ports {} {
    global block
    set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
    set added 0
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
        set logic 0
        set iterms [$net getITerms]
        foreach iterm $iterms {
            if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} { incr logic }
        }
        if {$logic == 0} continue
        set name [$bterm getName]
        if {[llength $iterms] > 8} {
            puts "eco.tcl: port $name meets [llength $iterms] pins, left to the repair"
            continue
        }
        set inst [odb::dbInst_create $block $buffer "port_buffer_$added"]
        set outer [odb::dbNet_create $block "port_net_$added"]
        $bterm disconnect
        $bterm connect $outer
        if {[$bterm getIoType] eq "INPUT"} {
            [$inst findITerm A] connect $outer
            [$inst findITerm Y] connect $net
        } else {
            [$inst findITerm A] connect $net
            [$inst findITerm Y] connect $outer
        }
        set box [$bterm getBBox]
        $inst setLocation [$box xMin] [$box yMin]
        $inst setPlacementStatus PLACED
        puts "eco.tcl: port $name buffered by [$inst getName]"
        incr added
    }
    return $added
}

# Worst slew, in ps, at the load pins of a net of the timing graph
proc worst_load_slew {net} {
    set worst 0
    foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
        set slew [get_property $pin slew_max]
        if {$slew > $worst} { set worst $slew }
    }
    return $worst
}

# Data pins over the Liberty slew limit on the extracted parasitics:
# the resizer's own repair estimates wires from placement and sees none
# of them (engine-eco-4: 32 pins at 0.35 ns against 0.32 at SS, all on
# nets of 12 to 18 loads behind BUFx2 or BUFx5). Their driving buffer
# takes a larger size, and a register or gate gets a buffer behind it.
set slew_index 0
proc upsize_slow_drivers {} {
    set limit 300.0
    set next {BUFx2_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4f_ASAP7_75t_L
              BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L
              BUFx5_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx10_ASAP7_75t_L
              BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L
              BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
    set drivers [dict create]
    foreach pin [get_pins -hierarchical * -filter "direction==input"] {
        if {[get_property $pin slew_max] < $limit} continue
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} continue
        foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
            set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
            if {$inst eq "NULL"} {
                puts "eco.tcl: slow net [get_full_name $net] driven by a port, left as it is"
                continue
            }
            dict set drivers [$inst getName] [list $inst $net]
        }
    }
    set count 0
    dict for {name driver} $drivers {
        lassign $driver inst net
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master] && ![dict exists $next $master]} {
            puts "eco.tcl: slow net behind $name ($master) left as it is"
            continue
        }
        if {![dict exists $next $master]} {
            set index  [incr ::slew_index]
            set net    [sta::sta_to_db_net $net]
            set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L] slew_buffer_${::round}_$index]
            set loads  [odb::dbNet_create $::block slew_net_${::round}_$index]
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} continue
                $iterm disconnect
                $iterm connect $loads
            }
            foreach bterm [$net getBTerms] {
                $bterm disconnect
                $bterm connect $loads
            }
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $loads
            set pin [[$net getFirstOutput] getBBox]
            $buffer setLocation [$pin xMin] [$pin yMin]
            $buffer setPlacementStatus PLACED
            puts "eco.tcl: slow net behind $name ($master) buffered by slew_buffer_${::round}_$index"
            incr count
            continue
        }
        $inst swapMaster [[ord::get_db] findMaster [dict get $next $master]]
        puts "eco.tcl: $name $master -> [dict get $next $master]"
        incr count
    }
    return $count
}

# Hold across the engines' boundary. The engine's timing model gives
# its clock-to-output arcs about 20 ps more and its input hold checks
# about 7 ps less than flat timing finds through the engine's own
# netlist and parasitics (engine 0's ret_data[0] into station 0: +7.9 ps
# on the model, -12.0 ps flat, at FF after top-route-2). For the hold
# repair only, the clock pins of the top registers that capture from an
# engine output, through up to eight levels of logic, and the engines'
# clock pins carry the hold uncertainty given (ps, in place of the
# constraints' 8 ps), so that the repair leaves that much more slack on
# those paths; "" leaves the constraints alone.
proc boundary_clock_pins {} {
    global block
    set engines {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend engines [$inst getName]
        }
    }
    set front {}
    foreach engine $engines {
        foreach pin [get_pins $engine/*] {
            if {[get_property $pin direction] eq "output"} {
                lappend front $pin
            }
        }
    }
    set found [dict create]
    set seen [dict create]
    for {set depth 0} {$depth < 8 && [llength $front]} {incr depth} {
        set next {}
        foreach pin $front {
            set net [get_nets -quiet -of_objects $pin]
            if {$net eq ""} continue
            foreach load [get_pins -quiet -of_objects $net -filter "direction==input"] {
                set cell [get_cells -of_objects $load]
                set name [get_full_name $cell]
                if {[lsearch -exact $engines $name] >= 0 || [dict exists $seen $name]} continue
                dict set seen $name 1
                set clock [get_pins -quiet $name/CLK]
                if {$clock ne ""} {
                    dict set found [get_full_name $clock] 1
                    continue
                }
                foreach output [get_pins -quiet -of_objects $cell -filter "direction==output"] {
                    lappend next $output
                }
            }
        }
        set front $next
    }
    set clocks {}
    foreach engine $engines {
        foreach pin [get_pins -quiet $engine/*] {
            if {[get_property $pin is_clock]} {
                lappend clocks $pin
            }
        }
    }
    return [list [dict keys $found] $clocks]
}

proc boundary_hold {apply} {
    set margins $::env(BFD_ECO_BOUNDARY_HOLD)
    if {$margins eq ""} {
        return
    }
    lassign $margins out into
    lassign [boundary_clock_pins] capture engine_clocks
    if {[llength $capture] == 0 || [llength $engine_clocks] == 0} {
        error "eco.tcl: no boundary registers or engine clock pins found"
    }
    if {$apply} {
        set_clock_uncertainty -hold $out [get_pins $capture]
        set_clock_uncertainty -hold $into $engine_clocks
        puts "eco.tcl: hold uncertainty $out ps at [llength $capture] registers that capture from the\
              engines, $into ps at [llength $engine_clocks] engine clock pins"
    } else {
        unset_clock_uncertainty -hold [get_pins $capture]
        unset_clock_uncertainty -hold $engine_clocks
    }
}


# Register clock pins whose slew passes the clock limit on the
# extracted parasitics (the specification's 60 ps at TT, taken as 55 ps
# at SS for margin): the leaf buffer is cloned from the same input net,
# and the clone, placed among the far registers, takes every sink at
# least half as far from the driver as the farthest one. Same stage
# count, so the latency moves little.
set clone_index 0
proc clone_slow_clock_leaves {} {
    global block
    set limit 55.0
    set nets [dict create]
    foreach pin [get_pins -hierarchical */CLK] {
        if {[get_property $pin slew_max] <= $limit} continue
        set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
        if {$net eq "NULL"} continue
        dict set nets [$net getName] $net
    }
    set count 0
    dict for {name net} $nets {
        set output [$net getFirstOutput]
        if {$output eq "NULL" || ![string match BUF* [[[$output getInst] getMaster] getName]]} {
            puts "eco.tcl: slow clock net $name has no buffer as its driver, left as it is"
            continue
        }
        set driver [$output getInst]
        set input  [[$driver findITerm A] getNet]
        lassign [$driver getLocation] driver_x driver_y
        set sinks {}
        set reach 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            lassign [[$iterm getInst] getLocation] x y
            set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
            lappend sinks [list $iterm $distance $x $y]
            if {$distance > $reach} { set reach $distance }
        }
        set moved {}
        set sum_x 0
        set sum_y 0
        foreach sink $sinks {
            lassign $sink iterm distance x y
            if {2 * $distance < $reach} continue
            lappend moved $iterm
            incr sum_x $x
            incr sum_y $y
        }
        if {[llength $moved] == 0 || [llength $moved] == [llength $sinks]} {
            puts "eco.tcl: slow clock net $name has no far group, left as it is"
            continue
        }
        set index [incr ::clone_index]
        set clone [odb::dbInst_create $block [$driver getMaster] "clock_clone_${::round}_$index"]
        set leaf  [odb::dbNet_create $block "clock_clone_net_${::round}_$index"]
        $leaf setSigType CLOCK
        [$clone findITerm A] connect $input
        [$clone findITerm Y] connect $leaf
        foreach iterm $moved {
            $iterm disconnect
            $iterm connect $leaf
        }
        # The old leaf's wires still reach the moved pins
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        # Where the level asks for it, the clone stands beside its
        # original, so that the net above gains only a pin and a short
        # wire: a clone among the far registers doubled the load on the
        # top's level-1 clock net (17.8 to 36.9 fF) and put every leaf
        # below it 18 ps late (top-eco-9, port skew 53.6 ps)
        if {$::env(BFD_ECO_CLONE_NEAR)} {
            lassign [$driver getLocation] clone_x clone_y
        } else {
            set clone_x [expr {$sum_x / [llength $moved]}]
            set clone_y [expr {$sum_y / [llength $moved]}]
        }
        $clone setLocation $clone_x $clone_y
        $clone setPlacementStatus PLACED
        puts "eco.tcl: clock net $name: [llength $moved] of [llength $sinks] sinks moved to [$clone getName]"
        incr count
    }
    return $count
}

# Every signal net loses its wires; clock and supply nets keep theirs.
# Returns the count of nets cleared.
proc clear_signal_wires {} {
    global block
    set count 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr count
        }
    }
    return $count
}

# Setup misses left on the extracted parasitics: every LVT logic cell
# on the worst path to each failing endpoint takes its SLVT twin, which
# has the same footprint and pins, so the routes stand. The resizer's
# own setup repair crashed on the routed database (segmentation fault
# in swapMaster's global route callback, engine-eco-5 and a probe with
# sizing moves alone).
# Cells of the clock network: their outputs drive clock nets
proc clock_cell {cell} {
    foreach iterm [$cell getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}

proc swap_setup_paths {margin} {
    set db [ord::get_db]
    set swapped 0
    foreach path_end [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 \
                          -slack_max $margin -sort_by_slack] {
        foreach pin [[$path_end path] pins] {
            set inst [$pin instance]
            if {$inst eq "NULL" || $inst eq ""} continue
            set cell   [sta::sta_to_db_inst $inst]
            if {$cell eq "NULL" || [clock_cell $cell]} continue
            set master [[$cell getMaster] getName]
            if {![regexp {^(.*)_ASAP7_75t_L$} $master -> base]} continue
            if {[regexp {^(DFF|SDF|ICG|DHL|DLL)} $base]} continue
            set faster [$db findMaster ${base}_ASAP7_75t_SL]
            if {$faster eq "NULL"} continue
            $cell swapMaster $faster
            incr swapped
        }
    }
    return $swapped
}

proc eco_round {round} {
    global block reports
    set tag "eco.tcl round $round"

    # Every placed cell is locked, so that legalization moves only the
    # cells that the repair adds or resizes
    set masters [dict create]
    foreach inst [$block getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }

    # From the round that the level names on, a round only pads the
    # memory inputs that still miss hold on the extracted parasitics,
    # and routes again only the nets of its pads. Each full round routed
    # the nets beside its changes again, shorter than before, and took
    # the hold of other memory inputs with them (engine-eco-9 to
    # engine-eco-11).
    set pads_only [expr {$::env(BFD_ECO_PADS_FROM) > 0 && $round >= $::env(BFD_ECO_PADS_FROM)}]
    if {$pads_only} {
        puts "$tag: [pad_memory_hold $::env(BFD_ECO_PAD_LIMIT) hold_pad_$round 40] delay buffers at memory inputs (pads only)"
    } else {
        if {$round == 1} {
            if {$::env(BFD_ECO_REBALANCE) ne ""} {
                lassign [rebalance_engines $::env(BFD_ECO_REBALANCE) $reports/rebalance.rpt] ahead at_pins
                puts "$tag: $ahead delay buffers ahead of the top's tree, $at_pins at engine clock pins"
            }
            buffer_ports
        }
        clone_slow_clock_leaves
        upsize_slow_drivers

        # The changed nets get estimates from placement, the rest keep the
        # extracted parasitics, for the hold repair
        estimate_parasitics -placement
        read_spef -corner slow $::spef_in
        read_spef -corner fast $::spef_in

        boundary_hold 1
        set repair_start [clock seconds]
        # Hold only: setup repair on the routed engine with its SPEF crashed
        # the resizer (segmentation fault in RepairSetup). Hold repair still
        # keeps setup slack where it inserts buffers.
        repair_timing -hold \
            -setup_margin 0 \
            -hold_margin  $::env(BFD_ECO_HOLD_MARGIN) \
            -repair_tns 100 \
            -max_buffer_percent $::env(BFD_MAX_BUFFERS) \
            -verbose
        puts "$tag: repair took [expr {[clock seconds] - $repair_start}] s"
        puts "$tag: [pad_memory_hold $::env(BFD_ECO_MEMORY_HOLD) hold_pad_$round] delay buffers at memory inputs"
        boundary_hold 0
    }

    # New cells keep a site clear on each side, so that no pin of the
    # cells beside them loses its access, and resized cells are free to
    # move off the neighbours that they now overlap
    set new_cells {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $masters $name]} {
            lappend new_cells $inst
        } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
            $inst setPlacementStatus PLACED
        }
    }
    foreach inst $new_cells {
        dpl::set_padding_inst $inst 1 1
    }
    detailed_placement
    check_placement -verbose

    # Nets whose pins were added, moved or resized lose their wires, so
    # that the router connects them again from scratch. The signal nets
    # of the cells beside them go too: an untouched pin next to a new
    # cell can be left without an access point (DRT-1231) by the old
    # wires around it. Clock nets of the cells beside them keep their
    # wires, since a clock net routed again moves the latency of every
    # register on it.
    set changed {}
    set added 0
    set resized 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $masters $name]} {
            incr added
        } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
            incr resized
        } else {
            continue
        }
        lappend changed $inst
    }
    if {[llength $changed] == 0} {
        foreach inst [$block getInsts] {
            if {[$inst getPlacementStatus] eq "LOCKED"} {
                $inst setPlacementStatus PLACED
            }
        }
        puts "$tag: nothing to repair"
        return 0
    }
    if {$added} {
        set names {}
        foreach inst [lrange $changed 0 4] {
            lappend names "[$inst getName] ([[$inst getMaster] getName])"
        }
        puts "$tag: first cells changed: [join $names {, }]"
    }

    set cleared [clear_wires $changed 2 {} [expr {!$pads_only}]]
    puts "$tag: $added cells added, $resized resized, [lindex $cleared 0] beside them,\
          [lindex $cleared 1] nets to route again, [lindex $cleared 2] clock and large nets kept"

    # Where the level asks for it, the first round removes every signal
    # net's wires and routes them again from the new guides; only the
    # clock nets keep theirs, so that the tree's latencies stand. Partial
    # clearing left the top's router on DRT-1231 at unchanged scan pins
    # in every try (top-eco-3 to top-eco-8), while its full route from
    # guides had ended clean (top-route-2). Later rounds clear only
    # around their changes, so that the nets whose extracted delays
    # their repair read keep their wires: a second full route moved the
    # top's hold by 10 ps (top-eco-9, round 1: -3.1 to -13.5 ps at FF).
    if {$::env(BFD_ECO_CLEAR_ALL) && $round == 1} {
        puts "$tag: every signal net's wires removed, [clear_signal_wires] nets to route again"
    }

    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus PLACED
        }
    }
    # Pin access is computed again for every cell where the level asks
    # for it. It was tried at the top, since its ECO route stopped on
    # DRT-1231 at pins of unchanged scan flops beside new cells
    # (top-eco-3 to top-eco-7); top-eco-8 did so and still stopped at
    # the same pin in pass 2, with every pin holding an access point
    # before the route, so no level asks for it now.
    if {$::env(BFD_ECO_PIN_ACCESS)} {
        pin_access
    }

    # Cells whose pins an earlier session of this round found without
    # an access point move off their neighbours, and the nets within
    # 4 um of them and of the changed cells lose their wires
    set stuck [read_stuck_cells $::env(BFD_ECO_STUCK)]
    if {[llength $stuck]} {
        if {$::env(BFD_ECO_CLEAR_ALL)} {
            puts "$tag: every signal net's wires removed, [clear_signal_wires] nets to route again"
        }
        move_cells $stuck
        set cleared [clear_wires [concat $changed $stuck] 4 $stuck]
        puts "$tag: [llength $stuck] cells with stuck pins moved, [lindex $cleared 1] nets to route again"
    }

    # The guides are made again for the whole block, since the routed
    # database's global routes no longer match its wires (RSZ-0074 in an
    # incremental route). The router keeps every wire that is left.
    global_route -allow_congestion

    # A stop on a pin without an access point lists the stuck cells and
    # ends the session; eco_rounds.sh starts the round again in a fresh
    # session, which moves those cells off their neighbours and clears
    # every net within a wider reach of the changed and stuck cells
    # before its first route. Where the level clears every net in its
    # first round, a later round does so too.
    route_or_stop $reports/round_${round}_drc.rpt $::env(BFD_ECO_LOG) $::env(BFD_ECO_STUCK) $tag

    # The routed database is written before extraction: extract_parasitics
    # rewrites the wires that it reads, and a database written after it
    # carried end-of-line, corner-spacing and enclosure faults that the
    # router never saw, and lost M2 shapes (engine-final-2 and -3)
    write_db $::env(BFD_ODB_ROUTED)

    # The new layout's parasitics, for the next round and the reports
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
    set spef $reports/round_$round.spef
    write_spef $spef
    set ::spef_in $spef
    estimate_parasitics -placement
    read_spef -corner slow $spef
    read_spef -corner fast $spef
    report_corner_slacks "round$round" stdout

    # The swaps are found here and made in a session of its own on the
    # routed database (eco_swap below)
    set before [dict create]
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [[$inst getMaster] getName]
    }
    for {set pass 1} {$pass <= 3} {incr pass} {
        set swapped [swap_setup_paths $::env(BFD_ECO_SETUP_MARGIN)]
        if {$swapped == 0} break
        puts "$tag: $swapped cells on failing setup paths swapped to SLVT (pass $pass)"
    }
    report_corner_slacks "round$round swapped" stdout
    set handle [open $reports/round_${round}_swaps.txt w]
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[dict get $before [$inst getName]] ne $master} {
            puts $handle "[$inst getName] $master"
        }
    }
    close $handle
    return [llength $changed]
}

# ------------------------------------------------------------------
# Round
# ------------------------------------------------------------------

# Each round runs in two sessions of their own: the first repairs,
# routes and writes the routed database, then extracts it and finds the
# setup swaps; the second makes the swaps on the routed database, which
# no extraction has touched, and writes the round's database. A stopped
# stage resumes at its round.
set round $::env(BFD_ECO_ROUND)

if {$::env(BFD_ECO_STEP) eq "swap"} {
    set count 0
    set handle [open $reports/round_${round}_swaps.txt]
    while {[gets $handle line] >= 0} {
        if {[llength $line] != 2} {
            error "eco.tcl: unreadable swap line: $line"
        }
        lassign $line name master_name
        set inst   [$block findInst $name]
        set master [[ord::get_db] findMaster $master_name]
        if {$inst eq "NULL" || $master eq "NULL"} {
            error "eco.tcl: swap of an unknown cell or master: $line"
        }
        $inst swapMaster $master
        incr count
    }
    close $handle
    puts "eco.tcl round $round: $count cells swapped on the routed database"
    report_corner_slacks "round$round swapped" stdout
    # The stage report stopped twice after write_db on a word of its
    # own output read as a command ("invalid command name lts"), with
    # the slack lines already written
    write_db $::env(BFD_ODB_OUT)
    if {[catch {report_stage "ECO round $round" $reports/round_${round}_timing.rpt} message]} {
        puts "eco.tcl: stage report stopped: $message"
    }
    exit
}

if {[eco_round $round] == 0} {
    set handle [open $reports/round_$round.none w]
    puts $handle "nothing to repair"
    close $handle
    exit
}

# ------------------------------------------------------------------
# Results
# ------------------------------------------------------------------

# Markers left in the router's own report, in total and by type
set violations 0
set types {}
set handle [open $reports/round_${round}_drc.rpt]
while {[gets $handle line] >= 0} {
    if {[regexp {^\s*violation type:\s*(.*\S)} $line -> type]} {
        incr violations
        dict incr types $type
    }
}
close $handle
set summary [open $reports/round_${round}_drc_summary.rpt w]
puts $summary "violations $violations"
dict for {type count} $types {
    puts $summary [format "  %-32s %6d" $type $count]
}
close $summary

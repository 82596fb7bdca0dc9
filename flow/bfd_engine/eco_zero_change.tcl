# ------------------------------------------------------------------
# eco_zero_change.tcl: zero-change undo on the final engine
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
define_process_corner -ext_model_index 0 X

# Extracted parasitics for both corners; nets without them are
# estimated from placement
proc read_parasitics {spef} {
    estimate_parasitics -placement
    read_spef -corner slow $spef
    read_spef -corner fast $spef
}

# Setup at SS and hold at FF, in ps, into the undo register and the
# registers that the ECO adds, once they exist
set undo_pin u_decoder.commit_undo_reg/D
set endpoints {
    u_decoder.commit_undo_reg
    u_decoder.sequencer.zero_change_undo_reg
    u_decoder.first_any_flip_reg
    u_decoder.second_zero_change_reg
}
proc endpoint_slacks {register} {
    set pin [get_pins -quiet $register/D]
    if {$pin eq ""} {
        return {}
    }
    set setup [[find_timing_paths -to $pin -path_delay max -scenes slow] slack]
    set hold  [[find_timing_paths -to $pin -path_delay min -scenes fast] slack]
    return [list [expr {$setup * 1e12}] [expr {$hold * 1e12}]]
}

proc report_undo {label} {
    global reports
    set handle [open $reports/undo_path.rpt a]
    foreach register $::endpoints {
        set slacks [endpoint_slacks $register]
        if {$slacks eq ""} continue
        lassign $slacks setup hold
        set line [format "%-8s %-40s setup SS %7.1f ps  hold FF %7.1f ps" $label $register/D $setup $hold]
        puts "eco_zero_change.tcl: $line"
        puts $handle $line
    }
    close $handle
    sta::redirect_file_append_begin $reports/undo_path_$label.rpt
    report_checks -to [get_pins $::undo_pin] -path_delay max -scenes slow -fields {fanout cap slew} -digits 1
    report_checks -to [get_pins $::undo_pin] -path_delay min -scenes fast -fields {fanout cap slew} -digits 1
    sta::redirect_file_end
    report_corner_slacks $label stdout
    return [lindex [endpoint_slacks u_decoder.commit_undo_reg] 0]
}

# Cells of this ECO carry one prefix, so that the route step and the
# sign-off figures can find them
set prefix eco_zero_change

# ------------------------------------------------------------------
# Step 1: logic and placement
# ------------------------------------------------------------------

if {$step eq "place"} {
    file delete $reports/undo_path.rpt
    read_parasitics $::env(BFD_SPEF)
    report_undo frozen

    # Frozen nets
    # Instance names keep the escaped brackets of the netlist
    proc register {base {bit ""}} {
        set name [expr {$bit eq "" ? "${base}_reg" : "${base}\\\[$bit\\\]_reg"}]
        set inst [$::block findInst $name]
        if {$inst eq "NULL"} {
            error "eco_zero_change.tcl: register $name not found"
        }
        return $inst
    }
    proc pin_net {inst pin} {
        set net [[$inst findITerm $pin] getNet]
        if {$net eq "NULL"} {
            error "eco_zero_change.tcl: [$inst getName]/$pin is not connected"
        }
        return $net
    }

    # The sums are the D nets of the commit count registers, which carry
    # stage W2's totals. The operation and iteration registers are scan
    # flops with QN only, so their nets carry the inverted state.
    for {set bit 0} {$bit < 9} {incr bit} {
        set unsatisfied($bit) [pin_net [register u_decoder.commit_unsatisfied_count $bit] D]
    }
    for {set bit 0} {$bit < 7} {incr bit} {
        set flips($bit) [pin_net [register u_decoder.commit_flip_count $bit] D]
    }
    for {set bit 0} {$bit < 3} {incr bit} {
        set operation_n($bit) [pin_net [register u_decoder.second_operation $bit] QN]
    }
    for {set bit 0} {$bit < 4} {incr bit} {
        set iteration_n($bit) [pin_net [register u_decoder.sequencer.iteration $bit] QN]
    }
    set undo_register [register u_decoder.commit_undo]
    set undo_d        [$undo_register findITerm D]
    set frozen_undo   [$undo_d getNet]

    # Score any flip
    # The OR of the flip mask that gates the syndrome rows' clocks has
    # no name after synthesis. It is the net shared by the enable cones
    # of all sixteen row gates that computes the OR of the first_flip
    # register inputs, or its inverse, which constant propagation
    # through the timer shows on fixed and random register values.
    proc is_register {inst} {
        return [regexp {^(SDF|DFF|ICG|fake)} [[$inst getMaster] getName]]
    }
    proc fanin_nets {net depth} {
        set found [dict create]
        set front [list $net]
        for {set level 0} {$level <= $depth && [llength $front]} {incr level} {
            set next {}
            foreach net $front {
                if {[dict exists $found [$net getName]]} continue
                dict set found [$net getName] $net
                set driver [$net getFirstOutput]
                if {$driver eq "NULL" || [is_register [$driver getInst]]} continue
                foreach iterm [[$driver getInst] getITerms] {
                    set input [$iterm getNet]
                    if {[$iterm isInputSignal] && $input ne "NULL" && ![$input isSpecial]} {
                        lappend next $input
                    }
                }
            }
            set front $next
        }
        return $found
    }
    proc cone_registers {nets} {
        set seen [dict create]
        set registers [dict create]
        set front $nets
        while {[llength $front]} {
            set next {}
            foreach net $front {
                if {[dict exists $seen [$net getName]]} continue
                dict set seen [$net getName] 1
                set driver [$net getFirstOutput]
                if {$driver eq "NULL"} continue
                set inst [$driver getInst]
                if {[is_register $inst]} {
                    dict set registers [$inst getName] "[$inst getName]/[[$driver getMTerm] getName]"
                    continue
                }
                foreach iterm [$inst getITerms] {
                    set input [$iterm getNet]
                    if {[$iterm isInputSignal] && $input ne "NULL" && ![$input isSpecial]} {
                        lappend next $input
                    }
                }
            }
            set front $next
        }
        return [dict values $registers]
    }
    proc driver_pin {net} {
        set driver [$net getFirstOutput]
        return [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
    }

    set flip_inputs {}
    for {set bit 0} {$bit < 64} {incr bit} {
        lappend flip_inputs [pin_net [register u_decoder.first_flip $bit] D]
    }
    set common ""
    foreach inst [$block getInsts] {
        if {![string match "u_decoder.syndrome_array.check_row*.gate.u_cell" [$inst getName]]} continue
        set cone [fanin_nets [pin_net $inst ENA] 6]
        if {$common eq ""} {
            set common $cone
            continue
        }
        foreach name [dict keys $common] {
            if {![dict exists $cone $name]} {
                dict unset common $name
            }
        }
    }
    set candidates {}
    dict for {name net} $common {
        set driver [$net getFirstOutput]
        if {$driver ne "NULL" && ![is_register [$driver getInst]]} {
            lappend candidates $net
        }
    }

    set sources {}
    foreach pin [cone_registers $flip_inputs] {
        lappend sources [get_pins $pin]
    }

    # All zeros and all ones, then all ones with one to three registers
    # low, which flips a few bits only, so that a net of one branch of
    # the OR cannot pass
    expr {srand(3)}
    set vectors [list [lrepeat [llength $sources] 0] [lrepeat [llength $sources] 1]]
    for {set count 0} {$count < 24} {incr count} {
        set vector [lrepeat [llength $sources] 1]
        for {set low 0} {$low <= $count % 3} {incr low} {
            lset vector [expr {int(rand() * [llength $sources])}] 0
        }
        lappend vectors $vector
    }
    set any_values {}
    set results [dict create]
    foreach vector $vectors {
        foreach pin $sources value $vector {
            set_case_analysis $value $pin
        }
        set any 0
        foreach net $flip_inputs {
            set value [sta::pin_sim_logic_value [driver_pin $net]]
            if {$value ni {0 1}} {
                error "eco_zero_change.tcl: flip input [$net getName] is $value with every source held"
            }
            set any [expr {$any | $value}]
        }
        lappend any_values $any
        foreach net $candidates {
            dict lappend results [$net getName] [sta::pin_sim_logic_value [driver_pin $net]]
        }
    }
    unset_case_analysis $sources
    if {[lsearch $any_values 0] < 0 || [lsearch $any_values 1] < 0} {
        error "eco_zero_change.tcl: the flip inputs took one value only ($any_values)"
    }
    set inverse {}
    foreach value $any_values {
        lappend inverse [expr {1 - $value}]
    }

    # The matching net nearest the spare flops is taken
    set spare_site [$block findInst spare_commit_flop_0]
    lassign [$spare_site getLocation] site_x site_y
    set any_flip ""
    set best ""
    set matches 0
    foreach net $candidates {
        set values [dict get $results [$net getName]]
        if {$values eq $any_values} {
            set polarity true
        } elseif {$values eq $inverse} {
            set polarity inverted
        } else {
            continue
        }
        if {[llength [cone_registers [list $net]]] != [llength $sources]} continue
        incr matches
        lassign [[[$net getFirstOutput] getInst] getLocation] x y
        set distance [expr {abs($x - $site_x) + abs($y - $site_y)}]
        if {$best eq "" || $distance < $best} {
            set best $distance
            set any_flip $net
            set any_polarity $polarity
        }
    }
    if {$any_flip eq ""} {
        error "eco_zero_change.tcl: no net of the row gate enables matches the OR of the flip mask"
    }
    puts "eco_zero_change.tcl: score any flip on net [$any_flip getName] ($any_polarity),\
          $matches of [llength $candidates] candidate nets match with [llength $sources] registers held"

    # Spare cells
    # Spares at the commit site take the logic that starts at registers:
    # the iteration compare, the three new registers and the operation
    # decode. Their inputs leave the tie net, whose wires then go.
    set used {}
    set touched [dict create]
    set spares [dict create]
    foreach inst [$block getInsts] {
        if {[string match spare_commit_* [$inst getName]]} {
            dict set spares [$inst getName] $inst
        }
    }
    proc spare {master} {
        foreach name [lsort -dictionary [dict keys $::spares]] {
            set inst [dict get $::spares $name]
            if {[[$inst getMaster] getName] ne $master || [lsearch -exact $::used $inst] >= 0} continue
            lappend ::used $inst
            return $inst
        }
        error "eco_zero_change.tcl: no free spare $master at the commit site"
    }
    proc connect_pins {cell inputs} {
        $cell setDoNotTouch 0
        foreach {pin net} $inputs {
            set iterm [$cell findITerm $pin]
            if {[$iterm getNet] ne "NULL"} {
                dict set ::touched [[$iterm getNet] getName] [$iterm getNet]
                $iterm disconnect
            }
            $iterm connect $net
        }
    }
    proc spare_gate {name master inputs} {
        set cell [spare $master]
        connect_pins $cell $inputs
        set output [odb::dbNet_create $::block ${::prefix}_net_$name]
        [$cell findITerm Y] connect $output
        $cell setDoNotTouch 1
        return $output
    }
    # A spare flop takes the register's name, as synthesis of the
    # patched RTL gives it, and drives its inverted state on QN
    proc spare_flop {register data} {
        set cell [spare DFFHQNx1_ASAP7_75t_L]
        puts "eco_zero_change.tcl: [$cell getName] becomes $register"
        connect_pins $cell [list D $data]
        set output [odb::dbNet_create $::block ${::prefix}_net_[string map {. _} $register]_n]
        [$cell findITerm QN] connect $output
        $cell rename ${register}_reg
        return $output
    }

    # Iteration 3 or later, registered
    set iteration_low [spare_gate iteration_low OA21x2_ASAP7_75t_L \
                           [list A1 $iteration_n(1) A2 $iteration_n(0) B $iteration_n(3)]]
    set late          [spare_gate late NAND2x1_ASAP7_75t_L [list A $iteration_low B $iteration_n(2)]]
    set zero_change_n [spare_flop u_decoder.sequencer.zero_change_undo $late]

    # Any flip, registered into stage W1, and the rule's arming in W2
    if {$any_polarity eq "inverted"} {
        set any_flip [spare_gate any_flip INVx2_ASAP7_75t_L [list A $any_flip]]
    }
    set first_any_n  [spare_flop u_decoder.first_any_flip $any_flip]
    set armed        [spare_gate armed NOR2x1_ASAP7_75t_L [list A $first_any_n B $zero_change_n]]
    set second_any_n [spare_flop u_decoder.second_zero_change $armed]

    # Operation ITERATE (3'd2) with the rule armed
    set armed_odd    [spare_gate armed_odd NOR2x1_ASAP7_75t_L [list A $operation_n(1) B $second_any_n]]
    set even_outer   [spare_gate even_outer AND2x2_ASAP7_75t_L [list A $operation_n(0) B $operation_n(2)]]
    set enable       [spare_gate enable AND2x2_ASAP7_75t_L [list A $even_outer B $armed_odd]]

    # New cells
    # 2F = U needs seven bit compares on the latest nets of stage W2,
    # more than the spares hold, so it is built from new cells beside
    # the commit registers
    set created {}
    proc gate {name master inputs} {
        set cell [odb::dbInst_create $::block [$::db findMaster $master] ${::prefix}_$name]
        foreach supply {VDD VSS} {
            [$cell findITerm $supply] connect [$::block findNet $supply]
        }
        foreach {pin net} $inputs {
            [$cell findITerm $pin] connect $net
        }
        set output [odb::dbNet_create $::block ${::prefix}_net_$name]
        [$cell findITerm Y] connect $output
        lappend ::created $cell
        return $output
    }

    # U[0] and U[8] are zero and U[k+1] = F[k]
    for {set bit 0} {$bit < 7} {incr bit} {
        set match($bit) [gate match_$bit XNOR2x1_ASAP7_75t_L [list A $unsatisfied([expr {$bit + 1}]) B $flips($bit)]]
    }
    set outer_zero [gate outer_zero NOR2x1_ASAP7_75t_L [list A $unsatisfied(0) B $unsatisfied(8)]]
    set match_low  [gate match_low AND4x1_ASAP7_75t_L [list A $match(0) B $match(1) C $match(2) D $match(3)]]
    set match_high [gate match_high AND4x1_ASAP7_75t_L [list A $match(4) B $match(5) C $match(6) D $outer_zero]]

    # The frozen decision enters last, through one gate, since it is
    # the latest signal of stage W2
    set undo [gate undo AO31x2_ASAP7_75t_L [list A1 $match_low A2 $match_high A3 $enable B $frozen_undo]]
    $undo_d disconnect
    $undo_d connect $undo
    puts "eco_zero_change.tcl: [llength $used] spare cells used, [llength $created] cells added"

    # Wires of every net that lost a pin
    dict for {name net} $touched {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }

    # Placement
    # Each cell starts at the mean of the frozen cells on its nets, and
    # the fill and decap cells within reach of those places are removed,
    # so that legalization finds free sites there. Every frozen cell is
    # locked, so only the new cells move.
    proc place_near {cell {new_too 0}} {
        set sum_x 0
        set sum_y 0
        set count 0
        foreach iterm [$cell getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            foreach other [$net getITerms] {
                set inst [$other getInst]
                if {$inst eq $cell || (!$new_too && [lsearch -exact $::created $inst] >= 0)} continue
                lassign [$inst getLocation] x y
                incr sum_x $x
                incr sum_y $y
                incr count
            }
        }
        if {$count == 0} {
            lassign [$::undo_register getLocation] sum_x sum_y
            set count 1
        }
        $cell setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
        $cell setPlacementStatus PLACED
    }
    foreach cell $created {
        place_near $cell
    }
    # Cells fed only by new cells follow their inputs
    foreach name {match_low match_high undo} {
        place_near [$block findInst ${prefix}_$name] 1
    }

    set targets [dict create]
    foreach cell $created {
        dict set targets [$cell getName] [$cell getLocation]
    }
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $created $inst] < 0} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }

    # Where legalization finds too few free sites, the reach doubles
    set removed {}
    set reach_um $::env(BFD_ECO_FILL_REACH)
    for {set attempt 1} {$attempt <= 4} {incr attempt} {
        set reach [expr {int($reach_um * [$block getDbUnitsPerMicron])}]
        foreach inst [$block getInsts] {
            if {![regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} continue
            set box [$inst getBBox]
            dict for {name target} $targets {
                lassign $target x y
                if {[$box xMax] < $x - $reach || [$box xMin] > $x + $reach
                    || [$box yMax] < $y - $reach || [$box yMin] > $y + $reach} continue
                lappend removed [$inst getName]
                odb::dbInst_destroy $inst
                break
            }
        }
        foreach cell $created {
            $cell setLocation {*}[dict get $targets [$cell getName]]
            $cell setPlacementStatus PLACED
            dpl::set_padding_inst $cell 1 1
        }
        if {![catch {detailed_placement} message]} break
        puts "eco_zero_change.tcl: legalization within $reach_um um failed: $message"
        set reach_um [expr {2 * $reach_um}]
    }
    check_placement -verbose
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    puts "eco_zero_change.tcl: [llength $removed] fill and decap cells removed within $reach_um um"
    set handle [open $reports/removed_fill.txt w]
    puts $handle [join $removed "\n"]
    close $handle

    # Timing of the new logic on placement estimates. A miss swaps the
    # new cells on the path to their SLVT twins, which keep footprint
    # and pins.
    read_parasitics $::env(BFD_SPEF)
    set setup [report_undo placed]
    set swapped 0
    if {$setup < $::env(BFD_ECO_SETUP_MARGIN)} {
        set path [find_timing_paths -to [get_pins $undo_pin] -path_delay max -scenes slow]
        foreach pin [[$path path] pins] {
            set cell [sta::sta_to_db_inst [$pin instance]]
            if {$cell eq "NULL" || ![string match "${prefix}_*" [$cell getName]]} continue
            set master [[$cell getMaster] getName]
            if {![regexp {^(.*)_ASAP7_75t_L$} $master -> base]} continue
            $cell swapMaster [$db findMaster ${base}_ASAP7_75t_SL]
            incr swapped
        }
        read_parasitics $::env(BFD_SPEF)
        report_undo swapped
    }
    puts "eco_zero_change.tcl: $swapped new cells swapped to SLVT"

    # Drivers of far inputs
    # The spares stand at the commit site, and the frozen registers whose
    # nets they read stand with the sequencer, tens of microns away. A
    # weak scan flop that drives its own loads and such a wire is near
    # the slew limit at SS, so a frozen cell that drives an input of
    # this ECO from farther than the reach goes to its SLVT twin, which
    # keeps footprint, pins and wires and has a stronger output. A swap
    # that leaves a hold path through the driver's output under the
    # margin at either corner is taken back, and the stage says so.
    set reach [expr {$::env(BFD_ECO_DRIVER_REACH) * [$block getDbUnitsPerMicron]}]
    set hold_margin $::env(BFD_ECO_HOLD_MARGIN)
    set far_drivers [dict create]
    foreach cell [concat $used $created] {
        lassign [$cell getLocation] cell_x cell_y
        foreach iterm [$cell getITerms] {
            if {![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"
                || [string match "${prefix}_*" [$net getName]]} continue
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} continue
            set inst [$driver getInst]
            lassign [$inst getLocation] x y
            set distance [expr {abs($x - $cell_x) + abs($y - $cell_y)}]
            if {$distance <= $reach} continue
            set name [$inst getName]
            if {![dict exists $far_drivers $name] || [lindex [dict get $far_drivers $name] 1] < $distance} {
                dict set far_drivers $name [list $driver $distance [$cell getName]/[[$iterm getMTerm] getName]]
            }
        }
    }
    proc output_hold {driver} {
        set pin [driver_pin [$driver getNet]]
        set worst ""
        foreach scene {fast slow} {
            foreach path [find_timing_paths -through $pin -path_delay min -scenes $scene] {
                set slack [expr {[$path slack] * 1e12}]
                if {$worst eq "" || $slack < $worst} {
                    set worst $slack
                }
            }
        }
        return $worst
    }
    set driver_swaps {}
    dict for {name entry} $far_drivers {
        lassign $entry driver distance load
        set inst   [$driver getInst]
        set master [[$inst getMaster] getName]
        set um     [expr {$distance / double([$block getDbUnitsPerMicron])}]
        if {![regexp {^(.*)_ASAP7_75t_L$} $master -> base] || [$db findMaster ${base}_ASAP7_75t_SL] eq "NULL"} {
            puts [format "eco_zero_change.tcl: far driver %s (%s) of %s at %.1f um has no SLVT twin" $name $master $load $um]
            continue
        }
        set before [output_hold $driver]
        $inst swapMaster [$db findMaster ${base}_ASAP7_75t_SL]
        set after [output_hold $driver]
        if {$after ne "" && $after < $hold_margin} {
            $inst swapMaster [$db findMaster $master]
            puts [format "eco_zero_change.tcl: far driver %s of %s at %.1f um kept %s, since its output's hold would fall from %s to %.1f ps" \
                      $name $load $um $master [expr {$before eq "" ? "none" : [format %.1f $before]}] $after]
            continue
        }
        lappend driver_swaps $inst
        puts [format "eco_zero_change.tcl: far driver %s of %s at %.1f um swapped to %s_ASAP7_75t_SL, hold through its output %s to %s ps" \
                  $name $load $um $base [expr {$before eq "" ? "none" : [format %.1f $before]}] \
                  [expr {$after eq "" ? "none" : [format %.1f $after]}]]
    }
    puts "eco_zero_change.tcl: [llength $driver_swaps] far drivers swapped to SLVT"
    set handle [open $reports/driver_swaps.txt w]
    foreach inst $driver_swaps {
        puts $handle "[$inst getName] [[$inst getMaster] getName]"
    }
    close $handle

    set handle [open $reports/cells.txt w]
    foreach cell [concat $used $created $driver_swaps] {
        lassign [$cell getLocation] x y
        puts $handle [format "%-36s %-24s %9.3f %9.3f" [$cell getName] [[$cell getMaster] getName] \
            [expr {$x / double([$block getDbUnitsPerMicron])}] [expr {$y / double([$block getDbUnitsPerMicron])}]]
    }
    close $handle

    write_db $::env(BFD_ODB_OUT)
    exit
}

# ------------------------------------------------------------------
# Step 2: route the changed nets
# ------------------------------------------------------------------

# The ECO's cells: the new ones carry its prefix, and every spare that
# it uses drives a net of that prefix
set created {}
foreach net [$block getNets] {
    if {![string match "${prefix}_*" [$net getName]]} continue
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [lsearch -exact $created [$driver getInst]] < 0} {
        lappend created [$driver getInst]
    }
}
if {[llength $created] == 0} {
    error "eco_zero_change.tcl: the placed database holds no cell of this ECO"
}

# The new cells' nets and the signal nets of the cells within reach of
# them lose their wires. Clock nets and nets of more than eight pins
# beside them keep theirs. The spares keep their place and their clock,
# and only their signal nets go. A cell that an earlier session found
# with a pin without an access point loses the wires of all its nets,
# within a wider reach; a new cell also moves off its neighbours, a
# frozen one never moves.
set new_cells {}
foreach inst $created {
    if {[string match "${prefix}_*" [$inst getName]]} {
        lappend new_cells $inst
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}

set stuck [read_stuck_cells $::env(BFD_ECO_STUCK)]
set reach 1
if {[llength $stuck]} {
    set reach 4
    set movable {}
    foreach inst $stuck {
        if {[string match "${prefix}_*" [$inst getName]]} {
            lappend movable $inst
        }
    }
    if {[llength $movable]} {
        move_cells $movable
    }
    puts "eco_zero_change.tcl: [llength $stuck] cells with stuck pins, [llength $movable] of them moved"
}
lassign [clear_wires [concat $new_cells $stuck] $reach $stuck] neighbours cleared kept
puts "eco_zero_change.tcl: [llength $new_cells] new cells and [expr {[llength $created] - [llength $new_cells]}]\
      spares, $neighbours cells beside the new ones, $cleared nets of theirs to route again, $kept clock and large nets kept"

global_route -allow_congestion
route_or_stop $reports/drc.rpt $::env(BFD_ECO_LOG) $::env(BFD_ECO_STUCK) eco_zero_change.tcl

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
puts "eco_zero_change.tcl: $violations router violations"

# The routed database is written before extraction, which drops the
# router's patches
write_db $::env(BFD_ODB_OUT)

extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
set spef $reports/bfd_engine.spef
write_spef $spef
read_parasitics $spef
report_undo routed
report_stage "Zero-change undo ECO, routed" $reports/timing.rpt

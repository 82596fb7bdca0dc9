# ------------------------------------------------------------------
# eco_procs.tcl: hold pads, wire clearing and stuck pins
# ------------------------------------------------------------------

# Memory inputs whose hold slack at FF is under the limit (ps) get one
# delay buffer at the pin for each 10 ps that they lack, at most three.
# Memory inputs lost up to 15 ps of hold between the repair's estimate
# and the extracted route (engine-eco-5), while other endpoints kept
# theirs.
set pad_index 0
proc pad_memory_hold {limit prefix {setup_floor ""}} {
    set block  [ord::get_db_block]
    set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
    set count 0
    foreach inst [$block getInsts] {
        if {![string match fake* [[$inst getMaster] getName]]} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
            if {[$iterm getNet] eq "NULL"} continue
            set pin   [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
            set slack [get_property $pin slack_min]
            if {$slack eq "" || $slack >= $limit} continue
            set stages [expr {min(3, int(ceil(($limit - $slack) / 10.0)))}]

            # A pad costs about 25 ps of setup at SS: a pin with less
            # setup slack than the floor a pad is left as it is
            if {$setup_floor ne ""} {
                set setup [get_property $pin slack_max]
                if {$setup eq "" || $setup < $setup_floor * $stages} {
                    puts "pad_memory_hold: [$inst getName]/[[$iterm getMTerm] getName] hold $slack ps, setup $setup ps: no room for $stages pads"
                    continue
                }
                puts "pad_memory_hold: [$inst getName]/[[$iterm getMTerm] getName] hold $slack ps, setup $setup ps: $stages pads"
            }

            lassign [$iterm getAvgXY] found x y
            for {set stage 0} {$stage < $stages} {incr stage} {
                set index [incr ::pad_index]
                set net  [$iterm getNet]
                set pad  [odb::dbInst_create $block $buffer ${prefix}_$index]
                set load [odb::dbNet_create $block ${prefix}_net_$index]
                $iterm disconnect
                $iterm connect $load
                [$pad findITerm A] connect $net
                [$pad findITerm Y] connect $load
                $pad setLocation $x $y
                $pad setPlacementStatus PLACED
                incr count
            }
        }
    }
    return $count
}

# Wires of the changed cells' nets, and of the signal nets of every
# cell within reach (um) of them, are removed. Returns the counts of
# cells beside them, nets cleared and nets kept.
proc clear_wires {changed reach {stuck {}} {neighbours_too 1}} {
    set block [ord::get_db_block]
    set margin [expr {int($reach * [$block getDbUnitsPerMicron])}]
    set bin    [expr {10 * [$block getDbUnitsPerMicron]}]

    # Cells by 10 um bins
    set bins [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        dict lappend bins "[expr {[$box xMin] / $bin}],[expr {[$box yMin] / $bin}]" $inst
    }

    set nearby [dict create]
    foreach inst $changed {
        set box [$inst getBBox]
        set x_low  [expr {[$box xMin] - $margin}]
        set y_low  [expr {[$box yMin] - $margin}]
        set x_high [expr {[$box xMax] + $margin}]
        set y_high [expr {[$box yMax] + $margin}]
        for {set bin_x [expr {$x_low / $bin - 1}]} {$bin_x <= $x_high / $bin} {incr bin_x} {
            for {set bin_y [expr {$y_low / $bin - 1}]} {$bin_y <= $y_high / $bin} {incr bin_y} {
                if {![dict exists $bins "$bin_x,$bin_y"]} continue
                foreach other [dict get $bins "$bin_x,$bin_y"] {
                    set other_box [$other getBBox]
                    if {[$other_box xMax] < $x_low || [$other_box xMin] > $x_high
                        || [$other_box yMax] < $y_low || [$other_box yMin] > $y_high} continue
                    dict set nearby [$other getName] $other
                }
            }
        }
    }

    set touched [dict create]
    set kept_clocks [dict create]
    foreach inst $changed {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] $net
            }
        }
    }
    # Nets of more than eight pins keep their wires too, since every pin
    # of a net routed again needs a fresh access point among the kept
    # wires (top-eco-3 and top-eco-4 stopped on a scan enable pin of a
    # 43-pin net)
    set neighbours 0
    if {!$neighbours_too} {
        set nearby [dict create]
    }
    dict for {name cell} $nearby {
        if {[lsearch -exact $changed $cell] >= 0} continue
        incr neighbours
        foreach iterm [$cell getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            if {[$net getSigType] eq "CLOCK" || [llength [$net getITerms]] > 8} {
                dict set kept_clocks [$net getName] 1
                continue
            }
            dict set touched [$net getName] $net
        }
    }
    # A pin that the router found without an access point loses the
    # wires of every net on its cell, large ones too, since the kept
    # wires of its own net are what blocked it (DRT-1231 at a scan
    # enable pin of a 43-pin net in top-eco-3 to top-eco-5)
    foreach inst $stuck {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] $net
            }
        }
    }
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    return [list $neighbours [dict size $touched] [dict size $kept_clocks]]
}

# The cells given move off their neighbours, with two sites kept clear
# on each side; every other cell stays where it is
proc move_cells {cells} {
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $cells $inst] < 0} {
            $inst setPlacementStatus LOCKED
        }
    }
    foreach inst $cells {
        $inst setPlacementStatus PLACED
        dpl::set_padding_inst $inst 2 2
    }
    detailed_placement
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus PLACED
        }
    }
}

# Cells listed in the file by an earlier session whose router found
# one of their pins without an access point (DRT-1231)
proc read_stuck_cells {file} {
    set block [ord::get_db_block]
    set stuck {}
    if {![file exists $file]} {
        return $stuck
    }
    set handle [open $file]
    foreach name [split [string trim [read $handle]] "\n"] {
        set inst [$block findInst [string map {\\ {}} $name]]
        if {$inst eq "NULL"} {
            set inst [$block findInst $name]
        }
        if {$inst eq "NULL"} {
            error "read_stuck_cells: stuck cell $name not found"
        }
        if {[lsearch -exact $stuck $inst] < 0} {
            lappend stuck $inst
        }
    }
    close $handle
    return $stuck
}

# Detailed route. A pin left without an access point (DRT-1231) stops
# the router after its first pass has written wires of its own, which
# a second route in the same session could not repair (engine-eco-13:
# 7,658 violations after ten passes). The cells of such pins are added
# to the stuck file from the session's log and the session ends with
# status 3, so that a fresh session can move them and route again.
proc route_or_stop {drc_report log stuck_file tag} {
    set route_start [clock seconds]
    if {[catch {detailed_route \
                    -output_drc           $drc_report \
                    -drc_report_iter_step 5 \
                    -droute_end_iter      10 \
                    -verbose 1} failure]} {
        if {![string match *DRT-1231* $failure]} {
            error $failure
        }
        set handle [open $log]
        set names {}
        foreach {- pin} [regexp -all -inline {Pin (\S+)/\S+ does not have access point} [read $handle]] {
            lappend names $pin
        }
        close $handle
        if {[llength $names] == 0} {
            error "$tag: DRT-1231 without a stuck pin in the log"
        }
        set handle [open $stuck_file a]
        foreach name $names {
            puts $handle $name
        }
        close $handle
        puts "$tag: detailed route stopped on $failure, [llength $names] cells listed for a fresh session"
        exit 3
    }
    puts "$tag: detailed route in [expr {[clock seconds] - $route_start}] s"
}

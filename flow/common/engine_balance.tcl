# ------------------------------------------------------------------
# engine_balance.tcl: engine clock balance against neighbour registers
# ------------------------------------------------------------------

proc place_at {inst x y} {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

proc port_location {block name} {
    set bbox [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
    return [list [expr {([$bbox xMin] + [$bbox xMax]) / 2}] [expr {([$bbox yMin] + [$bbox yMax]) / 2}]]
}

# Engine register latency of each clock and corner, from the views
proc read_engine_latency {file} {
    set ::engine_latency {}
    set handle [open $file]
    while {[gets $handle line] >= 0} {
        if {[regexp {^(\S+)\s+(\S+)\s+(-?[0-9.]+)$} $line -> clock corner value]} {
            dict set ::engine_latency $clock $corner $value
        }
    }
    close $handle
    if {[dict size $::engine_latency] == 0} {
        error "engine_balance.tcl: no latency in $file"
    }
}

# Parasitics after each trial buffer. The tree stage estimates from
# placement; the ECO replaces this with the extracted routes.
proc balance_parasitics {} {
    estimate_parasitics -placement
}

# Clock arrival in ps at a pin, by clock and corner
proc arrival_at {pin_name clock corner} {
    sta::worst_slack_cmd max
    set pin [get_pins $pin_name]
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict exists $arrivals $clock $corner]} {
        return ""
    }
    return [sta::time_sta_ui [dict get $arrivals $clock $corner]]
}

proc iterm_name {iterm} {
    return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

# Registers next to an engine: those that drive its inputs, or that
# its outputs drive, through buffers and inverters alone. Nets with a
# top port (scan and test enables) are left out.
proc buffer_master {inst} {
    return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc register_master {inst} {
    return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
}

proc neighbour_registers {engine} {
    set found {}
    foreach iterm [$engine getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} continue
        set input [$iterm isInputSignal]
        set nets [list $net]
        for {set depth 0} {$depth < 8 && [llength $nets]} {incr depth} {
            set next {}
            foreach net $nets {
                foreach other [$net getITerms] {
                    set inst [$other getInst]
                    if {$inst eq $engine} continue
                    if {$input && ![$other isOutputSignal]} continue
                    if {!$input && ![$other isInputSignal]} continue
                    if {[register_master $inst]} {
                        dict set found [$inst getName] 1
                    } elseif {[buffer_master $inst]} {
                        foreach pin [$inst getITerms] {
                            if {($input && [$pin isInputSignal]) || (!$input && [$pin isOutputSignal])} {
                                lappend next [$pin getNet]
                            }
                        }
                    }
                }
            }
            set nets $next
        }
    }
    return [dict keys $found]
}

# Each engine's registers (its pin plus its mean register latency) and
# the mean of its neighbour registers in that clock, in ps
proc engine_side {clock iterm corner} {
    global engine_latency
    return [expr {[arrival_at [iterm_name $iterm] $clock $corner] + [dict get $engine_latency $clock $corner]}]
}

proc station_side {clock registers corner} {
    set sum 0.0
    set count 0
    foreach register $registers {
        set arrival [arrival_at $register/CLK $clock $corner]
        if {$arrival eq ""} continue
        set sum [expr {$sum + $arrival}]
        incr count
    }
    if {!$count} {
        error "engine_balance.tcl: no neighbour register on $clock"
    }
    return [expr {$sum / $count}]
}

# Stations minus engine at each corner
proc offsets {clock iterm registers} {
    set result {}
    foreach corner {slow fast} {
        dict set result $corner [expr {[station_side $clock $registers $corner] - [engine_side $clock $iterm $corner]}]
    }
    return $result
}

proc offset_sum {offsets} {
    return [expr {abs([dict get $offsets slow]) + abs([dict get $offsets fast])}]
}

proc offset_mean {offsets} {
    return [expr {([dict get $offsets slow] + [dict get $offsets fast]) / 2}]
}

# Loads of a net other than the given instance
proc other_loads {net keep} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || [$iterm getInst] eq $keep} continue
        lappend loads $iterm
    }
    return $loads
}

# Delay buffer on the loads of a net, driven from the net
proc insert_delay {block master name net loads x y} {
    set buffer [odb::dbInst_create $block $master "clkbuf_${name}"]
    set output [odb::dbNet_create $block "clknet_${name}"]
    $output setSigType CLOCK
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $output
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    place_at $buffer $x $y
    global_connect
    balance_parasitics
    return [list $buffer $output]
}

proc remove_delay {buffer output net loads} {
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $net
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
    balance_parasitics
}

# ------------------------------------------------------------------
# Balance on the extracted routes
# ------------------------------------------------------------------

# Worst offset in ps over the engines and both corners
proc worst_engine_offset {clock pins neighbours} {
    set worst 0.0
    foreach iterm $pins {
        set offset [offsets $clock $iterm [dict get $neighbours $iterm]]
        foreach corner {slow fast} {
            set worst [expr {max($worst, abs([dict get $offset $corner]))}]
        }
    }
    return $worst
}

# The north engines' branches are about 300 um longer than the south
# ones, and once routed they came out about 20 ps slower at SS and 16 ps
# at FF than the tree stage had estimated from placement (top-route-3:
# engine 3's registers 30 ps after its neighbours, against 2 ps before
# routing). While the engines lag their neighbours on average, delay
# buffers go ahead of the top's tree at the clock port, one at a time
# and only while each brings the worst engine nearer. Returns the count
# of buffers added.
proc rebalance_engines {target report} {
    set block [ord::get_db_block]
    set delay_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]

    set engines {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend engines $inst
        }
    }
    if {[llength $engines] == 0} {
        error "engine_balance.tcl: no engine in the block"
    }

    set handle [open $report w]
    puts $handle "# Engine clock balance on the extracted routes, generated by flow/common/engine_balance.tcl"
    puts $handle "# clock engine: neighbours minus engine registers at slow and fast, ps"
    set ahead   0
    set at_pins 0
    foreach clock {clk ring_clk} {
        set bterm [$block findBTerm $clock]
        set trunk [$block findInst clkbuf_engine_trunk_$clock]
        if {$bterm eq "NULL" || $trunk eq "NULL"} {
            error "engine_balance.tcl: no port or engine trunk for $clock"
        }
        set port_net [$bterm getNet]
        lassign [port_location $block $clock] port_x port_y

        set pins {}
        set neighbours {}
        foreach engine $engines {
            set iterm [$engine findITerm $clock]
            lappend pins $iterm
            dict set neighbours $iterm [neighbour_registers $engine]
        }
        foreach iterm $pins {
            set offset [offsets $clock $iterm [dict get $neighbours $iterm]]
            puts $handle [format "%-8s %-10s before  %7.1f %7.1f" $clock [[$iterm getInst] getName] \
                [dict get $offset slow] [dict get $offset fast]]
        }

        set worst [worst_engine_offset $clock $pins $neighbours]
        set count 0
        while {$worst > $target && $count < 4} {
            set lag 0.0
            foreach iterm $pins {
                set lag [expr {$lag + [offset_mean [offsets $clock $iterm [dict get $neighbours $iterm]]]}]
            }
            if {$lag >= 0} break
            set loads [other_loads $port_net $trunk]
            lassign [insert_delay $block $delay_buffer "rebalance_${clock}_$count" $port_net $loads $port_x $port_y] buffer output
            set next [worst_engine_offset $clock $pins $neighbours]
            if {$next >= $worst} {
                remove_delay $buffer $output $port_net $loads
                break
            }
            set worst $next
            incr count
        }

        puts $handle [format "%-8s %d delay buffers ahead of the top's tree" $clock $count]
        incr ahead $count

        # An engine still ahead of its neighbours by more than the target
        # gets delay buffers at its pin, one at a time while each brings
        # it nearer at both corners
        foreach iterm $pins {
            set engine [[$iterm getInst] getName]
            set count 0
            while {$count < 4} {
                set offset [offsets $clock $iterm [dict get $neighbours $iterm]]
                set own [expr {max(abs([dict get $offset slow]), abs([dict get $offset fast]))}]
                if {$own <= $target || [offset_mean $offset] <= 0} break
                lassign [$iterm getAvgXY] found pin_x pin_y
                set net [$iterm getNet]
                lassign [insert_delay $block $delay_buffer "rebalance_${engine}_${clock}_$count" $net [list $iterm] $pin_x $pin_y] buffer output
                set offset [offsets $clock $iterm [dict get $neighbours $iterm]]
                if {max(abs([dict get $offset slow]), abs([dict get $offset fast])) >= $own} {
                    remove_delay $buffer $output $net [list $iterm]
                    break
                }
                incr count
            }
            set offset [offsets $clock $iterm [dict get $neighbours $iterm]]
            puts $handle [format "%-8s %-10s after   %7.1f %7.1f  %d delay buffers at the pin" $clock $engine \
                [dict get $offset slow] [dict get $offset fast] $count]
            incr at_pins $count
        }
    }
    close $handle
    return [list $ahead $at_pins]
}

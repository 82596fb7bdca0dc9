# ------------------------------------------------------------------
# check_floorplan.tcl: placed floorplan and scan against the targets
# ------------------------------------------------------------------

# Run once per level: BFD_LEVEL is bfd_engine or bfd_top, BFD_ODB its
# placed database, BFD_CHAINS its chain list, and BFD_GLOBAL_PLACEMENT
# is 1 for a database not yet legalized. A level without a
# database is read from the synthesized netlists in BFD_NETLISTS, and
# only its settings are held to the targets. BFD_FAULT names a Tcl file
# that damages the loaded design or settings first, to show the check
# failing.

set level    $::env(BFD_LEVEL)
set failures 0

proc fail {item message} {
    global failures
    incr failures
    puts "FAIL $item: $message"
}

proc pass {item message} {
    puts "pass $item: $message"
}

proc microns {dbu} {
    return [format %.3f [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]]
}

proc dbu {microns} {
    return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Setting of a make configuration, as written in the file
proc setting {file name} {
    set handle [open $file]
    set text [read $handle]
    close $handle
    if {![regexp -line "^export\\s+$name\\s*=\\s*(.*?)\\s*\$" $text -> value]} {
        error "check_floorplan.tcl: $name is not set in $file"
    }
    return $value
}

# Top routing layer of the specification's limits
proc limit_top_layer {file} {
    set handle [open $file]
    set text [read $handle]
    close $handle
    if {![regexp -line {^top_layer\s*=\s*"(\w+)"} $text -> layer]} {
        error "check_floorplan.tcl: no top_layer in $file"
    }
    return $layer
}

proc on_step {value step} {
    return [expr {$value % $step == 0}]
}

# Side of a placed macro on which its signal pins lie
proc pin_side {inst} {
    set box [$inst getBBox]
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        lassign [$iterm getAvgXY] found x y
        if {!$found} continue
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
    }
    if {!$count} {
        return none
    }
    set x [expr {$sum_x / $count}]
    set y [expr {$sum_y / $count}]
    set distances [list \
        east  [expr {abs([$box xMax] - $x)}] west  [expr {abs($x - [$box xMin])}] \
        north [expr {abs([$box yMax] - $y)}] south [expr {abs($y - [$box yMin])}]]
    set best none
    set nearest inf
    foreach {side distance} $distances {
        if {$distance < $nearest} {
            set nearest $distance
            set best $side
        }
    }
    return $best
}

# ------------------------------------------------------------------
# Design
# ------------------------------------------------------------------

set config    flow/$level/config.mk
set top_layer [limit_top_layer signoff/$level.limits.toml]
set max_layer [setting $config MAX_ROUTING_LAYER]
set halo      [list [setting $config MACRO_ROWS_HALO_X] [setting $config MACRO_ROWS_HALO_Y]]
set domains   [setting $config BFD_SCAN_DOMAINS]
set limit     [setting $config BFD_SCAN_LIMIT]
set exclude   [setting $config BFD_SCAN_EXCLUDE]

set placed [expr {[info exists ::env(BFD_ODB)] && $::env(BFD_ODB) ne ""}]
if {!$placed && $level ne "bfd_top"} {
    error "check_floorplan.tcl: $level needs its placed database"
}
if {$placed} {
    read_db $::env(BFD_ODB)
} else {
    set platform $::env(FLOW_HOME)/platforms/asap7
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
    foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_128x64} {
        read_lef $platform/lef/$macro.lef
        read_liberty $platform/lib/NLDM/$macro.lib
    }
    foreach library [glob $platform/lib/NLDM/asap7sc7p5t_*_LVT_SS_nldm_*] {
        read_liberty $library
    }
    foreach netlist $::env(BFD_NETLISTS) {
        read_verilog $netlist
    }
    link_design $level
    read_sdc constraints/${level}_func.sdc
}
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set die   [$block getDieArea]
set core  [$block getCoreArea]

if {[info exists ::env(BFD_FAULT)] && $::env(BFD_FAULT) ne ""} {
    puts "planting fault from $::env(BFD_FAULT)"
    source $::env(BFD_FAULT)
}

set macros {}
set cells  {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    } else {
        lappend cells $inst
    }
}

# ------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------

if {$max_layer ne $top_layer} {
    fail routing "the flow routes to $max_layer, the specification's top layer is $top_layer"
} else {
    pass routing "signals up to $max_layer"
}
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
foreach bterm [$block getBTerms] {
    set signal [expr {[$bterm getSigType] ni {POWER GROUND}}]
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set layer [$box getTechLayer]
            if {$signal && [$layer getRoutingLevel] > $top_level} {
                fail routing "port [$bterm getName] on [$layer getName] above $top_layer"
            }
        }
    }
}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    foreach shape [$wire getShapes] {
        if {[[$shape getTechLayer] getRoutingLevel] > $top_level} {
            fail routing "net [$net getName] has wire above $top_layer"
            break
        }
    }
}

# ------------------------------------------------------------------
# Macro orientation, pin edges and keep-outs
# ------------------------------------------------------------------

# Only a placed level has macros to judge
if {$placed} {
    set halo_x [dbu [lindex $halo 0]]
    set halo_y [dbu [lindex $halo 1]]
    set turned 0
    foreach inst $macros {
        if {[$inst getOrient] ni {R0 MX MY R180}} {
            fail orientation "[$inst getName] stands in [$inst getOrient]"
            incr turned
        }
    }
    if {!$turned} {
        pass orientation "[llength $macros] macros in R0, MX, MY or R180"
    }

    # No row inside a macro's keep-out, and on a legal placement no
    # standard cell. A global placement still spreads cells over the
    # keep-outs, and the legalizer moves them out onto the rows.
    set legal [expr {![info exists ::env(BFD_GLOBAL_PLACEMENT)] || !$::env(BFD_GLOBAL_PLACEMENT)}]
    set shapes [$block getRows]
    if {$legal} {
        set shapes [concat $shapes $cells]
    }
    set intruders 0
    foreach shape $shapes {
        if {[string match *dbInst* $shape] && [$shape getPlacementStatus] eq "NONE"} continue
        set box [$shape getBBox]
        foreach macro $macros {
            set keep [$macro getBBox]
            if {[$box xMin] < [$keep xMax] + $halo_x && [$keep xMin] - $halo_x < [$box xMax]
                && [$box yMin] < [$keep yMax] + $halo_y && [$keep yMin] - $halo_y < [$box yMax]} {
                incr intruders
                if {$intruders <= 5} {
                    fail keep-out "[$shape getName] within the keep-out of [$macro getName]"
                }
            }
        }
    }
    if {!$intruders} {
        pass keep-out "no [expr {$legal ? "row or cell" : "row"}] within [microns $halo_x] by [microns $halo_y] um of a macro"
    }
}

# ------------------------------------------------------------------
# Level targets
# ------------------------------------------------------------------

if {!$placed} {

    # Outline from the settings: two columns of engines around the
    # spine, the engines of a column one gap apart
    lassign [setting flow/bfd_engine/config.mk DIE_AREA] - - engine_width engine_height
    lassign [setting $config DIE_AREA] - - die_width die_height
    set spine [setting $config BFD_SPINE_WIDTH]
    set gap   [setting $config BFD_COLUMN_GAP]
    if {$gap < 0 || $gap > 10.0} {
        fail channel "engines of a column stand $gap um apart, at most 10 um allowed"
    } else {
        pass channel "engines of a column stand $gap um apart"
    }
    set width_needed  [expr {2 * $engine_width + $spine}]
    set height_needed [expr {2 * $engine_height + $gap}]
    if {$width_needed > $die_width || $height_needed > $die_height} {
        fail outline [format "engines and spine need %.3f by %.3f um, the die is %s by %s um" \
            $width_needed $height_needed $die_width $die_height]
    } else {
        pass outline [format "engines and spine need %.3f by %.3f um of the %s by %s um die" \
            $width_needed $height_needed $die_width $die_height]
    }

} elseif {$level eq "bfd_engine"} {

    # Utilization: standard cells and macros over the core
    set area 0
    foreach inst [concat $cells $macros] {
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
    set core_area [expr {double([$core dx]) * [$core dy]}]
    set utilization [expr {100.0 * $area / $core_area}]
    if {$utilization < 45.0 || $utilization > 55.0} {
        fail utilization [format "%.1f%% of the core, 45 to 55%% allowed" $utilization]
    } else {
        pass utilization [format "%.1f%% of the core" $utilization]
    }

    # Aspect and grid of the outline
    set aspect [expr {double([$core dy]) / [$core dx]}]
    if {$aspect < 1.4 || $aspect > 1.6} {
        fail aspect [format "core height %.2f times its width, 1.4 to 1.6 allowed" $aspect]
    } else {
        pass aspect [format "core height %.2f times its width" $aspect]
    }
    if {![on_step [$die dx] [dbu 1.728]] || ![on_step [$die dy] [dbu 8.64]]} {
        fail grid "outline [microns [$die dx]] by [microns [$die dy]] um is off the 1.728 by 8.64 um grid"
    } else {
        pass grid "outline [microns [$die dx]] by [microns [$die dy]] um"
    }

    # Memories face the spine (east) with 8 um of channel in front
    set faults $failures
    foreach inst $macros {
        set side [pin_side $inst]
        if {$side ne "east"} {
            fail pin-edge "[$inst getName] has its pins on the $side edge"
            continue
        }
        set box [$inst getBBox]
        set front [expr {[$box xMax] + [dbu 8.0]}]
        foreach other $macros {
            set other_box [$other getBBox]
            if {$other ne $inst && [$other_box xMin] < $front && [$other_box xMax] > [$box xMax]
                && [$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]} {
                fail channel "[$other getName] is within 8 um of the pins of [$inst getName]"
            }
        }
    }
    if {$failures == $faults} {
        pass pin-edge "memory pins face the spine with 8 um channels in front"
    }

    # Ports on the east edge, on M4 and M6
    set misplaced 0
    foreach bterm [$block getBTerms] {
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                set layer [[$box getTechLayer] getName]
                if {[$bterm getSigType] in {POWER GROUND}} {
                    if {$layer ne "M6"} {
                        fail supply-pins "[$bterm getName] on $layer"
                    }
                } elseif {[$box xMax] != [$die xMax] || $layer ni {M4 M6}} {
                    incr misplaced
                    fail pin-side "[$bterm getName] on $layer at [microns [$box xMin]] [microns [$box yMin]]"
                }
            }
        }
    }
    if {!$misplaced} {
        pass pin-side "every port on the east edge on M4 or M6"
    }

} else {

    # Engines: 0 south-west and 2 north-west in R0, 1 south-east and
    # 3 north-east in MY, pin edges facing the spine
    set engines {}
    foreach inst $macros {
        if {[[$inst getMaster] getName] eq "bfd_engine" && [regexp {(\d+)$} [$inst getName] -> number]} {
            dict set engines $number $inst
        }
    }
    if {[dict size $engines] != 4} {
        fail engines "[dict size $engines] engines placed, 4 expected"
    } else {
        set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
        set centre_y [expr {([$die yMin] + [$die yMax]) / 2}]
        foreach {number side row orientation facing} {
            0 west south R0 east
            1 east south MY west
            2 west north R0 east
            3 east north MY west
        } {
            set inst [dict get $engines $number]
            set box  [$inst getBBox]
            set at_side [expr {[$box xMax] <= $centre_x ? "west" : ([$box xMin] >= $centre_x ? "east" : "middle")}]
            set at_row  [expr {[$box yMax] <= $centre_y ? "south" : ([$box yMin] >= $centre_y ? "north" : "middle")}]
            if {$at_side ne $side || $at_row ne $row} {
                fail engines "[$inst getName] stands $at_row-$at_side, $row-$side expected"
            }
            if {[$inst getOrient] ne $orientation} {
                fail orientation "[$inst getName] stands in [$inst getOrient], $orientation expected"
            }
            if {[pin_side $inst] ne $facing} {
                fail pin-edge "[$inst getName] has its pins on the [pin_side $inst] edge"
            }
            if {![on_step [$box xMin] [dbu 1.728]] || ![on_step [$box yMin] [dbu 8.64]]} {
                fail grid "[$inst getName] at [microns [$box xMin]] [microns [$box yMin]] is off the grid"
            }
        }
        foreach {south north} {0 2 1 3} {
            set gap [expr {[[[dict get $engines $north] getBBox] yMin] - [[[dict get $engines $south] getBBox] yMax]}]
            if {$gap < 0 || $gap > [dbu 10.0]} {
                fail channel "engines $south and $north stand [microns $gap] um apart, at most 10 um allowed"
            } else {
                pass channel "engines $south and $north stand [microns $gap] um apart"
            }
        }
        if {!$failures} {
            pass engines "four engines in their quarters"
        }

        # Top ports at the south end of the spine
        set spine_west [[[dict get $engines 0] getBBox] xMax]
        set spine_east [[[dict get $engines 1] getBBox] xMin]
        set misplaced 0
        foreach bterm [$block getBTerms] {
            if {[$bterm getSigType] in {POWER GROUND}} continue
            foreach pin [$bterm getBPins] {
                foreach box [$pin getBoxes] {
                    if {[$box yMin] != [$die yMin] || [$box xMin] < $spine_west || [$box xMax] > $spine_east} {
                        incr misplaced
                        fail pin-side "[$bterm getName] at [microns [$box xMin]] [microns [$box yMin]]"
                    }
                }
            }
        }
        if {!$misplaced} {
            pass pin-side "every port on the south edge of the spine"
        }
    }
}

# ------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------

# The driver of a net, looked up through the buffers that placement
# repair put on it: a flop's output pin, or an input port by name
proc scan_source {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} {
            return "[$inst getName]/[[$driver getMTerm] getName]"
        }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

# Before stitching, each clock's chains must hold the level's own
# flops that will be swapped to scan flops, and every chain, the
# engines' too, needs its pair of scan ports
if {!$placed} {
    set engine_chains [llength [concat {*}[dict values [setting flow/bfd_engine/config.mk BFD_SCAN_DOMAINS]]]]
    set engine_names {}
    foreach inst [$block getInsts] {
        if {[regexp {^(u_engine\d+)/} [$inst getName] -> engine]} {
            dict set engine_names $engine 1
        }
    }
    set engines [dict size $engine_names]
    set faults $failures
    dict for {clock indices} $domains {
        set flops 0
        foreach register [get_cells -quiet [all_registers -clock $clock -edge_triggered]] {
            set name [get_full_name $register]
            if {[string match {u_engine[0-9]/*} $name] || [string match $exclude $name]} continue
            if {[string match DFFHQNx* [get_property $register ref_name]]} {
                incr flops
            }
        }
        set capacity [expr {[llength $indices] * $limit}]
        if {$flops > $capacity} {
            fail chains "$flops flops on $clock, [llength $indices] chains of at most $limit hold $capacity"
        } else {
            pass chains "$flops flops on $clock in [llength $indices] chains of at most $limit"
        }
        foreach index $indices {
            foreach port [list scan_in\[$index\] scan_out\[$index\]] {
                if {[$block findBTerm $port] eq "NULL"} {
                    fail chains "chain $index has no port $port"
                }
            }
        }
    }
    set ports 0
    foreach bterm [$block getBTerms] {
        if {[string match {scan_in\[*\]} [$bterm getName]]} {
            incr ports
        }
    }
    set chains [expr {$engines * $engine_chains + [llength [concat {*}[dict values $domains]]]}]
    if {$engines != 4 || $ports != $chains} {
        fail chains "$ports scan inputs for $engines engines of $engine_chains chains and the top's [llength [concat {*}[dict values $domains]]]"
    } elseif {$failures == $faults} {
        pass chains "$ports scan port pairs for $engines engines of $engine_chains chains and the top's [llength [concat {*}[dict values $domains]]]"
    }
} else {

    # Chains in the list, each traced through the database from its scan
    # input port to its scan output port
    set handle  [open $::env(BFD_CHAINS)]
    set chains  {}
    set current ""
    while {[gets $handle line] >= 0} {
        if {[string match #* $line] || [string trim $line] eq ""} continue
        if {[regexp {^chain (\d+) (\S+) (\S+) (\S+) (\d+)$} $line -> index input output clock length]} {
            set current $index
            dict set chains $index [list $input $output $clock $length {}]
        } elseif {$current ne "" && [regexp {^\s+(\S+)$} $line -> flop]} {
            set entry [dict get $chains $current]
            lset entry 4 [concat [lindex $entry 4] [list $flop]]
            dict set chains $current $entry
        } else {
            close $handle
            error "check_floorplan.tcl: unread line in the chain list: $line"
        }
    }
    close $handle

    set listed {}
    dict for {clock indices} $domains {
        foreach index $indices {
            if {![dict exists $chains $index]} {
                fail chains "chain $index on $clock is missing"
                continue
            }
            lassign [dict get $chains $index] input output chain_clock length flops
            if {$chain_clock ne $clock} {
                fail chains "chain $index shifts on $chain_clock, $clock expected"
            }
            if {[llength $flops] != $length || $length > $limit || $length == 0} {
                fail chains "chain $index holds [llength $flops] flops, 1 to $limit allowed"
            }
            set previous $input
            foreach name $flops {
                set inst [$block findInst $name]
                if {$inst eq "NULL" || ![string match SDFH* [[$inst getMaster] getName]]} {
                    fail chains "chain $index lists $name, which is no scan flop"
                    break
                }
                if {[string match *first_stage* $name]} {
                    fail chains "chain $index holds the synchronizer stage $name"
                }
                if {[scan_source [[$inst findITerm SI] getNet]] ne $previous} {
                    fail chains "chain $index breaks before $name"
                    break
                }
                set previous "$name/QN"
                lappend listed $name
            }
            set port [$block findBTerm $output]
            if {$port eq "NULL" || [scan_source [$port getNet]] ne $previous} {
                fail chains "chain $index does not end on $output"
            }
        }
    }
    if {[dict size $chains] != [llength [concat {*}[dict values $domains]]]} {
        fail chains "[dict size $chains] chains listed, [llength [concat {*}[dict values $domains]]] expected"
    }
    set scan_flops 0
    foreach inst $cells {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            incr scan_flops
        }
    }
    if {$scan_flops != [llength $listed] || [llength [lsort -unique $listed]] != [llength $listed]} {
        fail chains "$scan_flops scan flops, [llength $listed] chain places"
    } else {
        pass chains "[dict size $chains] chains hold all $scan_flops scan flops, at most $limit each"
    }
}

# ------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------

if {$failures} {
    puts "check_floorplan.tcl: $level FAILED with $failures findings"
    exit 1
}
puts "check_floorplan.tcl: $level PASSED"

# ------------------------------------------------------------------
# grid_eco.tcl: top power grid ECO, M8 straps at half their pitch
# ------------------------------------------------------------------

# The top's M8 straps stand 21.6 um apart (flow/bfd_top/pdn.tcl), and
# with each engine drawing its own sign-off power at its M6 pins the
# top's share of the static drop came to 1.26% against 1.2%
# (signoff-top-6). Most of it lies in the M7 straps between M8
# crossings and in the M8 runs to the M9 straps. M8 and M9 carry only
# the supplies, so a copy of every M8 strap 10.8 um above the original,
# with the same via arrays down to the M7 straps and up to the M9
# straps that it crosses, halves the M8 pitch without touching a signal
# wire. A copy ends where the core does; a via is copied only where the
# strap that it lands on lies under it at the new place.

read_db $::env(BFD_ODB_IN)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set shift [expr {round(10.8 * $units)}]
set core  [$block getCoreArea]

foreach name {VDD VSS} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "grid_eco.tcl: no net $name"
    }

    # Shapes of the net on M7 and M9, where copied vias must land, and
    # the net's full-width M8 straps
    set landing {}
    set straps {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            set layer [[$box getTechLayer] getName]
            if {$layer in {M7 M9}} {
                lappend landing [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            } elseif {$layer eq "M8" && [$box xMax] - [$box xMin] > [$core dx] / 2} {
                lappend straps [list $swire $box]
            }
        }
    }
    if {[llength $straps] == 0} {
        error "grid_eco.tcl: net $name has no M8 strap"
    }

    set added 0
    set vias 0
    foreach pair $straps {
        lassign $pair swire strap
        set y_low  [expr {[$strap yMin] + $shift}]
        set y_high [expr {[$strap yMax] + $shift}]
        if {$y_high > [$core yMax]} continue
        set copy [odb::dbSWire_create $net ROUTED]
        odb::dbSBox_create $copy [$strap getTechLayer] [$strap xMin] $y_low [$strap xMax] $y_high STRIPE
        incr added
        foreach box [$swire getWires] {
            if {![$box isVia]} continue
            set via [$box getBlockVia]
            if {$via eq "NULL"} continue
            set via_name [$via getName]
            if {[string match via7_8* $via_name]} {
                set under M7
            } elseif {[string match via8_9* $via_name]} {
                set under M9
            } else {
                continue
            }
            if {[$box yMin] < [$strap yMin] || [$box yMax] > [$strap yMax]} continue
            set lands 0
            foreach shape $landing {
                lassign $shape layer x_low low x_high high
                if {$layer eq $under && $x_low <= [$box xMin] && $x_high >= [$box xMax]
                    && $low <= [$box yMin] + $shift && $high >= [$box yMax] + $shift} {
                    set lands 1
                    break
                }
            }
            if {!$lands} continue
            odb::dbSBox_create $copy $via \
                [expr {([$box xMin] + [$box xMax]) / 2}] \
                [expr {([$box yMin] + [$box yMax]) / 2 + $shift}] STRIPE
            incr vias
        }
    }
    if {$added == 0 || $vias == 0} {
        error "grid_eco.tcl: net $name got $added straps and $vias vias"
    }
    puts "grid_eco.tcl: $name: $added of [llength $straps] M8 straps copied 10.8 um up, $vias via arrays"
}

write_db $::env(BFD_ODB_OUT)

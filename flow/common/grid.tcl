# ------------------------------------------------------------------
# grid.tcl: row and track grid helpers for placement scripts
# ------------------------------------------------------------------

proc dbu_per_micron {} {
    return [[ord::get_db_block] getDbUnitsPerMicron]
}

proc to_dbu {microns} {
    return [expr {round($microns * [dbu_per_micron])}]
}

proc to_microns {dbu} {
    return [expr {double($dbu) / [dbu_per_micron]}]
}

# Round a coordinate in database units up, down or to the nearest
# multiple of a step, measured from an origin
proc snap {value step {mode nearest} {origin 0}} {
    set steps [expr {double($value - $origin) / $step}]
    switch $mode {
        up      { set count [expr {int(ceil($steps - 1e-9))}] }
        down    { set count [expr {int(floor($steps + 1e-9))}] }
        default { set count [expr {int(round($steps))}] }
    }
    return [expr {$origin + $count * $step}]
}

# Origin and pitch of a layer's tracks across the given direction
# (y for a horizontal layer), as made by the platform's track script
proc track_pattern {layer_name axis} {
    set block [ord::get_db_block]
    set layer [[[ord::get_db] getTech] findLayer $layer_name]
    set grid  [$block findTrackGrid $layer]
    if {$grid eq "NULL"} {
        error "grid.tcl: no tracks on $layer_name"
    }
    set tracks [expr {$axis eq "y" ? [$grid getGridY] : [$grid getGridX]}]
    if {[llength $tracks] < 2} {
        error "grid.tcl: fewer than two $axis tracks on $layer_name"
    }
    set origin [lindex $tracks 0]
    set pitch  [expr {[lindex $tracks 1] - $origin}]
    return [list $origin $pitch]
}

proc snap_to_track {value layer_name axis {mode nearest}} {
    lassign [track_pattern $layer_name $axis] origin pitch
    return [snap $value $pitch $mode $origin]
}

# Instances whose master is a block (a macro)
proc block_instances {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend found $inst
        }
    }
    return $found
}

# ------------------------------------------------------------------
# macros.tcl: engine memories in columns along the outer edge
# ------------------------------------------------------------------

source $::env(BFD_GRID_TCL)

# ------------------------------------------------------------------
# Columns, west (outer edge) to east (spine)
# ------------------------------------------------------------------

# The decision memories stand nearest the scoring logic and the channel
# memories next, while the flip log, used only at commit and rollback,
# takes the outer column. Every column is mirrored so that its M4 pins
# face the spine, and keeps a pin channel in front of it, across which
# the outer columns reach the logic on M5 and M6.
set columns {
    log      fakeram_256x64
    channel  fakeram_256x128
    decision fakeregfile_128x64
}
set channel_width 8.0
set stack_gap     2.16
set orientation   MY

# Macro x positions on a step common to the site and the M1 to M5
# pitches. In y the pins must fall on M4 tracks.
set block   [ord::get_db_block]
set core    [$block getCoreArea]
set x_step  [to_dbu 0.432]
set x       [$core xMin]

foreach {column master_name} $columns {
    set insts {}
    foreach inst [block_instances] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend insts $inst
        }
    }
    if {![llength $insts]} {
        error "macros.tcl: no instance of $master_name for the $column column"
    }
    set insts [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $insts]

    # Stack from south to north, centred on the core
    set master [[lindex $insts 0] getMaster]
    set width  [$master getWidth]
    set height [$master getHeight]
    set gap    [to_dbu $stack_gap]
    set stack  [expr {[llength $insts] * $height + ([llength $insts] - 1) * $gap}]
    if {$stack > [$core dy]} {
        error "macros.tcl: the $column column is taller than the core"
    }
    set y [expr {[$core yMin] + ([$core dy] - $stack) / 2}]

    # The first data pin of the master gives the track offset
    set pin_y 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            set pin_y [[$mterm getBBox] yCenter]
            break
        }
    }

    foreach inst $insts {
        set pin_track [snap_to_track [expr {$y + $pin_y}] M4 y up]
        set y_placed  [expr {$pin_track - $pin_y}]
        place_macro -macro_name [$inst getName] \
            -location [list [to_microns $x] [to_microns $y_placed]] \
            -orientation $orientation -exact
        $inst setPlacementStatus FIRM
        puts "macros.tcl: [$inst getName] ($column) at [to_microns $x] [to_microns $y_placed] $orientation"
        set y [expr {$y_placed + $height + $gap}]
    }

    # Next column behind this column's pin channel
    set x [snap [expr {$x + $width + [to_dbu $channel_width]}] $x_step up]
}

if {$x > [$core xMax]} {
    error "macros.tcl: the memory columns are wider than the core"
}

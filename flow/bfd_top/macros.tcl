# ------------------------------------------------------------------
# macros.tcl: four engines in mirrored pairs around the spine
# ------------------------------------------------------------------

source $::env(BFD_GRID_TCL)

# Engines 0 and 2 stand west of the spine in R0, 1 and 3 east of it
# mirrored, so that every engine's pin edge faces the spine with the
# same pin order: engine 0 south-west, 1 south-east, 2 north-west and
# 3 north-east.
set places {
    0 {west south R0}
    1 {east south MY}
    2 {west north R0}
    3 {east north MY}
}

set block  [ord::get_db_block]
set die    [$block getDieArea]
set spine  [to_dbu $::env(BFD_SPINE_WIDTH)]
set gap    [to_dbu $::env(BFD_COLUMN_GAP)]

# Positions keep the engines' rows and M4/M6 tracks on the top's grid
# (8.64 um in y) and their vertical tracks on a common step of the
# site and the M1 to M7 pitches (1.728 um in x)
set x_step [to_dbu 1.728]
set y_step [to_dbu 8.64]

set engines {}
foreach inst [block_instances] {
    if {[[$inst getMaster] getName] ne "bfd_engine"} continue
    if {![regexp {(\d+)$} [$inst getName] -> number]} {
        error "macros.tcl: engine [$inst getName] has no number"
    }
    dict set engines $number $inst
}
if {[dict size $engines] != 4} {
    error "macros.tcl: [dict size $engines] engines found, 4 expected"
}

set master  [[dict get $engines 0] getMaster]
set width   [$master getWidth]
set height  [$master getHeight]
set west_x  [snap [expr {[$die xMin] + ([$die dx] - $spine) / 2 - $width}] $x_step down]
set east_x  [snap [expr {[$die xMin] + ([$die dx] + $spine) / 2}] $x_step up]
set total   [expr {2 * $height + $gap}]
set south_y [snap [expr {[$die yMin] + ([$die dy] - $total) / 2}] $y_step nearest]
set north_y [expr {$south_y + $height + $gap}]

dict for {number place} $places {
    lassign $place side row orientation
    set inst [dict get $engines $number]
    set x [expr {$side eq "west" ? $west_x : $east_x}]
    set y [expr {$row eq "south" ? $south_y : $north_y}]
    place_macro -macro_name [$inst getName] \
        -location [list [to_microns $x] [to_microns $y]] \
        -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    puts "macros.tcl: [$inst getName] at [to_microns $x] [to_microns $y] $orientation"
}

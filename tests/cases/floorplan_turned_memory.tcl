# ------------------------------------------------------------------
# floorplan_turned_memory.tcl: deliberate test fault, memory at R90
# ------------------------------------------------------------------

# Turns the flip log memory of the engine by 90 degrees in the loaded
# database, which the floorplan check must report as an orientation
# fault
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
        $inst setPlacementStatus PLACED
        $inst setOrient R90
    }
}

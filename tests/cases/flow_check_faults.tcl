# ------------------------------------------------------------------
# flow_check_faults.tcl: deliberate test faults, macro and supply
# ------------------------------------------------------------------

# Turns the flip log memory by 90 degrees, which the flow check must
# report as an illegal macro, and cuts one flop from its supply
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
        $inst setPlacementStatus PLACED
        $inst setOrient R90
        $inst setPlacementStatus FIRM
    }
}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        [$inst findITerm VDD] disconnect
        break
    }
}

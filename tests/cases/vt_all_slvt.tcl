# ------------------------------------------------------------------
# vt_all_slvt.tcl: deliberate test fault, every cell swapped to SLVT
# ------------------------------------------------------------------

# Swaps every LVT standard cell of the loaded database to its SLVT
# twin, which the share count must report over its limit
set db [ord::get_db]
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isDoNotTouch]} continue
    set name [[$inst getMaster] getName]
    if {[regsub {_ASAP7_75t_L$} $name {_ASAP7_75t_SL} twin]} {
        set master [$db findMaster $twin]
        if {$master ne "NULL"} {
            $inst swapMaster $master
        }
    }
}

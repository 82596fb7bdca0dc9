# ------------------------------------------------------------------
# abstract.tcl: LEF and one corner's timing view of a placed block
# ------------------------------------------------------------------

set platform $::env(FLOW_HOME)/platforms/asap7
set kit_lib  $platform/lib/NLDM
set corner   $::env(BFD_CORNER)
set suffix   [dict get {slow SS fast FF typ TT} $corner]

read_db $::env(BFD_ODB)

# One corner in the session: with several, every view would get the
# slow corner's clock-to-output
foreach vt {LVT SLVT} {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz
                   OA_%s_%s_nldm_211120.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz
                   SEQ_%s_%s_nldm_220123.lib} {
        read_liberty $kit_lib/asap7sc7p5t_[format $group $vt $suffix]
    }
}
foreach lib $::env(BFD_MACRO_LIBS) {
    read_liberty $lib
}

read_sdc $::env(BFD_SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

# The model carries the block's own insertion delay, not the source's
set_clock_latency -source 0 [all_clocks]

set design [[ord::get_db_block] getName]
write_timing_model -library_name ${design}_$corner -cell_name $design \
    $::env(BFD_OUT)/${design}_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(BFD_OUT)/$design.lef
}

# ------------------------------------------------------------------
# eco_rebuild.tcl: routed ECO database rebuilt from its DEF
# ------------------------------------------------------------------

# Libraries in the order of the frozen flow, so that the masters keep
# their numbers
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_128x64} {
    read_lef $platform/lef/$macro.lef
}
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef

read_def $::env(BFD_DEF)
write_db $::env(BFD_ODB_OUT)
exit

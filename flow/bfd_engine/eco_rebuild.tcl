# ------------------------------------------------------------------
# eco_rebuild.tcl: routed ECO database rebuilt from its DEF
# ------------------------------------------------------------------

# DEF carries neither the supply connection rules, the routing layers
# nor the dont_touch marks of the spare and ECO cells, so they are set
# again after the DEF is read. The marks travel in a list beside it.

# ------------------------------------------------------------------
# Step 1: DEF and dont_touch list of the routed database
# ------------------------------------------------------------------

if {$::env(BFD_REBUILD_STEP) eq "def"} {
    read_db $::env(BFD_ODB_IN)
    write_def $::env(BFD_DEF)

    set handle [open $::env(BFD_DONT_TOUCH) w]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst isDoNotTouch]} {
            puts $handle [$inst getName]
        }
    }
    close $handle
    exit
}

# ------------------------------------------------------------------
# Step 2: new database from the DEF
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
set block [ord::get_db_block]

# Block settings
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
set_routing_layers -signal $::env(BFD_LAYERS) -clock $::env(BFD_CLOCK_LAYERS)

set handle [open $::env(BFD_DONT_TOUCH)]
set marked 0
foreach name [split [string trim [read $handle]] "\n"] {
    [$block findInst $name] setDoNotTouch 1
    incr marked
}
close $handle
puts "eco_rebuild.tcl: [llength [$block getInsts]] cells, $marked marked dont_touch"

write_db $::env(BFD_ODB_OUT)
exit

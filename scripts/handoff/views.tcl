# ------------------------------------------------------------------
# views.tcl: hand-off views of one level
# ------------------------------------------------------------------

set platform $::env(FLOW_HOME)/platforms/asap7
set kit_lib  $platform/lib/NLDM
set design   $::env(HANDOFF_DESIGN)
set step     $::env(HANDOFF_STEP)
set out      $::env(HANDOFF_OUT)
set spef     $out/$design.spef
set work     $::env(HANDOFF_WORK)

read_db $::env(HANDOFF_ODB)

# Taps, fill, decaps and end caps have no timing view
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        set signal 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                set signal 1
            }
        }
        if {!$signal || [regexp {^(CORE_SPACER|CORE_WELLTAP|ENDCAP)} [$master getType]]} {
            lappend physical [$master getName]
        }
    }
}

# ------------------------------------------------------------------
# Abstract, netlist and parasitics
# ------------------------------------------------------------------

if {$step eq "layout"} {
    write_abstract_lef -bloat_occupied_layers $out/$design.lef
    write_verilog -remove_cells $physical $out/$design.v

    # The kit's rules hold a single RC model, so this one SPEF serves
    # every corner. The database is never written after extraction.
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef
    exit
}

# ------------------------------------------------------------------
# Libraries of one corner
# ------------------------------------------------------------------

# One corner in each session. With several loaded, every model takes
# the slow corner's clock-to-output, which hides hold at the top.
set suffix [dict get {slow SS fast FF typ TT} $step]
foreach vt {LVT SLVT} {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz
                   OA_%s_%s_nldm_211120.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz
                   SEQ_%s_%s_nldm_220123.lib} {
        read_liberty $kit_lib/asap7sc7p5t_[format $group $vt $suffix]
    }
}
foreach library $::env(HANDOFF_MACRO_LIBS) {
    read_liberty $library
}
foreach block $::env(HANDOFF_BLOCK_VIEWS) {
    read_liberty ${block}_$step.lib
}

# A cell without a view would leave its arcs out of the model
set unlinked {}
foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {$name ni $physical && $name ni $unlinked
        && [llength [get_lib_cells -quiet */$name]] == 0} {
        lappend unlinked $name
    }
}
if {[llength $unlinked] > 0} {
    error "no $step view for [join $unlinked {, }]"
}

# ------------------------------------------------------------------
# Timing model
# ------------------------------------------------------------------

read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
read_spef $spef

# The model carries the level's own insertion delay, not the source's
set_clock_latency -source 0 [all_clocks]

set latency [open $work/${design}_latency_$step.txt w]
foreach clock [all_clocks] {
    set name [get_name $clock]
    puts $latency [format "%-8s %-4s %7.1f" $name $step [mean_clock_arrival $name]]
}
close $latency

write_timing_model -library_name ${design}_$step -cell_name $design $out/${design}_$step.lib

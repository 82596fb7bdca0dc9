# ------------------------------------------------------------------
# report_timing.tcl: placed timing of one level at the slow corner
# ------------------------------------------------------------------

set bfd_vt_share_only 1
source [file join [file dirname [info script]] vt_share.tcl]

set platform $::env(FLOW_HOME)/platforms/asap7
set kit_lib  $platform/lib/NLDM

# ------------------------------------------------------------------
# Design and libraries
# ------------------------------------------------------------------

read_db $::env(BFD_ODB)

foreach vt {LVT SLVT} {
    foreach group {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz
                   OA_%s_SS_nldm_211120.lib.gz SIMPLE_%s_SS_nldm_211120.lib.gz
                   SEQ_%s_SS_nldm_220123.lib} {
        read_liberty $kit_lib/asap7sc7p5t_[format $group $vt]
    }
}
foreach lib $::env(BFD_MACRO_LIBS) {
    read_liberty $lib
}
if {[info exists ::env(BFD_BLOCK_VIEWS)]} {
    read_liberty $::env(BFD_BLOCK_VIEWS)/bfd_engine_slow.lib
}

# Sign-off's func constraints with its case analysis
read_sdc constraints/$::env(BFD_LEVEL)_func.sdc
source $platform/setRC.tcl
estimate_parasitics -placement

# ------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------

set block [ord::get_db_block]
lassign [vt_share $block] slvt total share
puts [format "wns %.1f ps" [sta::worst_slack -max]]
puts [format "tns %.1f ps" [sta::total_negative_slack -max]]
puts [format "cells %d standard cells" $total]
puts [format "slvt %d cells, %.1f%%" $slvt $share]

# ------------------------------------------------------------------
# Worst paths
# ------------------------------------------------------------------

# One line per endpoint: slack, stages, start and end
set paths [find_timing_paths -path_delay max -group_path_count 30 -endpoint_path_count 1 -sort_by_slack]
puts "\nslack_ps stages startpoint -> endpoint"
foreach path_end $paths {
    set stages 0
    foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] eq "output"} {
            incr stages
        }
    }
    puts [format "%8.1f %6d %s -> %s" [get_property $path_end slack] $stages \
        [get_full_name [get_property $path_end startpoint]] \
        [get_full_name [get_property $path_end endpoint]]]
}

puts ""
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

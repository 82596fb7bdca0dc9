# ------------------------------------------------------------------
# vt_share.tcl: SLVT share of the standard cells in a database
# ------------------------------------------------------------------

# Counts every standard cell but taps and fillers. Sourced after
# setting bfd_vt_share_only, it only defines vt_share; run alone on
# BFD_ODB, or on the netlists in BFD_NETLISTS linked under BFD_TOP, it
# fails above BFD_SLVT_LIMIT.
proc vt_share {block} {
    set total 0
    set slvt  0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isFiller] || [$master getType] in {CORE_WELLTAP ENDCAP}} continue
        set name [$master getName]
        if {[string match TAPCELL* $name]} continue
        incr total
        if {[string match *_ASAP7_75t_SL $name]} {
            incr slvt
        }
    }
    if {!$total} {
        error "vt_share.tcl: no standard cell in [$block getName]"
    }
    return [list $slvt $total [expr {100.0 * $slvt / $total}]]
}

if {![info exists ::bfd_vt_share_only]} {
    if {[info exists ::env(BFD_ODB)] && $::env(BFD_ODB) ne ""} {
        read_db $::env(BFD_ODB)
    } else {
        set platform $::env(FLOW_HOME)/platforms/asap7
        read_lef $platform/lef/asap7_tech_1x_201209.lef
        foreach vt {L SL} {
            read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
        }
        foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_128x64} {
            read_lef $platform/lef/$macro.lef
        }
        foreach netlist $::env(BFD_NETLISTS) {
            read_verilog $netlist
        }
        link_design $::env(BFD_TOP)
    }
    if {[info exists ::env(BFD_FAULT)] && $::env(BFD_FAULT) ne ""} {
        puts "planting fault from $::env(BFD_FAULT)"
        source $::env(BFD_FAULT)
    }
    set limit [expr {[info exists ::env(BFD_SLVT_LIMIT)] ? $::env(BFD_SLVT_LIMIT) : 25.0}]
    lassign [vt_share [ord::get_db_block]] slvt total share
    puts [format "slvt %d of %d cells, %.1f%% (limit %.1f%%)" $slvt $total $share $limit]
    if {$share > $limit} {
        puts "FAIL slvt share over the limit"
        exit 1
    }
}

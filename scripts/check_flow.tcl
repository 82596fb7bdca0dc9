# ------------------------------------------------------------------
# check_flow.tcl: constraints, macros and supplies of a placed block
# ------------------------------------------------------------------

set platform $::env(FLOW_HOME)/platforms/asap7
set kit_lib  $platform/lib/NLDM
set failures 0

proc fail {message} {
    global failures
    incr failures
    puts "FAIL $message"
}

# ------------------------------------------------------------------
# Design and libraries
# ------------------------------------------------------------------

read_db $::env(BFD_ODB)
if {[info exists ::env(BFD_FAULT)] && $::env(BFD_FAULT) ne ""} {
    puts "planting fault from $::env(BFD_FAULT)"
    source $::env(BFD_FAULT)
}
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
set block [ord::get_db_block]

# ------------------------------------------------------------------
# Constraints that match nothing
# ------------------------------------------------------------------

# Every pattern of every object query is looked up alone, so that one
# pattern matching nothing fails even beside others that match
set value_options {-of_objects -filter -hsc}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$command ::bfd_$command
    proc ::$command {args} [string map [list COMMAND $command] {
        global value_options
        set options {}
        set patterns {}
        for {set i 0} {$i < [llength $args]} {incr i} {
            set word [lindex $args $i]
            if {$word in $value_options} {
                lappend options $word [lindex $args [incr i]]
            } elseif {[string match -* $word]} {
                lappend options $word
            } else {
                lappend patterns {*}$word
            }
        }
        if {"-quiet" ni $options} {
            foreach pattern $patterns {
                if {![llength [::bfd_COMMAND {*}$options $pattern]]} {
                    fail "constraint matches nothing: COMMAND $pattern"
                }
            }
        }
        return [::bfd_COMMAND {*}$args]
    }]
}

set sdc $::env(BFD_SDC)
if {[catch {read_sdc $sdc} message]} {
    fail "$sdc does not read: $message"
}
source $platform/setRC.tcl
estimate_parasitics -placement

# A clock gate whose test enable is held at 1 passes no edge in
# OpenSTA, which would leave every register behind a gate unclocked in
# shift mode. The check frees test_mode there, so that the gates pass
# the clock as they do in silicon.
if {[info exists ::env(BFD_FREE_TEST_MODE)] && $::env(BFD_FREE_TEST_MODE)} {
    unset_case_analysis [get_ports test_mode]
}

# ------------------------------------------------------------------
# Unconstrained endpoints
# ------------------------------------------------------------------

# check_setup names unclocked registers, unconstrained endpoints,
# missing clocks, loops and generated clock faults
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set setup_report [sta::redirect_string_end]

foreach line [split $setup_report \n] {
    set line [string trim $line]
    if {$line ne ""} {
        fail "check_setup: $line"
    }
}

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------

set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
if {![llength $macros]} {
    fail "no macro in [$block getName]"
}
set m4_tracks [[$block findTrackGrid [[[ord::get_db] getTech] findLayer M4]] getGridY]
foreach inst $macros {
    set name [$inst getName]
    set box  [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "macro $name is not fixed ([$inst getPlacementStatus])"
    }
    if {[$inst getOrient] ni {R0 MX MY R180}} {
        fail "macro $name stands in [$inst getOrient]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro $name leaves the core"
    }
    foreach other $macros {
        if {$other eq $inst} continue
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
            && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            fail "macro $name overlaps [$other getName]"
        }
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        lassign [$iterm getAvgXY] found x y
        if {$found && [lsearch -exact -integer $m4_tracks [expr {int($y)}]] < 0} {
            fail "macro $name pin [[$iterm getMTerm] getName] is off the M4 tracks"
            break
        }
    }
}

# ------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------

set unpowered 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne [[$iterm getMTerm] getSigType]} {
            incr unpowered
            if {$unpowered <= 10} {
                fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
            }
        }
    }
}
# Before detailed placement the cells are off their rows, so the grid's
# own shapes are checked here, and the cells by their supply pins above
foreach net_name {VDD VSS} {
    if {[catch {check_power_grid -net $net_name -floorplanning} message] || $message == 0} {
        fail "power grid of $net_name is not connected: $message"
    }
}

# ------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------

if {$failures} {
    puts "check_flow.tcl: $failures failures on [$block getName] with $sdc"
    exit 1
}
puts "check_flow.tcl: PASS on [$block getName] with $sdc"

# ------------------------------------------------------------------
# worst_paths.tcl: worst routed paths of one level
# ------------------------------------------------------------------

set platform $::env(FLOW_HOME)/platforms/asap7
set kit_lib  $platform/lib/NLDM
set level    $::env(BFD_LEVEL)
set check    $::env(BFD_CHECK)
set count    $::env(BFD_COUNT)
set side     [dict get {setup max hold min} $check]
set corner   [dict get {setup slow hold fast} $check]

# ------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------

# The ASAP7 libraries carry timing groups on output pins, which the
# reader warns about and ignores
suppress_msg 1212

set suffix [dict get {slow SS fast FF} $corner]
foreach vt {LVT RVT SLVT} {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz
                   OA_%s_%s_nldm_211120.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz
                   SEQ_%s_%s_nldm_220123.lib} {
        read_liberty $kit_lib/asap7sc7p5t_[format $group $vt $suffix]
    }
}
foreach library $::env(BFD_MACRO_LIBS) {
    read_liberty $library
}

# ------------------------------------------------------------------
# Netlists and parasitics
# ------------------------------------------------------------------

# The top's SPEF goes first, and each engine's joins it at the pins
read_verilog $::env(BFD_ENGINE_NETLIST)
if {$level eq "bfd_top"} {
    read_verilog $::env(BFD_TOP_NETLIST)
    link_design -no_black_boxes bfd_top
    read_spef $::env(BFD_TOP_SPEF)
    set engines {}
    foreach engine [get_cells -filter "ref_name == bfd_engine" *] {
        lappend engines [get_full_name $engine]
    }
    set engines [lsort $engines]
    if {![llength $engines]} {
        error "no engine is linked"
    }
    foreach engine $engines {
        read_spef -reduce -path $engine $::env(BFD_ENGINE_SPEF)
    }
} else {
    link_design -no_black_boxes bfd_engine
    read_spef $::env(BFD_ENGINE_SPEF)
    set engines {}
}

# ------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------

# The memories have a typical view only, so they carry twice the
# derate of the characterized cells
foreach library $::env(BFD_MACRO_LIBS) {
    set cells [get_lib_cells */[file rootname [file tail $library]]]
    set_timing_derate -early -cell_delay 0.90 $cells
    set_timing_derate -late  -cell_delay 1.10 $cells
}

set ::clock_tree_built 1
read_sdc constraints/${level}_func.sdc
foreach clock [all_clocks] {
    if {![$clock is_propagated]} {
        set_propagated_clock $clock
    }
}

# ------------------------------------------------------------------
# Path search
# ------------------------------------------------------------------

proc inside_engine {name} {
    foreach engine $::engines {
        if {[string match $engine/* $name]} {
            return 1
        }
    }
    return 0
}

# At the top, the paths that stay inside one engine are the engine's
# own and are left out. The rest end in the top's logic or at its
# ports, or start there and end in an engine.
set searches {}
if {$level eq "bfd_top"} {
    set top_ends {}
    set top_starts {}
    set engine_ends {}
    set engine_starts {}
    foreach pin [all_registers -data_pins] {
        if {[inside_engine [get_full_name $pin]]} {
            lappend engine_ends $pin
        } else {
            lappend top_ends $pin
        }
    }
    foreach pin [all_registers -clock_pins] {
        if {[inside_engine [get_full_name $pin]]} {
            lappend engine_starts $pin
        } else {
            lappend top_starts $pin
        }
    }
    lappend searches all [list -to [concat $top_ends [all_outputs]]]
    lappend searches all [list -from [concat $top_starts [all_inputs]] -to $engine_ends]
    lappend searches ports [list -from [all_inputs]]
    lappend searches ports [list -to [all_outputs]]
    lappend searches boundary [list -from $top_starts -to $engine_ends]
    lappend searches boundary [list -from $engine_starts -to $top_ends]
} else {
    set memories [get_cells -hierarchical -filter "ref_name =~ fake*" *]
    lappend searches all {}
    lappend searches read [list -from $memories]
    lappend searches write [list -to $memories]
    lappend searches undo [list -to [get_pins -hierarchical u_decoder.commit_undo_reg/D]]
    lappend searches undo [list -from [get_cells -hierarchical u_decoder.commit_select*]]
    lappend searches syndrome [list -to [get_cells -hierarchical u_decoder.syndrome_array.*]]
    lappend searches ports [list -from [all_inputs]]
    lappend searches ports [list -to [all_outputs]]
}

# ------------------------------------------------------------------
# Groups
# ------------------------------------------------------------------

proc is_memory {pin} {
    if {[$pin is_top_level_port]} {
        return 0
    }
    set cell [get_cells -of_objects $pin]
    return [string match fake* [get_property $cell ref_name]]
}

# W2 and C stages decide and land the undo
proc group_of {start end} {
    set start_name [get_full_name $start]
    set end_name   [get_full_name $end]
    set start_engine [inside_engine $start_name]
    set end_engine   [inside_engine $end_name]
    if {[$start is_top_level_port] || [$end is_top_level_port]} {
        return ports
    }
    if {$start_engine != $end_engine} {
        return boundary
    }
    if {[is_memory $start]} {
        return read
    }
    if {[is_memory $end]} {
        return write
    }
    foreach name [list $start_name $end_name] {
        if {[regexp {u_decoder[./](second|commit)_} $name]} {
            return undo
        }
    }
    foreach name [list $start_name $end_name] {
        if {[regexp {syndrome_array} $name]} {
            return syndrome
        }
    }
    return logic
}

# Each search frees the paths of the one before, so every path is
# read out at once
set found {}
set groups [dict create]
foreach {group search} $searches {
    set limit [expr {$group eq "all" ? $count * 4 : 1}]
    foreach path [find_timing_paths -path_delay $side -group_path_count $limit \
                      -endpoint_path_count 1 -sort_by_slack {*}$search] {
        set start [get_property $path startpoint]
        set end   [get_property $path endpoint]
        set entry [list [get_property $path slack] [get_full_name $start] [get_full_name $end] \
                       [group_of $start $end]]
        if {$group eq "all"} {
            lappend found $entry
        } elseif {![dict exists $groups $group] || [lindex $entry 0] < [lindex [dict get $groups $group] 0]} {
            dict set groups $group $entry
        }
    }
}
set found [lrange [lsort -real -index 0 $found] 0 [expr {$count - 1}]]
if {[llength $found] < $count} {
    error "only [llength $found] $check paths found"
}
foreach {group search} $searches {
    if {$group ne "all" && ![dict exists $groups $group]} {
        error "no $check path in group $group"
    }
}

# ------------------------------------------------------------------
# Report
# ------------------------------------------------------------------

set listed {}
set rank 0
foreach entry $found {
    incr rank
    lappend listed $rank $entry
}
dict for {group entry} $groups {
    lappend listed $group $entry
}

set handle [open $::env(BFD_TABLE) w]
puts $handle [format "# %s %s func %s, slack in ps, generated by make worst-paths" $level $check $corner]
puts $handle [format "%-8s %8s  %-9s %s -> %s" rank slack group startpoint endpoint]
foreach {label entry} $listed {
    lassign $entry slack start end group
    puts $handle [format "%-8s %8.1f  %-9s %s -> %s" $label $slack $group $start $end]
}
close $handle

# Names are found exactly, since bus brackets in a pattern would match
proc point {name} {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
        return [get_ports $name]
    }
    return $pin
}

sta::redirect_file_begin $::env(BFD_DETAIL)
foreach {label entry} $listed {
    lassign $entry slack start end
    report_checks -path_delay $side -from [point $start] -to [point $end] \
        -fields {fanout cap slew} -digits 1
}
sta::redirect_file_end

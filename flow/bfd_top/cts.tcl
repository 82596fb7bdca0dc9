# ------------------------------------------------------------------
# cts.tcl: top clock tree balanced to the engines
# ------------------------------------------------------------------

source $::env(BFD_CORNERS_TCL)
source $::env(BFD_GRID_TCL)
source $::env(BFD_BALANCE_TCL)

set reports $::env(BFD_REPORTS)

# ------------------------------------------------------------------
# Design
# ------------------------------------------------------------------

read_corners
read_db $::env(BFD_ODB_IN)
read_sdc $::env(BFD_SDC)
set_wire_models
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]

# ------------------------------------------------------------------
# Engine clock pins
# ------------------------------------------------------------------

# The tree builder would put the engines on a macro tree of its own
# and clock them well before the spine's registers. Their clock pins
# leave the clock nets here and get branches of their own below.
set engine_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
        dict lappend engine_pins [$net getName] $iterm
        $iterm disconnect
    }
}
if {[dict size $engine_pins] != 2} {
    error "cts.tcl: engine clock pins on [dict size $engine_pins] nets, clk and ring_clk expected"
}
dict for {net pins} $engine_pins {
    puts "cts.tcl: [llength $pins] engine clock pins taken off $net"
}

# ------------------------------------------------------------------
# Tree
# ------------------------------------------------------------------

set tree_start [clock seconds]
clock_tree_synthesis \
    -root_buf BUFx12_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -sink_clustering_enable \
    -repair_clock_nets
puts "cts.tcl: tree built in [expr {[clock seconds] - $tree_start}] s"

# ------------------------------------------------------------------
# Engine branches
# ------------------------------------------------------------------

# Each clock gets a trunk buffer at its port and a chain of repeaters
# from there to each engine's clock pin, at most 60 um apart. A bare
# wire of 300 um to the north engines would make the branch's delay
# mostly wire, which does not follow the corners as the top's buffered
# tree does, so no delay could balance both corners.
set strong_buffer [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set delay_buffer  [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set repeater_step [to_dbu 60]

set trunks {}
dict for {clock pins} $engine_pins {
    set port_net [[$block findBTerm $clock] getNet]
    lassign [port_location $block $clock] port_x port_y

    set trunk [odb::dbInst_create $block $strong_buffer "clkbuf_engine_trunk_$clock"]
    set trunk_net [odb::dbNet_create $block "clknet_engine_trunk_$clock"]
    $trunk_net setSigType CLOCK
    [$trunk findITerm A] connect $port_net
    [$trunk findITerm Y] connect $trunk_net
    place_at $trunk $port_x $port_y
    dict set trunks $clock $trunk

    foreach iterm $pins {
        set engine [[$iterm getInst] getName]
        lassign [$iterm getAvgXY] found pin_x pin_y

        # Up the spine first, then across to the pin
        set rise [expr {$pin_y - $port_y}]
        set run  [expr {$pin_x - $port_x}]
        set length [expr {abs($rise) + abs($run)}]
        set stages [expr {max(1, int(ceil(double($length) / $repeater_step)))}]

        set driver_net $trunk_net
        for {set stage 1} {$stage <= $stages} {incr stage} {
            set along [expr {double($length) * $stage / $stages}]
            if {$along <= abs($rise)} {
                set x $port_x
                set y [expr {$port_y + int($along) * ($rise < 0 ? -1 : 1)}]
            } else {
                set x [expr {$port_x + int($along - abs($rise)) * ($run < 0 ? -1 : 1)}]
                set y $pin_y
            }
            set buffer [odb::dbInst_create $block $strong_buffer "clkbuf_engine_${engine}_${clock}_$stage"]
            set net [odb::dbNet_create $block "clknet_engine_${engine}_${clock}_$stage"]
            $net setSigType CLOCK
            [$buffer findITerm A] connect $driver_net
            [$buffer findITerm Y] connect $net
            place_at $buffer $x $y
            set driver_net $net
        }
        $iterm connect $driver_net
    }
}

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
detailed_placement

set ::clock_tree_built 1
read_sdc $::env(BFD_SDC)
estimate_parasitics -placement

# ------------------------------------------------------------------
# Balance
# ------------------------------------------------------------------

read_engine_latency $::env(BFD_BLOCK_LATENCY)

# Each engine is matched to the registers that it talks to, not to the
# mean of the top's registers, which the deep gated leaves of dispatch
# and return pull 100 to 150 ps later. First the top's tree is delayed
# until the latest engine meets its neighbours, then each earlier engine
# gets delay buffers at its pin, one at a time while they bring it
# nearer at both corners.
set balance [open $reports/balance.rpt w]
puts $balance "# Clock balance of each engine against its neighbour registers, generated by flow/bfd_top/cts.tcl"
puts $balance "# clock engine step: neighbours minus engine registers at slow and fast, ps"
dict for {clock pins} $engine_pins {
    set port_net [[$block findBTerm $clock] getNet]
    lassign [port_location $block $clock] port_x port_y
    set trunk [dict get $trunks $clock]

    set neighbours {}
    foreach iterm $pins {
        dict set neighbours $iterm [neighbour_registers [$iterm getInst]]
    }
    foreach iterm $pins {
        set offset [offsets $clock $iterm [dict get $neighbours $iterm]]
        puts $balance [format "%-8s %-10s before  %7.1f %7.1f  (%d neighbour registers)" $clock \
            [[$iterm getInst] getName] [dict get $offset slow] [dict get $offset fast] \
            [llength [dict get $neighbours $iterm]]]
    }

    # Latest engine against the top's tree
    set count 0
    while {$count < 64} {
        set latest ""
        foreach iterm $pins {
            set offset [offsets $clock $iterm [dict get $neighbours $iterm]]
            if {$latest eq "" || [offset_mean $offset] < [offset_mean $latest_offset]} {
                set latest $iterm
                set latest_offset $offset
            }
        }
        if {[offset_mean $latest_offset] >= 0} break
        set loads [other_loads $port_net $trunk]
        lassign [insert_delay $block $delay_buffer "delay_${clock}_$count" $port_net $loads $port_x $port_y] buffer output
        if {[offset_sum [offsets $clock $latest [dict get $neighbours $latest]]] >= [offset_sum $latest_offset]} {
            remove_delay $buffer $output $port_net $loads
            break
        }
        incr count
    }
    puts $balance [format "%-8s %d delay buffers ahead of the top's tree" $clock $count]

    # Earlier engines against their neighbours
    foreach iterm $pins {
        set engine [[$iterm getInst] getName]
        set count 0
        while {$count < 32} {
            set offset [offsets $clock $iterm [dict get $neighbours $iterm]]
            if {[offset_mean $offset] <= 0} break
            lassign [$iterm getAvgXY] found pin_x pin_y
            set net [$iterm getNet]
            lassign [insert_delay $block $delay_buffer "skew_${engine}_${clock}_$count" $net [list $iterm] $pin_x $pin_y] buffer output
            if {[offset_sum [offsets $clock $iterm [dict get $neighbours $iterm]]] >= [offset_sum $offset]} {
                remove_delay $buffer $output $net [list $iterm]
                break
            }
            incr count
        }
        set offset [offsets $clock $iterm [dict get $neighbours $iterm]]
        puts $balance [format "%-8s %-10s after   %7.1f %7.1f  %d delay buffers at the pin" $clock \
            $engine [dict get $offset slow] [dict get $offset fast] $count]
    }
}
close $balance

detailed_placement
estimate_parasitics -placement
report_clocks $reports/clock.rpt
report_corner_slacks tree stdout

# ------------------------------------------------------------------
# Setup and hold repair
# ------------------------------------------------------------------

set repair_start [clock seconds]
repair_timing -setup -hold \
    -setup_margin $::env(BFD_SETUP_MARGIN) \
    -hold_margin  $::env(BFD_HOLD_MARGIN) \
    -repair_tns 100 \
    -max_buffer_percent $::env(BFD_MAX_BUFFERS) \
    -verbose
puts "cts.tcl: repair took [expr {[clock seconds] - $repair_start}] s"

detailed_placement
check_placement -verbose
estimate_parasitics -placement

# ------------------------------------------------------------------
# Results
# ------------------------------------------------------------------

write_db $::env(BFD_ODB_OUT)
report_stage "Clock tree stage" $reports/timing.rpt

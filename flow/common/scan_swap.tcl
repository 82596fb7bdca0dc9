# ------------------------------------------------------------------
# scan_swap.tcl: replace plain flops by scan flops in the database
# ------------------------------------------------------------------

# OpenROAD's scan_replace fails on ASAP7, so each DFFHQNxN becomes an
# SDFHxN of the same drive and Vt under its own name. The scan input
# loops back to the flop's own output until the chains are stitched
# after global placement, and the scan enable joins the scan_en port.

set block [ord::get_db_block]
set db    [ord::get_db]

# Synchronizers' first stages stay plain flops outside the chains, so
# that no scan path reaches a stage that samples another clock
set excluded_pattern $::env(BFD_SCAN_EXCLUDE)

set enable_term [$block findBTerm scan_en]
if {$enable_term eq "NULL"} {
    error "scan_swap.tcl: no scan_en port"
}
set enable_net [$enable_term getNet]

set swapped  0
set excluded 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive flavour]} continue
    set name [$inst getName]
    if {[string match $excluded_pattern $name]} {
        incr excluded
        continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    if {$scan_master eq "NULL"} {
        error "scan_swap.tcl: no scan flop for $master_name"
    }

    # Keep the connections, rebuild the instance under its name
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set dont_touch [$inst isDoNotTouch]
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    foreach pin {CLK D QN} {
        set net [dict get $nets $pin]
        if {$net ne "NULL"} {
            [$scan_inst findITerm $pin] connect $net
        }
    }
    if {[dict get $nets QN] eq "NULL"} {
        set own_output [odb::dbNet_create $block "${name}_scan_qn"]
        [$scan_inst findITerm QN] connect $own_output
        dict set nets QN $own_output
    }
    [$scan_inst findITerm SI] connect [dict get $nets QN]
    [$scan_inst findITerm SE] connect $enable_net
    $scan_inst setDoNotTouch $dont_touch
    incr swapped
}

if {!$swapped} {
    error "scan_swap.tcl: no flop was swapped"
}
puts "scan_swap.tcl: $swapped flops swapped to scan flops, $excluded synchronizer stages left out"

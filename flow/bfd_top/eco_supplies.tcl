# ------------------------------------------------------------------
# eco_supplies.tcl: supply pins of the ECO top's new cells
# ------------------------------------------------------------------

# The route session's fill cells come without supply connections, which
# sign-off's grid check found on top-zero-change-3. Every cell's VDD and
# VSS pins are tied again before GDS.
read_db $::env(BFD_ODB)
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set open 0
foreach inst [[ord::get_db_block] getInsts] {
    foreach pin {VDD VSS} {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL" && [$iterm getNet] eq "NULL"} {
            incr open
        }
    }
}
if {$open > 0} {
    error "eco_supplies.tcl: $open supply pins stay open"
}
puts "eco_supplies.tcl: every supply pin is connected"
write_db $::env(BFD_ODB)

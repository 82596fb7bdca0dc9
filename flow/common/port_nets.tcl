# ------------------------------------------------------------------
# port_nets.tcl: give each port's net the port's name
# ------------------------------------------------------------------

# A netlist joins a port to the net of its name. When an ECO buffer
# leaves the port's name on the inner net, the written netlist shorts
# the port to the buffer's output, so the two nets swap names here.
read_db $::env(BFD_ODB)
set block [ord::get_db_block]
set swapped 0
foreach bterm [$block getBTerms] {
    set name  [$bterm getName]
    set outer [$bterm getNet]
    if {$outer eq "NULL" || [$outer getName] eq $name} continue
    set inner [$block findNet $name]
    if {$inner eq "NULL"} continue
    set spare [$outer getName]
    $inner rename "${spare}_inner"
    $outer rename $name
    $inner rename $spare
    puts "port_nets.tcl: $name takes its net back from [$inner getName]"
    incr swapped
}
puts "port_nets.tcl: $swapped ports renamed"
write_db $::env(BFD_ODB)

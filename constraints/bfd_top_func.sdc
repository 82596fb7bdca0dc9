# ------------------------------------------------------------------
# bfd_top_func.sdc: top level constraints, func mode
# ------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------

create_clock -name clk      -period 1000 [get_ports clk]
create_clock -name ring_clk -period 8000 [get_ports ring_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------

# Func mode holds the scan path and the clock gates' test enable off,
# so that only the functional data inputs of the scan flops are timed
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# ------------------------------------------------------------------
# On-chip variation
# ------------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# An engine's timing view holds one arc for each output pin, from the
# engine's late analysis. The early analysis inside the engine reads
# about 5% less at the same corner, since it takes the cells' smallest
# input capacitances: on engine-final-13 at the slow corner, 360.1 ps
# early against 377.4 ps late from the clock input through
# u_egress.ret_data[1]_reg to ret_data[1] at 12.3 fF. The views' early
# delays are therefore derated by 0.90 in place of 0.95, which brings
# the top's hold on the engines' outputs to that of flat timing. Flat
# timing reads no view and skips this.
set engine_views [get_lib_cells -quiet */bfd_engine]
if {[llength $engine_views]} {
    set_timing_derate -early -cell_delay 0.90 $engine_views
}

# ------------------------------------------------------------------
# Ports: drivers and loads
# ------------------------------------------------------------------

set_load 10 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]

# ------------------------------------------------------------------
# Ports: ingress
# ------------------------------------------------------------------

set core_clock [at_mean_arrival clk]

set_input_delay  {*}$core_clock -max 400 [get_ports {in_valid in_data[*] in_last}]
set_input_delay  {*}$core_clock -min 0   [get_ports {in_valid in_data[*] in_last}]
set_output_delay {*}$core_clock -max 400 [get_ports in_ready]
set_output_delay {*}$core_clock -min 0   [get_ports in_ready]

# ------------------------------------------------------------------
# Ports: egress
# ------------------------------------------------------------------

# The min-sum decoder across the die takes 500 ps of the cycle
set_input_delay  {*}$core_clock -max 500 [get_ports out_ready]
set_input_delay  {*}$core_clock -min 0   [get_ports out_ready]
set_output_delay {*}$core_clock -max 500 [get_ports {out_valid out_data[*] out_last}]
set_output_delay {*}$core_clock -min 0   [get_ports {out_valid out_data[*] out_last}]

# ------------------------------------------------------------------
# Ports: register ring
# ------------------------------------------------------------------

set ring_clock [at_mean_arrival ring_clk]

set_input_delay  {*}$ring_clock -max 4000 [get_ports {ring_in[*] ring_in_valid}]
set_input_delay  {*}$ring_clock -min 0    [get_ports {ring_in[*] ring_in_valid}]
set_output_delay {*}$ring_clock -max 4000 [get_ports {ring_out[*] ring_out_valid}]
set_output_delay {*}$ring_clock -min 0    [get_ports {ring_out[*] ring_out_valid}]

# ------------------------------------------------------------------
# Ports: test
# ------------------------------------------------------------------

# Chain 16e+15 of engine e and chains 78 and 79 of the top shift on
# the ring clock, every other chain on the core clock. In func mode the
# test controller outside holds scan_in and ignores scan_out, but both
# stay timed against its registers beside the decoder: 250 ps of the
# cycle outside, in both directions, which leaves the scan paths
# between the north engines and the spine's south end 750 ps. Shift
# mode holds them to the tester's budget.
set ring_chains {15 31 47 63 78 79}
set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < 80} {incr chain} {
    if {$chain ni $ring_chains} {
        lappend core_scan_in  "scan_in\[$chain\]"
        lappend core_scan_out "scan_out\[$chain\]"
    }
}
set core_scan_inputs  [get_ports [concat $core_scan_in test_mode scan_en]]
set core_scan_outputs [get_ports $core_scan_out]
set ring_scan_inputs  [get_ports {scan_in[15] scan_in[31] scan_in[47] scan_in[63] scan_in[78] scan_in[79]}]
set ring_scan_outputs [get_ports {scan_out[15] scan_out[31] scan_out[47] scan_out[63] scan_out[78] scan_out[79]}]

set_input_delay  {*}$core_clock -max 250 $core_scan_inputs
set_input_delay  {*}$core_clock -min 0   $core_scan_inputs
set_output_delay {*}$core_clock -max 250 $core_scan_outputs
set_output_delay {*}$core_clock -min 0   $core_scan_outputs
set_input_delay  {*}$ring_clock -max 250 $ring_scan_inputs
set_input_delay  {*}$ring_clock -min 0   $ring_scan_inputs
set_output_delay {*}$ring_clock -max 250 $ring_scan_outputs
set_output_delay {*}$ring_clock -min 0   $ring_scan_outputs

# ------------------------------------------------------------------
# Asynchronous resets
# ------------------------------------------------------------------

# Both resets assert their synchronizers asynchronously and release
# them through two flops. The pin's path to the synchronizers and on
# through their asynchronous arcs is bounded by one core cycle, with
# no removal or hold check against either clock.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# ------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------

# Configuration writes and statistics snapshot requests reach the core
# domain by four-phase handshakes through two-flop synchronizers. Each
# crossing keeps a bound of one core cycle on its wire and no hold
# check.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# The acknowledges, the snapshot data and the core reset state cross
# to the ring domain under the same bound.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

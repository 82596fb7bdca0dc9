# ------------------------------------------------------------------
# bfd_top_shift.sdc: top level constraints, scan shift mode
# ------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------

# The tester shifts both domains at 100 MHz
create_clock -name clk      -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------

# Shift mode selects the scan inputs of every flop and forces every
# clock gate open through its test enable
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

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
# Ports
# ------------------------------------------------------------------

# The tester's budget is 4 ns each way. Chain 16e+15 of engine e,
# chains 78 and 79 of the top and the ring pins count from the ring
# clock, every other port from the core clock.
set ring_chains {15 31 47 63 78 79}
set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < 80} {incr chain} {
    if {$chain ni $ring_chains} {
        lappend core_scan_in  "scan_in\[$chain\]"
        lappend core_scan_out "scan_out\[$chain\]"
    }
}
set core_inputs  [get_ports [concat {in_valid in_data[*] in_last out_ready test_mode scan_en} $core_scan_in]]
set core_outputs [get_ports [concat {in_ready out_valid out_data[*] out_last} $core_scan_out]]
set ring_inputs  [get_ports {ring_in[*] ring_in_valid \
                             scan_in[15] scan_in[31] scan_in[47] scan_in[63] scan_in[78] scan_in[79]}]
set ring_outputs [get_ports {ring_out[*] ring_out_valid \
                             scan_out[15] scan_out[31] scan_out[47] scan_out[63] scan_out[78] scan_out[79]}]

set core_clock [at_mean_arrival clk]
set_input_delay  {*}$core_clock -max 4000 $core_inputs
set_input_delay  {*}$core_clock -min 0    $core_inputs
set_output_delay {*}$core_clock -max 4000 $core_outputs
set_output_delay {*}$core_clock -min 0    $core_outputs

set ring_clock [at_mean_arrival ring_clk]
set_input_delay  {*}$ring_clock -max 4000 $ring_inputs
set_input_delay  {*}$ring_clock -min 0    $ring_inputs
set_output_delay {*}$ring_clock -max 4000 $ring_outputs
set_output_delay {*}$ring_clock -min 0    $ring_outputs

# ------------------------------------------------------------------
# Asynchronous resets
# ------------------------------------------------------------------

# The tester holds both resets released while it shifts. Their paths
# keep the func mode bound of one core cycle with no removal or hold
# check.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# ------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------

# No chain crosses between the domains. The functional crossings keep
# their bound of one core cycle and no hold check, as in func mode.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

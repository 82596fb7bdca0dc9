# ------------------------------------------------------------------
# bfd_engine_shift.sdc: engine partition constraints, scan shift mode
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

# The memory macros have a typical view only, so they carry twice the
# derate of the characterized cells
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram_256x128]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram_256x64]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# ------------------------------------------------------------------
# Ports: drivers and loads
# ------------------------------------------------------------------

set_load 10 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]

# ------------------------------------------------------------------
# Ports: core clock
# ------------------------------------------------------------------

# The tester's budget is 4 ns each way. Chains 0 to 14 and every
# functional pin of the core domain count from the core clock. Inputs
# keep the func mode's 40 ps minimum, because the top times every path
# into an engine pin against the engine's views in this mode too.
set core_inputs  [get_ports {load_* ret_credit rst_n test_mode scan_en \
                             scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] \
                             scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] \
                             scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_outputs [get_ports {ret_valid ret_last ret_data[*] ret_done ret_failed ret_release \
                             scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] \
                             scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] \
                             scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]

set core_clock [at_mean_arrival clk]
set_input_delay  {*}$core_clock -max 4000 $core_inputs
set_input_delay  {*}$core_clock -min 40   $core_inputs
set_output_delay {*}$core_clock -max 4000 $core_outputs
set_output_delay {*}$core_clock -min 0    $core_outputs

# ------------------------------------------------------------------
# Ports: ring clock
# ------------------------------------------------------------------

set ring_inputs  [get_ports {ring_in[*] ring_in_valid ring_rst_n scan_in[15]}]
set ring_outputs [get_ports {ring_out[*] ring_out_valid scan_out[15]}]

set ring_clock [at_mean_arrival ring_clk]
set_input_delay  {*}$ring_clock -max 4000 $ring_inputs
set_input_delay  {*}$ring_clock -min 40   $ring_inputs
set_output_delay {*}$ring_clock -max 4000 $ring_outputs
set_output_delay {*}$ring_clock -min 0    $ring_outputs

# ------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------

# No chain crosses between the domains. The functional crossings keep
# their bound of one core cycle and no hold check, as in func mode.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# ------------------------------------------------------------------
# bfd_engine_func.sdc: engine partition constraints, func mode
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

# Both sides of the boundary register next to the pin, so each side
# owns half of the cycle. The hold agreement lets data change no
# earlier than 40 ps after the mean clock at the pin.
set core_inputs [get_ports {load_valid load_first load_last load_data[*] load_config[*] \
                            load_error ret_credit}]
set core_outputs [get_ports {ret_valid ret_last ret_data[*] ret_done ret_failed ret_release}]

set core_clock [at_mean_arrival clk]
set_input_delay  {*}$core_clock -max 500 $core_inputs
set_input_delay  {*}$core_clock -min 40  $core_inputs
set_output_delay {*}$core_clock -max 500 $core_outputs
set_output_delay {*}$core_clock -min -40 $core_outputs

# The wake and reset pins drive the root clock gate's enable with no
# register, because a register behind that gate would not see them
# while the engine sleeps. They keep the same budget as the data pins,
# and the gate stands beside the pins to meet it.
set gate_inputs [get_ports {load_wake rst_n}]
set_input_delay {*}$core_clock -max 500 $gate_inputs
set_input_delay {*}$core_clock -min 40  $gate_inputs

# ------------------------------------------------------------------
# Ports: ring clock
# ------------------------------------------------------------------

set ring_inputs  [get_ports {ring_in[*] ring_in_valid ring_rst_n}]
set ring_outputs [get_ports {ring_out[*] ring_out_valid}]

set ring_clock [at_mean_arrival ring_clk]
set_input_delay  {*}$ring_clock -max 500 $ring_inputs
set_input_delay  {*}$ring_clock -min 40  $ring_inputs
set_output_delay {*}$ring_clock -max 500 $ring_outputs
set_output_delay {*}$ring_clock -min -40 $ring_outputs

# ------------------------------------------------------------------
# Ports: test
# ------------------------------------------------------------------

# Chains 0 to 14 shift on the core clock and chain 15 on the ring
# clock. The ports keep the partition budget in func mode too.
set core_scan_inputs  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] \
                                  scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] \
                                  scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] \
                                  test_mode scan_en}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] \
                                  scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] \
                                  scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]

set_input_delay  {*}$core_clock -max 500 $core_scan_inputs
set_input_delay  {*}$core_clock -min 40  $core_scan_inputs
set_output_delay {*}$core_clock -max 500 $core_scan_outputs
set_output_delay {*}$core_clock -min -40 $core_scan_outputs

set_input_delay  {*}$ring_clock -max 500 [get_ports {scan_in[15]}]
set_input_delay  {*}$ring_clock -min 40  [get_ports {scan_in[15]}]
set_output_delay {*}$ring_clock -max 500 [get_ports {scan_out[15]}]
set_output_delay {*}$ring_clock -min -40 [get_ports {scan_out[15]}]

# ------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------

# The ring node copies the status counters and the core reset state
# from the core domain through two-flop synchronizers, the counters
# under a four-phase handshake. Each crossing keeps a bound of one core
# cycle on its wire and no hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# The handshake's acknowledge returns to the core domain under the
# same bound.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

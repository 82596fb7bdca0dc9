# ------------------------------------------------------------------
# flow_check_faults.sdc: deliberate test faults for the flow check
# ------------------------------------------------------------------

# The engine's func constraints with two faults: a delay on a port that
# does not exist, and the ring outputs left without an output delay,
# which leaves them unconstrained endpoints
source /opt/signoff/sdc.tcl

create_clock -name clk      -period 1000 [get_ports clk]
create_clock -name ring_clk -period 8000 [get_ports ring_clk]
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

set_input_delay  -clock clk 500 [get_ports {load_* ret_credit rst_n scan_in[*]}]
set_output_delay -clock clk 500 [get_ports {ret_valid ret_last ret_data[*] ret_done ret_failed ret_release scan_out[*]}]
set_input_delay  -clock ring_clk 500 [get_ports {ring_in[*] ring_in_valid ring_rst_n}]
set_input_delay  -clock clk 500 [get_ports {load_wake load_missing}]

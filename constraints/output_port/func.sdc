# Times in ps, capacitances in fF.

# CORE CLOCK
create_clock -name core_clk -period 937.5 [get_ports core_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# MODE
# Scan shift and the test bypass are off in functional mode.
set_case_analysis 0 [get_ports {scan_en test_mode}]

# PORT DRIVERS AND LOADS
# Every input, the clock included, is driven by a repeater or port buffer of the top.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 3 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# HEAD BUS AND REQUESTS
set head_inputs [get_ports {head_flit[*] head_valid[*] req_allow[*] req_urgency[*] req_run[*]}]
set_input_delay {*}$outside -max 600 $head_inputs
set_input_delay {*}$outside -min 40 $head_inputs
set_output_delay {*}$outside -max 600 [get_ports {grant[*]}]
set_output_delay {*}$outside -min 0 [get_ports {grant[*]}]

# EGRESS LINK
set_output_delay {*}$outside -max 460 [get_ports {egr_flit[*] egr_valid}]
set_output_delay {*}$outside -min 0 [get_ports {egr_flit[*] egr_valid}]
set_input_delay {*}$outside -max 555 [get_ports {egr_credit egr_pressure[*]}]
set_input_delay {*}$outside -min 40 [get_ports {egr_credit egr_pressure[*]}]

# PRESSURE AND RING EVENTS
set_output_delay {*}$outside -max 600 [get_ports {port_pressure[*] ring_event[*]}]
set_output_delay {*}$outside -min 0 [get_ports {port_pressure[*] ring_event[*]}]

# RESET
set_input_delay {*}$outside -max 450 [get_ports core_rst_n]
set_input_delay {*}$outside -min 40 [get_ports core_rst_n]

# SCAN
# The case analysis above holds scan_en and test_mode. Their delays bound
# them where layout lifts it to time the shift paths.
set scan_inputs [get_ports {scan_in[*] scan_en test_mode}]
set_input_delay {*}$outside -max 600 $scan_inputs
set_input_delay {*}$outside -min 40 $scan_inputs
set_output_delay {*}$outside -max 600 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

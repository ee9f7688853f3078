# Times in ps, capacitances in fF.

# SCAN CLOCK
create_clock -name scan_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 28 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# MODE
# Shift mode holds every scan flop on its scan input and every clock gate open.
set_case_analysis 1 [get_ports {scan_en test_mode}]

# PORT DRIVERS AND LOADS
# Every input, the clock included, is driven by a repeater or port buffer of the top.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 3 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]

# SCAN CHAIN ENDS
set_input_delay {*}$outside -max 4000 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 40 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 4000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# FUNCTIONAL PORTS
# They are held by the tester during shift, and their budgets follow the scan clock.
set data_inputs [get_ports {head_flit[*] head_valid[*] req_allow[*] req_urgency[*] req_run[*] egr_credit egr_pressure[*] core_rst_n}]
set data_outputs [get_ports {grant[*] egr_flit[*] egr_valid port_pressure[*] ring_event[*]}]
set_input_delay {*}$outside -max 4000 $data_inputs
set_input_delay {*}$outside -min 40 $data_inputs
set_output_delay {*}$outside -max 4000 $data_outputs
set_output_delay {*}$outside -min 0 $data_outputs

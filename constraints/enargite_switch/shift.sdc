# Times in ps, capacitances in fF.

# SCAN CLOCKS
# The tester drives both clock pins at the shift rate.
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 28 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The register file macro has a typical view only, so its own delays carry
# twice the derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# MODE
# Shift mode holds every scan flop on its scan input, every clock gate open
# and both reset synchronizers bypassed.
set_case_analysis 1 [get_ports {scan_en test_mode}]

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 3 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]

# SCAN CHAIN ENDS
# Bits 0 to 46 are core chains, bit 47 the ring chain.
set core_scan_in {}
set core_scan_out {}
for {set bit 0} {$bit < 47} {incr bit} {
    lappend core_scan_in "scan_in\[$bit\]"
    lappend core_scan_out "scan_out\[$bit\]"
}
set core_scan_in [get_ports $core_scan_in]
set core_scan_out [get_ports $core_scan_out]
set_input_delay {*}$core_outside -max 4000 $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max 4000 $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$ring_outside -max 4000 [get_ports {scan_in[47]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[47]}]
set_output_delay {*}$ring_outside -max 4000 [get_ports {scan_out[47]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[47]}]

# FUNCTIONAL PORTS
# The tester holds them during shift, and their budgets follow the scan clocks.
set core_inputs [get_ports {ing*_valid ing*_flit[*] egr*_credit egr*_pressure[*] core_rst_n}]
set core_outputs [get_ports {ing*_credit ing*_pressure[*] egr*_valid egr*_flit[*]}]
set_input_delay {*}$core_outside -max 4000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 4000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs
set ring_inputs [get_ports {ring_in_valid ring_in_data[*] ring_id[*] ring_rst_n}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay {*}$ring_outside -max 4000 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max 4000 $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# RESETS
# The tester holds both reset pins still while it shifts, and test_mode hands
# them straight through the synchronizers' bypass, also to the core side's
# copy of the ring reset. They are bounded by the shift period, ahead of the
# crossing bound below, and carry no hold or removal check.
set_max_delay 10000 -from [get_ports {core_rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]

# CLOCK CROSSINGS
# Shift data never crosses between the clocks, since every chain holds the
# flops of one clock. The functional crossings keep the bound of functional
# mode and have no hold check, because the two clocks have trees of their
# own.
set_max_delay 937.5 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_max_delay 937.5 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]

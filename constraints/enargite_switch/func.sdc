# Times in ps, capacitances in fF.

# CORE CLOCK
create_clock -name core_clk -period 937.5 [get_ports core_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# RING CLOCK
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
# Scan shift and the reset bypass are off in functional mode.
set_case_analysis 0 [get_ports {scan_en test_mode}]

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 3 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]

# INGRESS LINKS
set ingress_inputs [get_ports {ing*_valid ing*_flit[*]}]
set ingress_outputs [get_ports {ing*_credit ing*_pressure[*]}]
set_input_delay {*}$core_outside -max 470 $ingress_inputs
set_input_delay {*}$core_outside -min 0 $ingress_inputs
set_output_delay {*}$core_outside -max 515 $ingress_outputs
set_output_delay {*}$core_outside -min 0 $ingress_outputs

# EGRESS LINKS
set egress_outputs [get_ports {egr*_valid egr*_flit[*]}]
set egress_inputs [get_ports {egr*_credit egr*_pressure[*]}]
set_output_delay {*}$core_outside -max 420 $egress_outputs
set_output_delay {*}$core_outside -min 0 $egress_outputs
set_input_delay {*}$core_outside -max 515 $egress_inputs
set_input_delay {*}$core_outside -min 0 $egress_inputs

# REGISTER RING
set ring_inputs [get_ports {ring_in_valid ring_in_data[*] ring_id[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay {*}$ring_outside -max 4000 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max 4000 $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# SCAN CHAIN ENDS
# Bits 0 to 46 are core chains, bit 47 the ring chain. They carry nothing in
# functional mode, so the outside takes only 100 ps of the cycle, and the rest
# is left to the wire across the die to the partitions' own chain ends.
set core_scan_in {}
set core_scan_out {}
for {set bit 0} {$bit < 47} {incr bit} {
    lappend core_scan_in "scan_in\[$bit\]"
    lappend core_scan_out "scan_out\[$bit\]"
}
set core_scan_in [get_ports $core_scan_in]
set core_scan_out [get_ports $core_scan_out]
set_input_delay {*}$core_outside -max 100 $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max 100 $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$ring_outside -max 100 [get_ports {scan_in[47]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[47]}]
set_output_delay {*}$ring_outside -max 100 [get_ports {scan_out[47]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[47]}]

# RESETS
# Both reset pins assert asynchronously and release through a two-stage
# synchronizer, so their wires to the first stages are bounded to one core
# period and carry no hold check.
set_max_delay 937.5 -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]

# CLOCK CROSSINGS
# The ring and core clocks are asynchronous. Every crossing carries either a
# bit into a two-stage synchronizer or data that stays still from before its
# request is raised until after the acknowledge is seen, so each is bounded
# to one core period, well inside the synchronizer's two cycles, and has no
# hold check.
set_max_delay 937.5 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_max_delay 937.5 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]

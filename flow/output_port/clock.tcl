source flow/output_port/setup.tcl

read_corners $repair_corners
read_db $build/2_place.odb
read_sdc $::env(FUNC_SDC)
set_wires $signal_layers $clock_layers
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $::env(DONT_USE)

# CLOCK TREE
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_max_skew
set_propagated_clock [all_clocks]

# PORT BUDGETS
# The constraints are read again now that the tree stands, so that every
# port delay counts from the mean clock arrival at the registers.
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
unset_case_analysis [get_ports {scan_en test_mode}]

# REPAIR
estimate_parasitics -placement
repair_slack $setup_margin $hold_margin

# DETAILED PLACEMENT
detailed_placement
check_placement -verbose

# REPORTS
set_case_analysis 0 [get_ports {scan_en test_mode}]
estimate_parasitics -placement
report_stage cts $repair_corners

save_stage 3_cts

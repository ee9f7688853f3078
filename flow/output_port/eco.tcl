source flow/output_port/setup.tcl
source flow/lib/eco.tcl

read_corners $repair_corners
read_db $build/4_route.odb
set_wires $signal_layers $clock_layers
set_wire_rc -clock -layer $clock_wire_layer
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_dont_use $::env(DONT_USE)

# TIMING BEFORE
extract_for_timing $extraction_rules
report_corner_slack $build/reports/eco_before_slack.rpt $repair_corners

# REPAIR
# Scan paths are timed as functional ones here too, for their hold.
remove_fillers
set insts_before [instance_snapshot]
set nets_before [net_snapshot]
unset_case_analysis [get_ports {scan_en test_mode}]
global_route -start_incremental
repair_slack $eco_setup_margin $hold_margin

# LEGALIZATION
legalize_changed_cells $insts_before

# ROUTING OF TOUCHED NETS
set touched [changed_nets $nets_before $insts_before]
unroute_nets $touched
global_route -end_incremental
detailed_route -output_drc $build/reports/eco_drc.rpt -verbose 1
check_antennas -report_file $build/reports/eco_antenna.rpt

# ECO RECORD
write_eco_record $build/reports/eco.rpt $insts_before $touched

# FILL
filler_placement $fill_cells
global_connect
check_placement -verbose

save_stage 5_eco

# TIMING AFTER
set_case_analysis 0 [get_ports {scan_en test_mode}]
extract_for_timing $extraction_rules
report_stage eco $repair_corners

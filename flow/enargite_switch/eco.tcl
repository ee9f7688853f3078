source flow/enargite_switch/setup.tcl
source flow/lib/eco.tcl

read_corners $repair_corners
read_db $build/4_route.odb
set_wires $signal_layers $clock_layers
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_dont_use $::env(DONT_USE)

# TIMING BEFORE
extract_parasitics -ext_model_file $extraction_rules -for_timing
report_corner_slack $build/reports/eco_before_slack.rpt $repair_corners

# REPAIR
# The last slew, setup and hold misses are mended on extracted wires, with
# the margins of the earlier repairs, because flat timing across the
# partitions reads a few ps worse than the views do. Scan paths are timed as
# functional ones here too, for their hold.
remove_fillers
set insts_before [instance_snapshot]
set nets_before [net_snapshot]
unset_case_analysis [get_ports scan_en]
global_route -start_incremental
repair_top_slack $setup_margin $hold_margin

# LEGALIZATION
legalize_changed_cells $insts_before

# ECO RECORD
set touched [changed_nets $nets_before $insts_before]
write_eco_record $build/reports/eco.rpt $insts_before $touched

# ROUTING OF TOUCHED NETS
# The rows are filled again before the router runs, as in the routing stage.
unroute_nets $touched
global_route -end_incremental
filler_placement $fill_cells
global_connect
check_placement -verbose
detailed_route -output_drc $build/reports/eco_drc.rpt -verbose 1
check_antennas -report_file $build/reports/eco_antenna.rpt

save_stage 5_eco

# TIMING AFTER
set_case_analysis 0 [get_ports {scan_en test_mode}]
extract_parasitics -ext_model_file $extraction_rules -for_timing

# HAND-OFF
# ASAP7 has one set of extraction rules, so one SPEF serves every corner.
write_verilog $build/$design.v
write_spef $build/$design.spef
report_stage eco $repair_corners -internal_latency

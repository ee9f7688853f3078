source flow/enargite_switch/setup.tcl
source flow/lib/eco.tcl

read_corners $repair_corners
read_db $build/4_route.odb
set_wires $signal_layers $clock_layers
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_dont_use $::env(DONT_USE)

# TIMING BEFORE
# The routed wires as sign-off's extraction gives them
read_spef $::env(ROUTE_SPEF)
report_corner_slack $build/reports/eco_before_slack.rpt $repair_corners

# REPAIR
# The last slew and setup misses and every hold miss are mended on those
# wires, with the margins of the earlier repairs, because flat timing across
# the partitions reads a few ps worse than the views do. Scan paths are
# timed as functional ones here too, for their hold.
remove_fillers
set insts_before [instance_snapshot]
set nets_before [net_snapshot]
unset_case_analysis [get_ports scan_en]
global_route -start_incremental

# Nets that repair changes take estimates from their global routes, and
# every other net keeps sign-off's extraction.
estimate_parasitics -global_routing
read_spef $::env(ROUTE_SPEF)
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
# On the router's own extraction. The stage after it times the layout on
# sign-off's extraction, which also gives the SPEF of the hand-off.
set_case_analysis 0 [get_ports {scan_en test_mode}]
extract_for_timing $extraction_rules
write_verilog $build/$design.v
report_stage eco $repair_corners -internal_latency

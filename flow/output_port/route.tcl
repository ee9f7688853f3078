source flow/output_port/setup.tcl

read_corners $repair_corners
read_db $build/3_cts.odb
set_wires $signal_layers $clock_layers
set_wire_rc -clock -layer $clock_wire_layer
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_dont_use $::env(DONT_USE)

# GLOBAL ROUTE
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -congestion_report_file $build/reports/congestion.rpt -verbose

# REPAIR ON GLOBAL ROUTES
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -global_routing
global_route -start_incremental
repair_slack $setup_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/congestion_repair.rpt

set_case_analysis 0 [get_ports {scan_en test_mode}]
estimate_parasitics -global_routing
report_corner_slack $build/reports/grt_slack.rpt $repair_corners
report_stage_timing $build/reports/grt_timing.rpt 10

# DETAILED ROUTE
detailed_route -output_drc $build/reports/route_drc.rpt -verbose 1
check_antennas -report_file $build/reports/antenna.rpt

# FILL
filler_placement $fill_cells
global_connect
check_placement -verbose

save_stage 4_route

# REPORTS
# The database is saved first, since extraction drops the router's patches.
extract_for_timing $extraction_rules
report_stage route $repair_corners

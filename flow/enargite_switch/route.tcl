source flow/enargite_switch/setup.tcl
source flow/enargite_switch/clock_lead.tcl

read_corners $repair_corners
read_db $build/3_cts.odb
set_wires $signal_layers $clock_layers
set_wire_rc -signal -layers $estimate_layers
set_wire_rc -clock -layer $clock_wire_layer
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_dont_use $::env(DONT_USE)

# GLOBAL ROUTE
# The router lists the gcells that it leaves over capacity, and any such
# gcell stops the stage ahead of detailed routing.
proc check_congestion {file} {
    set count 0
    if {[file exists $file]} {
        set in [open $file]
        foreach line [split [read $in] "\n"] {
            if {[string match "violation type:*" $line]} {
                incr count
            }
        }
        close $in
    }
    if {$count > 0} {
        error "global routing leaves $count gcells over capacity, listed in $file"
    }
}

dict for {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
file delete $build/reports/congestion.rpt $build/reports/congestion_repair.rpt
global_route -congestion_report_file $build/reports/congestion.rpt -congestion_iterations $route_iterations -verbose
check_congestion $build/reports/congestion.rpt

set_case_analysis 0 [get_ports {scan_en test_mode}]
estimate_parasitics -global_routing
report_corner_slack $build/reports/grt_before_slack.rpt $repair_corners

# REGISTER FILE CLOCKS AND REPAIR ON GLOBAL ROUTES
unset_case_analysis [get_ports scan_en]
estimate_parasitics -global_routing
global_route -start_incremental
hang_register_file_clocks $sram_clock_lead $sram_source_weight $build/reports/grt_register_files.rpt
estimate_parasitics -global_routing
repair_top_setup $setup_margin
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/congestion_repair.rpt
check_congestion $build/reports/congestion_repair.rpt

set_case_analysis 0 [get_ports {scan_en test_mode}]
estimate_parasitics -global_routing
report_corner_slack $build/reports/grt_slack.rpt $repair_corners
report_stage_timing $build/reports/grt_timing.rpt 20

# FILL
filler_placement $fill_cells
global_connect
check_placement -verbose

# DETAILED ROUTE
detailed_route -output_drc $build/reports/route_drc.rpt -verbose 1
check_antennas -report_file $build/reports/antenna.rpt

save_stage 4_route

# REPORTS
# The database is saved first, since extraction drops the router's patches.
extract_for_timing $extraction_rules
report_stage route $repair_corners

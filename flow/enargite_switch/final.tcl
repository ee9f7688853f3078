source flow/enargite_switch/setup.tcl
source flow/enargite_switch/clock_lead.tcl

# Slack and register file clock lead of the final top on sign-off's
# extraction, one session a corner, as sign-off times it
set corner $::env(CORNER)
read_corners [list $corner]
read_db $build/5_eco.odb
set_wires $signal_layers $clock_layers
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
read_spef $build/$design.spef

set name [string tolower $corner]
set_case_analysis 0 [get_ports {scan_en test_mode}]
report_corner_slack $build/reports/final_slack_$name.rpt [list $corner]
report_register_file_lead $build/reports/final_register_files_$name.rpt $corner
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -digits 1 > $build/reports/final_timing_$name.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -digits 1 >> $build/reports/final_timing_$name.rpt

source flow/enargite_switch/setup.tcl

set corner $::env(CORNER)
set name [string tolower $corner]
read_corners [list $corner]
read_db $build/5_eco.odb
set_wires $signal_layers $clock_layers
set ::clock_tree_built 1
read_sdc $build/views/views.sdc

# The ECO stage wrote the one SPEF that serves every corner.
read_spef $build/$design.spef

# VIEWS
write_timing_model -corner $corner -library_name ${design}_$name $build/views/${design}_$name.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $build/views/$design.lef
}
report_clock_latency > $build/reports/views_clock_$name.rpt
report_corner_slack $build/reports/views_slack_$name.rpt [list $corner]

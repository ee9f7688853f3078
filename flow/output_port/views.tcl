source flow/output_port/setup.tcl

set corner $::env(CORNER)
read_corner $corner
read_db $build/2_place.odb
read_sdc $build/views/views.sdc
set_wires $signal_layers $clock_layers
estimate_parasitics -placement

write_timing_model -library_name ${design}_[string tolower $corner] \
    $build/views/${design}_[string tolower $corner].lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $build/views/$design.lef
}

source flow/output_port/setup.tcl
source flow/lib/views.tcl

set corner $::env(CORNER)
read_corners [list $corner]
read_db $build/5_eco.odb
set_wires $signal_layers $clock_layers
set ::clock_tree_built 1
read_sdc $build/views/views.sdc

# PARASITICS
# Sign-off's extraction, made ahead of the views. ASAP7 has one set of
# extraction rules, so one SPEF serves every corner.
read_spef $build/views/$design.spef

# VIEWS
write_views $design $corner
if {$corner eq "SS"} {
    write_verilog $build/views/$design.v
}

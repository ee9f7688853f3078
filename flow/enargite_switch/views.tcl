source flow/enargite_switch/setup.tcl
source flow/lib/views.tcl

set corner $::env(CORNER)
read_corners [list $corner]
read_db $build/5_eco.odb
set_wires $signal_layers $clock_layers
set ::clock_tree_built 1
read_sdc $build/views/views.sdc

# The ECO stage wrote the one SPEF that serves every corner.
read_spef $build/$design.spef

# VIEWS
write_views $design $corner

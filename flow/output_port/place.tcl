source flow/output_port/setup.tcl
source flow/lib/scan.tcl
source flow/lib/checks.tcl

read_corner SS
read_db $build/1_floorplan.odb
read_sdc $::env(FUNC_SDC)
set_wires $signal_layers $clock_layers
set_dont_use $::env(DONT_USE)

# The flow times scan paths as functional ones, so shift gets hold repair and
# scan_en a buffer tree. Sign-off holds both by case analysis in each mode.
unset_case_analysis [get_ports {scan_en test_mode}]

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density

# SCAN CHAINS
set chains [order_scan_chains $scan_cell $scan_chain_count]
stitch_scan_chains $chains $scan_output scan_in scan_out
write_scan_chains $chains scan_in scan_out $build/reports/scan_chains.txt

# REPAIR
estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell $port_buffer
repair_design

# DETAILED PLACEMENT
detailed_placement
improve_placement
check_placement -verbose

# TIMING
# The report is of the functional mode, so its case analysis comes back.
read_sdc $::env(FUNC_SDC)
estimate_parasitics -placement
report_stage_timing $build/reports/place_timing.rpt 20
report_cell_mix $build/reports/place_cells.rpt

# GATES
gate_stage

save_stage 2_place
write_verilog $build/2_place.v

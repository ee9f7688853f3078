set design $::env(DESIGN)
set out $::env(OUT_DIR)
file mkdir $out

# LIBRARIES
# The LVT files come first, since the first library sets the units.
set_thread_count $::env(THREADS)
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
set_dont_use $::env(DONT_USE)
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}

# SOURCES
read_rtl -top $design {*}$::env(RTL_FILES)

# SETTINGS
# Registers keep their names and are never joined or dropped as constant,
# so the sign-off comparison against the RTL can pair them one by one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_tie_cells -per_port

# CONSTRAINTS
read_sdc -read_dir $::env(SDC_DIR) $::env(SDC_FILE)

synthesize -stages $out/stages

# RESULTS
write_netlist $out/$design.v
report_cell_usage -flat > $out/cell_usage.rpt
report_design_area > $out/area.rpt
report_checks -path_count 20 > $out/timing.rpt
report_worst_slack -max > $out/slack.rpt
report_results > $out/results.rpt
write_cell_counts -netlist $out/$design.v -top $design $out/cell_counts.txt

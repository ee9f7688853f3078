# Runs in OpenROAD, the extraction that sign-off runs, so that the flow's
# last repair, the final timing and the hand-off read the capacitances that
# sign-off reads. The router's own extractor gave about 1.06 times as much
# on most nets of the same layout.
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}
read_def $::env(DEF)

# CUT RESISTANCE
# The technology LEF gives the cuts none. The platform's wire settings give
# them in kilohms.
set rc_file [open $::env(PLATFORM_DIR)/setRC.tcl]
foreach line [split [read $rc_file] "\n"] {
    if {[regexp {^set_layer_rc -via (\S+) -resistance (\S+)} $line -> layer kilohms]} {
        [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kilohms * 1000.0}]
    }
}
close $rc_file

# EXTRACTION
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(SPEF)

source flow/enargite_switch/setup.tcl

set out $::env(POWER_OUT)
set stage $::env(POWER_STAGE)

read_corner TT
read_db $::env(POWER_DB)
read_sdc $::env(FUNC_SDC)

# PARASITICS
# Placed stages take the flow's own placement estimates and the routed stage
# the estimates of its global routes. The final stage reads the SPEF that the
# flow extracted from it.
switch $stage {
    2_place - 3_cts {
        set_wires $signal_layers $clock_layers
        set_wire_rc -signal -layers $estimate_layers
        set_wire_rc -clock -layer $clock_wire_layer
        estimate_parasitics -placement
    }
    4_route {
        set_wires $signal_layers $clock_layers
        set_wire_rc -signal -layers $estimate_layers
        set_wire_rc -clock -layer $clock_wire_layer
        estimate_parasitics -global_routing
    }
    5_eco {
        read_spef $::env(POWER_SPEF)
    }
    default {
        error "stage $stage has no parasitics here"
    }
}

# ACTIVITY
read_vcd -nets -scope $::env(POWER_SCOPE) $::env(POWER_VCD)
report_activity_annotation > $out/annotation.rpt
report_activity_annotation -report_unannotated > $out/unannotated.rpt

# The dump must give the activity of at least the share of pins that the
# drop analysis accepts, because every other pin falls back to a default.
set counts [dict create]
set in [open $out/annotation.rpt]
foreach line [split [read $in] "\n"] {
    if {[llength $line] == 2 && [string is integer -strict [lindex $line 1]]} {
        dict set counts {*}$line
    }
}
close $in
set pins [tcl::mathop::+ 0 {*}[dict values $counts]]
if {$pins == 0 || ![dict exists $counts vcd]} {
    error "POWER FAIL $out/annotation.rpt counts no pin annotated from the dump"
}
set share [expr {double([dict get $counts vcd]) / $pins}]
puts [format "activity from the dump on %.2f%% of %d pins" [expr {100 * $share}] $pins]
if {$share < $::env(POWER_MIN_DUMP_SHARE)} {
    error [format "POWER FAIL the dump gives the activity of %.2f%% of the pins, below %.0f%%, see %s" \
        [expr {100 * $share}] [expr {100 * $::env(POWER_MIN_DUMP_SHARE)}] $out/unannotated.rpt]
}

# INSTANCE TABLE
set scene [sta::cmd_scene]
set table [open $out/instances.tsv.new w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach cell [get_cells *] {
    set inst [sta::sta_to_db_inst $cell]
    lassign [sta::instance_power $cell $scene] internal switching leakage total
    puts $table [format "%s\t%s\t%.10g\t%.10g\t%.10g\t%.10g" [$inst getName] [[$inst getMaster] getName] \
        $internal $switching $leakage $total]
}
close $table
file rename -force $out/instances.tsv.new $out/instances.tsv
report_power > $out/power.rpt

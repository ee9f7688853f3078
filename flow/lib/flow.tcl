# Procs for the router's own options, from the environment of every run
if {![info exists ::env(PNR_HOOKS)] || ![file readable $::env(PNR_HOOKS)]} {
    error "PNR_HOOKS names no readable file of the router's procs"
}
source $::env(PNR_HOOKS)

proc read_technology {} {
    read_lef $::env(TECH_LEF)
    foreach lef $::env(CELL_LEFS) {
        read_lef $lef
    }
}

proc read_corner {corner} {
    foreach lib $::env(LIB_$corner) {
        read_liberty $lib
    }
}

# Several corners in one session, for repairs that must hold at each
proc read_corners {corners} {
    define_corners {*}$corners
    foreach corner $corners {
        foreach lib $::env(LIB_$corner) {
            read_liberty -corner $corner $lib
        }
    }
}

# Wire parasitics and routing layers of the kit, shared by every stage
proc set_wires {signal_layers clock_layers} {
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_routing_layers -signal $signal_layers -clock $clock_layers
}

proc save_stage {name} {
    write_db $::env(DESIGN_BUILD)/$name.odb
    write_def $::env(DESIGN_BUILD)/$name.def
}

proc report_stage_timing {file path_count} {
    set out [open $file w]
    puts $out "worst setup slack"
    puts $out [format "%.1f ps" [sta::worst_slack -max]]
    puts $out "total negative setup slack"
    puts $out [format "%.1f ps" [sta::total_negative_slack -max]]
    puts $out "setup failing endpoints"
    puts $out [sta::endpoint_violation_count max]
    close $out
    report_checks -path_delay max -group_path_count $path_count -endpoint_path_count 1 \
        -fields {slew cap fanout input_pins} -digits 1 >> $file
    report_checks -path_delay min -group_path_count 5 -digits 1 >> $file
}

# Worst setup and hold slack and their totals at each corner
proc report_corner_slack {file corners} {
    set out [open $file w]
    puts $out [format "%-8s %10s %12s %10s %12s" corner setup_ps setup_tns_ps hold_ps hold_tns_ps]
    foreach corner $corners {
        puts $out [format "%-8s %10.1f %12.1f %10.1f %12.1f" $corner \
            [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
            [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
    }
    puts $out [format "failing ends: %d setup, %d hold" \
        [sta::endpoint_violation_count max] [sta::endpoint_violation_count min]]
    close $out
}

# Clock latency and skew at each corner
proc report_clock_corners {file corners} {
    close [open $file w]
    foreach corner $corners {
        set out [open $file a]
        puts $out "corner $corner"
        close $out
        report_clock_latency -corner $corner >> $file
        report_clock_skew -corner $corner >> $file
    }
}

# Slew and capacitance first, then setup and hold at every corner read
proc repair_slack {setup_margin hold_margin} {
    repair_design
    repair_timing -setup -setup_margin $setup_margin
    repair_timing -hold -hold_margin $hold_margin
}

# Slack by corner, worst paths, clock tree and cell mix at the end of a
# stage. With -internal_latency the clock report also gives the latency
# inside the blocks, from their timing views.
proc report_stage {stage corners args} {
    set reports $::env(DESIGN_BUILD)/reports
    report_corner_slack $reports/${stage}_slack.rpt $corners
    report_stage_timing $reports/${stage}_timing.rpt 20
    report_clock_corners $reports/${stage}_clock.rpt $corners
    if {"-internal_latency" in $args} {
        foreach corner $corners {
            report_clock_latency -include_internal_latency -corner $corner >> $reports/${stage}_clock.rpt
        }
    }
    report_cell_mix $reports/${stage}_cells.rpt
}

# Cell count, area and utilization, and the share of each threshold voltage
# (cell names end in _L, _R or _SL). Taps and endcaps count as physical
# cells, and fillers are left out.
proc report_cell_mix {file} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set count 0
    set physical 0
    set fillers 0
    set area 0.0
    set vts {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] eq "CORE_SPACER"} {
            incr fillers
            continue
        }
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[$master getType] ne "CORE"} {
            incr physical
            continue
        }
        incr count
        if {![regexp {_(L|R|SL)$} [$master getName] -> vt]} {
            set vt other
        }
        dict incr vts $vt
    }
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
    set out [open $file w]
    puts $out [format "cells %d" $count]
    puts $out [format "physical_cells %d" $physical]
    puts $out [format "fillers %d" $fillers]
    puts $out [format "cell_area_um2 %.1f" $area]
    puts $out [format "core_area_um2 %.1f" $core_area]
    puts $out [format "utilization_pct %.1f" [expr {100.0 * $area / $core_area}]]
    dict for {vt number} $vts {
        puts $out [format "vt_%s %d %.1f%%" $vt $number [expr {100.0 * $number / $count}]]
    }
    close $out
}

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

# Cell count, area and utilization, and the share of each threshold voltage
# (cell names end in _L, _R or _SL). Taps and endcaps count as physical cells.
proc report_cell_mix {file} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set count 0
    set physical 0
    set area 0.0
    set vts {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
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
    puts $out [format "cell_area_um2 %.1f" $area]
    puts $out [format "core_area_um2 %.1f" $core_area]
    puts $out [format "utilization_pct %.1f" [expr {100.0 * $area / $core_area}]]
    dict for {vt number} $vts {
        puts $out [format "vt_%s %d %.1f%%" $vt $number [expr {100.0 * $number / $count}]]
    }
    close $out
}

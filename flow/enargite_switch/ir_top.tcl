source flow/enargite_switch/setup.tcl
source flow/lib/drop.tcl

# Static drop of the routed top, fed at the bump pads. Cells draw the power
# of the workload dump, each register file its fixed figure and each
# partition instance the total of its own analysis.
set scale $::env(IR_SCALE)
set out $::env(IR_OUT)
file mkdir $out

read_drop_design $::env(IR_DB) $::env(FUNC_SDC) $::env(IR_SPEF)
set_supply_layer_rc

# ACTIVITY
# A power table written by an earlier run stands in for the dump, so that
# a change of the grid or of its sources is analyzed in a few seconds.
set cell_power [dict create]
if {[info exists ::env(IR_POWER_TABLE)]} {
    set in [open $::env(IR_POWER_TABLE) r]
    gets $in
    while {[gets $in line] >= 0} {
        lassign [split $line "\t"] name master kind watts
        if {$kind eq "cells"} {
            dict set cell_power $name $watts
        }
    }
    close $in
    file copy -force [file dirname $::env(IR_POWER_TABLE)]/annotation.rpt $out/annotation.rpt
} else {
    read_vcd -nets -scope $::env(IR_SCOPE) $::env(IR_VCD)
    report_activity_annotation > $out/annotation.rpt
}

# PARTITION POWER
set partition_power [dict create]
set in [open $::env(IR_PARTITION_POWER) r]
while {[gets $in line] >= 0} {
    lassign $line name watts
    dict set partition_power $name $watts
}
close $in

# POWER
# Every instance gets its power times the scale, so the drop is taken at
# the scaled load and not scaled afterwards.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scene [sta::cmd_scene]
set totals [dict create cells 0.0 register_files 0.0 partitions 0.0]
set power_file [open $out/power.tsv w]
puts $power_file "instance\tmaster\tkind\tpower_w"
foreach cell [get_cells *] {
    set inst [sta::sta_to_db_inst $cell]
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {$master eq $sram_master} {
        set kind register_files
        set power [expr {$sram_power_mw * 1e-3}]
    } elseif {$master eq $partition_master} {
        set kind partitions
        if {![dict exists $partition_power $name]} {
            error "no power figure for partition instance $name"
        }
        set power [dict get $partition_power $name]
    } elseif {[info exists ::env(IR_POWER_TABLE)]} {
        set kind cells
        if {![dict exists $cell_power $name]} {
            continue
        }
        set power [dict get $cell_power $name]
    } else {
        set kind cells
        set power [lindex [sta::instance_power $cell $scene] 3]
        if {$power <= 0.0} {
            continue
        }
    }
    dict set totals $kind [expr {[dict get $totals $kind] + $power}]
    puts $power_file [format "%s\t%s\t%s\t%.6e" $name $master $kind $power]
    set_pdnsim_inst_power -inst $name -power [expr {$power * $scale}]
}
close $power_file
report_power > $out/power.rpt

# DROP
set report [open $out/drop.rpt w]
puts $report [format "scale %.3f" $scale]
dict for {kind watts} $totals {
    puts $report [format "power %s %.6e" $kind $watts]
}
foreach {net_name volts} [list VDD $supply_volts VSS 0.0] {
    analyze_rail $net_name $volts $out -vsrc $::env(IR_SOURCES)/$net_name.vsrc
    puts $report [format "net %s volts %.3f" $net_name $volts]
}
close $report

# PLACES
# Macro origins and orientations, for the partitions' cells and the maps
set places [open $out/macros.tsv w]
puts $places "instance\tmaster\tx_um\ty_um\twidth_um\theight_um\torient"
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    set box [$inst getBBox]
    lassign [$inst getOrigin] x y
    puts $places [format "%s\t%s\t%.4f\t%.4f\t%.4f\t%.4f\t%s" [$inst getName] [$master getName] \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
        [expr {double([$box getDX]) / $dbu}] [expr {double([$box getDY]) / $dbu}] [$inst getOrient]]
}
close $places

# GRID SHAPES
# Straps and rails of both nets, for the drawing of the grid
set shapes [open $out/grid_shapes.tsv w]
puts $shapes "net\tlayer\tx0_um\ty0_um\tx1_um\ty1_um"
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                continue
            }
            puts $shapes [format "%s\t%s\t%.4f\t%.4f\t%.4f\t%.4f" $net_name [[$box getTechLayer] getName] \
                [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
                [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
        }
    }
}
set die [$block getDieArea]
puts $shapes [format "die\tnone\t%.4f\t%.4f\t%.4f\t%.4f" \
    [expr {double([$die xMin]) / $dbu}] [expr {double([$die yMin]) / $dbu}] \
    [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
close $shapes

source flow/enargite_switch/setup.tcl
source flow/lib/drop.tcl

# Static drop inside one partition instance, with its M7 supply pins held
# at the ideal rail voltage. The activity is that of the instance in the
# top's workload dump, so each of the eight copies draws its own power.
set instance $::env(IR_INSTANCE)
set scale $::env(IR_SCALE)
set out $::env(IR_OUT)
file mkdir $out

read_drop_design $::env(IR_DB) $::env(FUNC_SDC) $::env(IR_SPEF)

# ACTIVITY
read_vcd -nets -scope $::env(IR_SCOPE)/$instance $::env(IR_VCD)
report_activity_annotation > $out/annotation.rpt

# POWER
# Every cell gets its own power times the scale, so the drop is taken at
# the scaled load and not scaled afterwards.
set block [ord::get_db_block]
set scene [sta::cmd_scene]
set total 0.0
set power_file [open $out/power.tsv w]
puts $power_file "instance\tmaster\tpower_w"
foreach cell [get_cells *] {
    set inst [sta::sta_to_db_inst $cell]
    set power [lindex [sta::instance_power $cell $scene] 3]
    if {$power <= 0.0} {
        continue
    }
    set total [expr {$total + $power}]
    puts $power_file [format "%s\t%s\t%.6e" [$inst getName] [[$inst getMaster] getName] $power]
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$power * $scale}]
}
close $power_file
report_power > $out/power.rpt

# DROP
# The partition's top supply layer holds nothing but its pins, so every
# node there is a source.
set report [open $out/drop.rpt w]
puts $report [format "instance %s power_w %.6e scale %.3f" $instance $total $scale]
foreach {net_name volts} [list VDD $supply_volts VSS 0.0] {
    analyze_rail $net_name $volts $out -source_type FULL
    puts $report [format "net %s volts %.3f" $net_name $volts]
}

# PINS
# In the partition's own coordinates, for the drawing of the grid
foreach net_name {VDD VSS} {
    foreach bterm [[$block findNet $net_name] getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                puts $report [format "pin %s %s %.4f %.4f %.4f %.4f" $net_name [[$box getTechLayer] getName] \
                    {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
                        expr {double($value) / [$block getDbUnitsPerMicron]}
                    }]]
            }
        }
    }
}
close $report

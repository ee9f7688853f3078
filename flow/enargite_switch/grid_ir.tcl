source flow/enargite_switch/setup.tcl
source flow/lib/drop.tcl

# Static drop of the bare grid before placement. The register files draw
# their 1.0 mW each, the top's logic draws what the timer gives at a flat
# activity, spread over the taps of the rows that will hold it, and each
# partition draws the top's logic density over its own cell area.
read_corner TT
read_db $build/1_floorplan.odb
read_sdc $::env(FUNC_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_supply_layer_rc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

# REGIONS
# The ingress rows are the floorplan's ingress regions, and the spine runs
# from there to the partitions.
set spine_bottom 0
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
        set spine_bottom [expr {max($spine_bottom, [$box yMax])}]
    }
}
set partition_bottom [[$block getCoreArea] yMax]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $partition_master} {
        set partition_bottom [expr {min($partition_bottom, [[$inst getBBox] yMin])}]
    }
}

# LOGIC POWER
set_power_activity -global -activity $logic_activity
set power [dict create ingress 0.0 spine 0.0]
set logic_area 0.0
foreach cell [get_cells *] {
    set inst [sta::sta_to_db_inst $cell]
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} {
        continue
    }
    set logic_area [expr {$logic_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set region [expr {[regexp {^u_ingress\d+\.} [$inst getName]] ? "ingress" : "spine"}]
    set total [lindex [sta::instance_power $cell [sta::cmd_scene]] 3]
    dict set power $region [expr {[dict get $power $region] + $total}]
}

# LOADS
set taps [dict create ingress {} spine {}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $tap_cell} {
        continue
    }
    set y [lindex [$inst getLocation] 1]
    if {$y < $spine_bottom} {
        dict lappend taps ingress [$inst getName]
    } elseif {$y < $partition_bottom} {
        dict lappend taps spine [$inst getName]
    }
}
foreach region {ingress spine} {
    set share [expr {[dict get $power $region] / [llength [dict get $taps $region]]}]
    foreach name [dict get $taps $region] {
        set_pdnsim_inst_power -inst $name -power $share
    }
}

set partition [$db findMaster $partition_master]
set partition_area [expr {double([$partition getWidth]) * [$partition getHeight] / $dbu / $dbu}]
set logic_power [expr {[dict get $power ingress] + [dict get $power spine]}]
set partition_power [expr {$logic_power / $logic_area * $partition_area * $partition_utilization}]
set sram_count 0
set partition_count 0
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] $sram_master {
        set_pdnsim_inst_power -inst [$inst getName] -power [expr {$sram_power_mw * 1e-3}]
        incr sram_count
    } $partition_master {
        set_pdnsim_inst_power -inst [$inst getName] -power $partition_power
        incr partition_count
    }
}
set total_power [expr {$logic_power + $sram_count * $sram_power_mw * 1e-3 + $partition_count * $partition_power}]

# DROP
# The drop at each load's supply pin is read back from the voltage file, so
# the ingress rows can be judged apart from the rest.
set report [open $build/reports/grid_ir.rpt w]
puts $report [format "power: register files %d x %.2f mW, ingress logic %.2f mW, spine logic %.2f mW,\
partitions %d x %.2f mW, total %.1f mW (logic at %.2f toggles a cycle)" \
    $sram_count $sram_power_mw [expr {[dict get $power ingress] * 1e3}] [expr {[dict get $power spine] * 1e3}] \
    $partition_count [expr {$partition_power * 1e3}] [expr {$total_power * 1e3}] $logic_activity]
puts $report [format "ingress rows below %.2f um, spine below %.2f um" \
    [expr {double($spine_bottom) / $dbu}] [expr {double($partition_bottom) / $dbu}]]
foreach {net_name volts} [list VDD $supply_volts VSS 0.0] {
    analyze_rail $net_name $volts $build/grid -vsrc $build/grid/$net_name.vsrc
    set worst 0.0
    set worst_ingress 0.0
    set place {}
    set in [open $build/grid/$net_name.voltage.csv r]
    gets $in
    while {[gets $in line] >= 0} {
        lassign [split $line ,] instance terminal layer x y voltage
        set drop [expr {abs($voltage - $volts)}]
        if {$drop > $worst} {
            set worst $drop
            set place [list $instance $x $y]
        }
        if {$y < double($spine_bottom) / $dbu && $drop > $worst_ingress} {
            set worst_ingress $drop
        }
    }
    close $in
    puts $report [format "%s: worst drop %.2f mV (%.2f%% of %.2f V) at %s; in the ingress rows %.2f mV (%.2f%%);\
limit %.1f%%" $net_name [expr {$worst * 1e3}] [expr {100 * $worst / $supply_volts}] $supply_volts $place \
        [expr {$worst_ingress * 1e3}] [expr {100 * $worst_ingress / $supply_volts}] $top_drop_limit_pct]
}
close $report

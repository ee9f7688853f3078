# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, M5 and M6 over the cells, M7 down from M8, and M8 and
# M9 as a mesh under the bumps. Every 16 um pad spans three M9 and M8
# straps of each net at a 5.2 um pitch.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.448 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 5.2 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width $m9_strap_width -spacing 1.0 -pitch 5.2 -offset 1.0

# The grid generator's default cuts stand too close on V6 and V8, so those
# vias are spread.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# REGISTER FILES
# Their supply pins run across them on M4. Narrow M5 straps over each macro
# take them up to the core grid's M6.
define_pdn_grid -name register_files -macro -cells $sram_master -halo 0 -grid_over_boundary
add_pdn_stripe -grid register_files -layer M5 -width 0.12 -spacing 0.072 -pitch 2.0 -offset 0.5
add_pdn_connect -grid register_files -layers {M4 M5}
add_pdn_connect -grid register_files -layers {M5 M6}

# PARTITIONS
# Their supply pins are M7 straps, joined from the core grid's M8.
define_pdn_grid -name partitions -macro -cells $partition_master -halo $macro_halo
add_pdn_connect -grid partitions -layers {M7 M8}

pdngen

# BUMPS
# A 50 um array over the whole die, centred, VDD and VSS in a checkerboard.
# A pad feeds the M9 straps of its net where they cross its footprint, at
# three points along each.
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]
set columns [expr {int(floor(($die_width - $bump_size) / $bump_pitch)) + 1}]
set rows [expr {int(floor(($die_height - $bump_size) / $bump_pitch)) + 1}]
set x_first [expr {($die_width - ($columns - 1) * $bump_pitch) / 2.0}]
set y_first [expr {($die_height - ($rows - 1) * $bump_pitch) / 2.0}]

set m9 [[ord::get_db_tech] findLayer M9]
set bumps {}
set sources {VDD {} VSS {}}
for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
        set net_name [expr {($column + $row) % 2 == 0 ? "VDD" : "VSS"}]
        set x [expr {$x_first + $column * $bump_pitch}]
        set y [expr {$y_first + $row * $bump_pitch}]
        lappend bumps [list $net_name $x $y]
        set half [expr {$bump_size / 2.0}]
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [$box getTechLayer] ne $m9} {
                    continue
                }
                set left [expr {double([$box xMin]) / $dbu}]
                set right [expr {double([$box xMax]) / $dbu}]
                set centre [expr {($left + $right) / 2.0}]
                if {$centre < $x - $half || $centre > $x + $half} {
                    continue
                }
                foreach offset [list [expr {-$half / 1.6}] 0.0 [expr {$half / 1.6}]] {
                    dict lappend sources $net_name [list $centre [expr {$y + $offset}]]
                }
            }
        }
    }
}
foreach net_name {VDD VSS} {
    if {[llength [dict get $sources $net_name]] == 0} {
        error "no M9 strap of $net_name lies under its pads"
    }
}

# The bump list, the feed points for the flow's own drop analysis and the
# power sources of the sign-off configuration are written from the same
# points.
file mkdir $build/grid
set out [open $build/grid/bumps.txt w]
puts $out "net x_um y_um"
foreach bump $bumps {
    puts $out [format "%s %.3f %.3f" {*}$bump]
}
close $out

foreach {net_name volts} [list VDD $supply_volts VSS 0.0] {
    set out [open $build/grid/$net_name.vsrc w]
    foreach point [dict get $sources $net_name] {
        puts $out [format "%.3f,%.3f,%.1f,%.2f" {*}$point $m9_strap_width $volts]
    }
    close $out
}

set out [open $build/grid/power_sources.toml w]
puts $out "# Written by flow/enargite_switch/pdn.tcl: the points where each bump pad"
puts $out "# meets the M9 straps of its net, [llength $bumps] bumps at a $bump_pitch um pitch."
puts $out "\[power\]"
foreach net_name {VDD VSS} {
    puts $out "sources.$net_name = \["
    foreach point [dict get $sources $net_name] {
        puts $out [format "  \[\"M9\", %.3f, %.3f\]," {*}$point]
    }
    puts $out "\]"
}
close $out
puts $report [format "bumps %d x %d at %.0f um, first at %.3f %.3f um; feed points VDD %d, VSS %d" \
    $columns $rows $bump_pitch $x_first $y_first \
    [llength [dict get $sources VDD]] [llength [dict get $sources VSS]]]

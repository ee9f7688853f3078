source flow/enargite_switch/setup.tcl
source flow/lib/scan.tcl

read_corners $repair_corners
read_db $build/2_place.odb
read_sdc $::env(FUNC_SDC)
set_wires $signal_layers $clock_layers
set_wire_rc -signal -layers $estimate_layers
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $::env(DONT_USE)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# REGISTER FILE CLOCKS
# Left on the clock, the register files would get a macro tree of their own
# that reaches them long before the flops that write them.
set sram_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master} {
        foreach name $sram_clock_pins {
            set iterm [$inst findITerm $name]
            lappend sram_pins $iterm
            $iterm disconnect
        }
    }
}

# TRUNK
# Every load of the clock pin moves to the tap of its column: the partition
# of the same number, and the spine and ingress cells by their place.
proc centre_x {iterm} {
    set box [$iterm getBBox]
    return [expr {([$box xMin] + [$box xMax]) / 2.0 / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc clock_buffer {name x input_net} {
    global db block dbu trunk_buffer trunk_y
    set inst [odb::dbInst_create $block [$db findMaster $trunk_buffer] $name]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($trunk_y * $dbu)}]
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$inst findITerm A] connect $input_net
    [$inst findITerm Y] connect $net
    return $net
}

# Buffers along the centre line from x_from to x_to, at most trunk_step
# apart, the last one, named name, at x_to. Returns the net it drives.
proc trunk_run {name net x_from x_to} {
    global trunk_step
    set count [expr {max(1, int(ceil(abs($x_to - $x_from) / $trunk_step - 1e-6)))}]
    for {set step 1} {$step <= $count} {incr step} {
        set x [expr {$x_from + ($x_to - $x_from) * $step / $count}]
        set net [clock_buffer [expr {$step == $count ? $name : "${name}_$step"}] $x $net]
    }
    return $net
}

# The columns first to last are split in halves, each driven from a buffer
# midway between its outer taps, down to one tap a column.
proc trunk_split {net x first last} {
    global tap_x tap_nets
    if {$first == $last} {
        dict set tap_nets $first $net
        return
    }
    set middle [expr {($first + $last + 1) / 2}]
    foreach {low high} [list $first [expr {$middle - 1}] $middle $last] {
        set centre [expr {([dict get $tap_x $low] + [dict get $tap_x $high]) / 2.0}]
        set name [expr {$low == $high ? "clock_tap_$low" : "clock_branch_${low}_$high"}]
        trunk_split [trunk_run $name $net $x $centre] $centre $low $high
    }
}

set clock_net [$block findNet core_clk]
set port_box [[$block findBTerm core_clk] getBBox]
set trunk_y [expr {([$port_box yMin] + [$port_box yMax]) / 2.0 / $dbu}]
set tap_x [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^u_port(\d+)$} [$inst getName] -> port]} {
        dict set tap_x $port [centre_x [$inst findITerm core_clk]]
    }
}
set column_pitch [expr {[dict get $tap_x 1] - [dict get $tap_x 0]}]
set column_west [expr {[dict get $tap_x 0] - $column_pitch / 2.0}]

proc column_of {x} {
    global column_west column_pitch partition_count
    return [expr {max(0, min($partition_count - 1, int(floor(($x - $column_west) / $column_pitch))))}]
}

set loads [$clock_net getITerms]
foreach iterm $loads {
    $iterm disconnect
}
set root_x [expr {$core_margin + 1.0}]
set root_net [clock_buffer clock_root $root_x $clock_net]
set middle_x [expr {([dict get $tap_x 0] + [dict get $tap_x [expr {$partition_count - 1}]]) / 2.0}]
set centre_net [trunk_run clock_centre $root_net $root_x $middle_x]
set tap_nets [dict create]
trunk_split $centre_net $middle_x 0 [expr {$partition_count - 1}]

foreach iterm $loads {
    if {![regexp {^u_port(\d+)$} [[$iterm getInst] getName] -> column]} {
        set column [column_of [centre_x $iterm]]
    }
    $iterm connect [dict get $tap_nets $column]
}
global_connect
detailed_placement

# The tree builder keeps the trunk and grows the column trees below the taps.
set_dont_touch [get_nets core_clk]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match clock_* $name]} {
        set_dont_touch [get_cells $name]
        if {![string match clock_tap_* $name]} {
            set_dont_touch [get_nets ${name}_net]
        }
    }
}

# CLOCK TREE
# Partitions are balanced by the clock tree delay that their views give.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -max_skew $clock_max_skew -max_slew $clock_max_slew

# REGISTER FILE CLOCKS
# Each register file gets a buffer beside its clock pins (25 fF each), fed
# from the free-running net of its column that arrives sram_clock_lead
# before the column's registers. The early clock covers most of the 50 ps
# hold of the register file's inputs, which would otherwise take several
# hold buffers on each of its 78 inputs. Write setup pays for it, and its
# paths are short. The 218 ps read delay keeps the read side clear of hold.
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc late_arrival {pin} {
    return [get_property [get_pins $pin] arrival_max_rise]
}

set tree_nets {}
set flop_arrivals {}
set nets [dict values $tap_nets]
while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
        set driver [lindex [lmap iterm [$net getITerms] { if {![$iterm isOutputSignal]} continue; set iterm }] 0]
        set driver_pin "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
        lassign [[$driver getInst] getLocation] x y
        lappend tree_nets [list $net [late_arrival $driver_pin] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[$iterm isInputSignal] && [regexp {^BUF} $master]} {
                lappend next [[$inst findITerm Y] getNet]
            } elseif {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^(S?DFF|SDFH)} $master]} {
                dict lappend flop_arrivals [column_of [centre_x $iterm]] [late_arrival "[$inst getName]/CLK"]
            }
        }
    }
    set nets $next
}

set report [open $build/reports/cts_register_files.rpt w]
puts $report [format "%-28s %6s %9s %9s %s" register_file column target_ps source_ps source_net]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} {
        continue
    }
    set pins [lmap name $sram_clock_pins { $inst findITerm $name }]
    set pin_x [centre_x [lindex $pins 0]]
    set box [[lindex $pins 0] getBBox]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set column [column_of $pin_x]
    set arrivals [dict get $flop_arrivals $column]
    set target [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - $sram_clock_lead - $sram_buffer_delay}]
    set best {}
    set cost inf
    foreach candidate $tree_nets {
        lassign $candidate net arrival x y
        if {[column_of $x] != $column} {
            continue
        }
        set here [expr {abs($arrival - $target) + $sram_source_weight * (abs($x - $pin_x) + abs($y - $pin_y))}]
        if {$here < $cost} {
            set cost $here
            set best $candidate
        }
    }
    lassign $best net arrival
    set buffer [odb::dbInst_create $block [$db findMaster $sram_clock_buffer] "[$inst getName]_clock"]
    $buffer setLocation [expr {round(($pin_x - 2.0) * $dbu)}] [expr {round($pin_y * $dbu)}]
    $buffer setPlacementStatus PLACED
    set clock_pin_net [odb::dbNet_create $block "[$inst getName]_clock_net"]
    $clock_pin_net setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $clock_pin_net
    foreach iterm $pins {
        $iterm connect $clock_pin_net
    }
    puts $report [format "%-28s %6d %9.1f %9.1f %s" [$inst getName] $column $target $arrival [$net getName]]
}
close $report
global_connect
detailed_placement

# SCAN CHAINS BY CLOCK LEAF
# Neighbours on different leaves see the skew between them, which took
# hold buffers on most shift paths. Each chain keeps its flops, head and
# tail, and its inside is taken leaf by leaf.
proc same_leaf_pairs {chains} {
    set pairs 0
    foreach chain $chains {
        foreach before [lrange $chain 0 end-1] after [lrange $chain 1 end] {
            if {[[$before findITerm CLK] getNet] eq [[$after findITerm CLK] getNet]} {
                incr pairs
            }
        }
    }
    return $pairs
}

set chains {}
foreach {first_bit count} [concat $core_chains $ring_chains] {
    for {set bit $first_bit} {$bit < $first_bit + $count} {incr bit} {
        lappend chains [trace_scan_chain "scan_in\[$bit\]" $scan_cell $scan_output]
    }
}
set pairs_before [same_leaf_pairs $chains]
set chains [lmap chain $chains { order_by_clock_leaf $chain $synchronizer_stage }]
foreach chain $chains {
    restitch_chain $chain $scan_output
}
set idle [remove_idle_buffers]
set report [open $build/reports/cts_scan_leaves.rpt w]
puts $report "chains [llength $chains]"
puts $report "flops [llength [concat {*}$chains]]"
puts $report "pairs on one leaf before $pairs_before"
puts $report "pairs on one leaf after [same_leaf_pairs $chains]"
puts $report "idle buffers removed $idle"
close $report
global_connect

# PORT BUDGETS
# Read again now that the tree stands, so that every port delay counts from
# the mean clock arrival at the registers.
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
unset_case_analysis [get_ports scan_en]

# REPAIR
estimate_parasitics -placement
repair_top_setup $setup_margin

# DETAILED PLACEMENT
detailed_placement
check_placement -verbose

# REPORTS
set_case_analysis 0 [get_ports {scan_en test_mode}]
estimate_parasitics -placement
report_stage cts $repair_corners -internal_latency

save_stage 3_cts

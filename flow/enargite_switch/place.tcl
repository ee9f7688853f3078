source flow/enargite_switch/setup.tcl
source flow/lib/scan.tcl

read_corner SS
read_db $build/1_floorplan.odb
read_sdc $::env(FUNC_SDC)
set_wires $signal_layers $clock_layers
set_dont_use $::env(DONT_USE)

# The spine's long wires run on M4 to M6 and the clock trunk on M5, so the
# estimates take those layers instead of the platform's mean.
set_wire_rc -signal -layers $estimate_layers
set_wire_rc -clock -layer M5

# The flow times scan paths as functional ones, so shift gets hold repair and
# scan_en a buffer tree. Sign-off holds both by case analysis in each mode.
# test_mode stays at 0, because it only opens the reset bypass, whose paths
# shift mode bounds by its own 10 ns period and the functional bound of the
# reset pins would otherwise claim.
unset_case_analysis [get_ports scan_en]

# GLOBAL PLACEMENT
# The spine's bus nets get their repeaters on lanes after placement. The
# timing-driven placer must not buffer them first, because a tree of its
# inverters would split one bus bit into several lanes.
set block [ord::get_db_block]
set spine_nets {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $partition_master} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[regexp $spine_bus_pins [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
            lappend spine_nets [[$iterm getNet] getName]
        }
    }
}
# The side gates' enables are held too, so that each stays one net from its
# register until the register stands among its gates.
foreach inst [$block getInsts] {
    if {[regexp $spine_gate [$inst getName]]} {
        lappend spine_nets [[[$inst findITerm B] getNet] getName]
    }
}
set spine_nets [lsort -unique $spine_nets]
set_dont_touch [get_nets $spine_nets]
global_placement -timing_driven -density $place_density
unset_dont_touch [get_nets $spine_nets]

# The ingress regions have done their work once the cells stand. Left in
# place, they would draw every buffer that repair puts on an ingress net
# back into its region, however far it belongs.
set dbu [$block getDbUnitsPerMicron]
set spine_low 0
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
        set spine_low [expr {max($spine_low, double([$box yMax]) / $dbu)}]
    }
}
foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}

# CORE RESET SYNCHRONIZER
# The synchronized core reset reaches every register and partition on the
# die within one cycle. Its synchronizer, and the cells that lead from it to
# the first wide net, move to the middle of the spine, so that no load lies
# more than half the die away.
set row_bottom inf
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $partition_master} {
        set row_bottom [expr {min($row_bottom, double([[$inst getBBox] yMin]) / $dbu)}]
    }
}
set reset_cells {}
foreach inst [$block getInsts] {
    if {[regexp $core_reset_cells [$inst getName]]} {
        lappend reset_cells $inst
        if {[regexp $core_reset_output [$inst getName]]} {
            set net [[$inst findITerm $scan_output] getNet]
        }
    }
}
while {[llength [$net getITerms]] <= $reset_cone_fanout} {
    set next NULL
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getType] eq "CORE"} {
            set inst [$iterm getInst]
            lappend reset_cells $inst
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal]} {
                    set next [$output getNet]
                }
            }
        }
    }
    if {$next eq "NULL"} {
        break
    }
    set net $next
}
set die [$block getDieArea]
set reset_x [expr {([$die xMin] + [$die xMax]) / 2}]
set reset_y [expr {round(($spine_low + $row_bottom) / 2.0 * $dbu)}]
foreach inst [lsort -unique $reset_cells] {
    $inst setLocation $reset_x $reset_y
}

# SCAN CHAINS
# Core flops make bits 32 to 46, ring flops bit 47. The partitions' own
# chains pass straight through on bits 0 to 31.
set flops [dict create core_clk {} ring_clk {}]
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp $scan_cell [[$inst getMaster] getName]]} {
        dict lappend flops [clock_source $inst] $inst
    }
}
if {[dict size $flops] != 2} {
    error "scan flops on clocks other than core_clk and ring_clk: [dict keys $flops]"
}
set synchronizers [llength [lsearch -all -regexp [lmap inst [concat {*}[dict values $flops]] { $inst getName }] \
    $synchronizer_stage]]
if {$synchronizers == 0} {
    error "no synchronizer stage matches $synchronizer_stage"
}
file delete $build/reports/scan_chains.txt
foreach {clock setting} [list core_clk $core_chains ring_clk $ring_chains] {
    lassign $setting first_bit chain_count
    set chains [order_flops [dict get $flops $clock] $chain_count $scan_column $synchronizer_stage]
    if {[llength [concat {*}$chains]] != [llength [dict get $flops $clock]]} {
        error "chains of $clock lost flops"
    }
    stitch_chains $chains $first_bit $scan_output $build/reports/scan_chains.txt
}

# SPINE BUSES
# The head bits run from each ingress to all eight partitions, the
# request and valid bits from each ingress to one or more of them, and the
# partitions' scan inputs from the west edge to their partitions, some
# 2,400 nets along the spine. Left to repair, their buffer trees gather along
# the partitions' south edge, where the trunks cannot all run side by side,
# and string long rows of small buffers. The placer's buffers on them are
# taken out, and each net gets a chain of repeaters on a lane of its own
# height in the spine: one repeater in each column that it passes, at the x
# of its pins, driven from the repeater of the sender's own column outwards,
# and a drop from the repeater to each pin. The lanes are ordered as the pins
# stand along the partitions' edge, so that the trunks fill all the spine's
# tracks and only the drops climb to the pins.
proc driver_iterm {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc is_buffer {inst} {
    return [regexp {^BUF} [[$inst getMaster] getName]]
}

proc centre_x {iterm} {
    set box [$iterm getBBox]
    return [expr {([$box xMin] + [$box xMax]) / 2.0 / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# The x of a bus bit's sender: a cell's output, or an input port of the
# top, as for the partitions' scan inputs. Empty where the net has neither.
proc sender_x {net} {
    set driver [driver_iterm $net]
    if {$driver ne "NULL"} {
        return [centre_x $driver]
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            set box [$bterm getBBox]
            return [expr {([$box xMin] + [$box xMax]) / 2.0 / [[ord::get_db_block] getDbUnitsPerMicron]}]
        }
    }
    return ""
}

set db [ord::get_db]
set spine_high inf
set column_west [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $partition_master && [regexp {^u_port(\d+)$} [$inst getName] -> port]} {
        dict set column_west $port [expr {double([[$inst getBBox] xMin]) / $dbu}]
        set spine_high [expr {min($spine_high, double([[$inst getBBox] yMin]) / $dbu)}]
    }
}
set column_pitch [expr {[dict get $column_west 1] - [dict get $column_west 0]}]

set half_channel [expr {($column_pitch - double([[$db findMaster $partition_master] getWidth]) / $dbu) / 2.0}]

proc column_of {x} {
    global column_west column_pitch half_channel partition_count
    set column [expr {int(floor(($x - [dict get $column_west 0] + $half_channel) / $column_pitch))}]
    return [expr {max(0, min($partition_count - 1, $column))}]
}

proc is_spine_gate {inst} {
    global spine_gate
    return [regexp $spine_gate [$inst getName]]
}

# Root net of each bus bit, the net of its sender, with the partition pins
# that it reaches through the placer's buffers and the head lanes' side
# gates, and the side gates that it feeds (section Head lanes of the plan).
set roots [dict create]
set side_gates [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $partition_master} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {![regexp $spine_bus_pins [[$iterm getMTerm] getName]]} {
            continue
        }
        set net [$iterm getNet]
        set gate NULL
        while {[set driver [driver_iterm $net]] ne "NULL"} {
            set driver_inst [$driver getInst]
            if {[is_buffer $driver_inst]} {
                set net [[$driver_inst findITerm A] getNet]
            } elseif {$gate eq "NULL" && [is_spine_gate $driver_inst]} {
                set gate $driver_inst
                set net [[$driver_inst findITerm A] getNet]
            } else {
                break
            }
        }
        if {[sender_x $net] ne ""} {
            dict lappend roots [$net getName] $iterm
            if {$gate ne "NULL"} {
                regexp $spine_gate [$gate getName] -> side
                dict set side_gates [$net getName] $side $gate
            }
        }
    }
}

# Every head bit must reach its eight partitions from one root net, or it
# would take several lanes.
set head_root [dict create]
dict for {root pins} $roots {
    foreach iterm $pins {
        set pin [[$iterm getMTerm] getName]
        if {[string match head_flit* $pin]} {
            if {[dict exists $head_root $pin] && [dict get $head_root $pin] ne $root} {
                error "$pin reaches the partitions from two root nets, $root and [dict get $head_root $pin]"
            }
            dict set head_root $pin $root
        }
    }
}

# Placer's buffers out: every load of a bus tree goes back on the net of its
# root or of the side gate that it lies behind.
proc flatten_bus {net target buffers_var} {
    upvar 1 $buffers_var buffers
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[is_buffer $inst]} {
            lappend buffers $inst
            flatten_bus [[$inst findITerm Y] getNet] $target buffers
            continue
        }
        if {$net ne $target} {
            $iterm disconnect
            $iterm connect $target
        }
        if {[is_spine_gate $inst] && [$iterm getMTerm] eq [[$inst getMaster] findMTerm A]} {
            set output [[$inst findITerm Y] getNet]
            flatten_bus $output $output buffers
        }
    }
}

set removed 0
dict for {root pins} $roots {
    set root_net [$block findNet $root]
    set buffers {}
    flatten_bus $root_net $root_net buffers
    foreach inst $buffers {
        set output [[$inst findITerm Y] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
        incr removed
    }
}

# Lanes by the place of the first pin along its partition's edge
set order {}
dict for {root pins} $roots {
    set iterm [lindex $pins 0]
    set port [string range [[$iterm getInst] getName] 6 end]
    lappend order [list $root [expr {[centre_x $iterm] - [dict get $column_west $port]}]]
}
set order [lsort -real -index 1 $order]

# Each lane gets a repeater in every column from its sender's outwards. A
# side gate stands beside the sender's column repeater and feeds the first
# repeater of its side, and that repeater then drives only its own column's
# drop, so it is a smaller one. Gates are sized for a segment and held like
# the repeaters. A gated side that ends within spine_short_columns of its
# ingress has slack to spare for smaller repeaters, which draw about half
# the internal power (record of the power recovery). Lanes without side
# gates carry requests, valid bits and scan inputs, which toggle seldom;
# SLVT repeaters cost them only leakage and take about 7 ps a column off
# the spine's tightest pairs (ingress 0's head_valid to u_port7 read 2 ps
# short at sign-off with LVT, record U4).
set spine_low [expr {$spine_low + $spine_lane_margin}]
set spine_high [expr {$spine_high - $spine_lane_margin}]
set lane_count [llength $order]
set repeater_master [$db findMaster $spine_repeater]
set drop_master [$db findMaster $spine_drop_repeater]
set short_master [$db findMaster $spine_short_repeater]
set ungated_master [$db findMaster $spine_ungated_repeater]
set gate_master [$db findMaster $spine_gate_master]
set gate_step [$repeater_master getWidth]
set added 0
set gated 0
for {set lane 0} {$lane < $lane_count} {incr lane} {
    lassign [lindex $order $lane] root offset
    set y [expr {round(($spine_low + ($lane + 0.5) / $lane_count * ($spine_high - $spine_low)) * $dbu)}]
    set root_net [$block findNet $root]
    set source [column_of [sender_x $root_net]]
    set drops [dict create]
    foreach iterm [dict get $roots $root] {
        dict set drops [string range [[$iterm getInst] getName] 6 end] $iterm
    }
    set west [tcl::mathfunc::min $source {*}[dict keys $drops]]
    set east [tcl::mathfunc::max $source {*}[dict keys $drops]]
    set gates [expr {[dict exists $side_gates $root] ? [dict get $side_gates $root] : [dict create]}]
    dict for {side gate} $gates {
        regexp {ingress\\?\[(\d+)} [$gate getName] -> ingress
        if {$ingress != $source} {
            error "the sender of [$gate getName] stands in column $source, not in its ingress's column"
        }
    }
    set tap [expr {round(([dict get $column_west $source] + $offset) * $dbu)}]
    dict for {side gate} $gates {
        $gate swapMaster $gate_master
        $gate setLocation [expr {$side eq "east" ? $tap + $gate_step : $tap - [$gate_master getWidth]}] $y
        $gate setPlacementStatus PLACED
        if {($side eq "east" && $east == $source) || ($side eq "west" && $west == $source)} {
            error "side gate [$gate getName] leads to no partition"
        }
        incr gated
    }
    set outputs [dict create]
    for {set column $west} {$column <= $east} {incr column} {
        set name "spine_${lane}_$column"
        set master $repeater_master
        if {[dict size $gates] == 0} {
            set master $ungated_master
        } elseif {$column == $source && ($column == $west || [dict exists $gates west]) \
                && ($column == $east || [dict exists $gates east])} {
            set master $drop_master
        } elseif {($column > $source && [dict exists $gates east] && $east - $source <= $spine_short_columns)
                || ($column < $source && [dict exists $gates west] && $source - $west <= $spine_short_columns)} {
            set master $short_master
        }
        set inst [odb::dbInst_create $block $master "${name}_repeater"]
        $inst setLocation [expr {round(([dict get $column_west $column] + $offset) * $dbu)}] $y
        $inst setPlacementStatus PLACED
        set net [odb::dbNet_create $block $name]
        [$inst findITerm Y] connect $net
        dict set outputs $column [list $inst $net]
        if {[dict exists $drops $column]} {
            set iterm [dict get $drops $column]
            $iterm disconnect
            $iterm connect $net
        }
        incr added
    }
    dict for {column entry} $outputs {
        if {$column == $source} {
            set feed $root_net
        } elseif {$column == $source + 1 && [dict exists $gates east]} {
            set feed [[[dict get $gates east] findITerm Y] getNet]
        } elseif {$column == $source - 1 && [dict exists $gates west]} {
            set feed [[[dict get $gates west] findITerm Y] getNet]
        } elseif {$column < $source} {
            set feed [lindex [dict get $outputs [expr {$column + 1}]] 1]
        } else {
            set feed [lindex [dict get $outputs [expr {$column - 1}]] 1]
        }
        [[lindex $entry 0] findITerm A] connect $feed
    }
}
global_connect
puts [format "spine buses: %d nets, %d placed buffers taken out, %d repeaters and %d side gates on lanes from %.2f to %.2f um" \
    $lane_count $removed $added $gated $spine_low $spine_high]

# The enable registers of the side gates, with the inverter that restores
# their polarity, stand at the middle of the gates that they enable, so the
# enable is ready at the start of the hop. The enables were held from the
# placer's buffering, so each is still one net; repair buffers it from here.
proc enable_path {net} {
    global scan_cell
    set cells {}
    set master none
    while {[set driver [driver_iterm $net]] ne "NULL"} {
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        lappend cells $inst
        if {[regexp $scan_cell $master]} {
            return $cells
        } elseif {![regexp {^(CK)?(INV|BUF)} $master]} {
            break
        }
        set net [[$inst findITerm A] getNet]
    }
    error "the enable [$net getName] of the side gates comes from $master, not from a register"
}
set enables [dict create]
foreach inst [$block getInsts] {
    if {[is_spine_gate $inst]} {
        set path [enable_path [[$inst findITerm B] getNet]]
        dict lappend enables [[lindex $path end] getName] $inst
        dict set enable_cells [[lindex $path end] getName] $path
    }
}
set moved 0
dict for {register gates} $enables {
    set x 0.0
    set y 0.0
    foreach gate $gates {
        lassign [$gate getLocation] gx gy
        set x [expr {$x + $gx}]
        set y [expr {$y + $gy}]
    }
    set x [expr {round($x / [llength $gates])}]
    set y [expr {round($y / [llength $gates])}]
    foreach inst [dict get $enable_cells $register] {
        $inst setLocation $x $y
        incr moved
    }
}
puts "side gate enables: [dict size $enables] registers, $moved cells moved to their gates"

# The repeaters are legalized and then held: repair would otherwise pull
# them back to the pins, resize them out of step or buffer their nets again.
detailed_placement
foreach inst [$block getInsts] {
    if {[string match spine_*_repeater [$inst getName]] || [is_spine_gate $inst]} {
        $inst setPlacementStatus FIRM
        set_dont_touch [get_cells [$inst getName]]
        set_dont_touch [get_nets [[[$inst findITerm Y] getNet] getName]]
    }
}

# REPAIR
estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell $port_buffer
repair_design
repair_timing -setup

# DETAILED PLACEMENT
detailed_placement
improve_placement
check_placement -verbose

# TIMING
estimate_parasitics -placement
report_stage_timing $build/reports/place_timing.rpt 30
report_cell_mix $build/reports/place_cells.rpt

save_stage 2_place

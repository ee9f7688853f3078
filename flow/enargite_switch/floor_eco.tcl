source flow/enargite_switch/setup.tcl
source flow/lib/eco.tcl
source flow/lib/patch.tcl

read_corners $repair_corners
read_db $::env(START_DB)
set_wires $signal_layers $clock_layers
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_dont_use $::env(DONT_USE)

set block [ord::get_db_block]
set insts_before [instance_snapshot]
set nets_before [net_snapshot]
set patch_cells {}
remove_fillers
global_route -start_incremental

# SOURCES OF THE PATCH
# Every register output is an inverting QN pin. A signal is taken from the
# buffer and inverter tree of its source in the polarity that the gate needs,
# from the tree's net nearest to the gate, or else from an inverter beside it.
set near [expr {10 * [$block getDbUnitsPerMicron]}]
set ring_flop SDFHx1_ASAP7_75t_R
set core_flop SDFHx1_ASAP7_75t_R

proc flop_name {base index kind} {
    return "$base\\\[$index\\\]\$_${kind}_"
}

proc location {inst} {
    return [$inst getLocation]
}

# Synchronized resets. The core's is the root that feeds every partition's
# reset pin. The ring's is the gate behind its synchronizer's last stage,
# which an inverting gate makes active low and any other gate active high.
# Both trees are kept with polarity 0 for active low.
set core_reset [lindex [tree_root [pin_net [find_inst u_port0] core_rst_n]] 0]
set core_reset_tree [tree_nets $core_reset]
set ring_reset NULL
foreach iterm [[pin_net [find_inst {u_ring_reset.retime\[1\]$_DFF_P_}] QN] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && ![is_pass_cell $inst]} {
        set ring_reset [pin_net $inst Y]
        set ring_reset_high [expr {![regexp {^(OAI|AOI|NAND|NOR)} [[$inst getMaster] getName]]}]
    }
}
if {$ring_reset eq "NULL"} {
    error "no gate behind the ring reset synchronizer"
}
set ring_reset_tree [lmap entry [tree_nets $ring_reset] {
    list [lindex $entry 0] [expr {[lindex $entry 1] ^ $ring_reset_high}]
}]

set in_valid [find_inst {u_ring.in_valid$_DFF_P_}]
set config_load [find_inst {u_ring.u_core.config_load$_DFF_P_}]
set config_load_tree [tree_nets [pin_net $config_load QN]]
set scan_enable_tree [tree_nets [port_net scan_en]]
set scan_enable_count 0

proc in_data {bit} {
    return [find_inst [flop_name u_ring.in_data $bit DFF_P]]
}

# In-data bit of a polarity near a point: inverted 0 is the QN side
proc in_data_net {bit inverted x y} {
    global near
    set tree [tree_nets [pin_net [in_data $bit] QN]]
    return [tree_net_near $tree $inverted $x $y $near eco_floor_in_data_${bit}_$inverted INVx1_ASAP7_75t_R]
}

proc scan_enable_near {x y} {
    global scan_enable_tree near
    return [tree_net_near $scan_enable_tree 0 $x $y $near eco_floor_scan_enable_[incr ::scan_enable_count] INVx1_ASAP7_75t_R]
}

# A start register's output as a new gate at a point takes it
proc output_near {register x y} {
    global near
    return [tap [pin_net $register QN] $x $y $near]
}

# A clock net of the tree above a register's clock pin that drives
# registers, nearest to a point
proc clock_leaf_near {register x y} {
    set root [lindex [tree_root [pin_net $register CLK]] 0]
    set best NULL
    set best_distance 0
    foreach entry [tree_nets $root] {
        set net [lindex $entry 0]
        set sinks 0
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getName] eq "CLK" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
                incr sinks
            }
        }
        if {$sinks == 0} {
            continue
        }
        lassign [net_origin $net] net_x net_y
        set distance [expr {abs($net_x - $x) + abs($net_y - $y)}]
        if {$best eq "NULL" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    return $best
}

# RING: ADDRESS DECODE
# hit is a valid write or read of this node at 0x0C, decoded amid the
# message's header registers. Each node id bit matches where its QN differs
# from the ring_id pin.
set header_x 0
set header_y 0
foreach bit {32 33 34 35 36 37 38 39 40 41 42 43 44 45 46 47} {
    lassign [location [in_data $bit]] bit_x bit_y
    incr header_x $bit_x
    incr header_y $bit_y
}
set x [expr {$header_x / 16}]
set y [expr {$header_y / 16}]
foreach bit {0 1 2 3 4 5} {
    set node_qn [output_near [in_data [expr {42 + $bit}]] $x $y]
    set id_tree [tree_nets [port_net "ring_id\[$bit\]"]]
    set id [tree_net_near $id_tree 0 $x $y $near eco_floor_ring_id_$bit INVx1_ASAP7_75t_R]
    set id_match($bit) [add_gate eco_floor_id_match_$bit XOR2x1_ASAP7_75t_R $x $y [dict create A $node_qn B $id]]
}
set id_low [add_gate eco_floor_id_low AND3x1_ASAP7_75t_R $x $y \
    [dict create A $id_match(0) B $id_match(1) C $id_match(2)]]
set id_high [add_gate eco_floor_id_high AND3x1_ASAP7_75t_R $x $y \
    [dict create A $id_match(3) B $id_match(4) C $id_match(5)]]
# address 0000_1100: bits 7 to 4, 1 and 0 low, so their QN is high
set address_zero [add_gate eco_floor_address_zero AND5x1_ASAP7_75t_R $x $y \
    [dict create A [output_near [in_data 39] $x $y] B [output_near [in_data 38] $x $y] \
    C [output_near [in_data 37] $x $y] D [output_near [in_data 36] $x $y] E [output_near [in_data 33] $x $y]]]
# bits 3 and 2 high and the message valid
set address_one [add_gate eco_floor_address_one NOR3x1_ASAP7_75t_R $x $y \
    [dict create A [output_near [in_data 35] $x $y] B [output_near [in_data 34] $x $y] C [output_near $in_valid $x $y]]]
set hit [add_gate eco_floor_hit AND5x1_ASAP7_75t_R $x $y \
    [dict create A $id_low B $id_high C $address_zero D $address_one E [output_near [in_data 32] $x $y]]]
# op 01 writes, op 10 reads
set op_high [in_data_net 41 1 $x $y]
set op_low [in_data_net 40 1 $x $y]
set hit_write [add_gate eco_floor_hit_write AND3x1_ASAP7_75t_R $x $y \
    [dict create A $hit B [output_near [in_data 41] $x $y] C $op_low]]
set no_hit_write [add_gate eco_floor_no_hit_write NAND3x1_ASAP7_75t_R $x $y \
    [dict create A $hit B [output_near [in_data 41] $x $y] C $op_low]]
set hit_read [add_gate eco_floor_hit_read AND3x1_ASAP7_75t_R $x $y \
    [dict create A $hit B $op_high C [output_near [in_data 40] $x $y]]]

# RING: WORKING REGISTER AND TRANSFER COPY
# The working register takes the write data on a hit write and clears on a
# ring reset. The transfer copy sits on the transfer clock, beside the
# thresholds' copy.
set thresholds_working [find_inst [flop_name u_ring.thresholds_working 0 DFFE_PP]]
set transfer_thresholds [find_inst [flop_name u_ring.transfer_thresholds 0 DFF_P]]
set ring_flops {}
set floor_true {}
for {set bit 0} {$bit < 16} {incr bit} {
    lassign [location $thresholds_working] x y
    set reset [tree_net_near $ring_reset_tree 1 $x $y $near eco_floor_ring_reset_$bit INVx1_ASAP7_75t_R]
    set working_qn [add_net eco_floor_working_qn_$bit]
    set working_d [add_gate eco_floor_working_d_$bit AOI221x1_ASAP7_75t_R $x $y \
        [dict create A1 $hit_write A2 [in_data_net $bit 0 $x $y] B1 $no_hit_write B2 $working_qn C $reset]]
    set working [add_cell [flop_name u_ring.floor_working $bit DFFE_PP] $ring_flop $x $y \
        [dict create D $working_d QN $working_qn CLK [clock_leaf_near $thresholds_working $x $y] \
        SE [scan_enable_near $x $y]]]
    lappend ring_flops $working

    set true [add_gate eco_floor_working_$bit INVx1_ASAP7_75t_R $x $y [dict create A $working_qn]]
    lappend floor_true $true
    lassign [location $transfer_thresholds] x y
    set transfer [add_cell [flop_name u_ring.transfer_floor $bit DFF_P] $ring_flop $x $y \
        [dict create D $true QN [add_net eco_floor_transfer_qn_$bit] \
        CLK [clock_leaf_near $transfer_thresholds $x $y] SE [scan_enable_near $x $y]]]
    lappend ring_flops $transfer
}

# RING: DIRTY AND RESPONSE
# A hit write marks the configuration for transfer, except at a ring reset
# edge. The response takes the register through an OR term, which is exact
# because 0x0C answers 0 in release 1.1: the write data on a write, the
# working value on a read.
set dirty [find_inst {u_ring.config_dirty$_DFF_P_}]
lassign [location $dirty] x y
set running [tree_net_near $ring_reset_tree 0 $x $y $near eco_floor_ring_running INVx1_ASAP7_75t_R]
set dirty_d [add_net eco_floor_dirty_next]
set old [move_pin $dirty D $dirty_d]
add_cell eco_floor_dirty_d AO21x1_ASAP7_75t_R $x $y [dict create A1 $hit_write A2 $running B $old Y $dirty_d]

for {set bit 0} {$bit < 16} {incr bit} {
    set out [find_inst [flop_name u_ring.ring_out_data $bit DFF_P]]
    lassign [location $out] x y
    set response_d [add_net eco_floor_response_next_$bit]
    set old [move_pin $out D $response_d]
    add_cell eco_floor_response_d_$bit AO221x1_ASAP7_75t_R $x $y [dict create A1 $hit_write \
        A2 [in_data_net $bit 1 $x $y] B1 $hit_read B2 [lindex $floor_true $bit] C $old Y $response_d]
}

# CORE: FLOORS IN USE AND THE MAXIMUM AT EACH LANE REGISTER
# The floor loads with the thresholds and clears on a core reset. The lane
# register's old input a is the release 1.1 level and g the floor, gated by
# the reset as the lane register is. hi = a1 | g1, and
# lo = a0 & (a1 | ~g1) | g0 & (g1 | ~a1).
set core_flops {}
for {set lane 0} {$lane < 8} {incr lane} {
    set low_register [find_inst [flop_name u_promotion.lane_pressure [expr {2 * $lane}] DFF_P]]
    set high_register [find_inst [flop_name u_promotion.lane_pressure [expr {2 * $lane + 1}] DFF_P]]
    lassign [location $low_register] x y
    set reset [tree_net_near $core_reset_tree 1 $x $y $near eco_floor_core_reset_$lane INVx1_ASAP7_75t_L]
    set load [tree_net_near $config_load_tree 1 $x $y $near eco_floor_load_$lane INVx1_ASAP7_75t_L]
    set hold [tree_net_near $config_load_tree 0 $x $y $near eco_floor_hold_$lane INVx1_ASAP7_75t_L]
    set clock [pin_net $low_register CLK]

    set floor_qn {}
    foreach half {0 1} {
        set bit [expr {2 * $lane + $half}]
        set qn [add_net eco_floor_lane_qn_$bit]
        set transfer [find_inst [flop_name u_ring.transfer_floor $bit DFF_P]]
        set d [add_gate eco_floor_lane_d_$bit AOI221x1_ASAP7_75t_L $x $y \
            [dict create A1 $load A2 [tap [pin_net $transfer QN] $x $y $near] B1 $hold B2 $qn C $reset]]
        set flop [add_cell [flop_name u_promotion.lane_floor $bit DFFE_PP] $core_flop $x $y \
            [dict create D $d QN $qn CLK $clock SE [scan_enable_near $x $y]]]
        lappend core_flops [list $low_register $flop]
        lappend floor_qn $qn
    }
    lassign $floor_qn floor_low_qn floor_high_qn

    set g0 [add_gate eco_floor_g0_$lane NOR2x1_ASAP7_75t_L $x $y [dict create A $floor_low_qn B $reset]]
    set g1 [add_gate eco_floor_g1_$lane NOR2x1_ASAP7_75t_L $x $y [dict create A $floor_high_qn B $reset]]
    set not_g1 [add_gate eco_floor_not_g1_$lane OR2x2_ASAP7_75t_L $x $y [dict create A $floor_high_qn B $reset]]

    set high_d [add_net eco_floor_high_next_$lane]
    set a1 [move_pin $high_register D $high_d]
    add_cell eco_floor_max_high_$lane OR2x2_ASAP7_75t_L $x $y [dict create A $a1 B $g1 Y $high_d]
    set low_d [add_net eco_floor_low_next_$lane]
    set a0 [move_pin $low_register D $low_d]
    set keep_low [add_gate eco_floor_keep_low_$lane OR2x2_ASAP7_75t_L $x $y [dict create A $a1 B $not_g1]]
    set take_low [add_gate eco_floor_take_low_$lane NAND2x1_ASAP7_75t_L $x $y [dict create A $a1 B $not_g1]]
    add_cell eco_floor_max_low_$lane AO22x1_ASAP7_75t_L $x $y \
        [dict create A1 $a0 A2 $keep_low B1 $g0 B2 $take_low Y $low_d]
}

# SCAN
# The ring flops join the ring chain behind the thresholds' working
# register, and each pair of lane floors its lane register's core chain.
# A hold cell leads into each run of new flops, so that the way from the
# start flop ahead of them is a new net that repair may lengthen.
proc scan_entry {after name} {
    lassign [$after getLocation] x y
    add_gate $name HB1xp67_ASAP7_75t_R $x $y [dict create A [pin_net $after QN]]
}

set entry [scan_entry $thresholds_working eco_floor_scan_ring]
insert_into_chain $thresholds_working $ring_flops $scan_output $entry
for {set lane 0} {$lane < 8} {incr lane} {
    set pair [lrange $core_flops [expr {2 * $lane}] [expr {2 * $lane + 1}]]
    set after [lindex $pair 0 0]
    set entry [scan_entry $after eco_floor_scan_lane_$lane]
    insert_into_chain $after [list [lindex $pair 0 1] [lindex $pair 1 1]] $scan_output $entry
}

set out [open $build/reports/scan_chains.txt w]
foreach {first count} [concat $core_chains $ring_chains] {
    for {set bit $first} {$bit < $first + $count} {incr bit} {
        set chain [trace_chain "scan_in\[$bit\]" $scan_output "scan_out\[$bit\]"]
        puts $out [format "scan_in\[%d\] scan_out\[%d\] %d %s %s" $bit $bit [llength $chain] \
            [[lindex $chain 0] getName] [[lindex $chain end] getName]]
    }
}
close $out
puts "patch: [llength $patch_cells] cells"

# LEGALIZATION AND ROUTING OF THE PATCH
# Every start cell is locked, so only the new cells are placed. The touched
# nets are routed before repair, so that repair sees extracted wires on the
# new nets as on the old ones.
proc place_new_cells {insts_before} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $insts_before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    unlock_cells $locked
    check_placement -verbose
}

proc route_touched_nets {nets_before insts_before drc_report} {
    global fill_cells
    unroute_nets [changed_nets $nets_before $insts_before]
    global_route -end_incremental
    filler_placement $fill_cells
    global_connect
    check_placement -verbose
    detailed_route -output_drc $drc_report -verbose 1
}

place_new_cells $insts_before
route_touched_nets $nets_before $insts_before $build/reports/eco_patch_drc.rpt

# REPAIR ON EXTRACTED WIRES
# Repair works on the patch alone. It may resize and buffer the new cells
# and nets, but never touches a start cell, so that none has to move, nor a
# start net, so that release 1.1's paths keep their repair. Scan paths are
# timed as functional ones here, for their hold, as in the release's own
# ECO stage. The first round repairs slew, setup and hold. Buffers that
# repair places on the long transfer nets can read worse once routed, so
# further rounds mend slew and load until none is left, three at most.
proc electrical_violations {} {
    return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
        + [sta::max_fanout_violation_count]}]
}

proc keep_start {insts_before nets_before on} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {!$on || [dict exists $insts_before [$inst getName]]} {
            $inst setDoNotTouch $on
        }
    }
    foreach net [[ord::get_db_block] getNets] {
        if {!$on || [dict exists $nets_before [$net getName]]} {
            $net setDoNotTouch $on
        }
    }
}

unset_case_analysis [get_ports scan_en]
for {set round 1} {$round <= 3} {incr round} {
    remove_fillers
    set round_insts [instance_snapshot]
    set round_nets [net_snapshot]
    global_route -start_incremental
    extract_parasitics -ext_model_file $extraction_rules -for_timing
    set violations [electrical_violations]
    puts "repair round $round: $violations slew, load and fanout violations"
    if {$round == 1} {
        report_corner_slack $build/reports/eco_patch_slack.rpt $repair_corners
    } elseif {$violations == 0} {
        global_route -end_incremental
        filler_placement $fill_cells
        global_connect
        break
    }
    keep_start $insts_before $nets_before 1
    repair_design -slew_margin 10 -cap_margin 10
    if {$round == 1} {
        repair_timing -setup -setup_margin $setup_margin
        unset_dont_use [get_lib_cells $hold_cells]
        repair_timing -hold -hold_margin $hold_margin
        set_dont_use [get_lib_cells $hold_cells]
        repair_design -slew_margin 10 -cap_margin 10
    }
    keep_start $insts_before $nets_before 0
    place_new_cells $round_insts
    route_touched_nets $round_nets $round_insts $build/reports/eco_drc.rpt
}
check_antennas -report_file $build/reports/eco_antenna.rpt

save_stage 5_eco

# ECO RECORD
# Fill is counted apart from the cells.
write_patch_record $build/reports/eco.rpt $insts_before $nets_before {^FILLER_}

# TIMING AFTER
set_case_analysis 0 [get_ports {scan_en test_mode}]
extract_parasitics -ext_model_file $extraction_rules -for_timing

# HAND-OFF
write_verilog $build/$design.v
write_spef $build/$design.spef
report_stage eco $repair_corners -internal_latency

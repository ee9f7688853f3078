source flow/enargite_switch/setup.tcl
source flow/lib/pins.tcl
source flow/lib/scan.tcl

read_technology
read_corner SS
read_verilog $build/synth/$design.v
link_design $design
read_sdc $::env(FUNC_SDC)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $build/reports/floorplan.rpt w]

proc snap {value step} {
    return [expr {round(ceil($value / $step - 1e-6) * $step * 1000) / 1000.0}]
}

# MACROS
# Partitions by their master and their egress number, register files by
# their master and the ingress and bank in their instance names.
set partitions [dict create]
set srams [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq $partition_master && [regexp {^u_port(\d+)$} [$inst getName] -> port]} {
        dict set partitions $port $inst
    } elseif {$master eq $sram_master && [regexp {^u_ingress(\d+)\.u_bank(\d+)\.} [$inst getName] -> ingress bank]} {
        dict set srams $ingress $bank $inst
    }
}
if {[dict size $partitions] != $partition_count} {
    error "found [dict size $partitions] of $partition_count partitions"
}
foreach ingress [dict keys $srams] {
    if {[dict size [dict get $srams $ingress]] != $sram_banks} {
        error "ingress $ingress has [dict size [dict get $srams $ingress]] register files"
    }
}
set partition [$db findMaster $partition_master]
set partition_width [expr {double([$partition getWidth]) / $dbu}]
set partition_height [expr {double([$partition getHeight]) / $dbu}]
set sram [$db findMaster $sram_master]
set sram_width [expr {double([$sram getWidth]) / $dbu}]
set sram_height [expr {double([$sram getHeight]) / $dbu}]

# CELL AREA
# Plain flops count at the area of their scan twins.
set ingress_area 0.0
set spine_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} {
        continue
    }
    if {[regsub $plain_flop [$master getName] $scan_flop scan_name]} {
        set master [$db findMaster $scan_name]
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[regexp {^u_ingress\d+\.} [$inst getName]]} {
        set ingress_area [expr {$ingress_area + $area}]
    } else {
        set spine_area [expr {$spine_area + $area}]
    }
}

# SPINE WIRES
# Every net on a partition pin runs along the spine, but for the egress
# ports and the clock, and the head bus is shared by all eight. A head bit
# leaves its ingress's column through a side gate on each side, and its
# three nets share one lane, so a net behind a side gate counts as the net
# on the gate's input. The nets from the ingress controllers to the
# promotion unit and the ring node are no longer marked in a flat netlist,
# and come in as a setting.
set partition_nets [dict create]
dict for {port inst} $partitions {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} {
            continue
        }
        foreach driver [$net getITerms] {
            if {[$driver isOutputSignal] && [regexp $spine_gate [[$driver getInst] getName]]} {
                set net [[[$driver getInst] findITerm A] getNet]
                break
            }
        }
        set outside 0
        foreach bterm [$net getBTerms] {
            if {[regexp {^(egr|core_clk$)} [$bterm getName]]} {
                set outside 1
            }
        }
        if {!$outside} {
            dict set partition_nets [$net getName] 1
        }
    }
}
set spine_wires [expr {[dict size $partition_nets] + $spine_lateral_wires}]
set tracks_per_um 0.0
foreach layer_name $spine_layers {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set tracks_per_um [expr {$tracks_per_um + double($dbu) / [$layer getPitchY]}]
}
set spine_height [snap [expr {$spine_wires / ($spine_track_use * $tracks_per_um)}] $y_step]

# INGRESS ROWS
# Each ingress holds its logic, grown by repair and hold buffers, at the
# target utilization beside its register files with their halos.
set ingress_logic [expr {$ingress_area / $partition_count}]
set sram_block [expr {($sram_width + 2 * $macro_halo) * ($sram_height + 2 * $macro_halo)}]
set ingress_needed [expr {($ingress_logic * $area_growth / $ingress_utilization + $sram_banks * $sram_block) \
    / $partition_width}]
set ingress_height [snap [expr {max($ingress_needed, $sram_height + 4 * $y_step)}] $y_step]

# OUTLINE
set column_pitch [snap [expr {$partition_width + $partition_gap}] $x_step]
set channel [expr {$column_pitch - $partition_width}]
set core_width [expr {($partition_count - 1) * $column_pitch + $partition_width}]
set core_height [expr {$ingress_height + $spine_height + $partition_height + $egress_band}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
set core_x [expr {$core_margin + $core_width}]
set core_y [expr {$core_margin + $core_height}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin $core_x $core_y] -site $site
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

set spine_bottom [expr {$core_margin + $ingress_height}]
set row_bottom [expr {$spine_bottom + $spine_height}]
puts $report [format "partition %.3f x %.3f um, register file %.3f x %.3f um" \
    $partition_width $partition_height $sram_width $sram_height]
puts $report [format "spine wires %d (%d on partition pins), %.2f tracks per um on %s at %.0f%% use: spine %.2f um" \
    $spine_wires [dict size $partition_nets] $tracks_per_um $spine_layers [expr {100 * $spine_track_use}] $spine_height]
puts $report [format "ingress logic %.1f um2 each, spine logic %.1f um2: ingress rows %.2f um (%.2f needed)" \
    $ingress_logic $spine_area $ingress_height $ingress_needed]
puts $report [format "column pitch %.3f um, channel %.3f um" $column_pitch $channel]
puts $report [format "die %.3f x %.3f um, core %.3f x %.3f um" $die_width $die_height $core_width $core_height]

# PARTITION ROW
# One row in R0 along the north, u_port0 at the west end.
proc place_fixed {inst x y orient} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    $inst setOrient $orient
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
}

dict for {port inst} $partitions {
    place_fixed $inst [expr {$core_margin + $port * $column_pitch}] $row_bottom R0
}
for {set port 1} {$port < $partition_count} {incr port} {
    set gap [expr {double([[[dict get $partitions $port] getBBox] xMin] \
        - [[[dict get $partitions [expr {$port - 1}]] getBBox] xMax]) / $dbu}]
    if {$gap < 0 || $gap > $partition_gap_limit} {
        error "gap of $gap um between u_port[expr {$port - 1}] and u_port$port"
    }
}

# REGISTER FILES
# Bank b of ingress N stands in its slot of column N, flush with the east
# side of the slot, and its pins on the west edge face the logic of its own
# 64 bits in the rest of the slot. The banks sit midway up the ingress rows.
set slot_width [expr {$partition_width / $sram_banks}]
set sram_y [expr {$core_margin + round(($ingress_height - $sram_height) / 2.0 / $y_step) * $y_step}]
dict for {ingress banks} $srams {
    dict for {bank inst} $banks {
        set slot [lsearch $bank_slots $bank]
        set slot_east [expr {$core_margin + $ingress * $column_pitch + ($slot + 1) * $slot_width}]
        set x [expr {floor(($slot_east - $sram_width) / $x_step) * $x_step}]
        place_fixed $inst $x $sram_y R0
    }
}
puts $report [format "register files at y %.3f um, slot %.3f um, channel beside the pins %.3f um" \
    $sram_y $slot_width [expr {$slot_width - $sram_width}]]

# SOUTH EDGE
# Ingress N enters below its column, each bank's bits in order under its
# slot. Valid, credit and pressure follow the header bits.
for {set ingress 0} {$ingress < $partition_count} {incr ingress} {
    for {set slot 0} {$slot < $sram_banks} {incr slot} {
        set bank [lindex $bank_slots $slot]
        set ports {}
        for {set bit [expr {64 * $bank}]} {$bit < min(64 * ($bank + 1), 284)} {incr bit} {
            lappend ports "ing${ingress}_flit\[$bit\]"
        }
        if {64 * ($bank + 1) >= 284} {
            lappend ports ing${ingress}_valid ing${ingress}_credit \
                ing${ingress}_pressure\[0\] ing${ingress}_pressure\[1\]
        }
        set pitch [expr {floor(($slot_width - 0.5) / [llength $ports] * 1000) / 1000.0}]
        set x_start [expr {$core_margin + $ingress * $column_pitch + $slot * $slot_width + 0.25}]
        place_edge_row $ports $ingress_layers south $x_start $pitch $pin_depth
    }
}

# NORTH EDGE
# Egress N leaves above its partition, each bit at the x of the partition's
# own pin, and the pressure inputs at the west end, where the partition
# takes them.
proc pin_x {iterm} {
    set box [$iterm getBBox]
    return [expr {([$box xMin] + [$box xMax]) / 2.0 / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

dict for {port inst} $partitions {
    set north {}
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[regexp {^egr_(flit\[\d+\]|valid|credit)$} $pin]} {
            lappend north [list "egr${port}_[string range $pin 4 end]" [pin_x $iterm]]
        }
    }
    set west [expr {$core_margin + $port * $column_pitch}]
    lappend north [list "egr${port}_pressure\[0\]" [expr {$west + 0.5}]]
    lappend north [list "egr${port}_pressure\[1\]" [expr {$west + 1.0}]]
    place_edge_at [concat {*}[lsort -real -index 1 $north]] $egress_layer north $pin_depth
}

# WEST AND EAST EDGES
# Clocks enter at the middle of the spine, where its trunk runs.
set spine_middle [expr {$spine_bottom + $spine_height / 2.0}]
set west_ports {}
for {set bit 0} {$bit < 48} {incr bit} {
    lappend west_ports "scan_in\[$bit\]"
}
lappend west_ports scan_en test_mode core_rst_n core_clk ring_clk ring_rst_n ring_in_valid
for {set bit 0} {$bit < 48} {incr bit} {
    lappend west_ports "ring_in_data\[$bit\]"
}
for {set bit 0} {$bit < 6} {incr bit} {
    lappend west_ports "ring_id\[$bit\]"
}
set east_ports {}
for {set bit 0} {$bit < 48} {incr bit} {
    lappend east_ports "scan_out\[$bit\]"
}
lappend east_ports ring_out_valid
for {set bit 0} {$bit < 48} {incr bit} {
    lappend east_ports "ring_out_data\[$bit\]"
}
set clock_offset [expr {([llength $west_ports] - 1) / 2.0 - [lsearch $west_ports core_clk]}]
place_side_column $west_ports $side_layer west [expr {$spine_middle + $clock_offset * $side_pitch}] $side_pitch $pin_depth
place_side_column $east_ports $side_layer east $spine_middle $side_pitch $pin_depth

# TAPS
# Rows that the halos leave in the channels between partitions are too
# short for cells and are removed.
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width

# SCAN FLOPS
# The reset synchronizers' flops are left out by name, whatever size
# synthesis gave them.
set swapped [swap_scan_flops $plain_flop $scan_flop scan_en $unscanned]
set plain {}
foreach inst [$block getInsts] {
    set cell [[$inst getMaster] getName]
    if {[regexp {^DFF} $cell] && ![regexp $unscanned [$inst getName]]} {
        lappend plain [$inst getName]
    }
}
if {[llength $plain] > 0} {
    error "flops left without scan: [lrange $plain 0 9]"
}
puts $report "scan flops $swapped"

# INGRESS REGIONS
# The registers and clock gates of ingress N stay in the ingress rows of
# column N, and their logic follows them. Without this the placer draws them
# to the middle of the die, where their requests and head buses average out,
# and their input paths from the south edge grow long. Other cells may enter.
# The groups are made after the scan swap, which makes the flops anew.
# The head lanes' side gates and the registers that enable them stay free
# for the spine, where the lanes are built after placement.
set ingress_of [dict create]
set spine_free [dict create]
foreach inst [$block getInsts] {
    if {[regexp $spine_free_cells [$inst getName]]} {
        dict set spine_free [$inst getName] 1
    } elseif {[[$inst getMaster] getType] eq "CORE" && [regexp {^u_ingress(\d+)\.} [$inst getName] -> ingress]} {
        dict set ingress_of [$inst getName] $ingress
    }
}

# Synthesis names most gates anew, so a gate joins an ingress when every
# named or joined cell that it shares a net with belongs to that ingress.
# Nets with more than group_fanout_limit pins (clock, reset, scan enable)
# are passed over. Gates that serve several ingresses stay free for the spine.
for {set round 0} {$round < $group_rounds} {incr round} {
    set joined [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[[$inst getMaster] getType] ne "CORE" || [dict exists $ingress_of $name] || [dict exists $spine_free $name]} {
            continue
        }
        set seen {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > $group_fanout_limit} {
                continue
            }
            foreach other [$net getITerms] {
                set other_name [[$other getInst] getName]
                if {[dict exists $ingress_of $other_name]} {
                    dict set seen [dict get $ingress_of $other_name] 1
                }
            }
        }
        if {[dict size $seen] == 1} {
            dict set joined $name [lindex [dict keys $seen] 0]
        }
    }
    set ingress_of [dict merge $ingress_of $joined]
}
set ingress_members [dict create]
dict for {name ingress} $ingress_of {
    dict lappend ingress_members $ingress [$block findInst $name]
}
set half_channel [expr {$channel / 2.0}]
dict for {ingress members} $ingress_members {
    set left [expr {$core_margin + $ingress * $column_pitch - ($ingress > 0 ? $half_channel : 0.0)}]
    set right [expr {$core_margin + $ingress * $column_pitch + $partition_width \
        + ($ingress < $partition_count - 1 ? $half_channel : 0.0)}]
    set region [odb::dbRegion_create $block ingress$ingress]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [expr {round($left * $dbu)}] [expr {round($core_margin * $dbu)}] \
        [expr {round($right * $dbu)}] [expr {round($spine_bottom * $dbu)}]
    set group [odb::dbGroup_create $region ingress$ingress]
    foreach inst $members {
        $group addInst $inst
    }
}
puts $report "ingress regions [dict size $ingress_members], [llength [concat {*}[dict values $ingress_members]]] cells, [dict size $spine_free] side gates and enable registers left free"

# POWER GRID
source flow/enargite_switch/pdn.tcl

close $report
save_stage 1_floorplan

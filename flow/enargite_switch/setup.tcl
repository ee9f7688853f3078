source flow/lib/flow.tcl

set design enargite_switch
set build $::env(DESIGN_BUILD)
file mkdir $build/reports

# FLOORPLAN
set site asap7sc7p5t
set row_height 0.27
set site_width 0.054
# Macros and the core keep to steps that put every macro pin on its track
# and every macro edge on a row: 0.432 um holds the site, M3 and M5 pitches,
# 2.16 um the row and the M4 pitch.
set x_step 0.432
set y_step 2.16
set core_margin 2.16                      ;# die edge to core on every side
set macro_halo 0.54

# PARTITION ROW
set partition_master output_port
set partition_count 8
set partition_gap 4.0                     ;# least channel between partitions
set partition_gap_limit 10.0
set egress_band 4.32                      ;# rows above the row for the egress port buffers

# HEAD SPINE
# Its height is derived from the wires that run along it.
set spine_layers {M2 M4 M6}
set spine_track_use 0.5
set spine_lateral_wires 360               ;# lanes 8 x 17, maps 192, events 32

# INGRESS ROWS
set sram_master fakeregfile_64x64
set sram_banks 5
# Banks by slot from west to east. The bank that holds the header bits
# takes the middle slot, beside the queue control that reads them.
set bank_slots {0 1 4 2 3}
set ingress_utilization 0.5
set area_growth 1.3                       ;# register file hold buffers, repair and the tree
set group_rounds 3                        ;# rounds in which gates join the ingress of their neighbours
set group_fanout_limit 32

# PINS
set ingress_layers {M3 M5}
set egress_layer M5
set side_layer M4
set side_pitch 0.48
set pin_depth 0.1

# TAPS
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25
set row_min_width 4.32                    ;# rows left in the channels between partitions are removed

# SCAN
# The flops of the reset synchronizers are the only ones left without scan.
set plain_flop {^DFFHQN(x[0-9]+_ASAP7_75t_[A-Z]+)$}
set scan_flop {SDFH\1}
set scan_cell {^SDFHx[0-9]+_ASAP7_75t_}
set scan_output QN
set unscanned {^u_(core|ring)_reset\.}
# Names keep the netlist's escapes, so a bracket may stand behind a backslash.
set synchronizer_stage {^(.*\.u_\w+_sync)\.stage\\?\[(\d+)\\?\]}   ;# synchronizer, stage
set core_chains {32 15}                   ;# first scan port bit, chain count
set ring_chains {47 1}
set scan_column 5.4                       ;# width of the columns that a chain walks

# LAYERS
set signal_layers M2-M7
set clock_layers M4-M7

# POWER GRID
set bump_pitch 50.0
set bump_size 16.0
set supply_volts 0.7
set m9_strap_width 1.6

# DROP BEFORE PLACEMENT
set sram_power_mw 1.0
set logic_activity 0.2                    ;# toggles per cycle on every net
set partition_utilization 0.54
set top_drop_limit_pct 1.9

# PLACEMENT
set place_density 0.55
set estimate_layers {M4 M5 M6}
set port_buffer BUFx2_ASAP7_75t_L
set core_reset_cells {^u_core_reset\.}
set core_reset_output {^u_core_reset\.retime\\?\[1\\?\]}   ;# last stage, whose output fans out
set reset_cone_fanout 4                   ;# the cone from the synchronizer ends at the first wider net
set spine_bus_pins {^(head_flit|head_valid|req_[a-z]+|scan_in)\[\d+\]$}   ;# partition pins fed along the spine lanes
set spine_lane_margin 2.0                 ;# um kept clear of the lanes at the spine's edges
set spine_repeater BUFx12f_ASAP7_75t_L
set spine_drop_repeater BUFx4f_ASAP7_75t_L   ;# drives only its column's drop, where side gates carry the lane on
set spine_short_repeater BUFx6f_ASAP7_75t_L  ;# on a head lane's side that reaches at most spine_short_columns beyond its ingress
set spine_short_columns 4
set spine_ungated_repeater BUFx12f_ASAP7_75t_SL   ;# request, valid and scan lanes: seldom toggled, and their longest pairs are the spine's tightest
set spine_gate {^u_spine\.ingress\\?\[\d+\\?\]\.(east|west)\.bit_lane\\?\[\d+\\?\]\.u_gate$}   ;# side gates of the head lanes
set spine_gate_master AND2x6_ASAP7_75t_L    ;# the RTL's kit AND cell, sized for a lane segment
set spine_free_cells {^(u_spine\.|u_ingress\d+\.head_(east|west)\\?\[)}   ;# side gates and their enable registers stay out of the ingress regions

# CLOCK TREE
# The trunk runs from the west pin to the middle of the spine and splits
# there in halves down to one tap a column, so that every tap sees the same
# run of buffers and wire. The register files' clock pins stay off the tree
# builder's macro tree and are hung on the register tree afterwards.
set clock_wire_layer M5
set trunk_buffer BUFx24_ASAP7_75t_L
set trunk_step 200.0                      ;# longest wire between trunk buffers, um
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_max_skew 20
set clock_max_slew 50                     ;# SS; about 38 ps at TT against the 60 ps limit
set sram_clock_pins {rclk wclk}
set sram_clock_buffer BUFx12f_ASAP7_75t_L
set sram_clock_lead 90                    ;# ps ahead of the column's flops at SS (plan, section Register file clock lead)
set sram_buffer_delay 20                  ;# ps, the buffer beside the pins, at the clock tree
set sram_source_weight 0.2                ;# ps of arrival error worth one um of wire

# TIMING REPAIR
# Both corners are repaired together. Hold is kept 10 ps clear everywhere,
# because the register files' typical-only view and flat timing across the
# partitions can each read a few ps worse than the flow does. Hold is
# repaired only in the ECO stage, on the routed wires as sign-off extracts
# them: estimated wires made earlier rounds pad ends that met the margin
# once routed, and repair never takes a buffer out again.
set repair_corners {SS FF}
set setup_margin 10
set hold_margin 10

# HOLD CELLS
# Hold repair may use the kit's hold buffers, which the platform's list of
# cells not to use bars with the other cells of fractional drive. At FF one
# HB4xp67 gives about 51 ps for 0.18 fJ a transition, where the chains of
# BUFx2 that it replaces need three cells and about 0.96 fJ. Most hold
# buffers stand on the ingress links' inputs and toggle with the flits
# (record of the power recovery). No other repair may use these cells.
set hold_cells {*/HB1xp67_ASAP7_75t_R */HB2xp67_ASAP7_75t_R */HB3xp67_ASAP7_75t_R */HB4xp67_ASAP7_75t_R}

proc repair_top_setup {setup_margin} {
    repair_design
    repair_timing -setup -setup_margin $setup_margin
}

# Hold buffers go only on ends that miss the hold margin, and keep the setup
# margin. Setup is repaired again after them, and hold checked once more.
proc repair_top_slack {setup_margin hold_margin} {
    global hold_cells
    repair_top_setup $setup_margin
    unset_dont_use [get_lib_cells $hold_cells]
    repair_hold_missed $hold_margin $setup_margin
    set_dont_use [get_lib_cells $hold_cells]
    repair_timing -setup -setup_margin $setup_margin
    unset_dont_use [get_lib_cells $hold_cells]
    repair_hold_missed $hold_margin $setup_margin
    set_dont_use [get_lib_cells $hold_cells]
}

# ROUTING
# M1 is left to the cells' own pins, so signals are routed on M2 to M7. The
# horizontal layers carry the spine lanes' straight trunks, which the
# detailed router packs to full tracks, so global routing may fill them. The
# vertical layers keep a share for the ways into pins.
set route_adjustments {M2 0.0 M4 0.0 M6 0.0 M3 0.15 M5 0.15 M7 0.15}
set route_iterations 50

# Half the core is empty, so the rows are filled with decap cells ahead of
# detailed routing. That keeps the fill to about a tenth of the cells that
# the narrow fillers alone would take, and the router sees their M1.
set fill_cells {}                         ;# every width in each threshold voltage, to match the neighbours' implants
foreach vt {R L SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${cell}_ASAP7_75t_$vt
    }
}
set extraction_rules $::env(PLATFORM_DIR)/rcx_patterns.rules

# Clock port that a register's clock pin traces back to, through clock gates
# and buffers
proc clock_source {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        set bterms [$net getBTerms]
        if {[llength $bterms] > 0} {
            return [[lindex $bterms 0] getName]
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL"} {
            return ""
        }
        set input [$driver findITerm CLK]
        if {$input eq "NULL"} {
            set input [$driver findITerm A]
        }
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

# Scan flops of one clock cut into chains of equal length by location:
# horizontal strips from south to north, one a chain, each walked from west
# to east in columns of column_width, up and down by turns, so that every
# chain runs from its scan input on the west edge to its scan output on the
# east edge. The second stage of a synchronizer follows its first stage
# directly, so that the first stage feeds no other flop.
proc order_flops {insts chain_count column_width pattern} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set flops {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        lappend flops [list $inst $x $y]
    }
    set flops [lsort -integer -index 2 $flops]
    set total [llength $flops]
    set width [expr {int($column_width * $dbu)}]
    set chains {}
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set strip [lrange $flops [expr {$chain * $total / $chain_count}] \
            [expr {($chain + 1) * $total / $chain_count - 1}]]
        set columns {}
        foreach flop $strip {
            dict lappend columns [expr {[lindex $flop 1] / $width}] $flop
        }
        set order {}
        set upward 1
        foreach key [lsort -integer [dict keys $columns]] {
            set members [lsort -integer -index 2 [dict get $columns $key]]
            if {!$upward} {
                set members [lreverse $members]
            }
            lappend order {*}[lmap flop $members { lindex $flop 0 }]
            set upward [expr {!$upward}]
        }
        lappend chains $order
    }

    set first_stages [dict create]
    set second_stages [dict create]
    foreach chain $chains {
        foreach inst $chain {
            if {[regexp $pattern [$inst getName] match owner stage]} {
                dict set [expr {$stage == 0 ? "first_stages" : "second_stages"}] $owner $inst
            }
        }
    }
    set result {}
    foreach chain $chains {
        set order {}
        foreach inst $chain {
            if {[lsearch -exact [dict values $second_stages] $inst] >= 0} {
                continue
            }
            lappend order $inst
            if {[regexp $pattern [$inst getName] match owner stage] && $stage == 0} {
                lappend order [dict get $second_stages $owner]
            }
        }
        lappend result $order
    }
    return $result
}

# Stitch chains through scan input SI from the output pin of the flop before,
# from scan_in[bit] at the head to scan_out[bit] at the tail, bit counting up
# from first_bit. Writes one line a chain to the file.
proc stitch_chains {chains first_bit output_pin file} {
    set out [open $file a]
    set bit $first_bit
    foreach chain $chains {
        set previous [port_net "scan_in\[$bit\]"]
        foreach inst $chain {
            [$inst findITerm SI] connect $previous
            set previous [output_net $inst $output_pin]
        }
        rewire_output_port "scan_out\[$bit\]" $previous
        puts $out [format "scan_in\[%d\] scan_out\[%d\] %d %s %s" $bit $bit [llength $chain] \
            [[lindex $chain 0] getName] [[lindex $chain end] getName]]
        incr bit
    }
    close $out
}

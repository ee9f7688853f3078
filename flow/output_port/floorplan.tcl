source flow/output_port/setup.tcl
source flow/lib/pins.tcl
source flow/lib/scan.tcl

read_technology
read_corner SS
read_verilog $build/synth/$design.v
link_design $design
read_sdc $::env(FUNC_SDC)

# CORE SIZE
# The core is sized from the area that the netlist will have once its flops
# are scan flops, with room for the growth of repair and the clock tree.
set db [ord::get_db]
set scan_area 0.0
set flop_count 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[regsub $plain_flop [$master getName] $scan_flop scan_name]} {
        set master [$db findMaster $scan_name]
        incr flop_count
    }
    set scan_area [expr {$scan_area + [$master getWidth] * [$master getHeight]}]
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set scan_area [expr {$scan_area / $dbu / $dbu}]
set core_area [expr {$scan_area * $area_growth / $core_utilization}]
set core_width [expr {sqrt($core_area / $core_aspect)}]
set sites [expr {int(ceil($core_width / $site_width))}]
set rows [expr {int(ceil($core_area / ($sites * $site_width) / $row_height))}]
set rows [expr {$rows + $rows % 2}]
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
puts [format "scan netlist: %d flops, %.1f um2; core %.3f x %.3f um (%d rows)" \
    $flop_count $scan_area $core_width $core_height $rows]

lassign $core_margins south north west east
set die [list 0 0 [expr {$west + $core_width + $east}] [expr {$south + $core_height + $north}]]
set core [list $west $south [expr {$west + $core_width}] [expr {$south + $core_height}]]
initialize_floorplan -die_area $die -core_area $core -site $site
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# SOUTH EDGE
# Bit k of ingress 0 to 7 stand side by side, so each slice of the crossbar
# sits above its eight inputs. The arbiter's ports and the clock take the
# middle, around the gap between bits 141 and 142.
set half 142
set left {}
set right {}
for {set bit 0} {$bit < 284} {incr bit} {
    for {set ingress 0} {$ingress < 8} {incr ingress} {
        set port "head_flit\[[expr {284 * $ingress + $bit}]\]"
        if {$bit < $half} {
            lappend left $port
        } else {
            lappend right $port
        }
    }
}
set control_left {}
set control_right {}
for {set ingress 0} {$ingress < 8} {incr ingress} {
    set group [list "head_valid\[$ingress\]" "grant\[$ingress\]"]
    for {set bit 0} {$bit < 3} {incr bit} {
        lappend group "req_allow\[[expr {3 * $ingress + $bit}]\]"
        lappend group "req_urgency\[[expr {3 * $ingress + $bit}]\]"
    }
    for {set bit 0} {$bit < 2} {incr bit} {
        lappend group "req_run\[[expr {2 * $ingress + $bit}]\]"
    }
    if {$ingress < 4} {
        lappend control_left {*}$group
    } else {
        lappend control_right {*}$group
    }
}

# The 80 arbiter pins are spread among the head pins next to the middle,
# control_spread head pins apart, because the top's drops to a solid block of
# them overflowed the spine's vertical tracks below each partition's middle.
set spread_left [expr {$control_spread * [llength $control_left]}]
set spread_right [expr {$control_spread * [llength $control_right]}]
set middle_left {}
foreach pin $control_left index [lsearch -all $control_left *] {
    set first [expr {[llength $left] - $spread_left + $index * $control_spread}]
    lappend middle_left {*}[lrange $left $first [expr {$first + $control_spread - 1}]] $pin
}
set middle_right {}
foreach pin $control_right index [lsearch -all $control_right *] {
    set first [expr {$index * $control_spread}]
    lappend middle_right $pin {*}[lrange $right $first [expr {$first + $control_spread - 1}]]
}
set outer_left [lrange $left 0 end-$spread_left]
set outer_right [lrange $right $spread_right end]
set south_ports [concat $outer_left $middle_left [list core_clk] $middle_right $outer_right]
if {[llength $south_ports] != [llength [concat $left $control_left $control_right $right]] + 1} {
    error "south edge lost pins while spreading the arbiter's"
}
set slots [llength $south_ports]
set pitch [expr {floor(($core_width - 1.0) / $slots * 1000) / 1000.0}]
set clock_slot [llength [concat $outer_left $middle_left]]
set x_start [expr {$west + $core_width / 2.0 - $clock_slot * $pitch}]
set south_x [place_edge_row $south_ports $head_layers south $x_start $pitch $pin_depth]
puts [format "south edge: %d pins at a slot pitch of %.3f um" $slots $pitch]

# NORTH EDGE
# Each egress bit leaves at the x of its slice. The valid and the credit
# take the gap between the two middle slices, which the spread arbiter pins
# widen, so that neither pushes an egress bit off its slice.
set north {}
set slice_x [dict create]
for {set bit 0} {$bit < 284} {incr bit} {
    set sum 0.0
    for {set ingress 0} {$ingress < 8} {incr ingress} {
        set sum [expr {$sum + [dict get $south_x "head_flit\[[expr {284 * $ingress + $bit}]\]"]}]
    }
    dict set slice_x $bit [expr {$sum / 8}]
    lappend north "egr_flit\[$bit\]" [dict get $slice_x $bit]
}
set gap_west [dict get $slice_x [expr {$half - 1}]]
set gap [expr {[dict get $slice_x $half] - $gap_west}]
lappend north egr_valid [expr {$gap_west + $gap / 3.0}] egr_credit [expr {$gap_west + 2.0 * $gap / 3.0}]
place_edge_at $north $egress_layer north $pin_depth

# WEST AND EAST EDGES
set middle [expr {$south + $core_height / 2.0}]
place_side_column {egr_pressure[0] egr_pressure[1] core_rst_n scan_en test_mode
    scan_in[0] scan_in[1] scan_in[2] scan_in[3]} $side_layer west $middle $side_pitch $pin_depth
place_side_column {port_pressure[0] port_pressure[1] ring_event[0] ring_event[1]
    scan_out[0] scan_out[1] scan_out[2] scan_out[3]} $side_layer east $middle $side_pitch $pin_depth

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell

# SCAN FLOPS
set swapped [swap_scan_flops $plain_flop $scan_flop scan_en]
puts "scan flops: $swapped"

# POWER GRID
source flow/output_port/pdn.tcl

save_stage 1_floorplan

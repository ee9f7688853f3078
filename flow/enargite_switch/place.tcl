source flow/enargite_switch/setup.tcl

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
unset_case_analysis [get_ports {scan_en test_mode}]

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density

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

# REPAIR
estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell $port_buffer
repair_design
repair_timing -setup

# HEAD BUS LANES
# Repair strings the buffer trees of the head bus along the partitions' south
# edge, where their 2,272 trunks cannot all run side by side. Each tree moves
# to a lane of its own height in the spine, bit by bit with the ingresses
# interleaved, so that the trunks spread over all the spine's tracks and only
# the drops climb to the pins.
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

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set spine_low 0
set spine_high inf
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
        set spine_low [expr {max($spine_low, [$box yMax])}]
    }
}
set roots [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $partition_master} {
        continue
    }
    set spine_high [expr {min($spine_high, double([[$inst getBBox] yMin]) / $dbu)}]
    foreach iterm [$inst getITerms] {
        if {![regexp {^head_flit\[(\d+)\]$} [[$iterm getMTerm] getName] -> bit]} {
            continue
        }
        set net [$iterm getNet]
        while {[set driver [driver_iterm $net]] ne "NULL" && [is_buffer [$driver getInst]]} {
            set net [[[$driver getInst] findITerm A] getNet]
        }
        dict set roots [$net getName] $bit
    }
}
set spine_low [expr {double($spine_low) / $dbu + $head_lane_margin}]
set spine_high [expr {$spine_high - $head_lane_margin}]
set lane_count [dict size $roots]
set moved 0
dict for {root bit} $roots {
    set lane [expr {($bit % $flit_bits) * $partition_count + $bit / $flit_bits}]
    set y [expr {round(($spine_low + ($lane + 0.5) / $lane_count * ($spine_high - $spine_low)) * $dbu)}]
    set nets [list [$block findNet $root]]
    while {[llength $nets] > 0} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {[$iterm isInputSignal] && [is_buffer $inst]} {
                    $inst setLocation [lindex [$inst getLocation] 0] $y
                    incr moved
                    lappend next [[$inst findITerm Y] getNet]
                }
            }
        }
        set nets $next
    }
}
puts [format "head bus lanes: %d trees, %d buffers moved, lanes from %.2f to %.2f um" \
    $lane_count $moved $spine_low $spine_high]
estimate_parasitics -placement
repair_design

# DETAILED PLACEMENT
detailed_placement
improve_placement
check_placement -verbose

# TIMING
estimate_parasitics -placement
report_stage_timing $build/reports/place_timing.rpt 30
report_cell_mix $build/reports/place_cells.rpt

save_stage 2_place

source flow/enargite_switch/setup.tcl
source flow/enargite_switch/clock_lead.tcl
source flow/lib/scan.tcl

# Hold repair tried again on a copy of a final top: its hold buffers are
# taken out, the fixes named in FIXES are made, and hold is repaired once
# on the copy's global routes. The copy is saved as a routed stage, so that
# the power of the stage reads the same global routes.
#   once    hold repaired once, on the routed layout
#   lead    register file clocks hung for the clock lead at SS
#   leaves  scan chains restitched by clock leaf
set fixes $::env(FIXES)
read_corners $repair_corners
read_db $::env(START_DB)
set_wires $signal_layers $clock_layers
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_dont_use $::env(DONT_USE)
set block [ord::get_db_block]
remove_fillers

proc hold_count {} {
    return [llength [lsearch -all -regexp [lmap inst [[ord::get_db_block] getInsts] { $inst getName }] {^hold\d+$}]]
}
set report [open $build/reports/hold_trial.rpt w]
puts $report "fixes $fixes"
puts $report "hold buffers at the start [hold_count]"

# HOLD BUFFERS OUT
if {"once" in $fixes} {
    foreach inst [$block getInsts] {
        if {![regexp {^hold\d+$} [$inst getName]]} {
            continue
        }
        set input [[$inst findITerm A] getNet]
        set output [[$inst findITerm Y] getNet]
        odb::dbInst_destroy $inst
        foreach iterm [$output getITerms] {
            $iterm disconnect
            $iterm connect $input
        }
        foreach bterm [$output getBTerms] {
            $bterm disconnect
            $bterm connect $input
        }
        odb::dbNet_destroy $output
    }
    puts $report "hold buffers after removal [hold_count]"
}

# SCAN CHAINS BY CLOCK LEAF
if {"leaves" in $fixes} {
    set chains {}
    foreach {first_bit count} [concat $core_chains $ring_chains] {
        for {set bit $first_bit} {$bit < $first_bit + $count} {incr bit} {
            lappend chains [trace_scan_chain "scan_in\[$bit\]" $scan_cell $scan_output]
        }
    }
    puts $report "scan flops traced [llength [concat {*}$chains]]"
    foreach chain $chains {
        restitch_chain [order_by_clock_leaf $chain $synchronizer_stage] $scan_output
    }
    puts $report "idle buffers removed [remove_idle_buffers]"
}

# GLOBAL ROUTES
dict for {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations $route_iterations
estimate_parasitics -global_routing

# REGISTER FILE CLOCKS
if {"lead" in $fixes} {
    global_route -start_incremental
    set nets [hang_register_file_clocks $sram_clock_lead $sram_source_weight $build/reports/trial_register_files.rpt]
    global_route -end_incremental
    estimate_parasitics -global_routing
    puts $report "register file clock nets changed [llength $nets]"
}

# HOLD REPAIR
# Scan paths are timed as functional ones, as in the flow's repair.
unset_case_analysis [get_ports scan_en]
if {"once" in $fixes} {
    global_route -start_incremental
    unset_dont_use [get_lib_cells $hold_cells]
    repair_hold_missed $hold_margin $setup_margin
    set_dont_use [get_lib_cells $hold_cells]
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
}
puts $report "hold buffers at the end [hold_count]"
close $report
report_corner_slack $build/reports/hold_trial_shift_slack.rpt $repair_corners
set_case_analysis 0 [get_ports {scan_en test_mode}]
report_corner_slack $build/reports/hold_trial_slack.rpt $repair_corners
write_db $build/4_route.odb

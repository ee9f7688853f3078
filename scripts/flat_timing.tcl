set out_dir $::env(OUT_DIR)
set partitions $::env(PARTITION_INSTANCES)
file mkdir $out_dir

# INPUTS
foreach name {TOP_NETLIST TOP_SPEF PARTITION_NETLIST PARTITION_SPEF MODE_SDC} {
    if {![file readable $::env($name)]} {
        error "flat timing: $name $::env($name) is missing"
    }
}
foreach lib $::env(FLAT_LIBS) {
    if {![file readable $lib]} {
        error "flat timing: Liberty $lib is missing"
    }
}

# DESIGN
# Fill, decap and tap cells have no timing view and link as empty boxes.
foreach lib $::env(FLAT_LIBS) {
    read_liberty $lib
}
read_verilog $::env(TOP_NETLIST)
read_verilog $::env(PARTITION_NETLIST)
link_design $::env(TOP)

# PARASITICS
# The top's SPEF ends at the partition pins, and each instance takes its own
# copy of the partition's SPEF, so every net that crosses a partition edge is
# joined from both.
puts "FLAT SECTION parasitics"
read_spef $::env(TOP_SPEF)
foreach instance $partitions {
    read_spef -path $instance $::env(PARTITION_SPEF)
}
puts "FLAT SECTION end"

# CONSTRAINTS
# The routed tree is in place, so the SDC sets its port budgets against the
# propagated arrivals.
set ::clock_tree_built 1
puts "FLAT SECTION constraints"
read_sdc $::env(MODE_SDC)
puts "FLAT SECTION end"
set_propagated_clock [all_clocks]
write_sdc $out_dir/applied.sdc
check_setup -verbose > $out_dir/check_setup.rpt

set out [open $out_dir/hierarchy.txt w]
foreach instance [get_cells -filter "is_hierarchical == true" *] {
    puts $out [get_full_name $instance]
}
close $out

# ANNOTATION
# Output pins that drive nothing (an unused carry, or read data bits of the
# register file that carry no field) have no wire to annotate, so they are
# counted apart from drivers that have loads.
report_parasitic_annotation -report_unannotated > $out_dir/annotation.rpt
set figures [open $out_dir/timing.txt w]
set loaded 0
set idle 0
set listing [open $out_dir/annotation.rpt]
while {[gets $listing line] >= 0} {
    if {![regexp {^\s+(\S+)\s*$} $line -> name]} {
        continue
    }
    set net [get_property [get_pins $name] net]
    set loads 0
    if {$net ne "NULL"} {
        set loads [expr {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
            + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]}]
    }
    if {$loads > 0} {
        incr loaded
        puts $figures "unannotated_driver $name"
    } else {
        incr idle
    }
}
close $listing
puts $figures "unannotated_loaded $loaded"
puts $figures "unannotated_idle $idle"

# PATH CLASSES
# Every path falls in exactly one group: both ends in one partition, both
# ends in the top (ports included), or one end in a partition and the other
# in the top or in another partition.
set top_cells [get_cells -filter "is_hierarchical == false" *]
set top_starts [concat $top_cells [all_inputs]]
set top_ends [concat $top_cells [all_outputs]]
set partition_cells {}
foreach instance $partitions {
    dict set partition_cells $instance [get_cells $instance/*]
}
set all_partition_cells [concat {*}[dict values $partition_cells]]

group_path -name top -from $top_starts -to $top_ends
group_path -name boundary -from $top_starts -to $all_partition_cells
group_path -name boundary -from $all_partition_cells -to $top_ends
foreach instance $partitions {
    set own [dict get $partition_cells $instance]
    set others [concat {*}[dict values [dict remove $partition_cells $instance]]]
    group_path -name partition -from $own -to $own
    group_path -name boundary -from $own -to $others
}
set classes {partition boundary top}

# SLACK
# Slack, TNS and failing endpoints over the whole design, then the worst
# slack and failing endpoints of each class
puts $figures "mode $::env(MODE)"
puts $figures "corner $::env(CORNER)"
puts $figures "sdc_file $::env(MODE_SDC)"
foreach {check delay} {setup max hold min} {
    set listing [open $out_dir/${check}_failing.tsv w]
    puts $listing "class\tslack_ps\tstartpoint\tendpoint"
    puts $figures [format "%s_worst_ps %.2f" $check [sta::worst_slack -$delay]]
    puts $figures [format "%s_tns_ps %.2f" $check [sta::total_negative_slack -$delay]]
    puts $figures [format "%s_failing_endpoints %d" $check [sta::endpoint_violation_count $delay]]
    foreach class $classes {
        set worst [find_timing_paths -path_group $class -path_delay $delay -group_path_count 1]
        if {[llength $worst] == 1} {
            puts $figures [format "%s_%s_worst_ps %.2f" $check $class [get_property [lindex $worst 0] slack]]
        }
        set failing [find_timing_paths -path_group $class -path_delay $delay -slack_max 0 \
            -group_path_count 1000000 -endpoint_path_count 1]
        set count 0
        foreach end $failing {
            if {[get_property $end slack] < 0} {
                incr count
                puts $listing [format "%s\t%.2f\t%s\t%s" $class [get_property $end slack] \
                    [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
            }
        }
        puts $figures "${check}_${class}_failing_endpoints $count"
    }
    close $listing

    # Worst paths of each class, one an endpoint
    foreach end [find_timing_paths -path_delay $delay -group_path_count 5 -endpoint_path_count 1] {
        puts $figures [format "%s_path %.2f %s %s" $check [get_property $end slack] \
            [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
    }
    report_checks -path_delay $delay -group_path_count 5 -endpoint_path_count 1 \
        -fields {slew cap fanout} -digits 1 > $out_dir/${check}_paths.rpt
}

close $figures

# CLOCK ARRIVALS
# Rising-edge arrival at every register clock pin, early and late, derates
# included. Clock gates and macros are not registers of the tree.
set arrivals [open $out_dir/arrivals.tsv w]
puts $arrivals "group\tpin\tclock\tearly_ps\tlate_ps"
proc write_arrival {channel group pin} {
    set clock [lindex [get_property $pin clocks] 0]
    if {$clock eq ""} {
        return
    }
    puts $channel [format "%s\t%s\t%s\t%.2f\t%.2f" $group [get_full_name $pin] [get_full_name $clock] \
        [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
}

proc is_register {instance} {
    expr {![get_property $instance is_macro] && ![get_property $instance is_memory]
        && ![get_property $instance is_clock_gate]}
}

set register_pins {}
foreach pin [all_registers -clock_pins] {
    if {[is_register [get_property $pin instance]]} {
        dict set register_pins [get_full_name $pin] $pin
    }
}
dict for {name pin} $register_pins {
    set level top
    foreach instance $partitions {
        if {[string first $instance/ $name] == 0} {
            set level $instance
            break
        }
    }
    write_arrival $arrivals register:$level $pin
}

# Partition clock pins
foreach instance $partitions {
    foreach pin [get_pins $instance/*] {
        if {[llength [get_property $pin clocks]]} {
            write_arrival $arrivals clock_pin:$instance $pin
        }
    }
}

# Port registers: those that take an input port through logic alone, and
# those that drive an output port. Clock, reset and test control ports
# reach every register and are left out.
set port_groups {
    ingress {ing*}
    egress {egr*}
    ring {ring_in_* ring_id* ring_out_*}
    scan {scan_in* scan_out*}
}
dict for {group patterns} $port_groups {
    set inputs [get_ports -quiet -filter "direction == input" $patterns]
    set outputs [get_ports -quiet -filter "direction == output" $patterns]
    set found {}
    if {[llength $inputs]} {
        foreach end [get_fanout -from $inputs -endpoints_only -flat] {
            if {[get_property $end is_port]} {
                continue
            }
            foreach pin [get_pins -quiet -of_objects [get_property $end instance] -filter "is_register_clock == 1"] {
                dict set found [get_full_name $pin] 1
            }
        }
    }
    if {[llength $outputs]} {
        foreach start [get_fanin -to $outputs -startpoints_only -flat] {
            dict set found [get_full_name $start] 1
        }
    }
    foreach name [dict keys $found] {
        if {[dict exists $register_pins $name]} {
            write_arrival $arrivals port:$group [dict get $register_pins $name]
        }
    }
}
close $arrivals

report_clock_latency -digits 1 > $out_dir/clock_latency.rpt
report_clock_skew -setup -digits 1 > $out_dir/clock_skew.rpt
report_clock_skew -hold -digits 1 >> $out_dir/clock_skew.rpt

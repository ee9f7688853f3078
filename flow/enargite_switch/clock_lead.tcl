# REGISTER FILE CLOCK LEAD
# The register files' clock buffers were hung at the clock tree on its
# estimated arrivals, which ran about 35 ps late at the registers against
# the routed tree, so the clock lead came out near zero. They are hung again on
# the arrivals of global routing.

proc pin_centre {iterm} {
    set box [$iterm getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc late_arrival {pin} {
    set time [get_property [get_pins $pin] arrival_max_rise]
    if {$time eq "INF" || $time eq "-INF"} {
        return ""
    }
    return $time
}

# Column of every partition's clock pin, by its x
proc clock_columns {} {
    set columns [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {^u_port(\d+)$} [$inst getName] -> port]} {
            dict set columns $port [lindex [pin_centre [$inst findITerm core_clk]] 0]
        }
    }
    return $columns
}

proc column_at {columns x} {
    set pitch [expr {[dict get $columns 1] - [dict get $columns 0]}]
    set west [expr {[dict get $columns 0] - $pitch / 2.0}]
    return [expr {max(0, min([dict size $columns] - 1, int(floor(($x - $west) / $pitch))))}]
}

# Mean late arrival at the core clock flops of each column of the top
proc column_flop_arrivals {columns} {
    global scan_cell
    set arrivals [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp {^(S?DFF|SDFH)} [[$inst getMaster] getName]] || [clock_source $inst] ne "core_clk"} {
            continue
        }
        set time [late_arrival "[$inst getName]/CLK"]
        if {$time ne ""} {
            dict lappend arrivals [column_at $columns [lindex [pin_centre [$inst findITerm CLK]] 0]] $time
        }
    }
    set means [dict create]
    dict for {column times} $arrivals {
        dict set means $column [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    }
    return $means
}

# Move the input of each register file's clock buffer to the tree net of
# its column whose arrival, plus the buffer's present delay, comes nearest
# lead ahead of the column's flops, at weight ps for each um of wire.
# Writes one line a register file and returns the nets that changed.
proc hang_register_file_clocks {lead weight file} {
    global sram_master sram_clock_pins
    set block [ord::get_db_block]
    set columns [clock_columns]
    set means [column_flop_arrivals $columns]

    # Free-running tree nets of each column, from its tap down through
    # buffers, with their driver's arrival and place
    set candidates [dict create]
    dict for {column x} $columns {
        set nets [list [$block findNet "clock_tap_${column}_net"]]
        while {[llength $nets] > 0} {
            set next {}
            foreach net $nets {
                foreach iterm [$net getITerms] {
                    set inst [$iterm getInst]
                    if {[$iterm isOutputSignal]} {
                        set time [late_arrival "[$inst getName]/[[$iterm getMTerm] getName]"]
                        lassign [pin_centre $iterm] x y
                        if {$time ne "" && ![string match clock_* [$net getName]]} {
                            dict lappend candidates $column [list $net $time $x $y]
                        }
                    } elseif {[regexp {^BUF} [[$inst getMaster] getName]] && ![string match *_clock [$inst getName]]} {
                        lappend next [[$inst findITerm Y] getNet]
                    }
                }
            }
            set nets $next
        }
    }

    set changed {}
    set out [open $file w]
    puts $out [format "%-28s %6s %9s %9s %9s %9s %s" register_file column flops_ps before_ps target_ps expected_ps source_net]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $sram_master} {
            continue
        }
        set buffer [$block findInst "[$inst getName]_clock"]
        set input [$buffer findITerm A]
        set source [$input getNet]
        set source_driver [lindex [lmap iterm [$source getITerms] { if {![$iterm isOutputSignal]} continue; set iterm }] 0]
        set source_time [late_arrival "[[$source_driver getInst] getName]/[[$source_driver getMTerm] getName]"]
        set pin_time [late_arrival "[$inst getName]/[lindex $sram_clock_pins 1]"]
        set offset [expr {$pin_time - $source_time}]
        lassign [pin_centre $input] buffer_x buffer_y
        set column [column_at $columns $buffer_x]
        set flops [dict get $means $column]
        set target [expr {$flops - $lead - $offset}]

        set best [list $source $source_time]
        set cost inf
        foreach candidate [dict get $candidates $column] {
            lassign $candidate net time x y
            set here [expr {abs($time - $target) + $weight * (abs($x - $buffer_x) + abs($y - $buffer_y))}]
            if {$here < $cost} {
                set cost $here
                set best $candidate
            }
        }
        lassign $best net time
        if {$net ne $source} {
            $input disconnect
            $input connect $net
            lappend changed [$source getName] [$net getName]
        }
        puts $out [format "%-28s %6d %9.1f %9.1f %9.1f %9.1f %s" [$inst getName] $column $flops $pin_time \
            [expr {$target + $offset}] [expr {$time + $offset}] [$net getName]]
    }
    close $out
    return [lsort -unique $changed]
}

# Lead of every register file's write and read clock pins on the present
# wires, at the corners given, one session a corner
proc report_register_file_lead {file corner} {
    global sram_master
    set block [ord::get_db_block]
    set columns [clock_columns]
    set means [column_flop_arrivals $columns]
    set out [open $file w]
    puts $out "corner $corner"
    puts $out [format "%-28s %6s %9s %9s %9s %8s %8s" register_file column flops_ps wclk_ps rclk_ps w_lead r_lead]
    set leads {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $sram_master} {
            continue
        }
        set column [column_at $columns [lindex [pin_centre [$inst findITerm wclk]] 0]]
        set flops [dict get $means $column]
        set write [late_arrival "[$inst getName]/wclk"]
        set read [late_arrival "[$inst getName]/rclk"]
        lappend leads [expr {$flops - $write}]
        puts $out [format "%-28s %6d %9.1f %9.1f %9.1f %8.1f %8.1f" [$inst getName] $column $flops $write $read \
            [expr {$flops - $write}] [expr {$flops - $read}]]
    }
    set leads [lsort -real $leads]
    puts $out [format "write lead: least %.1f ps, median %.1f ps, most %.1f ps" [lindex $leads 0] \
        [lindex $leads [expr {[llength $leads] / 2}]] [lindex $leads end]]
    close $out
}

# Replace every plain flop whose cell matches pattern by the scan flop that
# regsub makes of its name. The instance keeps its name and its D, CLK and
# output nets; the scan enable goes on the enable port's net, and the scan
# input stays open until the chains are stitched. Instances whose name
# matches keep (a regular expression; empty keeps none) are left as they
# are. Returns the count.
proc swap_scan_flops {pattern replacement enable_port {keep {}}} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set enable [[$block findBTerm $enable_port] getNet]
    set count 0
    foreach inst [$block getInsts] {
        set cell [[$inst getMaster] getName]
        if {![regsub $pattern $cell $replacement scan_cell]} {
            continue
        }
        if {$keep ne {} && [regexp $keep [$inst getName]]} {
            continue
        }
        set scan_master [$db findMaster $scan_cell]
        if {$scan_master eq "NULL"} {
            error "no scan twin $scan_cell for [$inst getName]"
        }
        set name [$inst getName]
        set nets {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
                dict set nets [[$iterm getMTerm] getName] $net
            }
        }
        odb::dbInst_destroy $inst
        set scan [odb::dbInst_create $block $scan_master $name]
        dict for {pin net} $nets {
            [$scan findITerm $pin] connect $net
        }
        [$scan findITerm SE] connect $enable
        incr count
    }
    return $count
}

# Cut the flops of the scan cells into chains of equal length by their
# placed location: horizontal strips from south to north, one a chain, and
# inside a strip columns walked up and down from west to east. Returns a
# list of chains, each a list of instances in shift order.
proc order_scan_chains {cell_pattern chain_count} {
    set flops {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp $cell_pattern [[$inst getMaster] getName]]} {
            lassign [$inst getLocation] x y
            lappend flops [list $inst $x $y]
        }
    }
    set flops [lsort -integer -index 2 $flops]
    set total [llength $flops]
    set chains {}
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set first [expr {$chain * $total / $chain_count}]
        set last [expr {($chain + 1) * $total / $chain_count - 1}]
        set strip [lrange $flops $first $last]
        set low [lindex $strip 0 2]
        set high [lindex $strip end 2]
        set column_width [expr {max(1, $high - $low)}]
        set columns {}
        foreach flop $strip {
            dict lappend columns [expr {[lindex $flop 1] / $column_width}] $flop
        }
        set order {}
        set upward 1
        foreach column [lsort -integer [dict keys $columns]] {
            set members [lsort -integer -index 2 [dict get $columns $column]]
            if {!$upward} {
                set members [lreverse $members]
            }
            lappend order {*}[lmap flop $members { lindex $flop 0 }]
            set upward [expr {!$upward}]
        }
        lappend chains $order
    }
    return $chains
}

# The net on a port, made if the port has none
proc port_net {port_name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port_name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $port_name]
        $bterm connect $net
    }
    return $net
}

# The net on an output pin, made if the pin has none
proc output_net {inst pin_name} {
    set iterm [$inst findITerm $pin_name]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin_name"]
        $iterm connect $net
    }
    return $net
}

# Move an output port onto a new driver's net. What drove the port before
# (the RTL ties scan outputs low) is removed if nothing else reads it.
proc rewire_output_port {port_name net} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port_name]
    set old [$bterm getNet]
    $bterm disconnect
    $bterm connect $net
    if {$old eq "NULL" || [llength [$old getBTerms]] > 0} {
        return
    }
    set readers 0
    set drivers {}
    foreach iterm [$old getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers [$iterm getInst]
        } else {
            incr readers
        }
    }
    if {$readers == 0} {
        foreach inst $drivers {
            odb::dbInst_destroy $inst
        }
        odb::dbNet_destroy $old
    }
}

# Stitch chains through scan input SI from the output pin of the flop before,
# from scan_in[c] at the head to scan_out[c] at the tail.
proc stitch_scan_chains {chains output_pin in_port out_port} {
    set index 0
    foreach chain $chains {
        set previous [port_net "$in_port\[$index\]"]
        foreach inst $chain {
            [$inst findITerm SI] connect $previous
            set previous [output_net $inst $output_pin]
        }
        rewire_output_port "$out_port\[$index\]" $previous
        incr index
    }
}

# One line a chain: ports, length and the first and last flop
proc write_scan_chains {chains in_port out_port file} {
    set out [open $file w]
    set index 0
    foreach chain $chains {
        puts $out [format "%s\[%d\] %s\[%d\] %d %s %s" $in_port $index $out_port $index \
            [llength $chain] [[lindex $chain 0] getName] [[lindex $chain end] getName]]
        incr index
    }
    close $out
}

# The scan flop that a net reaches through SI, across the buffers and
# inverters that repair put on the way, or NULL where the net reaches none
proc scan_successor {net cell_pattern} {
    set nets [list $net]
    set seen [dict create]
    while {[llength $nets] > 0} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[[$iterm getMTerm] getName] eq "SI" && [regexp $cell_pattern $master]} {
                return $inst
            }
            if {[regexp {^(BUF|HB|INV)} $master]} {
                set output [$inst findITerm Y]
                if {[$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
    return NULL
}

# The flops of a chain in shift order, from its scan input port
proc trace_scan_chain {in_port cell_pattern output_pin} {
    set chain {}
    set inst [scan_successor [[[ord::get_db_block] findBTerm $in_port] getNet] $cell_pattern]
    while {$inst ne "NULL"} {
        lappend chain $inst
        set inst [scan_successor [[$inst findITerm $output_pin] getNet] $cell_pattern]
    }
    return $chain
}

# Reorder the inside of a chain so that neighbours share a clock leaf where
# they can: the flops are taken by leaf net in the order that the leaves
# first appear along the chain. The head and the tail keep their places, so
# the ports stay as they are, and the second stage of a synchronizer keeps
# following its first stage. Returns the new order.
proc order_by_clock_leaf {chain synchronizer_pattern} {
    set units {}
    set skip ""
    foreach inst $chain {
        if {$inst eq $skip} {
            continue
        }
        set unit [list $inst]
        if {[regexp $synchronizer_pattern [$inst getName] match owner stage] && $stage == 0} {
            set next [lindex $chain [expr {[lsearch -exact $chain $inst] + 1}]]
            lappend unit $next
            set skip $next
        }
        lappend units $unit
    }
    if {[llength $units] < 3} {
        return $chain
    }
    set head [lindex $units 0]
    set tail [lindex $units end]
    set groups [dict create]
    foreach unit [lrange $units 1 end-1] {
        dict lappend groups [[[[lindex $unit 0] findITerm CLK] getNet] getName] $unit
    }
    set head_leaf [[[[lindex $head 0] findITerm CLK] getNet] getName]
    set tail_leaf [[[[lindex $tail 0] findITerm CLK] getNet] getName]
    set keys [dict keys $groups]
    if {[dict exists $groups $head_leaf]} {
        set keys [concat [list $head_leaf] [lsearch -all -inline -not -exact $keys $head_leaf]]
    }
    if {$tail_leaf ne $head_leaf && [dict exists $groups $tail_leaf]} {
        set keys [concat [lsearch -all -inline -not -exact $keys $tail_leaf] [list $tail_leaf]]
    }
    set order $head
    foreach key $keys {
        foreach unit [dict get $groups $key] {
            lappend order {*}$unit
        }
    }
    lappend order {*}$tail
    return $order
}

# Connect each SI of a chain after its head to the output of the flop before
proc restitch_chain {chain output_pin} {
    set previous [lindex $chain 0]
    foreach inst [lrange $chain 1 end] {
        set iterm [$inst findITerm SI]
        $iterm disconnect
        $iterm connect [output_net $previous $output_pin]
        set previous $inst
    }
}

# Remove buffers and inverters that drive nothing, as a restitched chain
# leaves them, and any that fed only those. Returns the count.
proc remove_idle_buffers {} {
    set block [ord::get_db_block]
    set removed 0
    set found 1
    while {$found} {
        set found 0
        foreach inst [$block getInsts] {
            if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
                continue
            }
            set net [[$inst findITerm Y] getNet]
            if {$net ne "NULL" && ([llength [$net getBTerms]] > 0 || [llength [$net getITerms]] > 1)} {
                continue
            }
            odb::dbInst_destroy $inst
            if {$net ne "NULL"} {
                odb::dbNet_destroy $net
            }
            incr removed
            set found 1
        }
    }
    return $removed
}

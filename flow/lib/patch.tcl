# Cells that pass one input through, unchanged or inverted
set pass_cells {^(BUF|HB|INV)}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc is_pass_cell {inst} {
    global pass_cells
    return [regexp $pass_cells [[$inst getMaster] getName]]
}

proc inverts {inst} {
    return [string match INV* [[$inst getMaster] getName]]
}

# Root of a buffer and inverter tree above a net, and the polarity of the
# net against it: {root_net inverted}
proc tree_root {net} {
    set inverted 0
    while 1 {
        set driver [net_driver $net]
        if {$driver eq "NULL" || ![is_pass_cell [$driver getInst]]} {
            return [list $net $inverted]
        }
        set inst [$driver getInst]
        set inverted [expr {$inverted ^ [inverts $inst]}]
        set net [[$inst findITerm A] getNet]
    }
}

# Every net of the buffer and inverter tree below a root net, with its
# polarity against the root: a list of {net inverted}
proc tree_nets {root} {
    set found [list [list $root 0]]
    set queue [list [list $root 0]]
    while {[llength $queue] > 0} {
        set queue [lassign $queue entry]
        lassign $entry net inverted
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [is_pass_cell $inst]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    set next [list $output [expr {$inverted ^ [inverts $inst]}]]
                    lappend found $next
                    lappend queue $next
                }
            }
        }
    }
    return $found
}

# Location of a net's driver, or of its first port, in DBU
proc net_origin {net} {
    set driver [net_driver $net]
    if {$driver ne "NULL"} {
        return [[$driver getInst] getLocation]
    }
    foreach bterm [$net getBTerms] {
        lassign [$bterm getFirstPinLocation] found x y
        if {$found} {
            return [list $x $y]
        }
    }
    error "net [$net getName] has no driver and no placed port"
}

# The net of a tree that carries the root (inverted 0) or its complement
# (inverted 1) and whose driver lies nearest to a point in DBU, or NULL
proc nearest_tree_net {tree inverted x y} {
    set best NULL
    set best_distance 0
    foreach entry $tree {
        lassign $entry net polarity
        if {$polarity != $inverted} {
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

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "no instance $name"
    }
    return $inst
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "[$inst getName]/$pin is not connected"
    }
    return $net
}

proc port_net {port} {
    set bterm [[ord::get_db_block] findBTerm $port]
    if {$bterm eq "NULL"} {
        error "no port $port"
    }
    return [$bterm getNet]
}

# A new cell at a point in DBU, with its pins on the given nets, left for
# legalization
proc add_cell {name master x y pins} {
    set block [ord::get_db_block]
    set cell [[ord::get_db] findMaster $master]
    if {$cell eq "NULL"} {
        error "no cell $master"
    }
    set inst [odb::dbInst_create $block $cell $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    dict for {pin net} $pins {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            error "$master has no pin $pin"
        }
        $iterm connect $net
    }
    global patch_cells
    lappend patch_cells $inst
    return $inst
}

proc add_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    if {$net eq "NULL"} {
        error "net $name exists"
    }
    return $net
}

# The output of a new cell on a new net named after it
proc add_gate {name master x y inputs {output Y}} {
    set net [add_net ${name}_out]
    add_cell $name $master $x $y [dict replace $inputs $output $net]
    return $net
}

# Move a pin of a start cell to a new net and return the net it left
proc move_pin {inst pin net} {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    return $old
}

# A start net as a new gate at a point takes it. A net whose driver lies
# farther than limit is taken through a new buffer beside its driver, so
# that the long wire is a new net that repair may buffer. One buffer serves
# every gate of the patch on that net.
set taps [dict create]
proc tap {net x y limit} {
    global taps
    lassign [net_origin $net] net_x net_y
    if {abs($net_x - $x) + abs($net_y - $y) <= $limit} {
        return $net
    }
    set key [$net getName]
    if {![dict exists $taps $key]} {
        dict set taps $key [add_gate eco_floor_tap_[dict size $taps] BUFx2_ASAP7_75t_R $net_x $net_y [dict create A $net]]
    }
    return [dict get $taps $key]
}

proc distance_to {net x y} {
    if {$net eq "NULL"} {
        return Inf
    }
    lassign [net_origin $net] net_x net_y
    return [expr {abs($net_x - $x) + abs($net_y - $y)}]
}

# A net of a tree with the wanted polarity for a gate at a point: the
# nearest one within limit, else an inverter beside the gate on a net of
# the other polarity within limit, else the nearest one through a tap
proc tree_net_near {tree inverted x y limit name master} {
    set net [nearest_tree_net $tree $inverted $x $y]
    set other [nearest_tree_net $tree [expr {1 - $inverted}] $x $y]
    if {[distance_to $net $x $y] <= $limit} {
        return $net
    }
    if {[distance_to $other $x $y] <= $limit} {
        return [add_gate $name $master $x $y [dict create A $other]]
    }
    if {$net ne "NULL"} {
        return [tap $net $x $y $limit]
    }
    lassign [net_origin $other] other_x other_y
    return [add_gate $name $master $other_x $other_y [dict create A $other]]
}

# SCAN CHAINS
# Hold repair may have put buffers between a flop and the scan input of the
# next one, so a chain is followed through the buffer tree of each output.

# The scan input fed by the buffer tree of a net, or NULL
proc scan_load {net} {
    foreach entry [tree_nets $net] {
        foreach iterm [[lindex $entry 0] getITerms] {
            if {[[$iterm getMTerm] getName] eq "SI"} {
                return $iterm
            }
        }
    }
    return NULL
}

# Instances of the chain that starts at a scan input port, in shift order
proc trace_chain {in_port output_pin out_port} {
    set chain {}
    set iterm [scan_load [port_net $in_port]]
    while {$iterm ne "NULL"} {
        set inst [$iterm getInst]
        lappend chain $inst
        set net [pin_net $inst $output_pin]
        set iterm [scan_load $net]
    }
    if {[lindex [tree_root [port_net $out_port]] 0] ne $net} {
        error "chain from $in_port ends at [$net getName], not at $out_port"
    }
    return $chain
}

# Put new flops into a chain right behind a flop of it, from the flop's
# output or from an entry net given. Where the way to the next scan input
# starts with a buffer that serves the chain alone, the new flops go ahead
# of that buffer, so it stays in use.
proc insert_into_chain {after flops output_pin {entry {}}} {
    set start [pin_net $after $output_pin]
    set next [scan_load $start]
    if {$next eq "NULL"} {
        error "[$after getName] ends its chain"
    }
    set way [$next getNet]
    set moved $next
    while {$way ne $start} {
        set driver [[net_driver $way] getInst]
        set input [$driver findITerm A]
        if {[$input getNet] eq $start} {
            set loads 0
            foreach branch [tree_nets $way] {
                foreach iterm [[lindex $branch 0] getITerms] {
                    if {[$iterm isInputSignal] && ![is_pass_cell [$iterm getInst]]} {
                        incr loads
                    }
                }
            }
            if {$loads == 1} {
                set moved $input
            }
        }
        set way [$input getNet]
    }
    set net $start
    if {$entry ne {}} {
        set net $entry
    }
    foreach flop $flops {
        [$flop findITerm SI] connect $net
        set net [pin_net $flop $output_pin]
    }
    $moved disconnect
    $moved connect $net
}

# Cells of the start whose place or orientation changed
proc moved_cells {insts_before} {
    set moved {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![dict exists $insts_before $name]} {
            continue
        }
        if {[lrange [dict get $insts_before $name] 1 end] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
            lappend moved $name
        }
    }
    return $moved
}

# Cells added, removed, resized and moved since a snapshot, fill apart, and
# the nets whose pins changed
proc write_patch_record {file insts_before nets_before fill} {
    set insts_now [instance_snapshot]
    set counts [dict create added 0 removed 0 resized 0 moved 0 fill_before 0 fill_after 0]
    dict for {name entry} $insts_now {
        if {[regexp $fill $name]} {
            dict incr counts fill_after
        } elseif {![dict exists $insts_before $name]} {
            dict incr counts added
        } else {
            set before [dict get $insts_before $name]
            if {[lindex $before 0] ne [lindex $entry 0]} {
                dict incr counts resized
            }
            if {[lrange $before 1 end] ne [lrange $entry 1 end]} {
                dict incr counts moved
            }
        }
    }
    dict for {name entry} $insts_before {
        if {[regexp $fill $name]} {
            dict incr counts fill_before
        } elseif {![dict exists $insts_now $name]} {
            dict incr counts removed
        }
    }
    set changed 0
    set nets_now [net_snapshot]
    dict for {name pins} $nets_now {
        if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
            incr changed
        }
    }
    set out [open $file w]
    dict for {key value} $counts {
        puts $out "[string map {cells_fill fill} cells_$key] $value"
    }
    puts $out "nets_changed $changed"
    close $out
}

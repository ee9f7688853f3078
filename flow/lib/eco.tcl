# Master, place and orientation of every instance
proc instance_snapshot {} {
    set snapshot {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set snapshot [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $snapshot
}

# Instance and pin names on every signal net
proc net_snapshot {} {
    set snapshot {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set pins [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
        dict set snapshot [$net getName] [lsort $pins]
    }
    return $snapshot
}

# Nets that are new, whose pins changed, or whose cells were moved or resized
proc changed_nets {nets_before insts_before} {
    set insts_now [instance_snapshot]
    set changed {}
    dict for {name pins} [net_snapshot] {
        if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
            lappend changed $name
            continue
        }
        foreach pin $pins {
            set inst [lindex $pin 0]
            if {[dict get $insts_now $inst] ne [dict get $insts_before $inst]} {
                lappend changed $name
                break
            }
        }
    }
    return $changed
}

# Lock every placed cell that kept its master, so that legalization moves
# only new and resized cells. Returns the locked instances.
proc lock_unchanged_cells {insts_before} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $insts_before $name]} {
            continue
        }
        if {[lindex [dict get $insts_before $name] 0] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    return $locked
}

proc unlock_cells {insts} {
    foreach inst $insts {
        $inst setPlacementStatus PLACED
    }
}

# Legalize new and resized cells around the others, which stay in place
proc legalize_changed_cells {insts_before} {
    set locked [lock_unchanged_cells $insts_before]
    detailed_placement
    unlock_cells $locked
    check_placement -verbose
}

# Remove the wires of the named nets, so the router routes them anew
proc unroute_nets {names} {
    set block [ord::get_db_block]
    foreach name $names {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
}

# Cells added, removed and resized between a snapshot and now
proc cell_changes {insts_before} {
    set insts_now [instance_snapshot]
    set added 0
    set resized 0
    dict for {name entry} $insts_now {
        if {![dict exists $insts_before $name]} {
            incr added
        } elseif {[lindex [dict get $insts_before $name] 0] ne [lindex $entry 0]} {
            incr resized
        }
    }
    set removed [llength [lmap name [dict keys $insts_before] { if {[dict exists $insts_now $name]} continue; set name }]]
    return [list $added $removed $resized]
}

proc write_eco_record {file insts_before touched} {
    lassign [cell_changes $insts_before] added removed resized
    set out [open $file w]
    puts $out "cells_added $added"
    puts $out "cells_removed $removed"
    puts $out "cells_resized $resized"
    puts $out "nets_rerouted [llength $touched]"
    close $out
}

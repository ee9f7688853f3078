# Gates that stop a stage on a constraint or layout fault. Each prints one
# FLOW-GATE line per fault and then raises an error, so make fails.

proc gate_fail {faults} {
    foreach fault $faults {
        puts "FLOW-GATE $fault"
    }
    if {[llength $faults] > 0} {
        error "[llength $faults] flow gate faults"
    }
}

# UNCONSTRAINED ENDPOINTS AND INPUTS
proc gate_constraints {} {
    set faults {}
    sta::with_output_to_variable text {
        check_setup -no_input_delay -unconstrained_endpoints
    }
    if {[regexp {There (?:are|is) ([0-9]+) unconstrained endpoint} $text -> count]} {
        lappend faults "unconstrained endpoints: $count"
    }
    if {[regexp {There (?:are|is) ([0-9]+) input ports? missing set_input_delay} $text -> count]} {
        lappend faults "inputs without an input delay: $count"
    }
    return $faults
}

# MACROS
# Every block instance must be placed and fixed, inside the core, on the
# manufacturing grid, and clear of every other block.
proc gate_macros {} {
    set faults {}
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set boxes {}
    foreach inst [$block getInsts] {
        if {![$inst isBlock]} {
            continue
        }
        set name [$inst getName]
        if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
            lappend faults "macro $name is [$inst getPlacementStatus], not fixed"
        }
        set box [$inst getBBox]
        set x0 [$box xMin]
        set y0 [$box yMin]
        set x1 [$box xMax]
        set y1 [$box yMax]
        if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
            lappend faults "macro $name lies outside the core"
        }
        if {$x0 % $grid != 0 || $y0 % $grid != 0} {
            lappend faults "macro $name is off the manufacturing grid"
        }
        foreach other $boxes {
            lassign $other other_name ox0 oy0 ox1 oy1
            if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} {
                lappend faults "macro $name overlaps $other_name"
            }
        }
        lappend boxes [list $name $x0 $y0 $x1 $y1]
    }
    return $faults
}

# SUPPLIES
# Every supply pin of every instance is on a net of its own kind.
proc gate_supplies {} {
    set faults {}
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ne "POWER" && $type ne "GROUND"} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $type} {
                incr count
                if {$count <= 10} {
                    lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
                }
            }
        }
    }
    if {$count > 10} {
        lappend faults "and [expr {$count - 10}] more unconnected supply pins"
    }
    return $faults
}

proc gate_stage {} {
    gate_fail [concat [gate_constraints] [gate_macros] [gate_supplies]]
}

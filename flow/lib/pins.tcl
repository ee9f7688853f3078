# Origin, step and last track of a layer in um, from the block's track grid
proc track_grid {layer_name} {
    set block [ord::get_db_block]
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    set dbu [$block getDbUnitsPerMicron]
    if {[$layer getDirection] eq "VERTICAL"} {
        set positions [$grid getGridX]
    } else {
        set positions [$grid getGridY]
    }
    set first [expr {double([lindex $positions 0]) / $dbu}]
    set step [expr {double([lindex $positions 1] - [lindex $positions 0]) / $dbu}]
    set final [expr {double([lindex $positions end]) / $dbu}]
    return [list $first $step $final]
}

# Pin shape {width depth} on a layer: its least width, reaching depth into the die
proc pin_shape {layer_name depth} {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    return [list [expr {double([$layer getWidth]) / $dbu}] $depth]
}

# The first track at or after a position
proc next_track {tracks position} {
    lassign $tracks first step final
    set index [expr {max(0, int(ceil(($position - $first) / $step - 1e-6)))}]
    set track [expr {$first + $index * $step}]
    if {$track > $final + 1e-6} {
        error "no track at or after $position um"
    }
    return [expr {round($track * 1000) / 1000.0}]
}

# Place ports along a horizontal edge, one slot each, from x_start at a slot
# pitch. The layers take turns from one slot to the next, and a port moves
# right to the next free track of its layer, never left of the port before
# it, so the order along the edge is that of the list. Returns the x of
# every port.
proc place_edge_row {ports layers edge x_start pitch depth} {
    set die [[ord::get_db_block] getDieArea]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set y [expr {$edge eq "south" ? [$die yMin] / double($dbu) + $depth / 2 : [$die yMax] / double($dbu) - $depth / 2}]
    foreach layer $layers {
        set tracks($layer) [track_grid $layer]
        set shape($layer) [pin_shape $layer $depth]
        set last($layer) -1.0
    }
    set previous -1.0
    set placed {}
    set slot 0
    foreach port $ports {
        set layer [lindex $layers [expr {$slot % [llength $layers]}]]
        set x [expr {max($x_start + $slot * $pitch, $previous + 0.001, $last($layer) + 0.001)}]
        set x [next_track $tracks($layer) $x]
        place_pin -pin_name $port -layer $layer -location [list $x $y] -pin_size $shape($layer)
        set last($layer) $x
        set previous $x
        dict set placed $port $x
        incr slot
    }
    return $placed
}

# Place ports at given x positions along a horizontal edge on one layer
proc place_edge_at {port_positions layer edge depth} {
    set die [[ord::get_db_block] getDieArea]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set y [expr {$edge eq "south" ? [$die yMin] / double($dbu) + $depth / 2 : [$die yMax] / double($dbu) - $depth / 2}]
    set tracks [track_grid $layer]
    set shape [pin_shape $layer $depth]
    set last -1.0
    foreach {port x} $port_positions {
        if {$x <= $last} {
            set x [expr {$last + 1e-3}]
        }
        set x [next_track $tracks $x]
        place_pin -pin_name $port -layer $layer -location [list $x $y] -pin_size $shape
        set last $x
    }
}

# Place ports along a vertical edge, centred on y_centre at a pitch
proc place_side_column {ports layer edge y_centre pitch depth} {
    set die [[ord::get_db_block] getDieArea]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set x [expr {$edge eq "west" ? [$die xMin] / double($dbu) + $depth / 2 : [$die xMax] / double($dbu) - $depth / 2}]
    set tracks [track_grid $layer]
    lassign [pin_shape $layer $depth] width
    set y [expr {$y_centre - ([llength $ports] - 1) * $pitch / 2.0}]
    foreach port $ports {
        place_pin -pin_name $port -layer $layer -location [list $x [next_track $tracks $y]] \
            -pin_size [list $depth $width]
        set y [expr {$y + $pitch}]
    }
}

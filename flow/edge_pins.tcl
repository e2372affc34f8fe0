# ports of the block whose names match a pattern, buses from the highest bit down
proc ports_matching {pattern} {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        if {![string match $pattern $name]} continue
        set bit 0
        regexp {\[(\d+)\]$} $name -> bit
        lappend found [list $name $bit]
    }
    return [lmap entry [lsort -integer -decreasing -index 1 [lsort -index 0 $found]] {lindex $entry 0}]
}

# spreads pins evenly along a west or east edge between two heights (um), from the
# upper end down, alternating between the edge's pin layers
proc place_edge_pins {edge names upper lower layers} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    if {$edge eq "west"} {
        set x [expr {double([$die xMin]) / $dbu}]
    } else {
        set x [expr {double([$die xMax]) / $dbu}]
    }
    set count [llength $names]
    set step [expr {($upper - $lower) / max(1, $count)}]
    set index 0
    foreach name $names {
        set y [expr {$upper - ($index + 0.5) * $step}]
        set layer [lindex $layers [expr {$index % [llength $layers]}]]
        place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
        incr index
    }
}

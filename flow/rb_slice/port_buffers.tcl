# Every input's buffer stands in the row at its pin's height, against the pin's edge. A
# buffer far inside leaves a long wire on the pin, which the slice's timing view carries
# only as pin capacitance, so the top read hold up to 5 ps better on the views than flat.
set block [ord::get_db_block]
set core [$block getCoreArea]

set ::port_rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend ::port_rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
}
set ::port_rows [lsort -integer -index 0 $::port_rows]

proc input_buffer {bterm} {
    foreach iterm [[$bterm getNet] getITerms] {
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]] && [$iterm isInputSignal]} {
            return $inst
        }
    }
    return NULL
}

# the row piece nearest the pin, where a row off the pin's height counts four times its distance
proc edge_row {pin_x pin_y west} {
    set best {}
    set best_gap {}
    foreach row $::port_rows {
        lassign $row y left right
        set gap [expr {abs($y - $pin_y) * 4 + ($west ? $left - $pin_x : $pin_x - $right)}]
        if {$best_gap eq {} || $gap < $best_gap} {
            set best $row
            set best_gap $gap
        }
    }
    return $best
}

# move each buffer, legalized later by detailed placement
set moved 0
set distance_before 0.0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} continue
    if {[info exists ::env(PORT_BUFFERS_SKIP)] && [string match $::env(PORT_BUFFERS_SKIP) [$bterm getName]]} continue
    set buffer [input_buffer $bterm]
    if {$buffer eq "NULL"} continue

    lassign [$bterm getFirstPinLocation] found pin_x pin_y
    set west [expr {abs($pin_x - [$core xMin]) < abs($pin_x - [$core xMax])}]
    lassign [edge_row $pin_x $pin_y $west] y left right orient site
    set width [[$buffer getMaster] getWidth]
    set x [expr {$west ? $left : $right - $width}]
    set x [expr {$left + (($x - $left) / $site) * $site}]

    lassign [$buffer getLocation] old_x old_y
    set distance_before [expr {max($distance_before, abs($old_x - $x) + abs($old_y - $y))}]
    $buffer setOrient $orient
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    if {[info exists ::env(KEEP_INPUT_BUFFERS)] && $::env(KEEP_INPUT_BUFFERS)} {
        $buffer setDoNotTouch 1
    }
    incr moved
}
set dbu [$block getDbUnitsPerMicron]
puts [format "port buffers: %d input buffers placed at their pins, the farthest moved %.1f um" \
    $moved [expr {$distance_before / double($dbu)}]]

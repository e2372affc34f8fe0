# every PE port's buffer stands in the port strip at its pin's height, between the port
# on the east edge and the slice pin across from it. Buffers fill each strip row from
# the slice's side, and spill to the nearest row with room.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set strip_rows {}
foreach row [$block getRows] {
    if {![string match PORT_STRIP_ROW_* [$row getName]]} continue
    set box [$row getBBox]
    lappend strip_rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient]]
}
set strip_rows [lsort -integer -index 0 $strip_rows]
if {![llength $strip_rows]} {
    error "pe buffers: no port strip rows"
}
set row_height [expr {[lindex $strip_rows 1 0] - [lindex $strip_rows 0 0]}]
set first_y [lindex $strip_rows 0 0]

# free x in each row, up to its tap or spare cells at the east end
set free {}
foreach row $strip_rows {
    lassign $row y left right
    set limit $right
    foreach inst [$block getInsts] {
        if {![string match PORT_STRIP_TAP_* [$inst getName]] && ![string match spare_* [$inst getName]]} continue
        set box [$inst getBBox]
        if {[$box yMin] == $y && [$box xMin] >= $left} {
            set limit [expr {min($limit, [$box xMin])}]
        }
    }
    lappend free [list $left $limit]
}

proc port_buffer {bterm} {
    foreach iterm [[$bterm getNet] getITerms] {
        if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

set placed 0
set spilled 0
foreach bterm [$block getBTerms] {
    if {![string match pe* [$bterm getName]]} continue
    set buffer [port_buffer $bterm]
    if {$buffer eq "NULL"} {
        error "pe buffers: [$bterm getName] has no buffer"
    }
    lassign [$bterm getFirstPinLocation] found pin_x pin_y
    set home [expr {int(($pin_y - $first_y) / $row_height)}]
    set width [[$buffer getMaster] getWidth]
    set done 0
    foreach step {0 1 -1 2 -2 3 -3 4 -4} {
        set index [expr {$home + $step}]
        if {$index < 0 || $index >= [llength $strip_rows]} continue
        lassign [lindex $free $index] next limit
        if {$next + $width > $limit} continue
        lassign [lindex $strip_rows $index] y left right orient
        $buffer setOrient $orient
        $buffer setLocation $next $y
        $buffer setPlacementStatus PLACED
        if {[info exists ::env(PE_BUFFERS_FIXED)] && $::env(PE_BUFFERS_FIXED)} {
            $buffer setPlacementStatus LOCKED
            $buffer setDoNotTouch 1
        }
        lset free $index 0 [expr {$next + $width}]
        if {$step != 0} {
            incr spilled
        }
        set done 1
        break
    }
    if {!$done} {
        error "pe buffers: no room in the strip for the buffer of [$bterm getName]"
    }
    incr placed
}
puts "pe buffers: $placed placed in the port strip, $spilled of them one or more rows off their pin"

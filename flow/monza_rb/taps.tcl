source $::env(PROJECT_DIR)/flow/taps.tcl

# port strip. The tap rule drops the short row pieces east of the slices, so the strip
# gets rows of its own, from the slices' east edge to the core's, each with a tap at its
# east end. The slices keep no row halo on that side.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set strip_left [$core xMin]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "rb_slice"} {
        set strip_left [expr {max($strip_left, [[$inst getBBox] xMax])}]
    }
}

set rows [$block getRows]
set site [[lindex $rows 0] getSite]
set site_width [$site getWidth]
set first [expr {[$core xMin] + int(ceil(double($strip_left - [$core xMin]) / $site_width)) * $site_width}]
set sites [expr {([$core xMax] - $first) / $site_width}]
set strip_right [expr {$first + $sites * $site_width}]

# one strip row for every row height, in the orientation of the column's row there
set orients {}
foreach row $rows {
    set box [$row getBBox]
    if {[$box xMax] > $first} {
        error "port strip: row [$row getName] already reaches into the strip"
    }
    dict set orients [$box yMin] [$row getOrient]
}

set tap_master [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
set tap_width [$tap_master getWidth]
set index 0
foreach y [lsort -integer [dict keys $orients]] {
    set orient [dict get $orients $y]
    odb::dbRow_create $block "PORT_STRIP_ROW_$index" $site $first $y $orient HORIZONTAL $sites $site_width
    set tap [odb::dbInst_create $block $tap_master "PORT_STRIP_TAP_$index"]
    $tap setOrient $orient
    $tap setLocation [expr {$strip_right - $tap_width}] $y
    $tap setPlacementStatus LOCKED
    incr index
}
puts [format "port strip: %d rows of %.3f um from x = %.3f um, each with a tap" \
    $index [expr {double($strip_right - $first) / $dbu}] [expr {double($first) / $dbu}]]

# the eight slices stacked against the east edge with 4 um channels, the top's column
# of logic along the west edge, and the port strip between the slices and the east edge
set margin 0.54
set channel 4.0
set column 34.0
set strip $::env(PORT_STRIP)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set slice [[ord::get_db] findMaster rb_slice]
set slice_width [expr {double([$slice getWidth]) / $dbu}]
set slice_height [expr {double([$slice getHeight]) / $dbu}]
set slices 0
foreach inst [$block getInsts] {
    if {[$inst getMaster] eq $slice} {
        incr slices
    }
}

set width [expr {2 * $margin + $column + $channel + $slice_width + $strip}]
# slices sit on a 0.192 um grid, which keeps their M4 and M6 pin tracks on the top's.
# The half micron covers that grid and the rows' own.
set pitch 0.192
set step [expr {ceil(($slice_height + $channel) / $pitch) * $pitch}]
set height [expr {2 * $margin + ($slices - 1) * $step + $slice_height + 0.5}]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $width $height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
    [expr {$width - $margin}] [expr {$height - $margin}]]
puts [format "outline: %d slices of %.2f x %.2f um, die %.2f x %.2f um" \
    $slices $slice_width $slice_height $width $height]

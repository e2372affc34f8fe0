# the height is fixed by the top's slice pitch, and the width follows from the scan
# netlist's area, the growth that the tree and repair add, and the macros. The core is
# sized a little under 54% so that the frozen outline still holds B0's added cells, and
# the growth is run 014's, from 5,690 um2 of scan netlist to 6,376 um2 of cells and taps.
set rows 296
set margin 0.54
set utilization 0.536
set growth 1.12
if {[info exists ::env(SLICE_UTILIZATION)]} {
    set utilization $::env(SLICE_UTILIZATION)
}
if {[info exists ::env(SLICE_GROWTH)]} {
    set growth $::env(SLICE_GROWTH)
}

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach lib [$db getLibs] {
    set site [$lib findSite $::env(PLACE_SITE)]
    if {$site ne "NULL"} break
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# each DFFHQN counts at the size of its SDFH twin, as in the scan netlist
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^DFFHQNx(\d)_(.*)$} [$master getName] -> drive suffix]} {
        set master [$db findMaster SDFHx${drive}_$suffix]
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

set core_height [expr {$rows * $row_height}]
set core_area [expr {($cell_area * $growth + $macro_area) / $utilization}]
set sites [expr {int(ceil($core_area / $core_height / $site_width))}]
if {[info exists ::env(SLICE_CORE_WIDTH)]} {
    set sites [expr {int(round($::env(SLICE_CORE_WIDTH) / $site_width))}]
}
set core_width [expr {$sites * $site_width}]

set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
    [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" \
    [expr {2 * $margin + $core_width}] [expr {2 * $margin + $core_height}]]
puts [format "outline: cells %.1f um2 (scan), macros %.1f um2, core %.2f x %.2f um, die %s" \
    $cell_area $macro_area $core_width $core_height $::env(DIE_AREA)]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# the M8 and M9 mesh carries power over the whole block. Under it the top's column has
# the slices' stack of rails and M5 to M7 straps.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.096 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.0 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.0 -pitch 10.8 -offset 2.0

# port strip. Its rails get an M5 pair and an M7 pair of their own where the block's
# pitch leaves none inside it, since the slices cut every strap that crosses them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set strip_right [expr {double([$core xMax]) / $dbu}]
set strip_left $core_left
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "rb_slice"} {
        set strip_left [expr {max($strip_left, double([[$inst getBBox] xMax]) / $dbu)}]
    }
}
proc pair_inside {left right offset pitch width} {
    for {set x $offset} {$x < $right} {set x [expr {$x + $pitch}]} {
        if {$x >= $left && $x + $width <= $right} {
            return 1
        }
    }
    return 0
}
foreach {layer width spacing pitch offset} {M5 0.12 0.072 5.4 0.3 M7 0.544 0.096 10.8 2.0} {
    set pair [expr {2 * $width + $spacing}]
    if {[pair_inside [expr {$strip_left - $core_left + 0.2}] [expr {$strip_right - $core_left - 0.2}] \
            $offset $pitch $pair]} continue
    set strip_offset [expr {round(($strip_left + $strip_right - $pair) / 2 * $dbu) / double($dbu) - $core_left}]
    add_pdn_stripe -grid top -layer $layer -width $width -spacing $spacing -pitch $pitch \
        -offset $strip_offset -number_of_straps 1
    puts [format "port strip: %s pair at x = %.3f um" $layer [expr {$core_left + $strip_offset}]]
}

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# pdngen's stock arrays above M6 break the deck's cut spacing
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# the slices' M7 supply pins take the mesh's M8 straps
define_pdn_grid -name slices -macro -cells rb_slice -voltage_domains CORE
add_pdn_connect -grid slices -layers {M7 M8}

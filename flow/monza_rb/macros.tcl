set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_right [expr {double([$core xMax]) / $dbu}]
set channel 4.0

# slices from u_slice0 at the north to u_slice7 at the south, flush with the east edge,
# on the grid and pitch of the outline
set pitch 0.192
set slices {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "rb_slice"} {
        lappend slices [$inst getName]
    }
}
set slices [lsort -dictionary $slices]
set master [[$block findInst [lindex $slices 0]] getMaster]
set width [expr {double([$master getWidth]) / $dbu}]
set height [expr {double([$master getHeight]) / $dbu}]
set step [expr {ceil(($height + $channel) / $pitch) * $pitch}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set x [expr {floor(($core_right - $width) / $pitch) * $pitch}]
set y [expr {ceil($core_bottom / $pitch) * $pitch + ([llength $slices] - 1) * $step}]
foreach name $slices {
    place_macro -macro_name $name -location [list $x $y] -orientation R0 -exact
    set y [expr {$y - $step}]
}

# east edge: each PE port straight across from its slice's own pin
set die [$block getDieArea]
set east [expr {double([$die xMax]) / $dbu}]
foreach name $slices {
    set index [string range $name end end]
    set inst [$block findInst $name]
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {![string match pe_* $pin]} continue
        set port "pe$index[string range $pin 2 end]"
        set box [$iterm getBBox]
        set shape [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
        set layer [$shape getTechLayer]
        place_pin -pin_name $port -layer [$layer getName] \
            -location [list $east [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]] \
            -force_to_die_boundary
    }
}

# every port must have a place
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        error "pins: [$bterm getName] has no place on the outline"
    }
}

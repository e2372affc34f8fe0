set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_right [expr {double([$core xMax]) / $dbu}]
set channel 4.0
set strip $::env(PORT_STRIP)

# slices from u_slice0 at the north to u_slice7 at the south, against the port strip
# along the east edge, on the grid and pitch of the outline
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
set x [expr {floor(($core_right - $strip - $width) / $pitch) * $pitch}]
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

# west edge: each slice's scan ports straight across from its own scan pins, or just
# outside the band of ingress and result pins where that band covers them
set west [expr {double([$die xMin]) / $dbu}]
set band_low 1e9
set band_high -1e9
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} continue
    lassign [$bterm getFirstPinLocation] found pin_x pin_y
    if {$pin_x > [$die xMin] + $dbu} continue
    set band_low [expr {min($band_low, double($pin_y) / $dbu)}]
    set band_high [expr {max($band_high, double($pin_y) / $dbu)}]
}
set scan_spacing 0.2
foreach name $slices {
    set index [string range $name end end]
    set inst [$block findInst $name]
    set pins {}
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {![regexp {^scan_(in|out)\[(\d)\]$} $pin -> direction bit]} continue
        set box [$iterm getBBox]
        set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
        lappend pins [list "scan_$direction\[[expr {4 * $index + $bit}]\]" \
            [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}] [$layer getName]]
    }
    set pins [lsort -real -decreasing -index 1 $pins]
    set upper [lindex $pins 0 1]
    set lower [lindex $pins end 1]
    set start {}
    if {$upper > $band_low - 1.0 && $lower < $band_high + 1.0} {
        set centre [expr {double([[$inst getBBox] yMin] + [[$inst getBBox] yMax]) / 2 / $dbu}]
        if {$centre > ($band_low + $band_high) / 2} {
            set start [expr {$band_high + 1.0 + ([llength $pins] - 1) * $scan_spacing}]
        } else {
            set start [expr {$band_low - 1.0}]
        }
    }
    set slot 0
    foreach entry $pins {
        lassign $entry port y layer
        if {$start ne {}} {
            set y [expr {$start - $slot * $scan_spacing}]
        }
        place_pin -pin_name $port -layer $layer -location [list $west $y] -force_to_die_boundary
        incr slot
    }
}

# every port must have a place
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        error "pins: [$bterm getName] has no place on the outline"
    }
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

# room between the outline and the macro columns for the port registers. It also keeps
# the row pieces there above the 14 um below which they get no tap.
set edge_room 18.0
if {[info exists ::env(MACRO_EDGE_ROOM)]} {
    set edge_room $::env(MACRO_EDGE_ROOM)
}

proc macros_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [$inst getName]
        }
    }
    return [lsort -dictionary $found]
}

# two macros back to back, flush with the north or south edge. The western one has its
# pins on its west edge, and the eastern one is mirrored so that its pins face east.
# the macros' pins sit on M4 tracks when the origin is on the 48 nm track pitch
set pin_pitch 0.048

proc place_pair {names x edge} {
    global core_top core_bottom dbu pin_pitch
    set orientations {R0 MY}
    foreach name $names orientation [lrange $orientations 0 [expr {[llength $names] - 1}]] {
        set master [[[ord::get_db_block] findInst $name] getMaster]
        set width [expr {double([$master getWidth]) / $dbu}]
        set height [expr {double([$master getHeight]) / $dbu}]
        if {$edge eq "north"} {
            set y [expr {floor(($core_top - $height) / $pin_pitch + 1e-6) * $pin_pitch}]
        } else {
            set y [expr {ceil($core_bottom / $pin_pitch - 1e-6) * $pin_pitch}]
        }
        place_macro -macro_name $name -location [list $x $y] -orientation $orientation
        set x [expr {$x + $width}]
    }
}

# pointer FIFO toward the west edge, beat bits 0 to 127 south and 128 to 255 north
set fifo [macros_of fakeregfile_64x64]
set fifo_x [expr {$core_left + $edge_room}]
place_pair [lrange $fifo 0 1] $fifo_x south
place_pair [lrange $fifo 2 3] $fifo_x north

# merge banks toward the east edge, the first half north and the rest south
set banks [macros_of fakeregfile_128x64]
set north_count [expr {([llength $banks] + 1) / 2}]
set bank_width [expr {double([[[$block findInst [lindex $banks 0]] getMaster] getWidth]) / $dbu}]
set bank_x [expr {$core_right - $edge_room - 2 * $bank_width}]
place_pair [lrange $banks 0 [expr {$north_count - 1}]] $bank_x north
place_pair [lrange $banks $north_count end] $bank_x south

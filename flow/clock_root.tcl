# The tree's root buffer moves to the clk pin, so that the pin drives the root alone and no
# wire stands ahead of it in a view. Inserting a buffer there instead, as the top does
# (flow/g1000/clock_pin.tcl), adds a stage of about 25 ps at SS to the slice's latency.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set port [$block findBTerm clk]
lassign [$port getFirstPinLocation] found pin_x pin_y
set loads [[$port getNet] getITerms]
if {[llength $loads] != 1} {
    error "clock root: clk has [llength $loads] loads, not the tree's root alone"
}
set root [[lindex $loads 0] getInst]
if {![string match BUF* [[$root getMaster] getName]]} {
    error "clock root: clk drives [$root getName] ([[$root getMaster] getName]), not a buffer"
}

lassign [$root getLocation] old_x old_y
set core [$block getCoreArea]
$root setLocation [expr {[$core xMin] + $dbu}] [expr {$pin_y - [[$root getMaster] getHeight] / 2}]
$root setPlacementStatus PLACED
detailed_placement
$root setDoNotTouch 1
lassign [$root getLocation] x y
puts [format "clock root: %s (%s) moved %.1f um to (%.2f, %.2f) beside the clk pin" [$root getName] [[$root getMaster] getName] \
    [expr {double(abs($x - $old_x) + abs($y - $old_y)) / $dbu}] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]

source $::env(PROJECT_DIR)/flow/post_cts.tcl

# The grade's top drives its tree from a buffer at the clk pin. Without it the pin sees
# the wire to the tree's root, which a timing view holds only as pin capacitance, and the
# A0 views read every port about 1.1 ps off the routed block.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set port [$block findBTerm clk]
lassign [$port getFirstPinLocation] found pin_x pin_y
set core [$block getCoreArea]
set x [expr {double([$core xMin]) / $dbu + 1.0}]
set y [expr {double($pin_y) / $dbu}]
insert_buffer -buffer_cell $::env(CLOCK_PIN_BUFFER) -net clk -location [list $x $y] \
    -buffer_name clk_pin_buffer -net_name clk_pin_root

set pin_loads [[$port getNet] getITerms]
if {[llength $pin_loads] != 1} {
    error "clock pin: clk has [llength $pin_loads] loads, not its buffer alone"
}
set buffer [[lindex $pin_loads 0] getInst]
$buffer setDoNotTouch 1
[[$buffer findITerm Y] getNet] setSigType CLOCK
detailed_placement
puts "clock pin: [$buffer getName] ([[$buffer getMaster] getName]) at [$buffer getLocation] drives [[[$buffer findITerm Y] getNet] getName]"

source $::env(PROJECT_DIR)/flow/post_cts.tcl

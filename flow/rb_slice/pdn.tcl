add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# rails on M1 and M2, straps on M5 and M6, and M7 straps that are the slice's supply
# pins, for the top's M8 to land on
define_pdn_grid -name slice -voltage_domains CORE -pins M7
add_pdn_stripe -grid slice -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid slice -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid slice -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid slice -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid slice -layer M7 -width 0.544 -spacing 0.096 -pitch 5.4 -offset 2.0

# the port registers between the outer macro columns and the slice's edges sit on row
# pieces fed from one side only, so those bands get M5 straps at half the pitch
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set macro_left $core_right
set macro_right $core_left
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set macro_left [expr {min($macro_left, double([[$inst getBBox] xMin]) / $dbu)}]
    set macro_right [expr {max($macro_right, double([[$inst getBBox] xMax]) / $dbu)}]
}
foreach {left right} [list $core_left [expr {$macro_left - 1.0}] [expr {$macro_right + 1.0}] $core_right] {
    set first [expr {0.3 + 2.7 + 5.4 * ceil(($left - $core_left - 3.0) / 5.4)}]
    set count [expr {int(floor(($right - $core_left - 0.312 - $first) / 5.4)) + 1}]
    if {$count < 1} continue
    add_pdn_stripe -grid slice -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 \
        -offset $first -number_of_straps $count
}

add_pdn_connect -grid slice -layers {M1 M2}
add_pdn_connect -grid slice -layers {M2 M5}
add_pdn_connect -grid slice -layers {M5 M6}
# pdngen's stock V6 arrays break the deck's cut spacing
add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch 0.078

# the macros' supply pins are M4 bars. The merge macros draw the most current, so their
# bars get M5 straps of their own at half the core's pitch, which no routing needs there.
define_pdn_grid -name sram -macro -cells {fakeregfile_64x64 fakeregfile_128x64} \
    -halo {1 1 1 1} -voltage_domains CORE
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.65
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

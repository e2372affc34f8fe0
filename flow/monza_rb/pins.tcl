source $::env(PROJECT_DIR)/flow/edge_pins.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set middle [expr {double([$die yMin] + [$die yMax]) / 2 / $dbu}]
set top [expr {double([$die yMax]) / $dbu - 1.0}]
set bottom [expr {double([$die yMin]) / $dbu + 1.0}]
set layers {M4 M6}
set spacing 0.2

# west edge: ingress above the middle and results below it, with the clock and reset
# between them, so that the spine's root and the clock's root sit at the middle
set ingress {}
foreach pattern {s_axis_ptr_tdata* s_axis_ptr_tvalid s_axis_ptr_tready s_axis_ptr_tlast s_axis_ptr_tuser} {
    lappend ingress {*}[ports_matching $pattern]
}
set results {}
foreach pattern {m_axis_res_tvalid m_axis_res_tready m_axis_res_tlast m_axis_res_tkeep* m_axis_res_tdata*} {
    lappend results {*}[ports_matching $pattern]
}
set centre {clk rst_n}
set upper [expr {$middle + [llength $centre] * $spacing}]
set lower [expr {$middle - [llength $centre] * $spacing}]
place_edge_pins west $centre $upper $lower $layers
place_edge_pins west $ingress [expr {$upper + [llength $ingress] * $spacing}] $upper $layers
place_edge_pins west $results $lower [expr {$lower - [llength $results] * $spacing}] $layers

# test and status ports just outside that band. The slices' own scan ports stand at
# their slices' heights (macros.tcl), and only the top's chains 32 to 35 are here.
set test [concat [ports_matching scan_en] [ports_matching test_mode]]
foreach direction {in out} {
    for {set chain 35} {$chain >= 32} {incr chain -1} {
        lappend test "scan_${direction}\[$chain\]"
    }
}
set above [expr {$upper + [llength $ingress] * $spacing}]
place_edge_pins west $test [expr {$above + [llength $test] * $spacing}] $above $layers
set below [expr {$lower - [llength $results] * $spacing}]
set status [ports_matching status_flags*]
place_edge_pins west $status $below [expr {$below - [llength $status] * $spacing}] $layers

# the top's tree with its gated branches moved, then the clk pin's buffer and repair
if {[info exists ::env(GATE_BRANCH_GATES)]} {
    source $::env(PROJECT_DIR)/flow/monza_rb/gate_branches.tcl
}
if {[info exists ::env(HOLD_TO_FORK)] && $::env(HOLD_TO_FORK)} {
    source $::env(PROJECT_DIR)/flow/monza_rb/input_forks.tcl
}
source $::env(PROJECT_DIR)/flow/g1000/clock_pin.tcl

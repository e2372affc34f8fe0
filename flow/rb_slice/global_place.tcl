# spare islands ahead of the stitch, so that their flip-flops join the chains
if {[info exists ::env(SPARE_GRID)] || [info exists ::env(SPARE_GRID_CORE)]} {
    source $::env(PROJECT_DIR)/flow/spares.tcl
}

# adders split and clock gates cloned ahead of the stitch, which can order the chains by clone
if {[info exists ::env(GATE_TEST_ENABLES)] && $::env(GATE_TEST_ENABLES)} {
    source $::env(PROJECT_DIR)/flow/gate_test_enables.tcl
}
if {[info exists ::env(PORT_ADDER_SPLIT)] && $::env(PORT_ADDER_SPLIT)} {
    source $::env(PROJECT_DIR)/flow/port_adders.tcl
}
if {[info exists ::env(GATE_CLONES)] && $::env(GATE_CLONES)} {
    source $::env(PROJECT_DIR)/flow/gate_clones.tcl
}

source $::env(PROJECT_DIR)/flow/scan_stitch.tcl
source $::env(PROJECT_DIR)/flow/rb_slice/port_buffers.tcl

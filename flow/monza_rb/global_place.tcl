# spare islands ahead of the stitch, so that their flip-flops join the chains
if {[info exists ::env(SPARE_GRID)]} {
    source $::env(PROJECT_DIR)/flow/spares.tcl
}
source $::env(PROJECT_DIR)/flow/scan_stitch.tcl
source $::env(PROJECT_DIR)/flow/monza_rb/pe_buffers.tcl

# the west inputs' buffers at their pins, scan_in included, as in the slice
if {[info exists ::env(INPUT_BUFFERS_AT_PINS)] && $::env(INPUT_BUFFERS_AT_PINS)} {
    source $::env(PROJECT_DIR)/flow/rb_slice/port_buffers.tcl
}

# spare islands ahead of the stitch, so that their flip-flops join the chains
if {[info exists ::env(SPARE_GRID)]} {
    source $::env(PROJECT_DIR)/flow/spares.tcl
}
source $::env(PROJECT_DIR)/flow/scan_stitch.tcl
source $::env(PROJECT_DIR)/flow/rb_slice/port_buffers.tcl

set platform_dir /opt/orfs/flow/platforms/asap7
if {[info exists ::env(PLATFORM_DIR)]} {
    set platform_dir $::env(PLATFORM_DIR)
}
source $platform_dir/setRC.tcl

# clock wires are estimated on M5, where the tree runs, instead of the platform's average
set_wire_rc -clock -layer M5

# the platform gives the top's supply layers no resistance, which stops the grid analysis
if {[[ord::get_db_tech] findLayer M8] ne "NULL"} {
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
}

# a stepping's own reading of gates with tied inputs, as flat timing takes it
if {[info exists ::env(LAYOUT_TIMING_HOOK)] && $::env(LAYOUT_TIMING_HOOK) ne ""} {
    source $::env(LAYOUT_TIMING_HOOK)
}

# worst setup and hold slack of a placed or routed level, by the unit that a path ends in,
# on the level's own constraints and estimated or extracted wires
set level $::env(LEVEL)
set stage $::env(STAGE)
set saved $::env(BUILD_DIR)/$level

source $::env(PROJECT_DIR)/flow/libraries.tcl
read_db $saved/$stage.odb
set ::clock_tree_built [regexp {^[456]_} $stage]
cd $::env(PROJECT_DIR)
read_sdc constraints/$level.sdc
source flow/parasitics.tcl
if {[file exists $saved/$stage.spef] && [regexp {^(5_route|6_)} $stage]} {
    read_spef $saved/$stage.spef
} else {
    estimate_parasitics -placement
}

set units(rb_slice) {u_in u_fifo u_diff u_cutter u_seq u_intake g_bank u_results}
set units(monza_rb) {u_ingress u_dispatch u_spine.g_tap u_spine.g_mid u_spine.g_back u_collect}
set out [open $saved/${stage}_unit_paths.txt w]
puts $out "unit endpoints setup_ps hold_ps worst_setup_endpoint"
foreach unit $units($level) {
    set pins {}
    foreach cell [get_cells -quiet "${unit}*"] {
        if {![regexp "^[string map {. \\.} $unit]\[.\\\[\]" [get_full_name $cell]]} continue
        foreach pin [get_pins -quiet -of_objects $cell -filter "direction==input"] {
            if {[get_property $pin is_register_clock]} continue
            lappend pins $pin
        }
    }
    set setup [lindex [find_timing_paths -path_delay max -to $pins -group_path_count 1] 0]
    set hold [lindex [find_timing_paths -path_delay min -to $pins -group_path_count 1] 0]
    if {$setup eq "" || $hold eq ""} {
        error "unit paths: no timed path ends in $unit"
    }
    puts $out [format "%s %d %.1f %.1f %s" $unit [llength $pins] \
        [get_property $setup slack] [get_property $hold slack] \
        [get_full_name [get_property $setup endpoint]]]
}

# clock gate enables, which close against the gate's own early clock
set enables [get_pins -quiet -of_objects [get_cells -quiet -hierarchical *] -filter "lib_pin_name==ENA"]
if {[llength $enables]} {
    set setup [lindex [find_timing_paths -path_delay max -to $enables -group_path_count 1] 0]
    set hold [lindex [find_timing_paths -path_delay min -to $enables -group_path_count 1] 0]
    if {$setup eq "" || $hold eq ""} {
        error "unit paths: no timed path ends at a clock gate enable"
    }
    puts $out [format "%s %d %.1f %.1f %s %s" gate_enables [llength $enables] \
        [get_property $setup slack] [get_property $hold slack] \
        [get_full_name [get_property $setup endpoint]] [get_full_name [get_property $setup startpoint]]]
}
# the same by kind of gate: those of the text, their clones and those of synthesis
set kinds {rtl_gates {^(?!.*_clone_).*u_icg/ENA$} clones {_clone_[0-9]+/ENA$} synthesis_gates {^clockgate\$_[0-9]+/ENA$}}
foreach {kind pattern} $kinds {
    set pins [lmap pin $enables {expr {[regexp $pattern [get_full_name $pin]] ? $pin : [continue]}}]
    if {![llength $pins]} continue
    set setup [lindex [find_timing_paths -path_delay max -to $pins -group_path_count 1] 0]
    set hold [lindex [find_timing_paths -path_delay min -to $pins -group_path_count 1] 0]
    puts $out [format "%s %d %.1f %.1f %s %s" $kind [llength $pins] \
        [get_property $setup slack] [get_property $hold slack] \
        [get_full_name [get_property $setup endpoint]] [get_full_name [get_property $setup startpoint]]]
}
close $out

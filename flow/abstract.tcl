# a level as a block for the level above: its abstract and the timing view of one corner
# (CORNER_VIEW). Each view is written in a session of its own, so that no view takes another
# corner's delays, and without the ports' driving cell, which the model would otherwise
# count into every arc.
set level $::env(LEVEL)
set stage $::env(STAGE)
set saved $::env(BUILD_DIR)/$level
set out $::env(BUILD_DIR)/$level

source $::env(PROJECT_DIR)/flow/libraries.tcl
read_db $saved/$stage.odb

set source [open $::env(PROJECT_DIR)/constraints/$level.sdc]
set view [open $out/${level}_view.sdc w]
foreach line [split [read $source] \n] {
    if {![string match "set_driving_cell*" $line]} {
        puts $view $line
    }
}
close $source
close $view
set ::clock_tree_built [regexp {^[456]_} $stage]
cd $::env(PROJECT_DIR)
read_sdc $out/${level}_view.sdc
source $::env(PROJECT_DIR)/flow/parasitics.tcl
if {[regexp {^(5_route|6_)} $stage]} {
    if {![file exists $saved/$stage.spef] || [file mtime $saved/$stage.spef] < [file mtime $saved/$stage.odb]} {
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $platform/rcx_patterns.rules
        write_spef $saved/$stage.spef
    }
    read_spef $saved/$stage.spef
} else {
    estimate_parasitics -placement
}

set view [string tolower $corner]
write_timing_model -library_name ${level}_$view $out/${level}_$view.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $out/$level.lef
}

# the slice as a block for the top, with its outline, pins and obstructions and the
# timing view of one corner (CORNER_VIEW). Each view is written in a session of its own,
# so that no view takes another corner's delays. The view is written without the ports' driving cell, which
# the model would otherwise count into every arc.
set level $::env(LEVEL)
set stage $::env(STAGE)
set saved $::env(BUILD_DIR)/$level
set out $::env(BUILD_DIR)/$level

source $::env(PROJECT_DIR)/flow/libraries.tcl
read_db $saved/$stage.odb

set source [open $saved/$stage.sdc]
set view [open $out/${level}_view.sdc w]
foreach line [split [read $source] \n] {
    if {![string match "set_driving_cell*" $line]} {
        puts $view $line
    }
}
close $source
close $view
read_sdc $out/${level}_view.sdc
source $platform/setRC.tcl
estimate_parasitics -placement

set view [string tolower $corner]
write_timing_model -library_name ${level}_$view $out/${level}_$view.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $out/$level.lef
}

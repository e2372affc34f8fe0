# no cell on a port path may time one output from another, since a block's timing view
# leaves such arcs out
set level $::env(LEVEL)
set stage $::env(STAGE)
source $::env(PROJECT_DIR)/flow/libraries.tcl
read_db $::env(BUILD_DIR)/$level/$stage.odb
source $::env(PROJECT_DIR)/flow/port_paths.tcl

set cells [port_path_cells]
set found 0
foreach cell $cells {
    set outputs [get_pins -quiet -of_objects $cell -filter "direction==output"]
    if {[llength $outputs] < 2} continue
    foreach from $outputs {
        foreach to $outputs {
            if {$from eq $to || ![llength [get_timing_edges -from $from -to $to]]} continue
            puts "port arcs: [get_full_name $cell] ([get_property $cell ref_name]) times [get_property $to lib_pin_name] from [get_property $from lib_pin_name] FAIL"
            incr found
        }
    }
}
puts "port arcs: $level $stage, [llength $cells] cells on port paths, $found arcs from one output to another"
if {$found} {
    error "port arcs: $level $stage fails"
}

# The clock latency of a routed level at one corner: from the level's clk pin to its own
# register and macro clock pins, and at the top also to each slice's clk pin. A block's
# latency to the slices' registers is that to their pins plus the slice's own.
set level $::env(LEVEL)
set saved $::env(BUILD_DIR)/$level
source $::env(PROJECT_DIR)/flow/libraries.tcl
read_db $saved/6_final.odb
set ::clock_tree_built 1
cd $::env(PROJECT_DIR)
read_sdc constraints/$level.sdc
source flow/parasitics.tcl
read_spef $saved/6_final.spef

proc spread {pins} {
    set arrivals [lsort -real [lmap pin $pins {get_property $pin arrival_max_rise}]]
    if {![llength $arrivals]} {
        error "clock latency: no clock pin to time"
    }
    format "%d %.1f %.1f" [llength $arrivals] [lindex $arrivals 0] [lindex $arrivals end]
}

set registers {}
set slices {}
foreach pin [all_registers -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] eq "rb_slice"} {
        lappend slices $pin
    } else {
        lappend registers $pin
    }
}
set out [open $::env(LATENCY_OUT) w]
puts $out "$level $::env(CORNER_VIEW) registers [spread $registers]"
if {[llength $slices]} {
    puts $out "$level $::env(CORNER_VIEW) slice_pins [spread $slices]"
}
close $out

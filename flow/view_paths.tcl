# Sourced at the end of flow/view_check.tcl: each port of VIEW_PATH_PORTS with its worst
# slack from each edge, on the routed level or on its view, and the worst path in full with
# the clock's wires, so that a view's miss can be traced to a net or an arc. On the routed
# side, VIEW_PATH_DISABLE names an instance and two of its pins whose arc is then taken out,
# and the ports are reported again, to show what a view without that arc reads.
set delay max
if {[info exists ::env(VIEW_PATH_DELAY)]} {
    set delay $::env(VIEW_PATH_DELAY)
}
if {$delay ni {max min}} {
    error "view paths: VIEW_PATH_DELAY is $delay, not max or min"
}
proc view_path_slacks {label delay} {
    foreach port_name $::env(VIEW_PATH_PORTS) {
        set port [get_ports -quiet $port_name]
        if {[llength $port] != 1} {
            error "view paths: no port $port_name"
        }
        foreach edge {rise_from fall_from} {
            set paths [find_timing_paths -$edge $port -path_delay $delay -group_path_count 1]
            if {[llength $paths] != 1} {
                error "view paths: no $delay path $edge $port_name"
            }
            set path [lindex $paths 0]
            puts [format "view paths: %s %s %s %s slack %.2f ps at %s" $label $delay $port_name $edge \
                [get_property $path slack] [get_full_name [get_property $path endpoint]]]
        }
        report_checks -from $port -path_delay $delay -format full_clock_expanded -fields {slew cap input_pins} -digits 2
    }
}
view_path_slacks "$level $stepping $side [string tolower $corner]" $delay
if {[info exists ::env(VIEW_PATH_DISABLE)] && $side eq "layout"} {
    lassign $::env(VIEW_PATH_DISABLE) instance from to
    set cell [get_cells -quiet $instance]
    if {[llength $cell] != 1} {
        error "view paths: no instance $instance"
    }
    set arcs [get_timing_edges -from [get_pins $instance/$from] -to [get_pins $instance/$to]]
    if {[llength $arcs] == 0} {
        error "view paths: $instance has no arc from $from to $to"
    }
    puts "view paths: [llength $arcs] arcs of $instance ([get_property $cell ref_name]) from $from to $to taken out"
    set_disable_timing -from $from -to $to $cell
    view_path_slacks "$level $stepping $side [string tolower $corner] without $instance/$from-$to" $delay
}

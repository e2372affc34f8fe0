# a level's Liberty view against the routed level, port by port, one corner and side a session
set level $::env(LEVEL)
set side $::env(VIEW_SIDE)
set mode $::env(SIGNOFF_MODE)
set build $::env(BUILD_DIR)
set stepping a0
if {[info exists ::env(STEPPING)]} {
    set stepping $::env(STEPPING)
}

source $::env(PROJECT_DIR)/flow/libraries.tcl
set tag [string tolower $corner]
set out $build/checks/views
if {[info exists ::env(VIEW_CHECK_OUT)]} {
    set out $::env(VIEW_CHECK_OUT)
}
file mkdir $out
set budgets $::env(VIEW_BUDGETS)
set name ${level}_${side}_${budgets}_${mode}_$tag
file delete $out/$name.txt

# the extraction must be that of this DEF, and a view older than the extraction that it
# was written from is not the view of this layout
set netlist $build/$level/6_final.v
set spef $build/$level/6_final.rcx.spef
set library $build/$level/${level}_$tag.lib
set key ""
if {[file exists $spef.key]} {
    set channel [open $spef.key]
    set key [string trim [read $channel]]
    close $channel
}
if {$key ne [lindex [exec sha256sum $build/$level/6_final.def] 0]} {
    error "view check: $spef was not extracted from $build/$level/6_final.def"
}
foreach {newer older} [list $netlist $build/$level/6_final.def $library $spef] {
    if {![file exists $newer] || [file mtime $newer] < [file mtime $older]} {
        error "view check: $newer is missing or older than $older"
    }
}

# the routed level on its extraction, or the view's cell alone
if {$side eq "layout"} {
    read_verilog $netlist
    if {![link_design -no_black_boxes $level]} {
        error "view check: $level does not link, a cell has no Liberty model"
    }
    read_spef $spef
    if {[info exists ::env(LAYOUT_TIMING_HOOK)] && $::env(LAYOUT_TIMING_HOOK) ne ""} {
        source $::env(LAYOUT_TIMING_HOOK)
    }
} elseif {$side eq "liberty"} {
    read_liberty $library
    set cell [get_lib_cells -quiet ${level}_$tag/$level]
    if {[llength $cell] != 1} {
        error "view check: $library has no cell $level"
    }

    # wrapper ports, with the view's bus pins gathered into buses
    set buses {}
    set directions {}
    foreach pin [get_lib_pins ${level}_$tag/$level/*] {
        set pin_name [get_name $pin]
        set direction [get_property $pin direction]
        if {[regexp {^(\w+)\[(\d+)\]$} $pin_name -> bus bit]} {
            dict lappend buses $bus $bit
            dict set directions $bus $direction
        } elseif {[regexp {^\w+$} $pin_name]} {
            dict set buses $pin_name {}
            dict set directions $pin_name $direction
        } else {
            error "view check: pin $pin_name of $library has no plain Verilog name"
        }
    }
    set top ${level}_wrapper
    set wrapper $out/${name}_wrapper.v
    set channel [open $wrapper w]
    puts $channel "module $top ([join [dict keys $buses] {, }]);"
    dict for {port bits} $buses {
        set direction [dict get $directions $port]
        if {$direction ni {input output}} {
            error "view check: pin $port of $library is $direction"
        }
        if {[llength $bits]} {
            set bits [lsort -integer $bits]
            if {[llength $bits] != [lindex $bits end] - [lindex $bits 0] + 1} {
                error "view check: bus $port of $library has gaps"
            }
            puts $channel "  $direction \[[lindex $bits end]:[lindex $bits 0]\] $port;"
        } else {
            puts $channel "  $direction $port;"
        }
    }
    puts $channel "  $level view ([join [lmap port [dict keys $buses] {string cat . $port ( $port )}] {, }]);"
    puts $channel "endmodule"
    close $channel
    read_verilog $wrapper
    if {![link_design -no_black_boxes $top]} {
        error "view check: the wrapper of $library does not link"
    }
} else {
    error "view check: VIEW_SIDE is $side, not layout or liberty"
}

# The level's own constraints, with the port budgets counted from the register nearest
# the mean clock arrival as sign-off counts them (register), or from the clock port's edge
# (clock_port). The view has no register to count from, so only clock_port sets both
# sessions on the same terms.
if {$budgets ni {register clock_port}} {
    error "view check: VIEW_BUDGETS is $budgets, not register or clock_port"
}
set ::clock_tree_built [expr {$budgets eq "register"}]
cd $::env(PROJECT_DIR)
read_sdc constraints/$level.sdc
set_propagated_clock [all_clocks]
set reference [lindex [at_mean_arrival clk] end]
if {[llength [get_pins -quiet $reference]]} {
    set reference [get_full_name $reference]
} else {
    set reference none
}

# The worst slack of the paths that the port starts or ends, and the pin and cell at their
# far end. Without a constrained path the port is untimed where a path exists that no check
# constrains, constant where case analysis holds it, false where the netlist reaches an end
# but an exception takes every path, and none otherwise.
proc port_slack {port direction delay} {
    set side [expr {$direction eq "input" ? "-from" : "-to"}]
    set end [expr {$direction eq "input" ? "endpoint" : "startpoint"}]
    set slack inf
    set far none
    set cell none
    foreach path [find_timing_paths $side $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
        set path_slack [get_property $path slack]
        if {$path_slack < $slack} {
            set slack $path_slack
            set far_pin [get_property $path $end]
            set far [get_full_name $far_pin]
            set cell port
            if {![get_property $far_pin is_port]} {
                set cell [get_property [get_cells -of_objects $far_pin] ref_name]
            }
        }
    }
    if {$slack ne "inf" && $slack < 1e29} {
        return [list [format %.2f $slack] $far $cell]
    }
    if {[llength [find_timing_paths $side $port -path_delay $delay -unconstrained -group_path_count 1]]} {
        return {untimed none none}
    }
    if {[sta::pin_case_logic_value [sta::get_port_pin $port]] in {0 1}} {
        return {constant none none}
    }
    if {$direction eq "input"} {
        set ends [get_fanout -from $port -endpoints_only -trace_arcs all]
    } else {
        set ends [get_fanin -to $port -startpoints_only -trace_arcs all]
    }
    if {[llength $ends]} {
        return {false none none}
    }
    return {none none none}
}

# figures, in ps
set figures [open $out/$name.txt w]
puts $figures "level $level"
puts $figures "side $side"
puts $figures "stepping $stepping"
puts $figures "budgets $budgets"
puts $figures "mode $mode"
puts $figures "corner $corner"
puts $figures "reference_pin $reference"
puts $figures "ports [llength [get_ports *]]"
set ports {}
foreach port [get_ports *] {
    dict set ports [get_full_name $port] $port
}
foreach port_name [lsort [dict keys $ports]] {
    set port [dict get $ports $port_name]
    if {[llength [get_clocks -quiet $port_name]]} {
        puts $figures "direction.$port_name clock"
        continue
    }
    set direction [get_property $port direction]
    puts $figures "direction.$port_name $direction"
    foreach {check delay} {setup max hold min} {
        lassign [port_slack $port $direction $delay] slack far cell
        puts $figures "$check.$port_name $slack"
        puts $figures "${check}_far.$port_name $far"
        puts $figures "${check}_far_cell.$port_name $cell"
    }
}
close $figures

# a script of paths to report on the same timing, when asked for (flow/view_paths.tcl)
if {[info exists ::env(VIEW_PATHS)]} {
    source $::env(VIEW_PATHS)
}

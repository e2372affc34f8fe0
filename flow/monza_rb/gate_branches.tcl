# The tree builder hangs a clock gate wherever its arrival balances, which can be on another
# trunk than the registers that launch into its registers. E0's collector output gate shared
# three levels with its launchers, so its paths kept 20 ps of reconvergence credit at SS
# where the launchers' own branch gives 46 ps. Each named gate joins the deepest net that
# clocks its launchers, and moves up while its registers are later than the skew limit.
set gate_patterns $::env(GATE_BRANCH_GATES)
set skew_limit $::env(GATE_BRANCH_SKEW)
set delay_cell $::env(GATE_BRANCH_BUFFER)

set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc late_mean {pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    }
    expr {$sum / [llength $pins]}
}

proc clock_parent {net} {
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        foreach input [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"] {
            if {[llength [get_property $input clocks]]} {
                return [get_nets -of_objects $input]
            }
        }
    }
    return ""
}

proc clock_ancestry {pin} {
    set nets {}
    for {set net [get_nets -of_objects $pin]} {$net ne ""} {set net [clock_parent $net]} {
        set nets [linsert $nets 0 [get_full_name $net]]
    }
    return $nets
}

proc move_clock_pin {pin net} {
    disconnect_pin [get_nets -of_objects $pin] $pin
    connect_pin $net $pin
    estimate_parasitics -placement
}

set block [ord::get_db_block]
foreach gate [get_cells -hierarchical $gate_patterns -filter "ref_name =~ ICG*"] {
    set name [get_full_name $gate]
    set clock_pin [get_pins $name/CLK]

    # captured registers and the registers that launch into them
    set registers {}
    foreach pin [get_fanout -from [get_pins $name/GCLK] -endpoints_only -flat] {
        if {[get_property $pin is_register_clock]} {
            lappend registers $pin
        }
    }
    set data_pins [get_pins -quiet [lmap pin $registers {string cat [get_full_name [get_cells -of_objects $pin]] /D}]]
    set launchers {}
    foreach pin [get_fanin -to $data_pins -startpoints_only -flat] {
        if {[get_property $pin is_register_clock] && ![get_property [get_cells -of_objects $pin] is_macro]
            && $pin ni $registers} {
            lappend launchers $pin
        }
    }
    if {![llength $registers] || ![llength $launchers]} {
        puts "gate branches: $name has no launching registers, left as built"
        continue
    }

    # deepest net that clocks nine in ten of the launchers
    set counts {}
    set levels {}
    foreach pin $launchers {
        set level 0
        foreach net [clock_ancestry $pin] {
            dict incr counts $net
            dict set levels $net [incr level]
        }
    }
    set target ""
    set depth 0
    dict for {net count} $counts {
        if {$count >= 0.9 * [llength $launchers] && [dict get $levels $net] > $depth} {
            set target $net
            set depth [dict get $levels $net]
        }
    }
    if {$target in [clock_ancestry $clock_pin]} {
        puts "gate branches: $name already shares $target with its launchers"
        continue
    }

    # up the launchers' branch while the gate's registers are late, then delay cells while early
    set net [get_nets $target]
    move_clock_pin $clock_pin $net
    set gap [expr {[late_mean $registers] - [late_mean $launchers]}]
    set tried [list [format "%s %+.1f" $target $gap]]
    while {$gap > $skew_limit} {
        set upper [clock_parent $net]
        if {$upper eq ""} break
        set net $upper
        move_clock_pin $clock_pin $net
        set gap [expr {[late_mean $registers] - [late_mean $launchers]}]
        lappend tried [format "%s %+.1f" [get_full_name $net] $gap]
    }
    # a delay cell that would leave the registers further off is taken out again
    set added 0
    while {$gap < -$skew_limit} {
        insert_buffer -buffer_cell $delay_cell -load_pins $clock_pin -buffer_name gate_branch -net_name gate_branch
        set buffer [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $clock_pin] -filter "direction == output"]]
        estimate_parasitics -placement
        set next [expr {[late_mean $registers] - [late_mean $launchers]}]
        if {abs($next) >= abs($gap)} {
            remove_buffers [get_full_name $buffer]
            estimate_parasitics -placement
            break
        }
        set inst [$block findInst [get_full_name $buffer]]
        $inst setDoNotTouch 1
        [[$inst findITerm Y] getNet] setSigType CLOCK
        set gap $next
        incr added
    }
    puts [format "gate branches: %s on %s with %d delay cells, %d registers %+.1f ps from %d launchers (tried %s)" \
        $name [get_full_name $net] $added [llength $registers] $gap [llength $launchers] [join $tried ", "]]
}
detailed_placement

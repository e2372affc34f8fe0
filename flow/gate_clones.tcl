# Each register clock gate is split by the places of its registers. The registers of one
# gate are grouped into clusters no wider than GATE_CLONE_SPAN um (x plus y) and no larger
# than GATE_CLONE_SINKS, and each cluster gets its own copy of the gate at its centre, with
# the gate's clock, enable and test enable. The cluster nearest the gate keeps the gate
# under its own name. Gates that drive macros are left alone, since pre_cts.tcl sizes and
# places them at the macros' clock pins.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set span_limit [expr {int($::env(GATE_CLONE_SPAN) * $dbu)}]
set sink_limit $::env(GATE_CLONE_SINKS)
set report_only [expr {[info exists ::env(GATE_CLONE_REPORT_ONLY)] && $::env(GATE_CLONE_REPORT_ONLY)}]

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc mean_point {points} {
    set x 0.0
    set y 0.0
    foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    set count [llength $points]
    list [expr {$x / $count}] [expr {$y / $count}]
}

proc span {points} {
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}
}

proc manhattan {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# k clusters by Lloyd's method, seeded by the farthest points in turn from the first,
# which is the point farthest from the mean, so that the same places give the same clusters
proc cluster_points {points count} {
    set mean [mean_point $points]
    set seed [lindex $points 0]
    foreach point $points {
        if {[manhattan $point $mean] > [manhattan $seed $mean]} {
            set seed $point
        }
    }
    set centres [list $seed]
    while {[llength $centres] < $count} {
        set far {}
        set far_distance -1
        foreach point $points {
            set near [tcl::mathfunc::min {*}[lmap centre $centres {manhattan $point $centre}]]
            if {$near > $far_distance} {
                set far $point
                set far_distance $near
            }
        }
        lappend centres $far
    }
    for {set round 0} {$round < 20} {incr round} {
        set groups [lrepeat $count {}]
        foreach point $points {
            set best 0
            set best_distance inf
            for {set index 0} {$index < $count} {incr index} {
                set distance [manhattan $point [lindex $centres $index]]
                if {$distance < $best_distance} {
                    set best $index
                    set best_distance $distance
                }
            }
            lset groups $best [concat [lindex $groups $best] [list $point]]
        }
        set kept {}
        foreach group $groups {
            if {[llength $group]} {
                lappend kept $group
            }
        }
        set groups $kept
        set moved [lmap group $groups {mean_point $group}]
        if {$moved eq $centres} break
        set centres $moved
        set count [llength $centres]
    }
    return $groups
}

# the fewest clusters that keep every cluster within both limits
proc clusters_of {points span_limit sink_limit} {
    set count [expr {max(1, ([llength $points] + $sink_limit - 1) / $sink_limit)}]
    while {1} {
        set groups [cluster_points $points $count]
        set fits 1
        foreach group $groups {
            if {[llength $group] > $sink_limit || [span $group] > $span_limit} {
                set fits 0
                break
            }
        }
        if {$fits || $count >= [llength $points]} {
            return $groups
        }
        incr count
    }
}

# GATE_CLONE_CELLS sizes each gate and clone by its registers: a list of COUNT:CELL, the
# first whose count is not below the cluster's
proc cell_for {registers master} {
    if {![info exists ::env(GATE_CLONE_CELLS)]} {
        return $master
    }
    foreach entry $::env(GATE_CLONE_CELLS) {
        lassign [split $entry :] most cell
        if {$registers <= $most} {
            return [[ord::get_db] findMaster $cell]
        }
    }
    error "gate clones: no cell in GATE_CLONE_CELLS for $registers registers"
}

set gates {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} continue
    set sinks {}
    set macros 0
    foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        if {[[[$load getInst] getMaster] isBlock]} {
            incr macros
            continue
        }
        lappend sinks [concat [centre [$load getInst]] [list $load]]
    }
    if {$macros || ![llength $sinks]} continue
    lappend gates [list $inst $sinks]
}
set gates [lsort -index 0 -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates]

set report [open $::env(RESULTS_DIR)/gate_clones.txt w]
puts $report "gate registers clusters spans_um"
set clone_total 0
set split_gates 0
foreach entry $gates {
    lassign $entry inst sinks
    set groups [clusters_of $sinks $span_limit $sink_limit]
    set spans [lmap group $groups {format %.1f [expr {double([span $group]) / $dbu}]}]
    puts $report "[$inst getName] [llength $sinks] [llength $groups] [join $spans ,]"
    if {[llength $groups] > 1} {
        incr split_gates
        incr clone_total [expr {[llength $groups] - 1}]
    }
    if {$report_only} continue

    # the gate stays with the cluster nearest it, and moves to that cluster's centre
    set here [centre $inst]
    set home 0
    for {set index 1} {$index < [llength $groups]} {incr index} {
        if {[manhattan [mean_point [lindex $groups $index]] $here] < [manhattan [mean_point [lindex $groups $home]] $here]} {
            set home $index
        }
    }
    set number 0
    for {set index 0} {$index < [llength $groups]} {incr index} {
        set group [lindex $groups $index]
        lassign [mean_point $group] x y
        set master [cell_for [llength $group] [$inst getMaster]]
        if {$index == $home} {
            set gate $inst
            $gate swapMaster $master
        } else {
            set name "[$inst getName]_clone_$number"
            incr number
            set gate [odb::dbInst_create $block $master $name]
            foreach pin {CLK ENA SE} {
                [$gate findITerm $pin] connect [[$inst findITerm $pin] getNet]
            }
            set gated [odb::dbNet_create $block "${name}_gclk"]
            [$gate findITerm GCLK] connect $gated
            foreach point $group {
                set load [lindex $point 2]
                $load disconnect
                $load connect $gated
            }
        }
        $gate setLocation [expr {int($x) - [$master getWidth] / 2}] [expr {int($y) - [$master getHeight] / 2}]
        $gate setPlacementStatus PLACED
    }
}
close $report
puts "gate clones: [llength $gates] register clock gates, $split_gates split, $clone_total clones"

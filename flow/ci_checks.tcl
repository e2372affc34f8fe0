set level $::env(LEVEL)
set stage $::env(STAGE)
set results $::env(BUILD_DIR)/$level/orfs/results/asap7/$level/base
set mode layout
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
set failures {}

source $::env(PROJECT_DIR)/flow/libraries.tcl
read_db $results/$stage.odb
source $platform/setRC.tcl

# every query in the constraints must find something
set ::unmatched {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$query ::checked_$query
    proc ::$query {args} [string map [list QUERY $query] {
        set found [::checked_QUERY {*}$args]
        if {![llength $found] && "-quiet" ni $args} {
            lappend ::unmatched "QUERY $args"
        }
        return $found
    }]
}
cd $::env(PROJECT_DIR)
read_sdc constraints/$level.sdc
foreach query $::unmatched {
    lappend failures "sdc ($mode): matches nothing: $query"
}

# unconstrained endpoints
estimate_parasitics -placement
set setup_report $::env(BUILD_DIR)/$level/${stage}_check_setup_$mode.txt
check_setup -verbose -unconstrained_endpoints -no_clock -loops > $setup_report
set findings [string trim [read [set channel [open $setup_report]]]]
close $channel
if {$findings ne ""} {
    lappend failures "endpoints ($mode): check_setup reports gaps, see $setup_report"
}

if {$mode eq "layout"} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set grid [[ord::get_db_tech] getManufacturingGrid]

    # macros fixed, inside the core, on the grid and apart from each other
    set core [$block getCoreArea]
    set macros {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        set box [$inst getBBox]
        lappend macros [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend failures "macro $name is not fixed ([$inst getPlacementStatus])"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend failures "macro $name lies outside the core"
        }
        lassign [$inst getOrigin] x y
        if {$grid > 0 && ($x % $grid || $y % $grid)} {
            lappend failures "macro $name is off the manufacturing grid"
        }
    }
    foreach first $macros {
        foreach second $macros {
            if {[lindex $first 0] >= [lindex $second 0]} continue
            lassign $first a ax0 ay0 ax1 ay1
            lassign $second b bx0 by0 bx1 by1
            if {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1} {
                lappend failures "macros $a and $b overlap"
            }
        }
    }

    # every supply pin on a net, and each grid joined up with its macros. The cells meet
    # the rails only once they are legalized, so they are checked after that.
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
            if {[$iterm getNet] eq "NULL"} {
                lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
            }
        }
    }
    foreach net {VDD VSS} {
        if {[catch {check_power_grid -net $net -floorplanning} message]} {
            lappend failures "grid $net: $message"
        }
    }
}

foreach failure $failures {
    puts "ci-place: FAIL $failure"
}
if {[llength $failures]} {
    error "ci-place: [llength $failures] failures in $mode mode"
}
puts "ci-place: $mode mode clean"

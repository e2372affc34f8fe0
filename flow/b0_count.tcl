# the B0 stepping's hold uncertainty and slew limit on a level's routed A0 layout at one
# corner (CORNER_VIEW), and the repair that they call for, in a session that saves nothing
set level $::env(LEVEL)
set build $::env(BUILD_DIR)
set out $build/checks
file mkdir $out

source $::env(PROJECT_DIR)/flow/libraries.tcl
read_db $build/$level/6_final.odb
source $::env(PROJECT_DIR)/flow/parasitics.tcl

# The wires as sign-off extracts them (abstract.tcl), read before the constraints so that
# the register that the port budgets count from is picked on extracted delays, one corner
# a session, as in sign-off. Read after them, the budgets counted from a register picked
# on bare pins, 1 ps later at FF on the top's PE inputs.
read_spef $out/$level.rcx.spef

# the layout mode, which holds the shift paths to hold as well, with B0's limits
set ::env(STEPPING) b0
set ::clock_tree_built 1
cd $::env(PROJECT_DIR)
read_sdc constraints/$level.sdc

set tag [string tolower $corner]
set name b0_count_${level}_$tag

proc transition_violations {file} {
    report_check_types -max_slew -violators > $file
    set channel [open $file]
    set count [regexp -all {VIOLATED} [read $channel]]
    close $channel
    return $count
}

# standard cells by name, with master, place and area; macros, taps and fill stay out
proc standard_cells {} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isFiller] || [$master getType] eq "CORE_WELLTAP"} continue
        dict set cells [$inst getName] [list [$master getName] {*}[$inst getOrigin] \
            [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]]
    }
    return $cells
}

proc area {cells pattern} {
    set sum 0.0
    dict for {name cell} $cells {
        if {[string match $pattern $name]} {
            set sum [expr {$sum + [lindex $cell 3]}]
        }
    }
    return $sum
}

proc pe_input_hold {} {
    set ports [get_ports -quiet {pe*_desc_credit pe*_part_data* pe*_part_keep* pe*_part_valid}]
    set paths [find_timing_paths -from $ports -path_delay min -group_path_count 1]
    if {![llength $paths]} {
        error "b0 count: no hold path from the PE inputs"
    }
    return [get_property [lindex $paths 0] slack]
}

proc report_timing {figures stepping} {
    puts $figures [format "hold_wns_ps_$stepping %.1f" [worst_slack -min]]
    puts $figures [format "hold_pe_inputs_ps_$stepping %.1f" [pe_input_hold]]
    puts $figures "hold_violations_$stepping [sta::endpoint_violation_count min]"
    puts $figures "transition_violations_$stepping [transition_violations $::out/${::name}_transitions_$stepping.txt]"
    puts $figures [format "setup_wns_ps_$stepping %.1f" [worst_slack -max]]
}

set figures [open $out/$name.txt w]
puts $figures "level $level"
puts $figures "corner $corner"
report_timing $figures a0
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $out/${name}_hold_paths_a0.txt
set before [standard_cells]
puts $figures "cells_a0 [dict size $before]"
puts $figures [format "cell_area_um2_a0 %.2f" [area $before *]]
puts $figures [format "hold_area_um2_a0 %.2f" [area $before hold*]]

# the fill comes out first to give the new cells room
remove_fillers
set_dont_use $::env(DONT_USE_CELLS)
repair_design
# at a margin of 0 the hold repair also pads endpoints that already meet hold (1,546 buffers
# at the top with none failing), so the count takes a margin just below 0, and the check
# after the repair still asks for no hold miss at all
repair_timing -hold -hold_margin -0.5
detailed_placement
set after [standard_cells]

set added {}
set removed 0
set resized 0
set moved 0
dict for {inst cell} $after {
    if {![dict exists $before $inst]} {
        dict set added $inst $cell
        continue
    }
    lassign [dict get $before $inst] master x y
    lassign $cell new_master new_x new_y
    if {$master ne $new_master} {
        incr resized
    } elseif {$x != $new_x || $y != $new_y} {
        incr moved
    }
}
dict for {inst cell} $before {
    if {![dict exists $after $inst]} {
        incr removed
    }
}

puts $figures "added_cells [dict size $added]"
puts $figures "removed_cells $removed"
puts $figures "resized_cells $resized"
puts $figures "moved_cells $moved"
puts $figures "hold_buffers_added [dict size [dict filter $added key hold*]]"
puts $figures [format "cell_area_um2_b0 %.2f" [area $after *]]
puts $figures [format "hold_area_um2_added %.2f" [area $added hold*]]
report_timing $figures b0
close $figures

# the top with each slice linked to the slice's routed netlist (TIMING_VIEW flat), or for
# comparison the top on the slice's timing view (monza_rb) or the slice alone (rb_slice),
# at one corner and in one mode a session
set view $::env(TIMING_VIEW)
set mode $::env(SIGNOFF_MODE)
set build $::env(BUILD_DIR)
set top [expr {$view eq "rb_slice" ? "rb_slice" : "monza_rb"}]

# libraries.tcl adds the slice's timing view for the top level only, which the flat view must not see
set ::env(LEVEL) [expr {$view eq "monza_rb" ? "monza_rb" : "rb_slice"}]
source $::env(PROJECT_DIR)/flow/libraries.tcl

# routed netlists, linked from Liberty alone
read_verilog $build/$top/6_final.v
if {$view eq "flat"} {
    read_verilog $build/rb_slice/6_final.v
}
if {![link_design -no_black_boxes $top]} {
    error "flat timing: $top does not link, a cell has no Liberty model"
}

# parasitics before the constraints, as in sign-off, so that the register that the port
# budgets count from is picked on extracted delays
read_spef $build/$top/6_final.spef
set slices {}
if {$view eq "flat"} {
    set slices [get_cells -filter "ref_name == rb_slice" *]
    if {[llength $slices] != 8} {
        error "flat timing: [llength $slices] slice instances linked, not 8"
    }
    foreach slice $slices {
        read_spef -path [get_full_name $slice] $build/rb_slice/6_final.spef
    }
}

set ::clock_tree_built 1
cd $::env(PROJECT_DIR)
read_sdc constraints/$top.sdc

# the top's constraints do not reach the macros inside the slices, which keep the slice's
# doubled derate for a typical view
if {$view eq "flat"} {
    set channel [open constraints/rb_slice.sdc]
    foreach line [split [read $channel] \n] {
        if {[string match "set_timing_derate *fakeregfile*" $line]} {
            eval $line
        }
    }
    close $channel
}

proc worst {paths} {
    set slack inf
    foreach path $paths {
        set slack [expr {min($slack, [get_property $path slack])}]
    }
    return $slack
}

# figures, in ps
set name flat_timing_${view}_${mode}_[string tolower $corner]
set out $build/checks
file mkdir $out
set figures [open $out/$name.txt w]
puts $figures "view $view"
puts $figures "mode $mode"
puts $figures "corner $corner"
puts $figures "slices [llength $slices]"
puts $figures [format "setup_wns_ps %.1f" [worst_slack -max]]
puts $figures [format "setup_tns_ps %.1f" [total_negative_slack -max]]
puts $figures "setup_violations [sta::endpoint_violation_count max]"
puts $figures [format "hold_wns_ps %.1f" [worst_slack -min]]
puts $figures [format "hold_tns_ps %.1f" [total_negative_slack -min]]
puts $figures "hold_violations [sta::endpoint_violation_count min]"

# paths that end inside a slice, and those that end in the top or at its ports
if {$view eq "flat"} {
    set inside [get_cells [lmap slice $slices {string cat [get_full_name $slice] /*}]]
    set outside [concat [get_cells -filter "ref_name != rb_slice" *] [all_outputs]]
    foreach {label ends} [list inside $inside top $outside] {
        puts $figures [format "setup_${label}_ps %.1f" [worst [find_timing_paths -to $ends -path_delay max -group_path_count 1]]]
        puts $figures [format "hold_${label}_ps %.1f" [worst [find_timing_paths -to $ends -path_delay min -group_path_count 1]]]
    }
}

# nets that the extraction left out, which the flat view must not add to
report_parasitic_annotation -report_unannotated > $out/${name}_unannotated.txt
set channel [open $out/${name}_unannotated.txt]
set text [read $channel]
close $channel
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]} {
    error "flat timing: no count in $out/${name}_unannotated.txt"
}
puts $figures "unannotated_drivers $unannotated"
close $figures

report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $out/${name}_setup_paths.txt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $out/${name}_hold_paths.txt

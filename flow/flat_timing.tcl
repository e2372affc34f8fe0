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
set out $build/checks
file mkdir $out
set name flat_timing_${view}_${mode}_[string tolower $corner]

# routed netlists, linked from Liberty alone
read_verilog $build/$top/6_final.v
if {$view eq "flat"} {
    read_verilog $build/rb_slice/6_final.v
}
if {![link_design -no_black_boxes $top]} {
    error "flat timing: $top does not link, a cell has no Liberty model"
}

# The layout tool times two inputs of a gate on one net as switching together, where
# sign-off times each input alone by the cell's tables. On the collector's OA331 gates,
# whose B2 and B3 share a net, that made the path at FF 11.8 ps faster (+4.6 ps of hold
# against sign-off's +16.3 ps). FLAT_TIMING_HOOK names a script in tools/ that sets the
# tool's timer to sign-off's reading.
if {[info exists ::env(FLAT_TIMING_HOOK)] && $::env(FLAT_TIMING_HOOK) ne ""} {
    source $::env(FLAT_TIMING_HOOK)
}

# parasitics as sign-off extracts them (abstract.tcl), read before the constraints, as in
# sign-off, so that the register that the port budgets count from is picked on extracted
# delays
read_spef $out/$top.rcx.spef
set slices {}
if {$view eq "flat"} {
    set slices [get_cells -filter "ref_name == rb_slice" *]
    if {[llength $slices] != 8} {
        error "flat timing: [llength $slices] slice instances linked, not 8"
    }
    foreach slice $slices {
        read_spef -path [get_full_name $slice] $out/rb_slice.rcx.spef
    }
}

# Sign-off times the top with the slices as blocks, so its port budgets count from the
# top's own registers. Flat, the SDC's at_mean_arrival would average over the slices'
# registers as well and pick another reference register, whose clock path also shares
# another part of the tree with each slice. The flat view therefore takes the register
# that the top on the slices' views picked in the same mode and corner.
set ::clock_tree_built 1
cd $::env(PROJECT_DIR)
if {$view eq "flat"} {
    set figures $out/flat_timing_monza_rb_${mode}_[string tolower $corner].txt
    if {![file exists $figures] || [file mtime $figures] < [file mtime $build/monza_rb/6_final.v]} {
        error "flat timing: no reference register, $figures is missing or older than the top's netlist"
    }
    set channel [open $figures]
    set text [read $channel]
    close $channel
    if {![regexp -line {^reference_pin (\S+)$} $text -> reference]} {
        error "flat timing: no reference_pin in $figures"
    }
    set constraints $out/${name}_constraints
    file mkdir $constraints/constraints
    foreach file [glob constraints/*.sdc] {
        set channel [open $file]
        set text [read $channel]
        close $channel
        set pinned [string map [list {[at_mean_arrival clk]} "\[list -clock clk -reference_pin \[get_pins {$reference}\]\]"] $text]
        set channel [open $constraints/$file w]
        puts -nonewline $channel $pinned
        close $channel
    }
    cd $constraints
}
read_sdc constraints/$top.sdc
cd $::env(PROJECT_DIR)

# at_mean_arrival propagates the clock, and the pinned constraints no longer call it
set_propagated_clock [all_clocks]
if {$view eq "monza_rb"} {
    set reference [get_full_name [lindex [at_mean_arrival clk] end]]
} elseif {$view eq "rb_slice"} {
    set reference none
}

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
set figures [open $out/$name.txt w]
puts $figures "view $view"
puts $figures "mode $mode"
puts $figures "corner $corner"
puts $figures "slices [llength $slices]"
puts $figures "reference_pin $reference"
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

# hold from the PE inputs, which sign-off and the B0 count report on the same terms
set pe_inputs [get_ports -quiet {pe*_desc_credit pe*_part_data* pe*_part_keep* pe*_part_valid}]
puts $figures [format "hold_pe_inputs_ps %.1f" [worst [find_timing_paths -from $pe_inputs -path_delay min -group_path_count 1]]]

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

# Worst setup and hold through each slice pin, the same paths in both views. A path
# cannot pass a module's pin flat, so a slice input is taken at its loads inside the
# slice, and a slice output at its loads in the top, which are the same in both views.
proc escaped {name} {
    string map {[ \\[ ] \\] * \\* ? \\?} $name
}

proc worst_through {pins delay} {
    set slack inf
    foreach pin $pins {
        set paths [find_timing_paths -through $pin -path_delay $delay]
        if {[llength $paths]} {
            set slack [expr {min($slack, [get_property [lindex $paths 0] slack])}]
        }
    }
    return $slack
}

if {$view ne "rb_slice"} {
    set boundary [open $out/${name}_boundary.txt w]
    foreach slice [lsort [lmap cell [get_cells -filter "ref_name == rb_slice" *] {get_full_name $cell}]] {
        foreach pin [get_pins $slice/*] {
            set pin_name [get_full_name $pin]
            if {$pin_name eq "$slice/clk"} {
                continue
            }
            set direction [get_property $pin direction]
            if {$direction eq "input" && $view eq "monza_rb"} {
                set loads [list $pin]
            } else {
                if {$direction eq "input"} {
                    set net [get_nets [escaped $pin_name]]
                } else {
                    set net [get_nets -of_objects $pin]
                }
                set loads [concat [get_ports -quiet -of_objects $net] \
                    [lmap load [get_pins -of_objects $net] {expr {[get_full_name $load] eq $pin_name ? [continue] : $load}}]]
            }
            puts $boundary [format "%s %s %.2f %.2f" $pin_name $direction [worst_through $loads max] [worst_through $loads min]]
        }
    }
    close $boundary
}

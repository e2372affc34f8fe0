# sign-off names the mode, func or shift. Without it the layout mode applies, which times
# func with scan_en left free, so that the shift paths get hold repair.
set mode layout
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}

# The b0 stepping tightens hold and transition on the frozen a0 layout. The c0 stepping
# is laid out afresh with b0's margins, c1 is its metal change, and d0, e0 and the
# derivative f0 are laid out afresh with c0's margins.
set stepping a0
if {[info exists ::env(STEPPING)] && $::env(STEPPING) ne ""} {
    set stepping $::env(STEPPING)
}
if {$stepping ni {a0 b0 c0 c1 d0 e0 f0}} {
    error "clock.sdc: unknown stepping $stepping"
}

# The 1 GHz grade is a layout of its own from the same RTL. It follows the fast-part
# correlation, so it carries the b0 margins from the start.
set grade base
if {[info exists ::env(GRADE)] && $::env(GRADE) ne ""} {
    set grade $::env(GRADE)
}
set period 1176
if {$grade eq "g1000"} {
    set period 1000
    set stepping b0
} elseif {$grade ne "base"} {
    error "clock.sdc: unknown grade $grade"
}
if {$mode eq "shift"} {
    set period 10000
}
set hold_uncertainty 5
set max_transition 160
if {$stepping in {b0 c0 c1 d0 e0 f0}} {
    set hold_uncertainty 10
    set max_transition 110
}

create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold $hold_uncertainty [get_clocks clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Before the tree, the grade's placement repairs slew to A0's limit. The estimates of
# placement put 1,571 of the slice's nets over 110 ps, where the routed A0 slice has 5, and
# buffering them all filled the outline past 54%. From the tree on the limit is 110 ps.
# C0, D0, E0 and F0 do the same.
if {($grade eq "g1000" || $stepping in {c0 d0 e0 f0}) && $mode eq "layout" && !([info exists ::clock_tree_built] && $::clock_tree_built)} {
    set max_transition 160
}
set_max_transition $max_transition [current_design]

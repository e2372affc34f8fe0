# sign-off names the mode, func or shift. Without it the layout mode applies, which times
# func with scan_en left free, so that the shift paths get hold repair.
set mode layout
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}

set period 1176
if {$mode eq "shift"} {
    set period 10000
}

# the b0 stepping tightens hold and transition on the frozen a0 layout
set stepping a0
if {[info exists ::env(STEPPING)]} {
    set stepping $::env(STEPPING)
}
set hold_uncertainty 5
set max_transition 160
if {$stepping eq "b0"} {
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

set_max_transition $max_transition [current_design]

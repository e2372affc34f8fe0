# test controls. Only the top has test_mode, which bypasses its reset synchronizer; a
# slice's reset register is an ordinary scan flip-flop and needs no bypass.
set test_mode_port [get_ports -quiet test_mode]
if {$mode eq "shift"} {
    # scan muxes select scan_in in shift mode
    set_case_analysis 1 [get_ports scan_en]
    # the synchronizer bypass makes rst_n a plain synchronous input in shift mode
    if {[llength $test_mode_port]} {
        set_case_analysis 1 $test_mode_port
    }
} elseif {$mode eq "func"} {
    # scan muxes select the functional data in func mode
    set_case_analysis 0 [get_ports scan_en]
    # rst_n passes through the reset synchronizer in func mode
    if {[llength $test_mode_port]} {
        set_case_analysis 0 $test_mode_port
    }
} elseif {[llength $test_mode_port] && $stepping ni {d0 e0 f0}} {
    # the layout mode is func with scan_en free, so that its tree and the shift paths are timed
    set_case_analysis 0 $test_mode_port
}
# From d0 on the layout mode leaves test_mode free as well. Held at 0, it hid the bypass
# from rst_n to the top's registers from hold repair, and the first d0 top held
# u_collect.closing_q at -5.2 ps in shift at FF.

# scan ports, on the west edge
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set test_inputs [concat [get_ports scan_en] $test_mode_port]
set_input_delay {*}$outside -max $west_budget $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs

# chain ends, with a budget of their own
set scan_inputs [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]
set_input_delay {*}$outside -max $scan_budget $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max $scan_budget $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs

if {$mode eq "layout"} {
    # scan_en changes only between shift and capture, at the 10 ns shift clock, so its
    # tree gets four functional periods, which is less than its share of a shift period
    set_multicycle_path -setup 4 -from [get_ports scan_en]
    # hold of the same relaxed paths stays at the launching edge
    set_multicycle_path -hold 3 -from [get_ports scan_en]
}

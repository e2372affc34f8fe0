source constraints/clock.sdc

# port budgets outside the block
set west_budget 590
set pe_budget 470
if {$mode eq "shift"} {
    set west_budget [expr {0.5 * $period}]
    set pe_budget [expr {0.5 * $period}]
}
set scan_budget $west_budget

# boundary
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

source constraints/scan.sdc

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# pointer ingress, results and status on the west edge
set west_inputs [get_ports {s_axis_ptr_tdata* s_axis_ptr_tvalid s_axis_ptr_tlast s_axis_ptr_tuser m_axis_res_tready}]
set west_outputs [get_ports {s_axis_ptr_tready m_axis_res_tdata* m_axis_res_tvalid m_axis_res_tlast m_axis_res_tkeep* status_flags*}]
set_input_delay {*}$outside -max $west_budget $west_inputs
set_input_delay {*}$outside -min 0 $west_inputs
set_output_delay {*}$outside -max $west_budget $west_outputs
set_output_delay {*}$outside -min 0 $west_outputs

# pe ports on the east edge
set pe_inputs [get_ports {pe*_desc_credit pe*_part_data* pe*_part_keep* pe*_part_valid}]
set pe_outputs [get_ports {pe*_desc_data* pe*_desc_valid pe*_part_ready}]
set_input_delay {*}$outside -max $pe_budget $pe_inputs
set_input_delay {*}$outside -min 0 $pe_inputs
set_output_delay {*}$outside -max $pe_budget $pe_outputs
set_output_delay {*}$outside -min 0 $pe_outputs

# reset. The layout mode times rst_n as shift does, because the synchronizer bypass makes it
# a synchronous input in shift, and only the layout mode's hold repair can add its delay.
if {$mode ne "func"} {
    set_input_delay {*}$outside -max $west_budget [get_ports rst_n]
    set_input_delay {*}$outside -min 0 [get_ports rst_n]
} else {
    # rst_n is asynchronous at the pin and enters the two-stage synchronizer, so it has no
    # clock. The bound keeps the wire to the first stage within the inside share of a west port.
    set_max_delay -ignore_clock_latency -from [get_ports rst_n] [expr {$period - 590}]
    # no hold relation exists to an asynchronous pin
    set_false_path -hold -from [get_ports rst_n]
}

# F0's final repair reads the slices' results into the spine's first stage about 10 ps
# better at FF than sign-off, with both corners in one session. In the layout mode those
# registers keep 10 ps more hold, which the repair pads on the return paths alone.
if {$stepping eq "f0" && $mode eq "layout"} {
    set_clock_uncertainty -hold [expr {$hold_uncertainty + 10}] [get_pins u_spine.g_back*tap_result_q*/CLK]
}

source constraints/clock.sdc

# the macros have a typical view only, so they carry twice the cell derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_*]

# port budgets outside the slice. West ports face the spine tap registers a few um
# away in the top, so 300 ps is generous. A PE port has the block's 470 ps beyond the
# top's port buffer, and that buffer takes up to 50 ps at SS driving the block's 10 fF,
# with 10 ps more for the strip's wire. A scan port has the block's 590 ps beyond the
# top's buffer and 40 um of wire across its column.
set west_budget 300
set pe_budget 530
set scan_budget 650
if {$mode eq "shift"} {
    set west_budget [expr {0.5 * $period}]
    set pe_budget [expr {0.5 * $period}]
    set scan_budget [expr {0.5 * $period}]
}

# boundary
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

source constraints/scan.sdc

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# spine, results and status on the west edge, with rst_n, which the top registers
set west_inputs [get_ports {rst_n sp_valid sp_data* sp_header sp_end sp_lanes* res_credit}]
set west_outputs [get_ports {sp_credit res_valid res_data* status_idle status_stray}]
set_input_delay {*}$outside -max $west_budget $west_inputs
set_input_delay {*}$outside -min 0 $west_inputs
set_output_delay {*}$outside -max $west_budget $west_outputs
set_output_delay {*}$outside -min 0 $west_outputs

# pe port on the east edge
set pe_inputs [get_ports {pe_desc_credit pe_part_data* pe_part_keep* pe_part_valid}]
set pe_outputs [get_ports {pe_desc_data* pe_desc_valid pe_part_ready}]
set_input_delay {*}$outside -max $pe_budget $pe_inputs
set_input_delay {*}$outside -min 0 $pe_inputs
set_output_delay {*}$outside -max $pe_budget $pe_outputs
set_output_delay {*}$outside -min 0 $pe_outputs

# hold and setup once more on the extracted wires, with the port budgets counted from the
# routed tree. The estimates before routing put the clock later than extraction does.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_2_route.spef
read_spef $::env(RESULTS_DIR)/5_2_route.spef
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
if {[info exists ::env(HOLD_MARGIN_PS)]} {
    source $::env(PROJECT_DIR)/flow/port_margin.tcl
}

# ends that meet the final hold margin keep what they have, so that hold buffers go only
# where sign-off could see a miss
set_dont_use $::env(DONT_USE_CELLS)
if {[info exists ::env(HOLD_AFTER_INPUT_BUFFERS)] && $::env(HOLD_AFTER_INPUT_BUFFERS)} {
    source $::env(PROJECT_DIR)/flow/input_nets.tcl
}
set ::env(HOLD_SLACK_MARGIN) $::env(FINAL_HOLD_MARGIN)
if {[info exists ::env(FINAL_SETUP_MARGIN)]} {
    set ::env(SETUP_SLACK_MARGIN) $::env(FINAL_SETUP_MARGIN)
}
global_route -start_incremental
repair_timing_helper {*}[env_var_or_empty HOLD_REPAIR_ARGS]

# The grade's hold cells are weak drivers, and three of them left 115 ps of slew
# against its 110 ps limit, so their nets are repaired once more. C0 repairs them with
# a margin, since the grade's worst hold cell still read 109.2 ps in sign-off.
if {[info exists ::env(FINAL_SLEW_REPAIR)] && $::env(FINAL_SLEW_REPAIR)} {
    if {[info exists ::env(FINAL_SLEW_MARGIN)]} {
        repair_design -slew_margin $::env(FINAL_SLEW_MARGIN)
    } else {
        repair_design
    }
}
detailed_placement
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1

# derivative f0: e0's top netlist and settings on the narrower f0 slice
include $(PROJECT_DIR)/flow/monza_rb/e0.mk

# The column's islands stay, and the strip's column follows the core's east edge. Flops
# east of the slices' east edge, the strip's spare flip-flops, join the chains in one run.
export SPARE_GRID = {0.54 0.54 36.396 255.0 1 16 5.4} {0.54 255.0 36.396 425.0 2 10 5.4} \
	{0.54 425.0 36.396 677.43 1 16 5.4}
export SPARE_STRIP = -5.85 683.8 35 2.0
undefine SCAN_EAST_FROM
export SCAN_EAST_OF_SLICES = 1

# no setup margin on the last repair
undefine FINAL_SETUP_MARGIN

# The collector's output gate joins the branch of the registers that launch into it, in
# place of e0's setup margin on the last repair.
export POST_CTS_TCL = $(PROJECT_DIR)/flow/monza_rb/post_cts.tcl
export GATE_BRANCH_GATES = u_collect.u_out_gate.*
export GATE_BRANCH_SKEW = 10
export GATE_BRANCH_BUFFER = BUFx2_ASAP7_75t_L

# hold fixes for an input go past the first fork behind its buffer
export HOLD_TO_FORK = 1

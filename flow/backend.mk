# clock tree, routing and finishing of either level, included by its route.mk

# repair at both corners, each with the macros' only view
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_FAST_LIBS)
export LAYER_PARASITICS_FILE = $(PROJECT_DIR)/flow/parasitics.tcl

# clock tree, with timing repaired only once the port budgets follow the tree
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL ?= $(PROJECT_DIR)/flow/post_cts.tcl
export SRAM_CLOCK_GATE = ICGx8DC_ASAP7_75t_L
export SRAM_CLOCK_LEAD = 60

# detailed routing, with a last repair on the extracted wires. Sign-off, one corner a
# session, read hold about 5 ps below this repair's two corners in run 014 (ps).
export POST_DETAIL_ROUTE_TCL = $(PROJECT_DIR)/flow/post_route.tcl
export FINAL_HOLD_MARGIN = 8

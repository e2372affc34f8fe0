# stepping e0: d0's RTL, outline, pins, macro places and spare islands, with the gated
# tree rebuilt
include $(PROJECT_DIR)/flow/rb_slice/d0.mk

# full adders on port paths split into gates whose arcs all start at inputs
export PORT_ADDER_SPLIT = 1

# Synthesis gates the enables of 1,653 more registers (flow/e0.mk), and ties the test
# enables of those gates low. They join scan_en here, so that every register shifts.
export GATE_TEST_ENABLES = 1

# Each register clock gate whose registers spread wider than 60 um (x plus y) or number
# over 128 is copied to the clusters of its registers, so that it stands near its leaves
# and shares the trunk with the ungated registers. Run 025 gave 101 clones. Clusters of 24
# took the clock buffers from 820 to 417, but each clone's clock pin (2.3 fF) toggles at
# every edge, and the slice drew 0.9 mW more.
export GATE_CLONES = 1
export GATE_CLONE_SPAN = 60
export GATE_CLONE_SINKS = 128

# registers behind one clone lie together on a chain
export SCAN_BY_GATE = 1

# the tree's root buffer stands at the clk pin
export POST_CTS_TCL = $(PROJECT_DIR)/flow/clock_root.tcl

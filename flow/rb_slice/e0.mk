# stepping e0: d0's RTL, outline, pins, macro places and spare islands, with the gated
# tree rebuilt
include $(PROJECT_DIR)/flow/rb_slice/d0.mk

# full adders on port paths split into gates whose arcs all start at inputs
export PORT_ADDER_SPLIT = 1

# Each register clock gate is copied to the clusters of its registers, so that it stands
# near its leaves and the trunk is shared with the ungated registers. D0's placement gave
# 267 clones at these limits, 69 of its 133 gates split (span x plus y, in um).
export GATE_CLONES = 1
export GATE_CLONE_SPAN = 30
export GATE_CLONE_SINKS = 40

# registers behind one clone lie together on a chain
export SCAN_BY_GATE = 1

# the tree starts at a buffer at the clk pin, as in the top since C0
export POST_CTS_TCL = $(PROJECT_DIR)/flow/g1000/clock_pin.tcl
export CLOCK_PIN_BUFFER = BUFx12_ASAP7_75t_L

# stepping e0: d0's RTL, outline, pins, macro places and spare islands, with the gated
# tree rebuilt
include $(PROJECT_DIR)/flow/rb_slice/d0.mk

# full adders on port paths split into gates whose arcs all start at inputs
export PORT_ADDER_SPLIT = 1

# Each register clock gate is copied to the clusters of its registers, so that it stands
# near its leaves and the trunk is shared with the ungated registers. Every gate and clone
# is an ICGx4, which drives its cluster without a buffer of its own, so that a gated
# register sits as deep in the tree as an ungated one. E0's placement gave 431 clones at
# these limits (span x plus y, in um), 69 of its 133 gates split. In run 025 ICGx1 gates
# each took a buffer behind them (731 clock buffers against 311), and clusters of 40 left
# setup at +33 ps at global route against +64.
export GATE_CLONES = 1
export GATE_CLONE_SPAN = 24
export GATE_CLONE_SINKS = 24
export GATE_CLONE_CELL = ICGx4_ASAP7_75t_L

# registers behind one clone lie together on a chain
export SCAN_BY_GATE = 1

# the tree starts at a buffer at the clk pin, as in the top since C0
export POST_CTS_TCL = $(PROJECT_DIR)/flow/g1000/clock_pin.tcl
export CLOCK_PIN_BUFFER = BUFx12_ASAP7_75t_L

# derivative f0: e0's settings in a narrower outline
include $(PROJECT_DIR)/flow/rb_slice/e0.mk

# The core width was sized once from e0's scan netlist (4,891.3 um2) with e0's own growth
# to its routed cells and taps (1.1615) at 0.533, so that the cell ceiling of 5,700 um2
# still reads under 54% (the specification's F0 outline). It is held at that width, 3,244
# sites, so that the outline stays as f0 first gave it whatever the netlist.
export SLICE_CORE_WIDTH = 175.176

# the tap rule's 14 um row pieces beside the macro columns, their 2 um halo and half a
# micron for the macros' grid; the port registers need about 11 um of it
export MACRO_EDGE_ROOM = 16.5

# spare islands on a grid derived from the core, at most 18.6 um apart and the outer ones
# 4 um in from its edges
undefine SPARE_GRID
export SPARE_GRID_CORE = 4.0 18.6 5.4

# A clock gate is copied to its registers' clusters only where they spread wider than 80 um
# (x plus y). In the narrower slice e0's 60 um gave 108 clones, 1,266 clock buffers and
# +61.2 ps at global route, and 80 um 73 clones, 893 buffers and +94.0 ps (run 026).
export GATE_CLONE_SPAN = 80

# The PE outputs keep 25 ps of hold in hand and the inputs 15 ps. The top's tree reached
# e0's slices 4 and 5 up to 19 ps ahead of its own registers, so their shortest outputs
# (pe_desc_data[80] to [95], about 172 ps from the clk pin at FF) took 24 hold buffers
# between the slice pins and the port buffers.
export HOLD_MARGIN_PS = 25
export HOLD_MARGIN_INPUT_PS = 15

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

# A clock gate is copied to its registers' clusters only where they spread wider than 120 um
# (x plus y). Each clone's clock pin is a sink of the trunk, which toggles at every edge. With
# the mended netlist 80 um gave 77 clones and a trunk of 331 cells (1.717 mW on the workload),
# and 120 um 24 clones and 264 cells (1.544 mW), with the tree's leaves at 45 ps (run 027).
export GATE_CLONE_SPAN = 120

# The PE outputs keep 25 ps of hold in hand and the inputs 15 ps. The top's tree reached
# e0's slices 4 and 5 up to 19 ps ahead of its own registers, so their shortest outputs
# (pe_desc_data[80] to [95], about 172 ps from the clk pin at FF) took 24 hold buffers
# between the slice pins and the port buffers.
export HOLD_MARGIN_PS = 25
export HOLD_MARGIN_INPUT_PS = 15

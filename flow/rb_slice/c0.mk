# stepping c0: A0's outline, pins and macro places, laid out afresh with B0's margins and
# spare islands, and the grade's settings where they serve at 1.176 ns
export SLICE_CORE_WIDTH = 189.594
export KEEP_INPUT_BUFFERS = 1
export HOLD_AFTER_INPUT_BUFFERS = 1

# Spare islands 11 by 5 over the core, 18.2 by 18.1 um apart, the outer ones 4 um in from
# the core's edges. A cell in a corner then has its second island within 22 um. A grid of 8
# by 4 with islands at the centres of its cells left 253 cells near the corners up to 31.7 um
# from their second island.
export SPARE_GRID = {-5.1 -5.05 195.1 85.55 11 5 5.4}

# the last slew repair aims 10% under the limit
export FINAL_SLEW_REPAIR = 1
export FINAL_SLEW_MARGIN = 10

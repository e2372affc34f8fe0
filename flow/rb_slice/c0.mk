# stepping c0: A0's outline, pins and macro places, laid out afresh with B0's margins and
# spare islands, and the grade's settings where they serve at 1.176 ns
export SLICE_CORE_WIDTH = 189.594
export KEEP_INPUT_BUFFERS = 1
export HOLD_AFTER_INPUT_BUFFERS = 1

# spare islands, 8 by 4 over the core, about 24 by 20 um apart
export SPARE_GRID = {0.54 0.54 190.134 80.46 8 4 5.4}

# the last slew repair aims 10% under the limit
export FINAL_SLEW_REPAIR = 1
export FINAL_SLEW_MARGIN = 10

# the 1 GHz grade: A0's outline, pins and macro places, laid out afresh at 1.000 ns

# A0's core width, which the outline would otherwise take from the grade's own netlist
export SLICE_CORE_WIDTH = 189.594

# slew of the final hold cells, repaired once more after the last hold repair
export FINAL_SLEW_REPAIR = 1

# The hold repair took the input buffers for its delay cells and moved them up to 74 um
# from their pins, which left the views' PE input hold 3.6 ps optimistic. The buffers
# keep their cells and places, and the delay cells serve from the tree on.
export KEEP_INPUT_BUFFERS = 1

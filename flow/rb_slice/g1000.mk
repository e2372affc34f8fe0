# the 1 GHz grade: A0's outline, pins and macro places, laid out afresh at 1.000 ns

# A0's core width, which the outline would otherwise take from the grade's own netlist
export SLICE_CORE_WIDTH = 189.594

# slew of the final hold cells, repaired once more after the last hold repair
export FINAL_SLEW_REPAIR = 1

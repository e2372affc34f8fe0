# The b0 hold uncertainty of 10 ps and transition limit of 110 ps are set by the
# constraints (STEPPING). The locked limits bind first and cannot be tightened from here,
# so flow/eco.mk checks the constraints that the b0 run read.
[files]
synth = "build/rb_slice/synth.v"
def = "build/b0/rb_slice/final.def"
gds = "build/b0/rb_slice/final.gds"

[frozen]
start = "build/rb_slice/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "logic"]

# cells that the eco adds or moves, as a share of the a0 cells
[[goal]]
figure = "eco_changed_pct"
value = "100 * (cells_added + cells_moved) / (placed_cells - cells_added + cells_removed)"
max = 5

# The b0 hold uncertainty of 10 ps and transition limit of 110 ps are set by the
# constraints (STEPPING). The locked limits bind first and cannot be tightened from here,
# so flow/eco.mk checks the constraints that the b0 run read.
[files]
synth = "build/monza_rb/synth.v"
def = "build/b0/monza_rb/final.def"
gds = "build/b0/monza_rb/final.gds"

[frozen]
start = "build/monza_rb/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "logic"]

# cells that the eco adds or moves, as a share of the a0 cells
[[goal]]
figure = "eco_changed_pct"
value = "100 * (cells_added + cells_moved) / (placed_cells - cells_added + cells_removed)"
max = 5

# the b0 slice, signed off on its own
[[macro]]
name = "rb_slice"
lef = "build/b0/rb_slice/rb_slice.lef"
gds = "build/b0/rb_slice/final.gds"
lib = { slow = "build/b0/rb_slice/rb_slice_ss.lib", typical = "build/b0/rb_slice/rb_slice_tt.lib", fast = "build/b0/rb_slice/rb_slice_ff.lib" }
report = "build/signoff/rb_slice-b0/report.json"

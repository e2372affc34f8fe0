include = ["signoff/monza_rb_c1.limits.toml", "signoff/monza_rb.bumps.toml"]
name = "monza_rb-c1"
design = "designs/monza_rb_c1.json"

[files]
synth = "build/c1/monza_rb/synth.v"
def = "build/c1/monza_rb/final.def"
gds = "build/c1/monza_rb/final.gds"

# a metal-only change: every cell of c0 keeps its master and place, fill included, and
# only metal and via layers differ
[frozen]
start = "build/c0/monza_rb/final.def"
keep = ["base_layers", "pins", "pin_order", "outline", "clock_tree"]
reason = "c1 rewires spare cells of c0 in metal alone"

# the stepping sets the hold uncertainty and the transition limit of the constraints
[[mode]]
name = "func"
sdc = ["constraints/monza_rb.sdc"]
vars = { STEPPING = "c1" }

[[mode]]
name = "shift"
sdc = ["constraints/monza_rb.sdc"]
vars = { STEPPING = "c1" }

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.sv"]

# the kit's LEF with its supply bars held clear of the pin edge (scripts/macro_lef.py)
[[macro]]
name = "fakeregfile_128x64"
lef = "build/c1/macros/fakeregfile_128x64.lef"
model = ["macros/fakeregfile_128x64.sv"]

[[macro]]
name = "rb_slice"
lef = "build/c1/rb_slice/rb_slice.lef"
gds = "build/c1/rb_slice/final.gds"
lib = { slow = "build/c1/rb_slice/rb_slice_ss.lib", typical = "build/c1/rb_slice/rb_slice_tt.lib", fast = "build/c1/rb_slice/rb_slice_ff.lib" }
report = "build/signoff/rb_slice-c1/report.json"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and the chains are stitched after placement"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous reset pin, two-stage synchronizer in rb_reset_sync"

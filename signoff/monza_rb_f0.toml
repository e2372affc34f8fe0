include = ["signoff/monza_rb_f0.limits.toml", "signoff/monza_rb_f0.bumps.toml"]
name = "monza_rb-f0"
design = "designs/monza_rb_f0.json"

[files]
synth = "build/f0/monza_rb/synth.v"
def = "build/f0/monza_rb/final.def"
gds = "build/f0/monza_rb/final.gds"

# the stepping sets the hold uncertainty and the transition limit of the constraints
[[mode]]
name = "func"
sdc = ["constraints/monza_rb.sdc"]
vars = { STEPPING = "f0" }

[[mode]]
name = "shift"
sdc = ["constraints/monza_rb.sdc"]
vars = { STEPPING = "f0" }

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.sv"]

# the kit's LEF with its supply bars held clear of the pin edge (scripts/macro_lef.py)
[[macro]]
name = "fakeregfile_128x64"
lef = "build/f0/macros/fakeregfile_128x64.lef"
model = ["macros/fakeregfile_128x64.sv"]

[[macro]]
name = "rb_slice"
lef = "build/f0/rb_slice/rb_slice.lef"
gds = "build/f0/rb_slice/final.gds"
lib = { slow = "build/f0/rb_slice/rb_slice_ss.lib", typical = "build/f0/rb_slice/rb_slice_tt.lib", fast = "build/f0/rb_slice/rb_slice_ff.lib" }
report = "build/signoff/rb_slice-f0/report.json"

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

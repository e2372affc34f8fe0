include = ["signoff/monza_rb.limits.toml", "signoff/monza_rb.bumps.toml"]
name = "monza_rb-$variant"
design = "designs/monza_rb.json"

[vars]
variant = "a0"

[files]
synth = "build/monza_rb/synth.v"
def = "build/monza_rb/final.def"
gds = "build/monza_rb/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/monza_rb.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/monza_rb.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.sv"]

# the kit's LEF with its supply bars held clear of the pin edge (scripts/macro_lef.py)
[[macro]]
name = "fakeregfile_128x64"
lef = "build/macros/fakeregfile_128x64.lef"
model = ["macros/fakeregfile_128x64.sv"]

[[macro]]
name = "rb_slice"
lef = "build/rb_slice/rb_slice.lef"
gds = "build/rb_slice/final.gds"
lib = { slow = "build/rb_slice/rb_slice_ss.lib", typical = "build/rb_slice/rb_slice_tt.lib", fast = "build/rb_slice/rb_slice_ff.lib" }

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

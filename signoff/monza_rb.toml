include = ["signoff/monza_rb.limits.toml", "signoff/monza_rb.bumps.toml", "signoff/monza_rb.$variant.toml"]
name = "monza_rb-$variant"
design = "designs/monza_rb.json"

[vars]
variant = "a0"

# the stepping sets the hold uncertainty and the transition limit of the constraints
[[mode]]
name = "func"
sdc = ["constraints/monza_rb.sdc"]
vars = { STEPPING = "$variant" }

[[mode]]
name = "shift"
sdc = ["constraints/monza_rb.sdc"]
vars = { STEPPING = "$variant" }

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.sv"]

# the kit's LEF with its supply bars held clear of the pin edge (scripts/macro_lef.py)
[[macro]]
name = "fakeregfile_128x64"
lef = "build/macros/fakeregfile_128x64.lef"
model = ["macros/fakeregfile_128x64.sv"]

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

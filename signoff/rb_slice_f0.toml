include = ["signoff/rb_slice_f0.limits.toml"]
name = "rb_slice-f0"
design = "designs/rb_slice_f0.json"

[files]
synth = "build/f0/rb_slice/synth.v"
def = "build/f0/rb_slice/final.def"
gds = "build/f0/rb_slice/final.gds"

# partition budgets, derived in the specification's port budget section
[[timing.port]]
name = "pe_*"
modes = ["func"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.650]
output_ns = [0.0, 0.650]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "scan_out*"
modes = ["func"]
input_ns = [0.0, 0.650]
output_ns = [0.0, 0.650]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# the stepping sets the hold uncertainty and the transition limit of the constraints
[[mode]]
name = "func"
sdc = ["constraints/rb_slice.sdc"]
vars = { STEPPING = "f0" }

[[mode]]
name = "shift"
sdc = ["constraints/rb_slice.sdc"]
vars = { STEPPING = "f0" }

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.sv"]

# the kit's LEF with its supply bars held clear of the pin edge (scripts/macro_lef.py)
[[macro]]
name = "fakeregfile_128x64"
lef = "build/f0/macros/fakeregfile_128x64.lef"
model = ["macros/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and the chains are stitched after placement"

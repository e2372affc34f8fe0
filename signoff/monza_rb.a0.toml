[files]
synth = "build/monza_rb/synth.v"
def = "build/monza_rb/final.def"
gds = "build/monza_rb/final.gds"

[[macro]]
name = "rb_slice"
lef = "build/rb_slice/rb_slice.lef"
gds = "build/rb_slice/final.gds"
lib = { slow = "build/rb_slice/rb_slice_ss.lib", typical = "build/rb_slice/rb_slice_tt.lib", fast = "build/rb_slice/rb_slice_ff.lib" }

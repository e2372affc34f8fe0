[files]
synth = "build/rb_slice/synth.v"
def = "build/rb_slice/final.def"
gds = "build/rb_slice/final.gds"

run,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
001,rb_slice,place,0.077,0.000,0.025,0.0996,,6726.0,first layout of the RTL; SS; ideal clocks; DRC not run before routing
002,monza_rb,place,-0.342,-120.326,0.014,0.0986,,4513.0,PE ports buffered by the top in its west column
003,monza_rb,place,0.011,0.000,0.014,0.0986,,3698.0,PE ports kept straight to the slices
004,rb_slice,place,0.092,0.000,0.017,0.0993,,6660.6,RTL of 05:18; final scan stitch
005,monza_rb,place,-0.009,-0.012,0.014,0.0984,,3728.6,slice view of 004; top scan segment ahead of u_slice0
006,monza_rb,place,0.071,0.000,0.014,0.0983,,3722.6,top scan segment after u_slice7
012,rb_slice,synthesis,,,,,,5060.2,bank count set to 3 with eight-slot partial queues: 35,005 cells; workload 7,979

run,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
001,rb_slice,place,0.077,0.000,0.025,0.0996,,6726.0,first layout of the RTL; SS; ideal clocks; DRC not run before routing
002,monza_rb,place,-0.342,-120.326,0.014,0.0986,,4513.0,PE ports buffered by the top in its west column
003,monza_rb,place,0.011,0.000,0.014,0.0986,,3698.0,PE ports kept straight to the slices
004,rb_slice,place,0.092,0.000,0.017,0.0993,,6660.6,RTL of 05:18; final scan stitch
005,monza_rb,place,-0.009,-0.012,0.014,0.0984,,3728.6,slice view of 004; top scan segment ahead of u_slice0
006,monza_rb,place,0.071,0.000,0.014,0.0983,,3722.6,top scan segment after u_slice7
012,rb_slice,synthesis,,,,,,5060.2,bank count set to 3 with eight-slot partial queues: 35,005 cells; workload 7,979
007,rb_slice,route,,,,0,1444,,four banks; detailed route stopped on M4 spacing at the merge macros' supply bars
008,rb_slice,route,0.079,0.000,0.0075,0,0,,four banks; merge macro LEF with bars clear of the pin edge; hold at FF
011,rb_slice,final,0.0927,0.000,0.0212,0,0,6299.2,three banks; SRAM gates at their pins four levels from the root; 53.0% utilization
011,monza_rb,final,0.1627,0.000,0.0207,0,0,4149.2,slice views of 011; tree skew bounded at 25 ps
013,rb_slice,final,0.0716,0.000,0.0090,0,0,6318.0,slice without test_mode; sign-off setup +83.7 ps and hold +8.6 ps; IR 0.81% against 0.75%
013,monza_rb,final,0.1661,0.000,0.0019,0,0,4090.4,slice views of 013; hold at FF +1.9 ps; sign-off fails shift hold on rst_n
014,rb_slice,final,0.0768,0.000,0.0091,0,0,6313.6,merge and FIFO macros with M5 straps at 2.7 um and M7 pins at 5.4 um; IR 0.46% VDD and 0.51% VSS
014,monza_rb,final,0.1124,0.000,0.0054,0,0,4151.5,rst_n timed in the layout mode so that hold repair covers shift; IR from the bump map 1.42%
015,rb_slice,final,0.0714,0.000,0.0080,0,0,6283.8,core sized for 53.6%; half-pitch M5 straps beside the macro columns; PE budget 530 ps; sign-off setup +79.3 ps and hold +7.7 ps; IR 0.37%
015,monza_rb,final,0.0438,0.000,0.0080,0,0,4067.6,port strip with 1840 PE buffers; 36 scan chains; final hold repair keeps to the misses (3.8% hold buffers); sign-off setup +57.0 ps and hold +2.1 ps
016,rb_slice,b0,0.0714,0.000,0.0030,0,0,6285.9,B0 ECO on run 015: 29 cells added for 110 ps transition; sign-off hold +2.7 ps with 10 ps uncertainty
016,monza_rb,b0,0.0438,0.000,0.0030,0,0,4078.5,B0 ECO on run 015 with the B0 slice views: 148 cells added (31 hold buffers); scan_in held with the top's port margin
017,rb_slice,final,0.0529,0.000,0.0081,0,0,6275.1,input buffers at their pins; the slice views agree with the routed slice within 0.13 ps and flat timing within 0.7 ps
017,monza_rb,final,0.0745,0.000,0.0066,0,0,4029.5,on the run 017 slice views; one hold buffer behind a PE input buffer in the strip
018,rb_slice,b0,0.0531,0.000,0.0031,0,0,6278.5,B0 ECO on run 017: 46 cells added for 110 ps transition
018,monza_rb,b0,0.0745,0.000,0.0027,0,0,4045.0,B0 ECO on run 017 with the B0 slice views: 210 cells added (33 hold buffers)
019,rb_slice,trial,0.0614,0.000,0.0194,0,0,6652.2,1.000 ns with A0's settings and the grade's limits: setup met after the tree and 56.1% utilization
019,rb_slice,final,0.0593,0.000,0.0075,0,0,6286.1,1 GHz grade: slew to 160 ps before the tree, hold cells from the tree on, synthesis at high effort; 53.7%
019,monza_rb,final,0.0105,0.000,0.0070,0,0,4481.6,1 GHz grade on the run 019 slice views: root buffer at the clk pin; four hold buffers on the worst setup path at s_axis_ptr_tlast
020,rb_slice,trial,0.0972,0.000,0.0186,0,0,6145.4,C0 without spares after the tree: 52.7% with synthesis at high effort
020,rb_slice,final,0.0979,0.000,0.0075,0,0,6308.1,C0: 55 spare islands; B0 margins; last slew repair 10% under the limit; 53.8%
020,monza_rb,final,0.1211,0.000,0.0068,0,0,4428.1,C0 on the run 020 slice views: 87 spare islands; hold fixes off the input nets; PE buffers fixed
021,rb_slice,eco,0.0979,0.000,0.0075,0,0,6308.1,C1 metal-only ECO on C0: 9 spare gates and a tie of islands 39 50 and 28; 22 nets rerouted; no cell added or moved
021,monza_rb,eco,0.0939,0.000,0.0068,0,0,4428.1,C1 on the C1 slice views: 11 spare gates of islands 21 to 28; 32 nets rerouted; worst setup now s_axis_ptr_tuser to u_ingress.flags_q[4]
023,rb_slice,trial,0.0868,0.000,0.0128,0,,5420.8,D0 placed with 55 spare islands: 48.0% (47.4% without); clock gate enables +227.8 ps; 27.1 mW estimated without a tree
023,rb_slice,grt,0.0412,0.000,0.0147,0,,5957.3,D0 after the tree: 1007 clock buffers against C0's 488; hold buffers 6.5% of cell area
023,rb_slice,final,0.0565,0.000,0.0056,0,0,5976.1,D0: 133 clock gates over 5909 flip-flops; 29.35 mW on the workload at TT against C1's 35.62
023,monza_rb,final,0.0810,0.000,0.0044,0,0,4409.4,D0 top on the D0 slice views; layout mode times the rst_n bypass (the first top held u_collect.closing_q at -6.3 ps in shift at FF); block 239.3 mW
025,rb_slice,grt,0.0644,0.000,0.0185,0,,5812.4,E0 trial 1: 431 ICGx4 clones at clusters of 24; 311 clock buffers against D0's 1007; routed 29.90 mW on the workload against the 29.35 mW goal
025,rb_slice,grt,0.0623,0.000,0.0233,0,,5611.3,E0 trial 6: synthesis gates 1653 registers behind 211 gates; 101 clones at clusters of 60 um and 128; routed 28.46 mW
025,rb_slice,grt,0.0731,0.000,0.0160,0,,5613.9,E0 released: trial 6 with the tree's root buffer moved to the clk pin; 886 clock buffers; hold buffers 3.08%
025,rb_slice,final,0.0821,0.000,0.0074,0,0,5615.4,E0 slice sign-off: 28.67 mW; shift paths between gated branches 518 against D0's 4389
025,monza_rb,final,0.0528,0.000,0.0026,0,0,4400.0,E0 top first layout: u_collect.base_q[2] to out_data_q[63] at +52.8 ps in sign-off's slack against the +80 ps goal
026,rb_slice,grt,0.0612,0.000,0.0235,0,,5656.6,F0 trial 1: E0's settings in the 175.18 um core; 108 clones at E0's 60 um; 1266 clock buffers; estimated 28.89 mW on the workload
026,rb_slice,grt,0.0543,0.000,0.0235,0,,5666.0,F0 trial 2: trial 1 with tied inputs read jointly in the layout
026,rb_slice,grt,0.0406,0.000,0.0239,0,,5628.2,F0 trial 3: trial 1 with 18 um between the edges and the macro columns; 939 clock buffers
026,rb_slice,grt,0.0662,0.000,0.0216,0,,5801.3,F0 trial 4: trial 1 with a setup margin of 40 ps on the repairs; over the 5700 um2 goal (80 ps: +100.7 ps and 5902.2 um2)
026,rb_slice,grt,0.0940,0.000,0.0187,0,,5623.2,F0 trial 5: gates cloned past 80 um; 73 clones; 893 clock buffers; routed 28.41 mW
026,rb_slice,final,0.1004,0.000,0.0076,0,0,5624.7,F0 slice sign-off: 176.26 x 81.00 um; 53.4%; 28.42 mW; PE outputs keep 25 ps of hold
026,monza_rb,final,0.0789,0.000,0.0036,0,,4361.4,F0 top 1 (sign-off slack alone): s_axis_ptr_tvalid to the spine's root clock gate through three hold buffers ahead of the input's first fork
026,monza_rb,final,,,-0.0682,0,,4260.8,F0 top 2: 1324 nets behind input buffers kept free of hold fixes up to the registers; hold unrepaired in the flow; not signed off
026,monza_rb,final,0.1005,0.000,0.0043,0,0,4360.5,F0 top sign-off: 219.34 x 677.97 um; block 231.67 mW; the top's own 4.341 mW; no PE output hold buffer in the strip
027,rb_slice,grt,0.0506,0.000,0.0240,,,5712.6,F0 slice 1 on the mended RTL with run 026's settings: 1417 clock buffers; +54.1 ps routed; not signed off
027,rb_slice,final,0.0786,0.000,0.0074,0,0,5644.7,F0 slice 5 (synthesis at 75 ps of setup uncertainty) signed off but for power: 28.867 mW against 28.70; bench runs 14 against 12
027,rb_slice,final,0.0901,0.000,0.0072,0,0,5642.5,F0 slice sign-off: clones past 120 um and tree leaves at 45 ps; 53.5%; 28.61 mW
027,monza_rb,final,0.1104,0.000,-0.0016,0,,4419.9,F0 top 1 (sign-off slack alone): u_slice5/res_data[56] into g_back[5].tap_result_q[56] at FF
027,monza_rb,final,0.1102,0.000,0.0058,0,,4457.9,F0 top 2 (sign-off slack alone): spine's first return registers keep 10 ps more hold in the layout; the routed top failed f0-reset-x-top on the spine's root header bit
027,monza_rb,final,0.0833,0.000,0.0041,0,0,4475.3,F0 top sign-off: the ingress's header slot from its ready register again; 219.34 x 677.97 um; block 233.19 mW; the top's own 4.286 mW

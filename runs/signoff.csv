name,figure,value
monza_rb-a0,bench_cycles,3206
monza_rb-a0,bench_descriptors_per_kcycle,7979
monza_rb-a0,bench_heavy_descriptors_per_kcycle,6290
monza_rb-a0,bench_light24_descriptors_per_kcycle,2806
monza_rb-a0,bench_light5_descriptors_per_kcycle,2223
monza_rb-a0,bench_light_entries_reached,2048
monza_rb-a0,bench_light_mixed_descriptors_per_kcycle,2724
monza_rb-a0,bench_records288_per_kcycle,1686
monza_rb-a0,bench_records450_per_kcycle,1101
monza_rb-a0,bench_rows15_descriptors_per_kcycle,2159
monza_rb-a0,bench_rows20444_descriptors_per_kcycle,3559
monza_rb-a0,bench_rows288_descriptors_per_kcycle,7977
monza_rb-a0,bench_rows450_descriptors_per_kcycle,7985
monza_rb-a0,cell_area_um2,4151.45
monza_rb-a0,core_area_um2,24270.6
monza_rb-a0,die_area_um2,158000
monza_rb-a0,excepted_endpoints,4
monza_rb-a0,exceptions,6
monza_rb-a0,hold_slack_ns,0.000288
monza_rb-a0,max_delays_ns,0.586
monza_rb-a0,period_ns,1.176
monza_rb-a0,power_mw,291.572
monza_rb-a0,setup_slack_ns,0.116648
monza_rb-a0,synth_cells,15525
monza_rb-a0,timed_endpoints,36291
monza_rb-a0,wire_length_um,348794
rb_slice-a0,bench_cycles,3206
rb_slice-a0,bench_descriptors_per_kcycle,7979
rb_slice-a0,bench_heavy_descriptors_per_kcycle,6290
rb_slice-a0,bench_light24_descriptors_per_kcycle,2806
rb_slice-a0,bench_light5_descriptors_per_kcycle,2223
rb_slice-a0,bench_light_entries_reached,2048
rb_slice-a0,bench_light_mixed_descriptors_per_kcycle,2724
rb_slice-a0,bench_records288_per_kcycle,1686
rb_slice-a0,bench_records450_per_kcycle,1101
rb_slice-a0,bench_rows15_descriptors_per_kcycle,2159
rb_slice-a0,bench_rows20444_descriptors_per_kcycle,3559
rb_slice-a0,bench_rows288_descriptors_per_kcycle,7977
rb_slice-a0,bench_rows450_descriptors_per_kcycle,7985
rb_slice-a0,cell_area_um2,6313.62
rb_slice-a0,core_area_um2,15415.6
rb_slice-a0,die_area_um2,15711.4
rb_slice-a0,excepted_endpoints,0
rb_slice-a0,exceptions,2
rb_slice-a0,hold_slack_ns,0.008984
rb_slice-a0,period_ns,1.176
rb_slice-a0,power_mw,35.96
rb_slice-a0,setup_slack_ns,0.085464
rb_slice-a0,synth_cells,35165
rb_slice-a0,timed_endpoints,35092
rb_slice-a0,wire_length_um,242774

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
monza_rb-a0,cell_area_um2,4029.46
monza_rb-a0,core_area_um2,157466
monza_rb-a0,die_area_um2,158479
monza_rb-a0,excepted_endpoints,4
monza_rb-a0,exceptions,6
monza_rb-a0,hold_slack_ns,0.005747
monza_rb-a0,max_delays_ns,0.586
monza_rb-a0,period_ns,1.176
monza_rb-a0,power_mw,290.888
monza_rb-a0,setup_slack_ns,0.082993
monza_rb-a0,synth_cells,15515
monza_rb-a0,timed_endpoints,36355
monza_rb-a0,wire_length_um,350086
monza_rb-b0,bench_cycles,3206
monza_rb-b0,bench_descriptors_per_kcycle,7979
monza_rb-b0,bench_heavy_descriptors_per_kcycle,6290
monza_rb-b0,bench_light24_descriptors_per_kcycle,2806
monza_rb-b0,bench_light5_descriptors_per_kcycle,2223
monza_rb-b0,bench_light_entries_reached,2048
monza_rb-b0,bench_light_mixed_descriptors_per_kcycle,2724
monza_rb-b0,bench_records288_per_kcycle,1686
monza_rb-b0,bench_records450_per_kcycle,1101
monza_rb-b0,bench_rows15_descriptors_per_kcycle,2159
monza_rb-b0,bench_rows20444_descriptors_per_kcycle,3559
monza_rb-b0,bench_rows288_descriptors_per_kcycle,7977
monza_rb-b0,bench_rows450_descriptors_per_kcycle,7985
monza_rb-b0,cell_area_um2,4044.97
monza_rb-b0,core_area_um2,157466
monza_rb-b0,die_area_um2,158479
monza_rb-b0,eco_changed_pct,0.882242
monza_rb-b0,excepted_endpoints,4
monza_rb-b0,exceptions,6
monza_rb-b0,hold_slack_ns,0.000725
monza_rb-b0,max_delays_ns,0.586
monza_rb-b0,period_ns,1.176
monza_rb-b0,power_mw,290.899
monza_rb-b0,setup_slack_ns,0.082982
monza_rb-b0,synth_cells,15515
monza_rb-b0,timed_endpoints,36355
monza_rb-b0,wire_length_um,350211
monza_rb-c0,bench_cycles,3206
monza_rb-c0,bench_descriptors_per_kcycle,7979
monza_rb-c0,bench_heavy_descriptors_per_kcycle,6290
monza_rb-c0,bench_light24_descriptors_per_kcycle,2806
monza_rb-c0,bench_light5_descriptors_per_kcycle,2223
monza_rb-c0,bench_light_entries_reached,2048
monza_rb-c0,bench_light_mixed_descriptors_per_kcycle,2724
monza_rb-c0,bench_records288_per_kcycle,1686
monza_rb-c0,bench_records450_per_kcycle,1101
monza_rb-c0,bench_rows15_descriptors_per_kcycle,2159
monza_rb-c0,bench_rows20444_descriptors_per_kcycle,3559
monza_rb-c0,bench_rows288_descriptors_per_kcycle,7977
monza_rb-c0,bench_rows450_descriptors_per_kcycle,7985
monza_rb-c0,cell_area_um2,4428.11
monza_rb-c0,core_area_um2,157466
monza_rb-c0,die_area_um2,158479
monza_rb-c0,excepted_endpoints,4
monza_rb-c0,exceptions,6
monza_rb-c0,hold_slack_ns,0.006797
monza_rb-c0,max_delays_ns,0.586
monza_rb-c0,period_ns,1.176
monza_rb-c0,power_mw,289.342
monza_rb-c0,setup_slack_ns,0.121053
monza_rb-c0,synth_cells,15393
monza_rb-c0,timed_endpoints,36529
monza_rb-c0,wire_length_um,361382
monza_rb-c1,bench_cycles,3206
monza_rb-c1,bench_descriptors_per_kcycle,7979
monza_rb-c1,bench_heavy_descriptors_per_kcycle,6378
monza_rb-c1,bench_light24_descriptors_per_kcycle,2806
monza_rb-c1,bench_light5_descriptors_per_kcycle,2223
monza_rb-c1,bench_light_entries_reached,2048
monza_rb-c1,bench_light_mixed_descriptors_per_kcycle,2724
monza_rb-c1,bench_records288_per_kcycle,1686
monza_rb-c1,bench_records450_per_kcycle,1101
monza_rb-c1,bench_rows15_descriptors_per_kcycle,2159
monza_rb-c1,bench_rows20444_descriptors_per_kcycle,3559
monza_rb-c1,bench_rows288_descriptors_per_kcycle,7977
monza_rb-c1,bench_rows450_descriptors_per_kcycle,7985
monza_rb-c1,cell_area_um2,4428.11
monza_rb-c1,core_area_um2,157466
monza_rb-c1,die_area_um2,158479
monza_rb-c1,excepted_endpoints,4
monza_rb-c1,exceptions,6
monza_rb-c1,hold_slack_ns,0.006797
monza_rb-c1,max_delays_ns,0.586
monza_rb-c1,period_ns,1.176
monza_rb-c1,power_mw,289.346
monza_rb-c1,setup_slack_ns,0.093895
monza_rb-c1,synth_cells,15500
monza_rb-c1,timed_endpoints,36529
monza_rb-c1,wire_length_um,361625
monza_rb-d0,bench_cycles,3206
monza_rb-d0,bench_descriptors_per_kcycle,7979
monza_rb-d0,bench_heavy_descriptors_per_kcycle,6378
monza_rb-d0,bench_light24_descriptors_per_kcycle,2806
monza_rb-d0,bench_light5_descriptors_per_kcycle,2223
monza_rb-d0,bench_light_entries_reached,2048
monza_rb-d0,bench_light_mixed_descriptors_per_kcycle,2724
monza_rb-d0,bench_records288_per_kcycle,1686
monza_rb-d0,bench_records450_per_kcycle,1101
monza_rb-d0,bench_rows15_descriptors_per_kcycle,2159
monza_rb-d0,bench_rows20444_descriptors_per_kcycle,3559
monza_rb-d0,bench_rows288_descriptors_per_kcycle,7977
monza_rb-d0,bench_rows450_descriptors_per_kcycle,7985
monza_rb-d0,cell_area_um2,4409.37
monza_rb-d0,core_area_um2,157466
monza_rb-d0,die_area_um2,158479
monza_rb-d0,excepted_endpoints,4
monza_rb-d0,exceptions,6
monza_rb-d0,hold_slack_ns,0.004414
monza_rb-d0,max_delays_ns,0.586
monza_rb-d0,period_ns,1.176
monza_rb-d0,power_mw,239.262
monza_rb-d0,setup_slack_ns,0.081013
monza_rb-d0,synth_cells,15428
monza_rb-d0,timed_endpoints,36529
monza_rb-d0,wire_length_um,361606
monza_rb-e0,bench_cycles,3206
monza_rb-e0,bench_descriptors_per_kcycle,7979
monza_rb-e0,bench_heavy_descriptors_per_kcycle,6378
monza_rb-e0,bench_light24_descriptors_per_kcycle,2806
monza_rb-e0,bench_light5_descriptors_per_kcycle,2223
monza_rb-e0,bench_light_entries_reached,2048
monza_rb-e0,bench_light_mixed_descriptors_per_kcycle,2724
monza_rb-e0,bench_records288_per_kcycle,1686
monza_rb-e0,bench_records450_per_kcycle,1101
monza_rb-e0,bench_rows15_descriptors_per_kcycle,2159
monza_rb-e0,bench_rows20444_descriptors_per_kcycle,3559
monza_rb-e0,bench_rows288_descriptors_per_kcycle,7977
monza_rb-e0,bench_rows450_descriptors_per_kcycle,7985
monza_rb-e0,cell_area_um2,4439.9
monza_rb-e0,core_area_um2,157466
monza_rb-e0,die_area_um2,158479
monza_rb-e0,excepted_endpoints,4
monza_rb-e0,exceptions,6
monza_rb-e0,hold_slack_ns,0.001917
monza_rb-e0,max_delays_ns,0.586
monza_rb-e0,period_ns,1.176
monza_rb-e0,power_mw,233.86
monza_rb-e0,setup_slack_ns,0.100846
monza_rb-e0,synth_cells,15454
monza_rb-e0,timed_endpoints,36529
monza_rb-e0,wire_length_um,362921
monza_rb-f0,bench_cycles,3206
monza_rb-f0,bench_descriptors_per_kcycle,7979
monza_rb-f0,bench_heavy_descriptors_per_kcycle,6378
monza_rb-f0,bench_light24_descriptors_per_kcycle,2806
monza_rb-f0,bench_light5_descriptors_per_kcycle,2223
monza_rb-f0,bench_light_entries_reached,2048
monza_rb-f0,bench_light_mixed_descriptors_per_kcycle,2724
monza_rb-f0,bench_records288_per_kcycle,1686
monza_rb-f0,bench_records450_per_kcycle,1101
monza_rb-f0,bench_rows15_descriptors_per_kcycle,2159
monza_rb-f0,bench_rows20444_descriptors_per_kcycle,3559
monza_rb-f0,bench_rows288_descriptors_per_kcycle,7977
monza_rb-f0,bench_rows450_descriptors_per_kcycle,7985
monza_rb-f0,cell_area_um2,4475.29
monza_rb-f0,core_area_um2,147707
monza_rb-f0,die_area_um2,148704
monza_rb-f0,excepted_endpoints,4
monza_rb-f0,exceptions,6
monza_rb-f0,hold_slack_ns,0.004135
monza_rb-f0,max_delays_ns,0.586
monza_rb-f0,period_ns,1.176
monza_rb-f0,power_mw,233.186
monza_rb-f0,setup_slack_ns,0.083345
monza_rb-f0,synth_cells,15479
monza_rb-f0,timed_endpoints,36529
monza_rb-f0,wire_length_um,362881
monza_rb-g1000,bench_cycles,3206
monza_rb-g1000,bench_descriptors_per_kcycle,7979
monza_rb-g1000,bench_heavy_descriptors_per_kcycle,6290
monza_rb-g1000,bench_light24_descriptors_per_kcycle,2806
monza_rb-g1000,bench_light5_descriptors_per_kcycle,2223
monza_rb-g1000,bench_light_entries_reached,2048
monza_rb-g1000,bench_light_mixed_descriptors_per_kcycle,2724
monza_rb-g1000,bench_records288_per_kcycle,1686
monza_rb-g1000,bench_records450_per_kcycle,1101
monza_rb-g1000,bench_rows15_descriptors_per_kcycle,2159
monza_rb-g1000,bench_rows20444_descriptors_per_kcycle,3559
monza_rb-g1000,bench_rows288_descriptors_per_kcycle,7977
monza_rb-g1000,bench_rows450_descriptors_per_kcycle,7985
monza_rb-g1000,cell_area_um2,4481.56
monza_rb-g1000,core_area_um2,157466
monza_rb-g1000,die_area_um2,158479
monza_rb-g1000,excepted_endpoints,4
monza_rb-g1000,exceptions,6
monza_rb-g1000,hold_slack_ns,0.006964
monza_rb-g1000,max_delays_ns,0.41
monza_rb-g1000,period_ns,1
monza_rb-g1000,power_mw,324.001
monza_rb-g1000,setup_slack_ns,0.010532
monza_rb-g1000,synth_cells,15499
monza_rb-g1000,timed_endpoints,36355
monza_rb-g1000,wire_length_um,352138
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
rb_slice-a0,cell_area_um2,6275.14
rb_slice-a0,core_area_um2,15152.4
rb_slice-a0,die_area_um2,15444.6
rb_slice-a0,excepted_endpoints,0
rb_slice-a0,exceptions,2
rb_slice-a0,hold_slack_ns,0.007699
rb_slice-a0,period_ns,1.176
rb_slice-a0,power_mw,35.8631
rb_slice-a0,setup_slack_ns,0.068416
rb_slice-a0,synth_cells,34782
rb_slice-a0,timed_endpoints,35092
rb_slice-a0,wire_length_um,235572
rb_slice-b0,bench_cycles,3206
rb_slice-b0,bench_descriptors_per_kcycle,7979
rb_slice-b0,bench_heavy_descriptors_per_kcycle,6290
rb_slice-b0,bench_light24_descriptors_per_kcycle,2806
rb_slice-b0,bench_light5_descriptors_per_kcycle,2223
rb_slice-b0,bench_light_entries_reached,2048
rb_slice-b0,bench_light_mixed_descriptors_per_kcycle,2724
rb_slice-b0,bench_records288_per_kcycle,1686
rb_slice-b0,bench_records450_per_kcycle,1101
rb_slice-b0,bench_rows15_descriptors_per_kcycle,2159
rb_slice-b0,bench_rows20444_descriptors_per_kcycle,3559
rb_slice-b0,bench_rows288_descriptors_per_kcycle,7977
rb_slice-b0,bench_rows450_descriptors_per_kcycle,7985
rb_slice-b0,cell_area_um2,6278.5
rb_slice-b0,core_area_um2,15152.4
rb_slice-b0,die_area_um2,15444.6
rb_slice-b0,eco_changed_pct,0.111542
rb_slice-b0,excepted_endpoints,0
rb_slice-b0,exceptions,2
rb_slice-b0,hold_slack_ns,0.002699
rb_slice-b0,period_ns,1.176
rb_slice-b0,power_mw,35.8635
rb_slice-b0,setup_slack_ns,0.068592
rb_slice-b0,synth_cells,34782
rb_slice-b0,timed_endpoints,35092
rb_slice-b0,wire_length_um,235598
rb_slice-c0,bench_cycles,3206
rb_slice-c0,bench_descriptors_per_kcycle,7979
rb_slice-c0,bench_heavy_descriptors_per_kcycle,6290
rb_slice-c0,bench_light24_descriptors_per_kcycle,2806
rb_slice-c0,bench_light5_descriptors_per_kcycle,2223
rb_slice-c0,bench_light_entries_reached,2048
rb_slice-c0,bench_light_mixed_descriptors_per_kcycle,2724
rb_slice-c0,bench_records288_per_kcycle,1686
rb_slice-c0,bench_records450_per_kcycle,1101
rb_slice-c0,bench_rows15_descriptors_per_kcycle,2159
rb_slice-c0,bench_rows20444_descriptors_per_kcycle,3559
rb_slice-c0,bench_rows288_descriptors_per_kcycle,7977
rb_slice-c0,bench_rows450_descriptors_per_kcycle,7985
rb_slice-c0,cell_area_um2,6308.07
rb_slice-c0,core_area_um2,15152.4
rb_slice-c0,die_area_um2,15444.6
rb_slice-c0,excepted_endpoints,0
rb_slice-c0,exceptions,2
rb_slice-c0,hold_slack_ns,0.007477
rb_slice-c0,period_ns,1.176
rb_slice-c0,power_mw,35.6209
rb_slice-c0,setup_slack_ns,0.097877
rb_slice-c0,synth_cells,33843
rb_slice-c0,timed_endpoints,35202
rb_slice-c0,wire_length_um,238037
rb_slice-c1,bench_cycles,3206
rb_slice-c1,bench_descriptors_per_kcycle,7979
rb_slice-c1,bench_heavy_descriptors_per_kcycle,6378
rb_slice-c1,bench_light24_descriptors_per_kcycle,2806
rb_slice-c1,bench_light5_descriptors_per_kcycle,2223
rb_slice-c1,bench_light_entries_reached,2048
rb_slice-c1,bench_light_mixed_descriptors_per_kcycle,2724
rb_slice-c1,bench_records288_per_kcycle,1686
rb_slice-c1,bench_records450_per_kcycle,1101
rb_slice-c1,bench_rows15_descriptors_per_kcycle,2159
rb_slice-c1,bench_rows20444_descriptors_per_kcycle,3559
rb_slice-c1,bench_rows288_descriptors_per_kcycle,7977
rb_slice-c1,bench_rows450_descriptors_per_kcycle,7985
rb_slice-c1,cell_area_um2,6308.07
rb_slice-c1,core_area_um2,15152.4
rb_slice-c1,die_area_um2,15444.6
rb_slice-c1,excepted_endpoints,0
rb_slice-c1,exceptions,2
rb_slice-c1,hold_slack_ns,0.007477
rb_slice-c1,period_ns,1.176
rb_slice-c1,power_mw,35.6213
rb_slice-c1,setup_slack_ns,0.097877
rb_slice-c1,synth_cells,34442
rb_slice-c1,timed_endpoints,35204
rb_slice-c1,wire_length_um,238150
rb_slice-d0,bench_cycles,3206
rb_slice-d0,bench_descriptors_per_kcycle,7979
rb_slice-d0,bench_heavy_descriptors_per_kcycle,6378
rb_slice-d0,bench_light24_descriptors_per_kcycle,2806
rb_slice-d0,bench_light5_descriptors_per_kcycle,2223
rb_slice-d0,bench_light_entries_reached,2048
rb_slice-d0,bench_light_mixed_descriptors_per_kcycle,2724
rb_slice-d0,bench_records288_per_kcycle,1686
rb_slice-d0,bench_records450_per_kcycle,1101
rb_slice-d0,bench_rows15_descriptors_per_kcycle,2159
rb_slice-d0,bench_rows20444_descriptors_per_kcycle,3559
rb_slice-d0,bench_rows288_descriptors_per_kcycle,7977
rb_slice-d0,bench_rows450_descriptors_per_kcycle,7985
rb_slice-d0,cell_area_um2,5976.11
rb_slice-d0,core_area_um2,15152.4
rb_slice-d0,die_area_um2,15444.6
rb_slice-d0,excepted_endpoints,0
rb_slice-d0,exceptions,2
rb_slice-d0,hold_slack_ns,0.005613
rb_slice-d0,period_ns,1.176
rb_slice-d0,power_mw,29.3519
rb_slice-d0,setup_slack_ns,0.056452
rb_slice-d0,synth_cells,27110
rb_slice-d0,timed_endpoints,35472
rb_slice-d0,wire_length_um,224508
rb_slice-e0,bench_cycles,3206
rb_slice-e0,bench_descriptors_per_kcycle,7979
rb_slice-e0,bench_heavy_descriptors_per_kcycle,6378
rb_slice-e0,bench_light24_descriptors_per_kcycle,2806
rb_slice-e0,bench_light5_descriptors_per_kcycle,2223
rb_slice-e0,bench_light_entries_reached,2048
rb_slice-e0,bench_light_mixed_descriptors_per_kcycle,2724
rb_slice-e0,bench_records288_per_kcycle,1686
rb_slice-e0,bench_records450_per_kcycle,1101
rb_slice-e0,bench_rows15_descriptors_per_kcycle,2159
rb_slice-e0,bench_rows20444_descriptors_per_kcycle,3559
rb_slice-e0,bench_rows288_descriptors_per_kcycle,7977
rb_slice-e0,bench_rows450_descriptors_per_kcycle,7985
rb_slice-e0,cell_area_um2,5615.41
rb_slice-e0,core_area_um2,15152.4
rb_slice-e0,die_area_um2,15444.6
rb_slice-e0,excepted_endpoints,0
rb_slice-e0,exceptions,2
rb_slice-e0,hold_slack_ns,0.007366
rb_slice-e0,period_ns,1.176
rb_slice-e0,power_mw,28.6708
rb_slice-e0,setup_slack_ns,0.082069
rb_slice-e0,synth_cells,25502
rb_slice-e0,timed_endpoints,36096
rb_slice-e0,wire_length_um,225866
rb_slice-f0,bench_cycles,3206
rb_slice-f0,bench_descriptors_per_kcycle,7979
rb_slice-f0,bench_heavy_descriptors_per_kcycle,6378
rb_slice-f0,bench_light24_descriptors_per_kcycle,2806
rb_slice-f0,bench_light5_descriptors_per_kcycle,2223
rb_slice-f0,bench_light_entries_reached,2048
rb_slice-f0,bench_light_mixed_descriptors_per_kcycle,2724
rb_slice-f0,bench_records288_per_kcycle,1686
rb_slice-f0,bench_records450_per_kcycle,1101
rb_slice-f0,bench_rows15_descriptors_per_kcycle,2159
rb_slice-f0,bench_rows20444_descriptors_per_kcycle,3559
rb_slice-f0,bench_rows288_descriptors_per_kcycle,7977
rb_slice-f0,bench_rows450_descriptors_per_kcycle,7985
rb_slice-f0,cell_area_um2,5642.53
rb_slice-f0,core_area_um2,14000.1
rb_slice-f0,die_area_um2,14276.7
rb_slice-f0,excepted_endpoints,0
rb_slice-f0,exceptions,2
rb_slice-f0,hold_slack_ns,0.007204
rb_slice-f0,period_ns,1.176
rb_slice-f0,power_mw,28.6124
rb_slice-f0,setup_slack_ns,0.090138
rb_slice-f0,synth_cells,25575
rb_slice-f0,timed_endpoints,35932
rb_slice-f0,wire_length_um,247426
rb_slice-g1000,bench_cycles,3206
rb_slice-g1000,bench_descriptors_per_kcycle,7979
rb_slice-g1000,bench_heavy_descriptors_per_kcycle,6290
rb_slice-g1000,bench_light24_descriptors_per_kcycle,2806
rb_slice-g1000,bench_light5_descriptors_per_kcycle,2223
rb_slice-g1000,bench_light_entries_reached,2048
rb_slice-g1000,bench_light_mixed_descriptors_per_kcycle,2724
rb_slice-g1000,bench_records288_per_kcycle,1686
rb_slice-g1000,bench_records450_per_kcycle,1101
rb_slice-g1000,bench_rows15_descriptors_per_kcycle,2159
rb_slice-g1000,bench_rows20444_descriptors_per_kcycle,3559
rb_slice-g1000,bench_rows288_descriptors_per_kcycle,7977
rb_slice-g1000,bench_rows450_descriptors_per_kcycle,7985
rb_slice-g1000,cell_area_um2,6286.14
rb_slice-g1000,core_area_um2,15152.4
rb_slice-g1000,die_area_um2,15444.6
rb_slice-g1000,excepted_endpoints,0
rb_slice-g1000,exceptions,2
rb_slice-g1000,hold_slack_ns,0.007532
rb_slice-g1000,period_ns,1
rb_slice-g1000,power_mw,39.8923
rb_slice-g1000,setup_slack_ns,0.059335
rb_slice-g1000,synth_cells,34153
rb_slice-g1000,timed_endpoints,35092
rb_slice-g1000,wire_length_um,241888

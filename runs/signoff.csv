name,figure,value
cabac_array,bench_bins_per_cycle,4.6
cabac_array,bench_cycles,42481
cabac_array,bench_handoff_cycles,62
cabac_array,bench_mix1_1_bins_per_cycle,4.572
cabac_array,bench_mix1_2_bins_per_cycle,4.549
cabac_array,bench_mix1_3_bins_per_cycle,4.567
cabac_array,bench_mix2_1_bins_per_cycle,4.578
cabac_array,bench_mix2_2_bins_per_cycle,4.594
cabac_array,bench_mix2_3_bins_per_cycle,4.614
cabac_array,cell_area_um2,2555.25
cabac_array,core_area_um2,103575
cabac_array,die_area_um2,104972
cabac_array,excepted_endpoints,964
cabac_array,exceptions,8
cabac_array,hold_slack_ns,0.010716
cabac_array,max_delays_ns,1.25
cabac_array,period_ns,1.25
cabac_array,power_mw,122.688
cabac_array,setup_slack_ns,0.1497
cabac_array,synth_cells,11112
cabac_array,timed_endpoints,15840
cabac_array,wire_length_um,236769
cabac_array_900,bench_bins_per_cycle,4.6
cabac_array_900,bench_cycles,42481
cabac_array_900,bench_handoff_cycles,62
cabac_array_900,bench_mix1_1_bins_per_cycle,4.572
cabac_array_900,bench_mix1_2_bins_per_cycle,4.549
cabac_array_900,bench_mix1_3_bins_per_cycle,4.567
cabac_array_900,bench_mix2_1_bins_per_cycle,4.578
cabac_array_900,bench_mix2_2_bins_per_cycle,4.594
cabac_array_900,bench_mix2_3_bins_per_cycle,4.614
cabac_array_900,cell_area_um2,2711.95
cabac_array_900,core_area_um2,103575
cabac_array_900,die_area_um2,104972
cabac_array_900,excepted_endpoints,964
cabac_array_900,exceptions,8
cabac_array_900,hold_slack_ns,0.005111
cabac_array_900,max_delays_ns,1.111
cabac_array_900,period_ns,1.111
cabac_array_900,power_mw,137.883
cabac_array_900,setup_slack_ns,0.086338
cabac_array_900,synth_cells,11090
cabac_array_900,timed_endpoints,15840
cabac_array_900,wire_length_um,239648
cabac_array_b,bench_bins_per_cycle,4.6
cabac_array_b,bench_cycles,42481
cabac_array_b,bench_handoff_cycles,62
cabac_array_b,bench_mix1_1_bins_per_cycle,4.572
cabac_array_b,bench_mix1_2_bins_per_cycle,4.549
cabac_array_b,bench_mix1_3_bins_per_cycle,4.567
cabac_array_b,bench_mix2_1_bins_per_cycle,4.578
cabac_array_b,bench_mix2_2_bins_per_cycle,4.594
cabac_array_b,bench_mix2_3_bins_per_cycle,4.614
cabac_array_b,cell_area_um2,2583.36
cabac_array_b,cells_moved_pct,0
cabac_array_b,core_area_um2,103575
cabac_array_b,die_area_um2,104972
cabac_array_b,excepted_endpoints,964
cabac_array_b,exceptions,8
cabac_array_b,hold_slack_ns,0.009802
cabac_array_b,max_delays_ns,1.25
cabac_array_b,period_ns,1.25
cabac_array_b,power_mw,122.7
cabac_array_b,setup_slack_ns,0.147015
cabac_array_b,synth_cells,11112
cabac_array_b,timed_endpoints,15840
cabac_array_b,wire_length_um,237109
cabac_array_c,bench_bins_per_cycle,4.6
cabac_array_c,bench_cycles,42481
cabac_array_c,bench_handoff_cycles,62
cabac_array_c,bench_mix1_1_bins_per_cycle,4.572
cabac_array_c,bench_mix1_2_bins_per_cycle,4.549
cabac_array_c,bench_mix1_3_bins_per_cycle,4.567
cabac_array_c,bench_mix2_1_bins_per_cycle,4.578
cabac_array_c,bench_mix2_2_bins_per_cycle,4.594
cabac_array_c,bench_mix2_3_bins_per_cycle,4.614
cabac_array_c,cell_area_um2,2637.42
cabac_array_c,cells_moved_pct,0
cabac_array_c,core_area_um2,103575
cabac_array_c,die_area_um2,104972
cabac_array_c,excepted_endpoints,964
cabac_array_c,exceptions,8
cabac_array_c,hold_slack_ns,0.009802
cabac_array_c,max_delays_ns,1.25
cabac_array_c,period_ns,1.25
cabac_array_c,power_mw,122.712
cabac_array_c,setup_slack_ns,0.147015
cabac_array_c,synth_cells,11112
cabac_array_c,timed_endpoints,15840
cabac_array_c,wire_length_um,237347
cabac_array_compact,bench_bins_per_cycle,4.6
cabac_array_compact,bench_cycles,42481
cabac_array_compact,bench_handoff_cycles,62
cabac_array_compact,bench_mix1_1_bins_per_cycle,4.572
cabac_array_compact,bench_mix1_2_bins_per_cycle,4.549
cabac_array_compact,bench_mix1_3_bins_per_cycle,4.567
cabac_array_compact,bench_mix2_1_bins_per_cycle,4.578
cabac_array_compact,bench_mix2_2_bins_per_cycle,4.594
cabac_array_compact,bench_mix2_3_bins_per_cycle,4.614
cabac_array_compact,cell_area_um2,2787.13
cabac_array_compact,core_area_um2,83770.8
cabac_array_compact,die_area_um2,85025.9
cabac_array_compact,excepted_endpoints,964
cabac_array_compact,exceptions,8
cabac_array_compact,hold_slack_ns,0.00661
cabac_array_compact,max_delays_ns,1.25
cabac_array_compact,period_ns,1.25
cabac_array_compact,power_mw,123.446
cabac_array_compact,setup_slack_ns,0.173997
cabac_array_compact,synth_cells,11141
cabac_array_compact,timed_endpoints,15840
cabac_array_compact,wire_length_um,226118
cabac_array_d,bench_bins_per_cycle,4.6
cabac_array_d,bench_cycles,42481
cabac_array_d,bench_handoff_cycles,62
cabac_array_d,bench_mix1_1_bins_per_cycle,4.572
cabac_array_d,bench_mix1_2_bins_per_cycle,4.549
cabac_array_d,bench_mix1_3_bins_per_cycle,4.567
cabac_array_d,bench_mix2_1_bins_per_cycle,4.578
cabac_array_d,bench_mix2_2_bins_per_cycle,4.594
cabac_array_d,bench_mix2_3_bins_per_cycle,4.614
cabac_array_d,cell_area_um2,2637.42
cabac_array_d,core_area_um2,103575
cabac_array_d,die_area_um2,104972
cabac_array_d,excepted_endpoints,964
cabac_array_d,exceptions,8
cabac_array_d,hold_slack_ns,0.009802
cabac_array_d,max_delays_ns,1.25
cabac_array_d,period_ns,1.25
cabac_array_d,power_mw,122.711
cabac_array_d,setup_slack_ns,0.147015
cabac_array_d,synth_cells,11164
cabac_array_d,timed_endpoints,15840
cabac_array_d,wire_length_um,238508
row_encoder,bench_bins_per_cycle,4.6
row_encoder,bench_cycles,42481
row_encoder,bench_handoff_cycles,62
row_encoder,bench_mix1_1_bins_per_cycle,4.572
row_encoder,bench_mix1_2_bins_per_cycle,4.549
row_encoder,bench_mix1_3_bins_per_cycle,4.567
row_encoder,bench_mix2_1_bins_per_cycle,4.578
row_encoder,bench_mix2_2_bins_per_cycle,4.594
row_encoder,bench_mix2_3_bins_per_cycle,4.614
row_encoder,cell_area_um2,4004.56
row_encoder,core_area_um2,8852.74
row_encoder,die_area_um2,9306.24
row_encoder,excepted_endpoints,0
row_encoder,exceptions,2
row_encoder,hold_slack_ns,0.008565
row_encoder,period_ns,1.25
row_encoder,power_mw,19.5917
row_encoder,setup_slack_ns,0.081807
row_encoder,synth_cells,22934
row_encoder,timed_endpoints,20250
row_encoder,wire_length_um,156971
row_encoder_900,bench_bins_per_cycle,4.6
row_encoder_900,bench_cycles,42481
row_encoder_900,bench_handoff_cycles,62
row_encoder_900,bench_mix1_1_bins_per_cycle,4.572
row_encoder_900,bench_mix1_2_bins_per_cycle,4.549
row_encoder_900,bench_mix1_3_bins_per_cycle,4.567
row_encoder_900,bench_mix2_1_bins_per_cycle,4.578
row_encoder_900,bench_mix2_2_bins_per_cycle,4.594
row_encoder_900,bench_mix2_3_bins_per_cycle,4.614
row_encoder_900,cell_area_um2,4222.69
row_encoder_900,core_area_um2,8852.74
row_encoder_900,die_area_um2,9306.24
row_encoder_900,excepted_endpoints,0
row_encoder_900,exceptions,2
row_encoder_900,hold_slack_ns,0.001513
row_encoder_900,period_ns,1.111
row_encoder_900,power_mw,22.018
row_encoder_900,setup_slack_ns,0.051754
row_encoder_900,synth_cells,22949
row_encoder_900,timed_endpoints,20254
row_encoder_900,wire_length_um,153764
row_encoder_b,bench_bins_per_cycle,4.6
row_encoder_b,bench_cycles,42481
row_encoder_b,bench_handoff_cycles,62
row_encoder_b,bench_mix1_1_bins_per_cycle,4.572
row_encoder_b,bench_mix1_2_bins_per_cycle,4.549
row_encoder_b,bench_mix1_3_bins_per_cycle,4.567
row_encoder_b,bench_mix2_1_bins_per_cycle,4.578
row_encoder_b,bench_mix2_2_bins_per_cycle,4.594
row_encoder_b,bench_mix2_3_bins_per_cycle,4.614
row_encoder_b,cell_area_um2,4004.56
row_encoder_b,cells_moved_pct,0
row_encoder_b,core_area_um2,8852.74
row_encoder_b,die_area_um2,9306.24
row_encoder_b,excepted_endpoints,0
row_encoder_b,exceptions,2
row_encoder_b,hold_slack_ns,0.003565
row_encoder_b,period_ns,1.25
row_encoder_b,power_mw,19.5917
row_encoder_b,setup_slack_ns,0.081807
row_encoder_b,synth_cells,22934
row_encoder_b,timed_endpoints,20250
row_encoder_b,wire_length_um,156971
row_encoder_c,bench_bins_per_cycle,4.6
row_encoder_c,bench_cycles,42481
row_encoder_c,bench_handoff_cycles,62
row_encoder_c,bench_mix1_1_bins_per_cycle,4.572
row_encoder_c,bench_mix1_2_bins_per_cycle,4.549
row_encoder_c,bench_mix1_3_bins_per_cycle,4.567
row_encoder_c,bench_mix2_1_bins_per_cycle,4.578
row_encoder_c,bench_mix2_2_bins_per_cycle,4.594
row_encoder_c,bench_mix2_3_bins_per_cycle,4.614
row_encoder_c,cell_area_um2,4061.32
row_encoder_c,cells_moved_pct,0.0111152
row_encoder_c,core_area_um2,8852.74
row_encoder_c,die_area_um2,9306.24
row_encoder_c,excepted_endpoints,0
row_encoder_c,exceptions,2
row_encoder_c,hold_slack_ns,0.003604
row_encoder_c,period_ns,1.25
row_encoder_c,power_mw,19.5947
row_encoder_c,setup_slack_ns,0.068674
row_encoder_c,synth_cells,23040
row_encoder_c,timed_endpoints,20250
row_encoder_c,wire_length_um,158624
row_encoder_compact,bench_bins_per_cycle,4.6
row_encoder_compact,bench_cycles,42481
row_encoder_compact,bench_handoff_cycles,62
row_encoder_compact,bench_mix1_1_bins_per_cycle,4.572
row_encoder_compact,bench_mix1_2_bins_per_cycle,4.549
row_encoder_compact,bench_mix1_3_bins_per_cycle,4.567
row_encoder_compact,bench_mix2_1_bins_per_cycle,4.578
row_encoder_compact,bench_mix2_2_bins_per_cycle,4.594
row_encoder_compact,bench_mix2_3_bins_per_cycle,4.614
row_encoder_compact,cell_area_um2,4231.66
row_encoder_compact,core_area_um2,7431.13
row_encoder_compact,die_area_um2,7833.31
row_encoder_compact,excepted_endpoints,0
row_encoder_compact,exceptions,2
row_encoder_compact,hold_slack_ns,0.007247
row_encoder_compact,period_ns,1.25
row_encoder_compact,power_mw,19.7651
row_encoder_compact,setup_slack_ns,0.082178
row_encoder_compact,synth_cells,23013
row_encoder_compact,timed_endpoints,20254
row_encoder_compact,wire_length_um,145667
stream_writer,bench_bins_per_cycle,4.6
stream_writer,bench_cycles,42481
stream_writer,bench_handoff_cycles,62
stream_writer,bench_mix1_1_bins_per_cycle,4.572
stream_writer,bench_mix1_2_bins_per_cycle,4.549
stream_writer,bench_mix1_3_bins_per_cycle,4.567
stream_writer,bench_mix2_1_bins_per_cycle,4.578
stream_writer,bench_mix2_2_bins_per_cycle,4.594
stream_writer,bench_mix2_3_bins_per_cycle,4.614
stream_writer,cell_area_um2,3540.97
stream_writer,core_area_um2,11957.8
stream_writer,die_area_um2,12440.1
stream_writer,excepted_endpoints,0
stream_writer,exceptions,2
stream_writer,hold_slack_ns,0.004524
stream_writer,period_ns,1.25
stream_writer,power_mw,27.1043
stream_writer,setup_slack_ns,0.066783
stream_writer,synth_cells,19047
stream_writer,timed_endpoints,20442
stream_writer,wire_length_um,176430
stream_writer_900,bench_bins_per_cycle,4.6
stream_writer_900,bench_cycles,42481
stream_writer_900,bench_handoff_cycles,62
stream_writer_900,bench_mix1_1_bins_per_cycle,4.572
stream_writer_900,bench_mix1_2_bins_per_cycle,4.549
stream_writer_900,bench_mix1_3_bins_per_cycle,4.567
stream_writer_900,bench_mix2_1_bins_per_cycle,4.578
stream_writer_900,bench_mix2_2_bins_per_cycle,4.594
stream_writer_900,bench_mix2_3_bins_per_cycle,4.614
stream_writer_900,cell_area_um2,3753.8
stream_writer_900,core_area_um2,11957.8
stream_writer_900,die_area_um2,12440.1
stream_writer_900,excepted_endpoints,0
stream_writer_900,exceptions,2
stream_writer_900,hold_slack_ns,0.006143
stream_writer_900,period_ns,1.111
stream_writer_900,power_mw,30.4867
stream_writer_900,setup_slack_ns,0.041079
stream_writer_900,synth_cells,18558
stream_writer_900,timed_endpoints,20442
stream_writer_900,wire_length_um,166635
stream_writer_b,bench_bins_per_cycle,4.6
stream_writer_b,bench_cycles,42481
stream_writer_b,bench_handoff_cycles,62
stream_writer_b,bench_mix1_1_bins_per_cycle,4.572
stream_writer_b,bench_mix1_2_bins_per_cycle,4.549
stream_writer_b,bench_mix1_3_bins_per_cycle,4.567
stream_writer_b,bench_mix2_1_bins_per_cycle,4.578
stream_writer_b,bench_mix2_2_bins_per_cycle,4.594
stream_writer_b,bench_mix2_3_bins_per_cycle,4.614
stream_writer_b,cell_area_um2,3586.39
stream_writer_b,cells_moved_pct,0
stream_writer_b,core_area_um2,11957.8
stream_writer_b,die_area_um2,12440.1
stream_writer_b,excepted_endpoints,0
stream_writer_b,exceptions,2
stream_writer_b,hold_slack_ns,0.00515
stream_writer_b,period_ns,1.25
stream_writer_b,power_mw,27.1097
stream_writer_b,setup_slack_ns,0.066778
stream_writer_b,synth_cells,19047
stream_writer_b,timed_endpoints,20442
stream_writer_b,wire_length_um,177192
stream_writer_c,bench_bins_per_cycle,4.6
stream_writer_c,bench_cycles,42481
stream_writer_c,bench_handoff_cycles,62
stream_writer_c,bench_mix1_1_bins_per_cycle,4.572
stream_writer_c,bench_mix1_2_bins_per_cycle,4.549
stream_writer_c,bench_mix1_3_bins_per_cycle,4.567
stream_writer_c,bench_mix2_1_bins_per_cycle,4.578
stream_writer_c,bench_mix2_2_bins_per_cycle,4.594
stream_writer_c,bench_mix2_3_bins_per_cycle,4.614
stream_writer_c,cell_area_um2,3636.08
stream_writer_c,cells_moved_pct,0
stream_writer_c,core_area_um2,11957.8
stream_writer_c,die_area_um2,12440.1
stream_writer_c,excepted_endpoints,0
stream_writer_c,exceptions,2
stream_writer_c,hold_slack_ns,0.005156
stream_writer_c,period_ns,1.25
stream_writer_c,power_mw,27.1102
stream_writer_c,setup_slack_ns,0.066753
stream_writer_c,synth_cells,19047
stream_writer_c,timed_endpoints,20442
stream_writer_c,wire_length_um,177638
stream_writer_compact,bench_bins_per_cycle,4.6
stream_writer_compact,bench_cycles,42481
stream_writer_compact,bench_handoff_cycles,62
stream_writer_compact,bench_mix1_1_bins_per_cycle,4.572
stream_writer_compact,bench_mix1_2_bins_per_cycle,4.549
stream_writer_compact,bench_mix1_3_bins_per_cycle,4.567
stream_writer_compact,bench_mix2_1_bins_per_cycle,4.578
stream_writer_compact,bench_mix2_2_bins_per_cycle,4.594
stream_writer_compact,bench_mix2_3_bins_per_cycle,4.614
stream_writer_compact,cell_area_um2,3828.74
stream_writer_compact,core_area_um2,12712.6
stream_writer_compact,die_area_um2,13213
stream_writer_compact,excepted_endpoints,0
stream_writer_compact,exceptions,2
stream_writer_compact,hold_slack_ns,0.006796
stream_writer_compact,period_ns,1.25
stream_writer_compact,power_mw,27.1818
stream_writer_compact,setup_slack_ns,0.038327
stream_writer_compact,synth_cells,18558
stream_writer_compact,timed_endpoints,20442
stream_writer_compact,wire_length_um,180515

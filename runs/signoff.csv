name,figure,value
oder_btq,bench_cycles,20169
oder_btq,bench_train_cycles,11310
oder_btq,bench_trained_blocks,8189
oder_btq,cell_area_um2,8376.09
oder_btq,core_area_um2,35948.7
oder_btq,die_area_um2,37116.4
oder_btq,die_aspect,1.9996
oder_btq,excepted_endpoints,3978
oder_btq,exceptions,14
oder_btq,hold_slack_ns,0.009594
oder_btq,max_delays_ns,11.176
oder_btq,period_ns,1.176
oder_btq,power_mw,102.348
oder_btq,setup_slack_ns,0.03272
oder_btq,synth_cells,46813
oder_btq,timed_endpoints,47545
oder_btq,train_rate,0.72405
oder_btq,wire_length_um,402649
oder_btq_1g,bench_cycles,20387
oder_btq_1g,bench_train_cycles,11270
oder_btq_1g,bench_trained_blocks,8157
oder_btq_1g,cell_area_um2,8918.92
oder_btq_1g,core_area_um2,35948.7
oder_btq_1g,die_area_um2,37116.4
oder_btq_1g,die_aspect,1.9996
oder_btq_1g,excepted_endpoints,3976
oder_btq_1g,exceptions,14
oder_btq_1g,hold_slack_ns,0.012823
oder_btq_1g,max_delays_ns,11
oder_btq_1g,period_ns,1
oder_btq_1g,power_mw,120.188
oder_btq_1g,setup_slack_ns,0.035067
oder_btq_1g,synth_cells,47150
oder_btq_1g,timed_endpoints,47544
oder_btq_1g,train_rate,0.72378
oder_btq_1g,wire_length_um,412301
oder_btq_b0,bench_cycles,20169
oder_btq_b0,bench_train_cycles,11310
oder_btq_b0,bench_trained_blocks,8189
oder_btq_b0,cell_area_um2,8425.18
oder_btq_b0,core_area_um2,35948.7
oder_btq_b0,die_area_um2,37116.4
oder_btq_b0,die_aspect,1.9996
oder_btq_b0,eco_added_share,0.0114196
oder_btq_b0,eco_moved_share,0
oder_btq_b0,excepted_endpoints,3978
oder_btq_b0,exceptions,14
oder_btq_b0,hold_slack_ns,0.004595
oder_btq_b0,max_delays_ns,11.176
oder_btq_b0,period_ns,1.176
oder_btq_b0,power_mw,102.399
oder_btq_b0,setup_slack_ns,0.03272
oder_btq_b0,synth_cells,46813
oder_btq_b0,timed_endpoints,47545
oder_btq_b0,train_rate,0.72405
oder_btq_b0,wire_length_um,404541
oder_btq_c0,bench_cycles,20169
oder_btq_c0,bench_train_cycles,11310
oder_btq_c0,bench_trained_blocks,8189
oder_btq_c0,cell_area_um2,8437.5
oder_btq_c0,core_area_um2,35948.7
oder_btq_c0,die_area_um2,37116.4
oder_btq_c0,die_aspect,1.9996
oder_btq_c0,eco_added_share,0.00598822
oder_btq_c0,eco_moved_share,0
oder_btq_c0,excepted_endpoints,4022
oder_btq_c0,exceptions,14
oder_btq_c0,hold_slack_ns,0.005852
oder_btq_c0,max_delays_ns,11.176
oder_btq_c0,period_ns,1.176
oder_btq_c0,power_mw,102.43
oder_btq_c0,setup_slack_ns,0.032567
oder_btq_c0,synth_cells,46867
oder_btq_c0,timed_endpoints,47574
oder_btq_c0,train_rate,0.72405
oder_btq_c0,wire_length_um,410296
oder_btq_compact,bench_cycles,20169
oder_btq_compact,bench_train_cycles,11310
oder_btq_compact,bench_trained_blocks,8189
oder_btq_compact,cell_area_um2,9098.87
oder_btq_compact,core_area_um2,28028.4
oder_btq_compact,die_area_um2,29060.5
oder_btq_compact,die_aspect,2.00045
oder_btq_compact,excepted_endpoints,4022
oder_btq_compact,exceptions,14
oder_btq_compact,hold_slack_ns,0.007951
oder_btq_compact,max_delays_ns,11.176
oder_btq_compact,period_ns,1.176
oder_btq_compact,power_mw,102.513
oder_btq_compact,setup_slack_ns,0.085347
oder_btq_compact,synth_cells,46903
oder_btq_compact,timed_endpoints,47574
oder_btq_compact,train_rate,0.72405
oder_btq_compact,wire_length_um,398811
oder_btq_compact_e1,bench_cycles,20169
oder_btq_compact_e1,bench_train_cycles,11310
oder_btq_compact_e1,bench_trained_blocks,8189
oder_btq_compact_e1,cell_area_um2,9098.87
oder_btq_compact_e1,core_area_um2,28028.4
oder_btq_compact_e1,die_area_um2,29060.5
oder_btq_compact_e1,die_aspect,2.00045
oder_btq_compact_e1,excepted_endpoints,4028
oder_btq_compact_e1,exceptions,14
oder_btq_compact_e1,hold_slack_ns,0.008299
oder_btq_compact_e1,max_delays_ns,11.176
oder_btq_compact_e1,period_ns,1.176
oder_btq_compact_e1,power_mw,102.515
oder_btq_compact_e1,setup_slack_ns,0.085347
oder_btq_compact_e1,synth_cells,46893
oder_btq_compact_e1,timed_endpoints,47578
oder_btq_compact_e1,train_rate,0.72405
oder_btq_compact_e1,wire_length_um,399446
oder_btq_compact_lp,bench_cycles,20169
oder_btq_compact_lp,bench_train_cycles,11310
oder_btq_compact_lp,bench_trained_blocks,8189
oder_btq_compact_lp,cell_area_um2,9010.37
oder_btq_compact_lp,core_area_um2,28028.4
oder_btq_compact_lp,die_area_um2,29060.5
oder_btq_compact_lp,die_aspect,2.00045
oder_btq_compact_lp,excepted_endpoints,4028
oder_btq_compact_lp,exceptions,14
oder_btq_compact_lp,hold_slack_ns,0.01014
oder_btq_compact_lp,max_delays_ns,11.176
oder_btq_compact_lp,period_ns,1.176
oder_btq_compact_lp,power_mw,76.7234
oder_btq_compact_lp,setup_slack_ns,0.093423
oder_btq_compact_lp,synth_cells,47112
oder_btq_compact_lp,timed_endpoints,47626
oder_btq_compact_lp,train_rate,0.72405
oder_btq_compact_lp,wire_length_um,400355
oder_btq_wide,bench_cycles,20169
oder_btq_wide,bench_train_cycles,11310
oder_btq_wide,bench_trained_blocks,8189
oder_btq_wide,cell_area_um2,9056.35
oder_btq_wide,core_area_um2,28264.6
oder_btq_wide,die_area_um2,29041
oder_btq_wide,die_aspect,2.00269
oder_btq_wide,excepted_endpoints,4028
oder_btq_wide,exceptions,14
oder_btq_wide,hold_slack_ns,0.012767
oder_btq_wide,max_delays_ns,11.176
oder_btq_wide,period_ns,1.176
oder_btq_wide,power_mw,76.8452
oder_btq_wide,setup_slack_ns,0.07914
oder_btq_wide,synth_cells,47112
oder_btq_wide,timed_endpoints,47626
oder_btq_wide,train_rate,0.72405
oder_btq_wide,wire_length_um,397097

name,figure,value
oder_btq,bench_cycles,18842
oder_btq,bench_train_cycles,10178
oder_btq,bench_trained_blocks,8202
oder_btq,cell_area_um2,8333.08
oder_btq,core_area_um2,35948.7
oder_btq,die_area_um2,37116.4
oder_btq,die_aspect,1.9996
oder_btq,excepted_endpoints,3976
oder_btq,exceptions,14
oder_btq,hold_slack_ns,0.004063
oder_btq,max_delays_ns,11.176
oder_btq,period_ns,1.176
oder_btq,power_mw,102.711
oder_btq,setup_slack_ns,0.043682
oder_btq,synth_cells,46736
oder_btq,timed_endpoints,47544
oder_btq,train_rate,0.805856
oder_btq,wire_length_um,401620
oder_btq_1g,bench_cycles,19087
oder_btq_1g,bench_train_cycles,10220
oder_btq_1g,bench_trained_blocks,8237
oder_btq_1g,cell_area_um2,8893.55
oder_btq_1g,core_area_um2,35948.7
oder_btq_1g,die_area_um2,37116.4
oder_btq_1g,die_aspect,1.9996
oder_btq_1g,excepted_endpoints,3978
oder_btq_1g,exceptions,14
oder_btq_1g,hold_slack_ns,0.003456
oder_btq_1g,max_delays_ns,11
oder_btq_1g,period_ns,1
oder_btq_1g,power_mw,120.535
oder_btq_1g,setup_slack_ns,0.034364
oder_btq_1g,synth_cells,47180
oder_btq_1g,timed_endpoints,47545
oder_btq_1g,train_rate,0.805969
oder_btq_1g,wire_length_um,407778
oder_btq_b0,bench_cycles,18842
oder_btq_b0,bench_train_cycles,10178
oder_btq_b0,bench_trained_blocks,8202
oder_btq_b0,cell_area_um2,8379.46
oder_btq_b0,core_area_um2,35948.7
oder_btq_b0,die_area_um2,37116.4
oder_btq_b0,die_aspect,1.9996
oder_btq_b0,eco_added_share,0.0109523
oder_btq_b0,eco_moved_share,0
oder_btq_b0,excepted_endpoints,3976
oder_btq_b0,exceptions,14
oder_btq_b0,hold_slack_ns,0.005271
oder_btq_b0,max_delays_ns,11.176
oder_btq_b0,period_ns,1.176
oder_btq_b0,power_mw,102.776
oder_btq_b0,setup_slack_ns,0.043683
oder_btq_b0,synth_cells,46736
oder_btq_b0,timed_endpoints,47544
oder_btq_b0,train_rate,0.805856
oder_btq_b0,wire_length_um,403700
oder_btq_c0,bench_cycles,18842
oder_btq_c0,bench_train_cycles,10178
oder_btq_c0,bench_trained_blocks,8202
oder_btq_c0,cell_area_um2,8388.53
oder_btq_c0,core_area_um2,35948.7
oder_btq_c0,die_area_um2,37116.4
oder_btq_c0,die_aspect,1.9996
oder_btq_c0,eco_added_share,0.00546763
oder_btq_c0,eco_moved_share,0
oder_btq_c0,excepted_endpoints,4018
oder_btq_c0,exceptions,14
oder_btq_c0,hold_slack_ns,0.005226
oder_btq_c0,max_delays_ns,11.176
oder_btq_c0,period_ns,1.176
oder_btq_c0,power_mw,102.792
oder_btq_c0,setup_slack_ns,0.022058
oder_btq_c0,synth_cells,46839
oder_btq_c0,timed_endpoints,47572
oder_btq_c0,train_rate,0.805856
oder_btq_c0,wire_length_um,409126
oder_btq_compact,bench_cycles,18842
oder_btq_compact,bench_train_cycles,10178
oder_btq_compact,bench_trained_blocks,8202
oder_btq_compact,cell_area_um2,9012.86
oder_btq_compact,core_area_um2,28028.4
oder_btq_compact,die_area_um2,29060.5
oder_btq_compact,die_aspect,2.00045
oder_btq_compact,excepted_endpoints,4022
oder_btq_compact,exceptions,14
oder_btq_compact,hold_slack_ns,0.0125
oder_btq_compact,max_delays_ns,11.176
oder_btq_compact,period_ns,1.176
oder_btq_compact,power_mw,102.851
oder_btq_compact,setup_slack_ns,0.068109
oder_btq_compact,synth_cells,46879
oder_btq_compact,timed_endpoints,47574
oder_btq_compact,train_rate,0.805856
oder_btq_compact,wire_length_um,395684
oder_btq_compact_e1,bench_cycles,18842
oder_btq_compact_e1,bench_train_cycles,10178
oder_btq_compact_e1,bench_trained_blocks,8202
oder_btq_compact_e1,cell_area_um2,9012.86
oder_btq_compact_e1,core_area_um2,28028.4
oder_btq_compact_e1,die_area_um2,29060.5
oder_btq_compact_e1,die_aspect,2.00045
oder_btq_compact_e1,excepted_endpoints,4028
oder_btq_compact_e1,exceptions,14
oder_btq_compact_e1,hold_slack_ns,0.012494
oder_btq_compact_e1,max_delays_ns,11.176
oder_btq_compact_e1,period_ns,1.176
oder_btq_compact_e1,power_mw,102.853
oder_btq_compact_e1,setup_slack_ns,0.067926
oder_btq_compact_e1,synth_cells,46882
oder_btq_compact_e1,timed_endpoints,47578
oder_btq_compact_e1,train_rate,0.805856
oder_btq_compact_e1,wire_length_um,396382
oder_btq_compact_lp,bench_cycles,18842
oder_btq_compact_lp,bench_train_cycles,10178
oder_btq_compact_lp,bench_trained_blocks,8202
oder_btq_compact_lp,cell_area_um2,9060.78
oder_btq_compact_lp,core_area_um2,28028.4
oder_btq_compact_lp,die_area_um2,29060.5
oder_btq_compact_lp,die_aspect,2.00045
oder_btq_compact_lp,excepted_endpoints,4028
oder_btq_compact_lp,exceptions,14
oder_btq_compact_lp,hold_slack_ns,0.015814
oder_btq_compact_lp,max_delays_ns,11.176
oder_btq_compact_lp,period_ns,1.176
oder_btq_compact_lp,power_mw,79.0013
oder_btq_compact_lp,setup_slack_ns,0.071543
oder_btq_compact_lp,synth_cells,47016
oder_btq_compact_lp,timed_endpoints,47626
oder_btq_compact_lp,train_rate,0.805856
oder_btq_compact_lp,wire_length_um,394458
oder_btq_wide,bench_cycles,18842
oder_btq_wide,bench_train_cycles,10178
oder_btq_wide,bench_trained_blocks,8202
oder_btq_wide,cell_area_um2,9062.69
oder_btq_wide,core_area_um2,28264.6
oder_btq_wide,die_area_um2,29041
oder_btq_wide,die_aspect,2.00269
oder_btq_wide,excepted_endpoints,4032
oder_btq_wide,exceptions,14
oder_btq_wide,hold_slack_ns,0.002968
oder_btq_wide,max_delays_ns,11.176
oder_btq_wide,period_ns,1.176
oder_btq_wide,power_mw,79.2639
oder_btq_wide,setup_slack_ns,0.081434
oder_btq_wide,synth_cells,47016
oder_btq_wide,timed_endpoints,47628
oder_btq_wide,train_rate,0.805856
oder_btq_wide,wire_length_um,398689

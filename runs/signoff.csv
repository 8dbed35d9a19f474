name,figure,value
merseburg_eqt,bench_ingress_ns,8.56
merseburg_eqt,bench_replay_width,1
merseburg_eqt,bench_retrain_cycles,16384
merseburg_eqt,cell_area_um2,6369.58
merseburg_eqt,core_area_um2,33592.3
merseburg_eqt,die_area_um2,35215.9
merseburg_eqt,die_aspect_ratio,1.37838
merseburg_eqt,excepted_endpoints,3821
merseburg_eqt,exceptions,24
merseburg_eqt,hold_slack_ns,0.002895
merseburg_eqt,max_delays_ns,11.8
merseburg_eqt,period_ns,1
merseburg_eqt,power_mw,89.6627
merseburg_eqt,setup_slack_ns,0.011246
merseburg_eqt,synth_cells,37155
merseburg_eqt,timed_endpoints,31957
merseburg_eqt,window_symbols_before_last_cycle,16383
merseburg_eqt,wire_length_um,392871
merseburg_eqt_recovery,bench_ingress_ns,8.56
merseburg_eqt_recovery,bench_replay_width,1
merseburg_eqt_recovery,bench_retrain_cycles,16384
merseburg_eqt_recovery,cell_area_um2,6116.89
merseburg_eqt_recovery,core_area_um2,33592.3
merseburg_eqt_recovery,die_area_um2,35215.9
merseburg_eqt_recovery,die_aspect_ratio,1.37838
merseburg_eqt_recovery,excepted_endpoints,3821
merseburg_eqt_recovery,exceptions,24
merseburg_eqt_recovery,hold_slack_ns,0.004239
merseburg_eqt_recovery,max_delays_ns,11.8
merseburg_eqt_recovery,period_ns,1
merseburg_eqt_recovery,power_mw,88.2754
merseburg_eqt_recovery,setup_slack_ns,0.003132
merseburg_eqt_recovery,standard_cell_power_mw,23.2305
merseburg_eqt_recovery,synth_cells,37173
merseburg_eqt_recovery,timed_endpoints,31979
merseburg_eqt_recovery,window_symbols_before_last_cycle,16383
merseburg_eqt_recovery,wire_length_um,383261
merseburg_eqt_release_1_3,bench_ingress_ns,8.56
merseburg_eqt_release_1_3,bench_replay_width,1
merseburg_eqt_release_1_3,bench_retrain_cycles,16384
merseburg_eqt_release_1_3,cell_area_um2,6182.81
merseburg_eqt_release_1_3,core_area_um2,33592.3
merseburg_eqt_release_1_3,die_area_um2,35215.9
merseburg_eqt_release_1_3,die_aspect_ratio,1.37838
merseburg_eqt_release_1_3,excepted_endpoints,3823
merseburg_eqt_release_1_3,exceptions,24
merseburg_eqt_release_1_3,hold_slack_ns,0.004403
merseburg_eqt_release_1_3,max_delays_ns,11.8
merseburg_eqt_release_1_3,period_ns,1
merseburg_eqt_release_1_3,power_mw,88.4506
merseburg_eqt_release_1_3,setup_slack_ns,0.003468
merseburg_eqt_release_1_3,standard_cell_power_mw,23.4072
merseburg_eqt_release_1_3,synth_cells,37434
merseburg_eqt_release_1_3,timed_endpoints,32074
merseburg_eqt_release_1_3,window_symbols_before_last_cycle,16383
merseburg_eqt_release_1_3,wire_length_um,389190
merseburg_eqt_tap_zero,bench_ingress_ns,8.56
merseburg_eqt_tap_zero,bench_replay_width,1
merseburg_eqt_tap_zero,bench_retrain_cycles,16384
merseburg_eqt_tap_zero,cell_area_um2,6384.68
merseburg_eqt_tap_zero,core_area_um2,33592.3
merseburg_eqt_tap_zero,die_area_um2,35215.9
merseburg_eqt_tap_zero,die_aspect_ratio,1.37838
merseburg_eqt_tap_zero,excepted_endpoints,3821
merseburg_eqt_tap_zero,exceptions,24
merseburg_eqt_tap_zero,hold_slack_ns,0.002895
merseburg_eqt_tap_zero,max_delays_ns,11.8
merseburg_eqt_tap_zero,period_ns,1
merseburg_eqt_tap_zero,power_mw,89.6625
merseburg_eqt_tap_zero,setup_slack_ns,0.011233
merseburg_eqt_tap_zero,synth_cells,37173
merseburg_eqt_tap_zero,timed_endpoints,31957
merseburg_eqt_tap_zero,window_symbols_before_last_cycle,16383
merseburg_eqt_tap_zero,wire_length_um,393340

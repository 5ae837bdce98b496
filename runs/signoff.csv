name,figure,value
flb_bank,bench_aged,115
flb_bank,bench_cycles,8303
flb_bank,bench_cycles_per_descriptor,1.4999
flb_bank,bench_descriptors,3028
flb_bank,bench_latency_cycles,14
flb_bank,bench_learned,3028
flb_bank,bench_log_drop,2936
flb_bank,bench_move_fail,0
flb_bank,bench_move_ok,0
flb_bank,bench_not_learned,0
flb_bank,bench_pinned_learned,64
flb_bank,bench_tracker_peak,10
flb_bank,cell_area_um2,4706.04
flb_bank,core_area_um2,15998.3
flb_bank,die_area_um2,16282.2
flb_bank,excepted_endpoints,0
flb_bank,exceptions,2
flb_bank,hold_slack_ns,0.009423
flb_bank,period_ns,1.12
flb_bank,power_mw,42.2289
flb_bank,setup_slack_ns,0.012694
flb_bank,synth_cells,21167
flb_bank,timed_endpoints,29016
flb_bank,wire_length_um,312783
flb_bank_b,bench_aged,57
flb_bank_b,bench_cycles,8303
flb_bank_b,bench_cycles_per_descriptor,1.4999
flb_bank_b,bench_descriptors,3028
flb_bank_b,bench_latency_cycles,14
flb_bank_b,bench_learned,3028
flb_bank_b,bench_log_drop,2936
flb_bank_b,bench_move_fail,0
flb_bank_b,bench_move_ok,0
flb_bank_b,bench_not_learned,0
flb_bank_b,bench_pinned_learned,64
flb_bank_b,bench_tracker_peak,10
flb_bank_b,cell_area_um2,4706.04
flb_bank_b,core_area_um2,15998.3
flb_bank_b,die_area_um2,16282.2
flb_bank_b,excepted_endpoints,0
flb_bank_b,exceptions,2
flb_bank_b,hold_slack_ns,0.00921
flb_bank_b,period_ns,1.12
flb_bank_b,power_mw,42.2293
flb_bank_b,setup_slack_ns,0.012238
flb_bank_b,synth_cells,20122
flb_bank_b,timed_endpoints,29016
flb_bank_b,wire_length_um,312929
flb_load,bench_aged,115
flb_load,bench_cycles,8303
flb_load,bench_cycles_per_descriptor,1.4999
flb_load,bench_descriptors,3028
flb_load,bench_latency_cycles,14
flb_load,bench_learned,3028
flb_load,bench_log_drop,2936
flb_load,bench_move_fail,0
flb_load,bench_move_ok,0
flb_load,bench_not_learned,0
flb_load,bench_pinned_learned,64
flb_load,bench_tracker_peak,10
flb_load,cell_area_um2,3738.2
flb_load,core_area_um2,6623.99
flb_load,die_area_um2,6803.73
flb_load,excepted_endpoints,0
flb_load,exceptions,2
flb_load,hold_slack_ns,0.007356
flb_load,period_ns,1.12
flb_load,power_mw,6.21613
flb_load,setup_slack_ns,0.044813
flb_load,synth_cells,22111
flb_load,timed_endpoints,13242
flb_load,wire_length_um,251940
flb_top,bench_aged,115
flb_top,bench_cycles,8303
flb_top,bench_cycles_per_descriptor,1.4999
flb_top,bench_descriptors,3028
flb_top,bench_latency_cycles,14
flb_top,bench_learned,3028
flb_top,bench_log_drop,2936
flb_top,bench_move_fail,0
flb_top,bench_move_ok,0
flb_top,bench_not_learned,0
flb_top,bench_pinned_learned,64
flb_top,bench_tracker_peak,10
flb_top,cell_area_um2,8792.35
flb_top,core_area_um2,112147
flb_top,die_area_um2,113108
flb_top,excepted_endpoints,516
flb_top,exceptions,14
flb_top,hold_slack_ns,0.011341
flb_top,max_delays_ns,1.12
flb_top,period_ns,1.12
flb_top,power_mw,201.3
flb_top,setup_slack_ns,0.046287
flb_top,synth_cells,42737
flb_top,timed_endpoints,46494
flb_top,wire_length_um,1.12395e+06
flb_top_b,bench_aged,57
flb_top_b,bench_cycles,8303
flb_top_b,bench_cycles_per_descriptor,1.4999
flb_top_b,bench_descriptors,3028
flb_top_b,bench_latency_cycles,14
flb_top_b,bench_learned,3028
flb_top_b,bench_log_drop,2936
flb_top_b,bench_move_fail,0
flb_top_b,bench_move_ok,0
flb_top_b,bench_not_learned,0
flb_top_b,bench_pinned_learned,64
flb_top_b,bench_tracker_peak,10
flb_top_b,cell_area_um2,8792.35
flb_top_b,core_area_um2,112147
flb_top_b,die_area_um2,113108
flb_top_b,excepted_endpoints,516
flb_top_b,exceptions,14
flb_top_b,hold_slack_ns,0.011341
flb_top_b,max_delays_ns,1.12
flb_top_b,period_ns,1.12
flb_top_b,power_mw,201.302
flb_top_b,setup_slack_ns,0.046287
flb_top_b,synth_cells,42528
flb_top_b,timed_endpoints,46494
flb_top_b,wire_length_um,1.12396e+06

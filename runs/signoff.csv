name,figure,value
flb_bank,bench_aged,115
flb_bank,bench_cycles,8303
flb_bank,bench_cycles_per_descriptor,1.4999
flb_bank,bench_descriptors,3024
flb_bank,bench_latency_cycles,14
flb_bank,bench_learned,3024
flb_bank,bench_log_drop,2936
flb_bank,bench_move_fail,0
flb_bank,bench_move_ok,0
flb_bank,bench_not_learned,0
flb_bank,bench_tracker_peak,11
flb_bank,cell_area_um2,4682.5
flb_bank,core_area_um2,15493.4
flb_bank,die_area_um2,15766.1
flb_bank,excepted_endpoints,0
flb_bank,exceptions,2
flb_bank,hold_slack_ns,0.007541
flb_bank,period_ns,1.12
flb_bank,power_mw,42.3103
flb_bank,setup_slack_ns,0.020658
flb_bank,synth_cells,21167
flb_bank,timed_endpoints,29016
flb_bank,wire_length_um,293316
flb_load,bench_aged,115
flb_load,bench_cycles,8303
flb_load,bench_cycles_per_descriptor,1.4999
flb_load,bench_descriptors,3024
flb_load,bench_latency_cycles,14
flb_load,bench_learned,3024
flb_load,bench_log_drop,2936
flb_load,bench_move_fail,0
flb_load,bench_move_ok,0
flb_load,bench_not_learned,0
flb_load,bench_tracker_peak,11
flb_load,cell_area_um2,3738.03
flb_load,core_area_um2,6396.16
flb_load,die_area_um2,6578.06
flb_load,excepted_endpoints,0
flb_load,exceptions,2
flb_load,hold_slack_ns,0.008782
flb_load,period_ns,1.12
flb_load,power_mw,6.18622
flb_load,setup_slack_ns,0.043226
flb_load,synth_cells,22111
flb_load,timed_endpoints,13242
flb_load,wire_length_um,256136
flb_top,bench_aged,115
flb_top,bench_cycles,8303
flb_top,bench_cycles_per_descriptor,1.4999
flb_top,bench_descriptors,3024
flb_top,bench_latency_cycles,14
flb_top,bench_learned,3024
flb_top,bench_log_drop,2936
flb_top,bench_move_fail,0
flb_top,bench_move_ok,0
flb_top,bench_not_learned,0
flb_top,bench_tracker_peak,11
flb_top,cell_area_um2,8047.93
flb_top,core_area_um2,104775
flb_top,die_area_um2,105645
flb_top,excepted_endpoints,516
flb_top,exceptions,14
flb_top,hold_slack_ns,0.013288
flb_top,max_delays_ns,1.12
flb_top,period_ns,1.12
flb_top,power_mw,200.527
flb_top,setup_slack_ns,0.102659
flb_top,synth_cells,39607
flb_top,timed_endpoints,42154
flb_top,wire_length_um,1.05e+06

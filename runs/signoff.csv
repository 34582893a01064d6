name,figure,value
check_proc,bench_frame_cycles,889
check_proc,bench_iteration_cycles,296
check_proc,bench_landing_cycles,72
check_proc,cell_area_um2,3242.68
check_proc,core_area_um2,6737.13
check_proc,die_area_um2,7446.3
check_proc,excepted_endpoints,0
check_proc,exceptions,2
check_proc,hold_slack_ns,0.002002
check_proc,period_ns,0.909
check_proc,power_mw,23.2399
check_proc,setup_slack_ns,0.005532
check_proc,synth_cells,21346
check_proc,timed_endpoints,8778
check_proc,wire_length_um,101922
check_proc_b,bench_frame_cycles,889
check_proc_b,bench_iteration_cycles,296
check_proc_b,bench_landing_cycles,72
check_proc_b,cell_area_um2,3243.95
check_proc_b,core_area_um2,6737.13
check_proc_b,die_area_um2,7446.3
check_proc_b,eco_cells,103
check_proc_b,excepted_endpoints,0
check_proc_b,exceptions,2
check_proc_b,hold_slack_ns,0.002054
check_proc_b,period_ns,0.909
check_proc_b,power_mw,23.2428
check_proc_b,setup_slack_ns,0.005103
check_proc_b,synth_cells,21369
check_proc_b,timed_endpoints,8778
check_proc_b,wire_length_um,103399
gldpc_decoder,bench_frame_cycles,889
gldpc_decoder,bench_iteration_cycles,296
gldpc_decoder,bench_landing_cycles,72
gldpc_decoder,cell_area_um2,2100.86
gldpc_decoder,core_area_um2,101945
gldpc_decoder,die_area_um2,104845
gldpc_decoder,excepted_endpoints,868
gldpc_decoder,exceptions,12
gldpc_decoder,hold_slack_ns,0.003236
gldpc_decoder,max_delays_ns,12.727
gldpc_decoder,period_ns,0.909
gldpc_decoder,power_mw,230.371
gldpc_decoder,setup_slack_ns,0.023886
gldpc_decoder,synth_cells,6961
gldpc_decoder,timed_endpoints,14264
gldpc_decoder,wire_length_um,181774
gldpc_decoder_b,bench_frame_cycles,889
gldpc_decoder_b,bench_iteration_cycles,296
gldpc_decoder_b,bench_landing_cycles,72
gldpc_decoder_b,cell_area_um2,2136.86
gldpc_decoder_b,core_area_um2,101945
gldpc_decoder_b,die_area_um2,104845
gldpc_decoder_b,eco_cells,296
gldpc_decoder_b,excepted_endpoints,884
gldpc_decoder_b,exceptions,12
gldpc_decoder_b,hold_slack_ns,-4.2e-05
gldpc_decoder_b,max_delays_ns,12.727
gldpc_decoder_b,period_ns,0.909
gldpc_decoder_b,power_mw,230.449
gldpc_decoder_b,setup_slack_ns,0.02316
gldpc_decoder_b,synth_cells,7124
gldpc_decoder_b,timed_endpoints,14424
gldpc_decoder_b,wire_length_um,185297
symbol_store,bench_frame_cycles,889
symbol_store,bench_iteration_cycles,296
symbol_store,bench_landing_cycles,72
symbol_store,cell_area_um2,3330.38
symbol_store,core_area_um2,15062.8
symbol_store,die_area_um2,16226.1
symbol_store,excepted_endpoints,0
symbol_store,exceptions,2
symbol_store,hold_slack_ns,0.002206
symbol_store,period_ns,0.909
symbol_store,power_mw,133.38
symbol_store,setup_slack_ns,-0.005905
symbol_store,synth_cells,14872
symbol_store,timed_endpoints,23114
symbol_store,wire_length_um,265586

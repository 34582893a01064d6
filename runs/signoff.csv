name,figure,value
check_proc,bench_frame_cycles,889
check_proc,bench_iteration_cycles,296
check_proc,bench_landing_cycles,72
check_proc,cell_area_um2,3242.68
check_proc,core_area_um2,6737.13
check_proc,die_area_um2,7446.3
check_proc,excepted_endpoints,0
check_proc,exceptions,2
check_proc,hold_slack_ns,0.000522
check_proc,period_ns,0.909
check_proc,power_mw,23.2524
check_proc,setup_slack_ns,0.004817
check_proc,synth_cells,21346
check_proc,timed_endpoints,8778
check_proc,wire_length_um,102026

name,figure,value
prach_part,bench_cycles,136697
prach_part,bench_latency_cycles,9366
prach_part,bench_stall_cycles,0
prach_part,bench_symbol_cycles,8896
prach_part,bench_workload_end_ns,393556
prach_part,bench_workload_start_ns,50554
prach_part,cell_area_um2,844177
prach_part,core_area_um2,1.78088e+06
prach_part,die_area_um2,1.79561e+06
prach_part,excepted_endpoints,0
prach_part,exceptions,4
prach_part,hold_slack_ns,0.029511
prach_part,period_ns,6.51
prach_part,power_mw,77.7427
prach_part,setup_slack_ns,0.188592
prach_part,synth_cells,40776
prach_part,timed_endpoints,49068
prach_part,wire_length_um,2.64209e+06
prach_top,bench_cycles,136697
prach_top,bench_latency_cycles,9366
prach_top,bench_stall_cycles,0
prach_top,bench_symbol_cycles,8896
prach_top,bench_workload_end_ns,393556
prach_top,bench_workload_start_ns,50554
prach_top,cell_area_um2,615737
prach_top,core_area_um2,1.13811e+06
prach_top,die_area_um2,8.60405e+06
prach_top,excepted_endpoints,742
prach_top,exceptions,8
prach_top,hold_slack_ns,0.070053
prach_top,max_delays_ns,46.51
prach_top,period_ns,6.51
prach_top,power_mw,362.552
prach_top,setup_slack_ns,0.009555
prach_top,synth_cells,27288
prach_top,timed_endpoints,38388
prach_top,wire_length_um,3.0043e+06

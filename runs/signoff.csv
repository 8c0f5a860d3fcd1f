name,figure,value
prach_part,bench_cycles,135901
prach_part,bench_latency_cycles,9360
prach_part,bench_stall_cycles,0
prach_part,bench_symbol_cycles,8920
prach_part,bench_workload_end_ns,383776
prach_part,bench_workload_start_ns,50554
prach_part,cell_area_um2,636063
prach_part,core_area_um2,1.50858e+06
prach_part,die_area_um2,1.52174e+06
prach_part,excepted_endpoints,0
prach_part,exceptions,4
prach_part,hold_slack_ns,0.108734
prach_part,period_ns,6.51
prach_part,power_mw,47.761
prach_part,setup_slack_ns,0.103716
prach_part,synth_cells,31167
prach_part,timed_endpoints,33813
prach_part,wire_length_um,2.1749e+06
prach_top,bench_cycles,135901
prach_top,bench_latency_cycles,9360
prach_top,bench_stall_cycles,0
prach_top,bench_symbol_cycles,8920
prach_top,bench_workload_end_ns,383776
prach_top,bench_workload_start_ns,50554
prach_top,cell_area_um2,476962
prach_top,core_area_um2,1.04486e+06
prach_top,die_area_um2,7.38925e+06
prach_top,excepted_endpoints,742
prach_top,exceptions,8
prach_top,hold_slack_ns,0.067651
prach_top,max_delays_ns,46.51
prach_top,period_ns,6.51
prach_top,power_mw,231.146
prach_top,setup_slack_ns,0.292144
prach_top,synth_cells,21674
prach_top,timed_endpoints,30150
prach_top,wire_length_um,2.22306e+06

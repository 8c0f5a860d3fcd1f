name,figure,value
prach_part,bench_cycles,135901
prach_part,bench_latency_cycles,9360
prach_part,bench_stall_cycles,0
prach_part,bench_symbol_cycles,8920
prach_part,bench_workload_end_ns,383776
prach_part,bench_workload_start_ns,50554
prach_part,cell_area_um2,634897
prach_part,core_area_um2,1.50858e+06
prach_part,die_area_um2,1.52174e+06
prach_part,excepted_endpoints,0
prach_part,exceptions,4
prach_part,hold_slack_ns,0.107785
prach_part,period_ns,6.51
prach_part,power_mw,47.4065
prach_part,setup_slack_ns,0.099539
prach_part,synth_cells,31167
prach_part,timed_endpoints,33813
prach_part,wire_length_um,2.16805e+06
prach_part_sp,bench_cycles,135901
prach_part_sp,bench_latency_cycles,9360
prach_part_sp,bench_stall_cycles,0
prach_part_sp,bench_symbol_cycles,8920
prach_part_sp,bench_workload_end_ns,383776
prach_part_sp,bench_workload_start_ns,50554
prach_part_sp,cell_area_um2,653500
prach_part_sp,core_area_um2,1.31204e+06
prach_part_sp,die_area_um2,1.32469e+06
prach_part_sp,excepted_endpoints,0
prach_part_sp,exceptions,4
prach_part_sp,hold_slack_ns,0.079193
prach_part_sp,period_ns,6.51
prach_part_sp,power_mw,46.9918
prach_part_sp,setup_slack_ns,0.105365
prach_part_sp,synth_cells,32368
prach_part_sp,timed_endpoints,34989
prach_part_sp,wire_length_um,2.07e+06
prach_top,bench_cycles,135901
prach_top,bench_latency_cycles,9360
prach_top,bench_stall_cycles,0
prach_top,bench_symbol_cycles,8920
prach_top,bench_workload_end_ns,383776
prach_top,bench_workload_start_ns,50554
prach_top,cell_area_um2,484857
prach_top,core_area_um2,1.04486e+06
prach_top,die_area_um2,7.38925e+06
prach_top,excepted_endpoints,742
prach_top,exceptions,8
prach_top,hold_slack_ns,0.072465
prach_top,max_delays_ns,46.51
prach_top,period_ns,6.51
prach_top,power_mw,234.093
prach_top,setup_slack_ns,0.116315
prach_top,synth_cells,21674
prach_top,timed_endpoints,30150
prach_top,wire_length_um,2.31712e+06
prach_top_sp,bench_cycles,135901
prach_top_sp,bench_latency_cycles,9360
prach_top_sp,bench_stall_cycles,0
prach_top_sp,bench_symbol_cycles,8920
prach_top_sp,bench_workload_end_ns,383776
prach_top_sp,bench_workload_start_ns,50554
prach_top_sp,cell_area_um2,474339
prach_top_sp,core_area_um2,1.04455e+06
prach_top_sp,die_area_um2,6.58919e+06
prach_top_sp,excepted_endpoints,742
prach_top_sp,exceptions,8
prach_top_sp,hold_slack_ns,0.07238
prach_top_sp,max_delays_ns,46.51
prach_top_sp,period_ns,6.51
prach_top_sp,power_mw,227.899
prach_top_sp,setup_slack_ns,0.368149
prach_top_sp,synth_cells,21674
prach_top_sp,timed_endpoints,30150
prach_top_sp,wire_length_um,2.0958e+06

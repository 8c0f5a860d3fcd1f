name,figure,value
prach_part,bench_cycles,136752
prach_part,bench_end_four_latency_cycles,10174
prach_part,bench_end_three_latency_cycles,10061
prach_part,bench_end_together_latency_cycles,10098
prach_part,bench_groups_latency_cycles,9337
prach_part,bench_latency_cycles,9360
prach_part,bench_overlap_latency_cycles,5067
prach_part,bench_stall_cycles,0
prach_part,bench_symbol_cycles,8920
prach_part,bench_workload_end_ns,388976
prach_part,bench_workload_start_ns,55454
prach_part,cell_area_um2,664785
prach_part,core_area_um2,1.50858e+06
prach_part,die_area_um2,1.52174e+06
prach_part,excepted_endpoints,0
prach_part,exceptions,4
prach_part,hold_slack_ns,0.101429
prach_part,period_ns,6.51
prach_part,power_mw,50.2441
prach_part,setup_slack_ns,0.098336
prach_part,synth_cells,32270
prach_part,timed_endpoints,35283
prach_part,wire_length_um,2.34008e+06
prach_part_sp,bench_cycles,136752
prach_part_sp,bench_end_four_latency_cycles,10174
prach_part_sp,bench_end_three_latency_cycles,10061
prach_part_sp,bench_end_together_latency_cycles,10098
prach_part_sp,bench_groups_latency_cycles,9337
prach_part_sp,bench_latency_cycles,9360
prach_part_sp,bench_overlap_latency_cycles,5067
prach_part_sp,bench_stall_cycles,0
prach_part_sp,bench_symbol_cycles,8920
prach_part_sp,bench_workload_end_ns,388976
prach_part_sp,bench_workload_start_ns,55454
prach_part_sp,cell_area_um2,698225
prach_part_sp,core_area_um2,1.34307e+06
prach_part_sp,die_area_um2,1.35581e+06
prach_part_sp,excepted_endpoints,0
prach_part_sp,exceptions,4
prach_part_sp,hold_slack_ns,0.090479
prach_part_sp,period_ns,6.51
prach_part_sp,power_mw,51.9503
prach_part_sp,setup_slack_ns,0.126454
prach_part_sp,synth_cells,33783
prach_part_sp,timed_endpoints,36459
prach_part_sp,wire_length_um,2.30976e+06
prach_part_sp_eco,bench_cycles,135901
prach_part_sp_eco,bench_latency_cycles,9360
prach_part_sp_eco,bench_stall_cycles,0
prach_part_sp_eco,bench_symbol_cycles,8920
prach_part_sp_eco,bench_workload_end_ns,383776
prach_part_sp_eco,bench_workload_start_ns,50554
prach_part_sp_eco,cell_area_um2,667541
prach_part_sp_eco,core_area_um2,1.31204e+06
prach_part_sp_eco,die_area_um2,1.32469e+06
prach_part_sp_eco,excepted_endpoints,0
prach_part_sp_eco,exceptions,4
prach_part_sp_eco,hold_slack_ns,0.093398
prach_part_sp_eco,period_ns,6.51
prach_part_sp_eco,power_mw,48.8263
prach_part_sp_eco,setup_slack_ns,0.183245
prach_part_sp_eco,synth_cells,32368
prach_part_sp_eco,timed_endpoints,34989
prach_part_sp_eco,wire_length_um,2.09679e+06
prach_top,bench_cycles,136752
prach_top,bench_end_four_latency_cycles,10174
prach_top,bench_end_three_latency_cycles,10061
prach_top,bench_end_together_latency_cycles,10098
prach_top,bench_groups_latency_cycles,9337
prach_top,bench_latency_cycles,9360
prach_top,bench_overlap_latency_cycles,5067
prach_top,bench_stall_cycles,0
prach_top,bench_symbol_cycles,8920
prach_top,bench_workload_end_ns,388976
prach_top,bench_workload_start_ns,55454
prach_top,cell_area_um2,621871
prach_top,core_area_um2,1.04231e+06
prach_top,die_area_um2,7.38668e+06
prach_top,excepted_endpoints,630
prach_top,exceptions,8
prach_top,hold_slack_ns,0.065907
prach_top,max_delays_ns,46.51
prach_top,period_ns,6.51
prach_top,power_mw,249.577
prach_top,setup_slack_ns,0.106603
prach_top,synth_cells,29309
prach_top,timed_endpoints,35893
prach_top,wire_length_um,2.99608e+06
prach_top_sp,bench_cycles,136752
prach_top_sp,bench_end_four_latency_cycles,10174
prach_top_sp,bench_end_three_latency_cycles,10061
prach_top_sp,bench_end_together_latency_cycles,10098
prach_top_sp,bench_groups_latency_cycles,9337
prach_top_sp,bench_latency_cycles,9360
prach_top_sp,bench_overlap_latency_cycles,5067
prach_top_sp,bench_stall_cycles,0
prach_top_sp,bench_symbol_cycles,8920
prach_top_sp,bench_workload_end_ns,388976
prach_top_sp,bench_workload_start_ns,55454
prach_top_sp,cell_area_um2,634292
prach_top_sp,core_area_um2,1.18905e+06
prach_top_sp,die_area_um2,6.86145e+06
prach_top_sp,excepted_endpoints,630
prach_top_sp,exceptions,8
prach_top_sp,hold_slack_ns,0.067772
prach_top_sp,max_delays_ns,46.51
prach_top_sp,period_ns,6.51
prach_top_sp,power_mw,258.24
prach_top_sp,setup_slack_ns,0.268524
prach_top_sp,synth_cells,29309
prach_top_sp,timed_endpoints,35893
prach_top_sp,wire_length_um,2.97129e+06
prach_top_sp_eco,bench_cycles,135901
prach_top_sp_eco,bench_latency_cycles,9360
prach_top_sp_eco,bench_stall_cycles,0
prach_top_sp_eco,bench_symbol_cycles,8920
prach_top_sp_eco,bench_workload_end_ns,383776
prach_top_sp_eco,bench_workload_start_ns,50554
prach_top_sp_eco,cell_area_um2,493698
prach_top_sp_eco,core_area_um2,1.04455e+06
prach_top_sp_eco,die_area_um2,6.58919e+06
prach_top_sp_eco,excepted_endpoints,742
prach_top_sp_eco,exceptions,8
prach_top_sp_eco,hold_slack_ns,0.073359
prach_top_sp_eco,max_delays_ns,46.51
prach_top_sp_eco,period_ns,6.51
prach_top_sp_eco,power_mw,235.683
prach_top_sp_eco,setup_slack_ns,0.368781
prach_top_sp_eco,synth_cells,21674
prach_top_sp_eco,timed_endpoints,30150
prach_top_sp_eco,wire_length_um,2.11305e+06

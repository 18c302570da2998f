name,figure,value
skipjack_kle,bench_chase_latency_cycles,3
skipjack_kle,bench_completion_interval_cycles,1.291
skipjack_kle,bench_launch_interval_cycles,3.428
skipjack_kle,bench_launch_interval_trip80_cycles,3.691
skipjack_kle,bench_read_tags,45
skipjack_kle,bench_serial_flagged_interval_cycles,5.958
skipjack_kle,bench_serial_launch_interval_cycles,4.581
skipjack_kle,bench_workload_end_ns,1885.62
skipjack_kle,cell_area_um2,13769.7
skipjack_kle,core_area_um2,43520.7
skipjack_kle,die_area_um2,45349.6
skipjack_kle,excepted_endpoints,3894
skipjack_kle,exceptions,16
skipjack_kle,hold_slack_ns,0.003114
skipjack_kle,launch_rate_ratio,0.857
skipjack_kle,max_delays_ns,11.8
skipjack_kle,period_ns,1.25
skipjack_kle,power_mw,62.3193
skipjack_kle,setup_slack_ns,0.011602
skipjack_kle,synth_cells,69054
skipjack_kle,timed_endpoints,88135
skipjack_kle,wire_length_um,848011
skipjack_kle_1ghz,bench_chase_latency_cycles,3
skipjack_kle_1ghz,bench_completion_interval_cycles,1.039
skipjack_kle_1ghz,bench_launch_interval_cycles,3.449
skipjack_kle_1ghz,bench_launch_interval_trip80_cycles,3.688
skipjack_kle_1ghz,bench_read_tags,45
skipjack_kle_1ghz,bench_serial_flagged_interval_cycles,5.961
skipjack_kle_1ghz,bench_serial_launch_interval_cycles,4.547
skipjack_kle_1ghz,bench_workload_end_ns,1544.5
skipjack_kle_1ghz,cell_area_um2,13769.7
skipjack_kle_1ghz,core_area_um2,43520.7
skipjack_kle_1ghz,die_area_um2,45349.6
skipjack_kle_1ghz,excepted_endpoints,3894
skipjack_kle_1ghz,exceptions,16
skipjack_kle_1ghz,hold_slack_ns,0.003114
skipjack_kle_1ghz,launch_rate_ratio,0.86225
skipjack_kle_1ghz,launch_rate_ratio_trip80,0.922
skipjack_kle_1ghz,max_delays_ns,11.8
skipjack_kle_1ghz,period_ns,1
skipjack_kle_1ghz,power_mw,69.9491
skipjack_kle_1ghz,setup_slack_ns,0.026724
skipjack_kle_1ghz,synth_cells,69054
skipjack_kle_1ghz,timed_endpoints,88135
skipjack_kle_1ghz,wire_length_um,848011
skipjack_kle_1ghz_eco,bench_chase_latency_cycles,3
skipjack_kle_1ghz_eco,bench_completion_interval_cycles,1.039
skipjack_kle_1ghz_eco,bench_launch_interval_cycles,3.449
skipjack_kle_1ghz_eco,bench_launch_interval_trip80_cycles,3.688
skipjack_kle_1ghz_eco,bench_read_tags,45
skipjack_kle_1ghz_eco,bench_serial_flagged_interval_cycles,5.961
skipjack_kle_1ghz_eco,bench_serial_launch_interval_cycles,4.547
skipjack_kle_1ghz_eco,bench_workload_end_ns,1544.5
skipjack_kle_1ghz_eco,cell_area_um2,13710.3
skipjack_kle_1ghz_eco,core_area_um2,43520.7
skipjack_kle_1ghz_eco,die_area_um2,45349.6
skipjack_kle_1ghz_eco,excepted_endpoints,3056
skipjack_kle_1ghz_eco,exceptions,16
skipjack_kle_1ghz_eco,hold_slack_ns,0.003138
skipjack_kle_1ghz_eco,launch_rate_ratio,0.86225
skipjack_kle_1ghz_eco,launch_rate_ratio_trip80,0.922
skipjack_kle_1ghz_eco,max_delays_ns,11.8
skipjack_kle_1ghz_eco,period_ns,1
skipjack_kle_1ghz_eco,power_mw,70.2147
skipjack_kle_1ghz_eco,setup_slack_ns,0.057784
skipjack_kle_1ghz_eco,synth_cells,67942
skipjack_kle_1ghz_eco,timed_endpoints,88077
skipjack_kle_1ghz_eco,wire_length_um,814627
skipjack_kle_eco,bench_chase_latency_cycles,3
skipjack_kle_eco,bench_completion_interval_cycles,1.291
skipjack_kle_eco,bench_launch_interval_cycles,3.428
skipjack_kle_eco,bench_launch_interval_trip80_cycles,3.691
skipjack_kle_eco,bench_read_tags,45
skipjack_kle_eco,bench_serial_flagged_interval_cycles,5.958
skipjack_kle_eco,bench_serial_launch_interval_cycles,4.581
skipjack_kle_eco,bench_workload_end_ns,1885.62
skipjack_kle_eco,cell_area_um2,13710.3
skipjack_kle_eco,core_area_um2,43520.7
skipjack_kle_eco,die_area_um2,45349.6
skipjack_kle_eco,excepted_endpoints,3056
skipjack_kle_eco,exceptions,16
skipjack_kle_eco,hold_slack_ns,0.003138
skipjack_kle_eco,launch_rate_ratio,0.857
skipjack_kle_eco,max_delays_ns,11.8
skipjack_kle_eco,period_ns,1.25
skipjack_kle_eco,power_mw,62.5131
skipjack_kle_eco,setup_slack_ns,0.148578
skipjack_kle_eco,synth_cells,67942
skipjack_kle_eco,timed_endpoints,88077
skipjack_kle_eco,wire_length_um,814627

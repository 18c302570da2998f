name,figure,value
skipjack_kle,bench_chase_latency_cycles,3
skipjack_kle,bench_completion_interval_cycles,1.291
skipjack_kle,bench_launch_interval_cycles,3.797
skipjack_kle,bench_launch_interval_trip80_cycles,4.65
skipjack_kle,bench_read_tags,36
skipjack_kle,bench_workload_end_ns,2041.88
skipjack_kle,cell_area_um2,12838.8
skipjack_kle,core_area_um2,43520.7
skipjack_kle,die_area_um2,45349.6
skipjack_kle,excepted_endpoints,3018
skipjack_kle,exceptions,16
skipjack_kle,hold_slack_ns,0.002231
skipjack_kle,launch_rate_ratio,0.94925
skipjack_kle,max_delays_ns,11.8
skipjack_kle,period_ns,1.25
skipjack_kle,power_mw,60.4859
skipjack_kle,setup_slack_ns,0.136183
skipjack_kle,synth_cells,66238
skipjack_kle,timed_endpoints,83785
skipjack_kle,wire_length_um,773023
skipjack_kle_1ghz,bench_chase_latency_cycles,3
skipjack_kle_1ghz,bench_completion_interval_cycles,1.039
skipjack_kle_1ghz,bench_launch_interval_cycles,3.812
skipjack_kle_1ghz,bench_launch_interval_trip80_cycles,4.645
skipjack_kle_1ghz,bench_read_tags,36
skipjack_kle_1ghz,bench_workload_end_ns,1660.5
skipjack_kle_1ghz,cell_area_um2,12838.8
skipjack_kle_1ghz,core_area_um2,43520.7
skipjack_kle_1ghz,die_area_um2,45349.6
skipjack_kle_1ghz,excepted_endpoints,3018
skipjack_kle_1ghz,exceptions,16
skipjack_kle_1ghz,hold_slack_ns,0.002231
skipjack_kle_1ghz,launch_rate_ratio,0.953
skipjack_kle_1ghz,max_delays_ns,11.8
skipjack_kle_1ghz,period_ns,1
skipjack_kle_1ghz,power_mw,67.8953
skipjack_kle_1ghz,setup_slack_ns,0.014434
skipjack_kle_1ghz,synth_cells,66238
skipjack_kle_1ghz,timed_endpoints,83785
skipjack_kle_1ghz,wire_length_um,773023

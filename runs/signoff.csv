name,figure,value
skipjack_kle,bench_chase_latency_cycles,3
skipjack_kle,bench_completion_interval_cycles,1.291
skipjack_kle,bench_launch_interval_cycles,3.797
skipjack_kle,bench_read_tags,36
skipjack_kle,cell_area_um2,12674.7
skipjack_kle,core_area_um2,43520.7
skipjack_kle,die_area_um2,45349.6
skipjack_kle,excepted_endpoints,2986
skipjack_kle,exceptions,16
skipjack_kle,hold_slack_ns,0.003587
skipjack_kle,launch_rate_ratio,0.94925
skipjack_kle,max_delays_ns,11
skipjack_kle,period_ns,1.25
skipjack_kle,power_mw,60.5829
skipjack_kle,setup_slack_ns,0.134984
skipjack_kle,synth_cells,64781
skipjack_kle,timed_endpoints,83637
skipjack_kle,wire_length_um,756965
skipjack_kle_eco,bench_chase_latency_cycles,3
skipjack_kle_eco,bench_completion_interval_cycles,1.291
skipjack_kle_eco,bench_launch_interval_cycles,3.797
skipjack_kle_eco,bench_read_tags,36
skipjack_kle_eco,cell_area_um2,12716.4
skipjack_kle_eco,core_area_um2,43520.7
skipjack_kle_eco,die_area_um2,45349.6
skipjack_kle_eco,excepted_endpoints,2986
skipjack_kle_eco,exceptions,16
skipjack_kle_eco,hold_slack_ns,0.003616
skipjack_kle_eco,launch_rate_ratio,0.94925
skipjack_kle_eco,max_delays_ns,11
skipjack_kle_eco,period_ns,1.25
skipjack_kle_eco,power_mw,60.6387
skipjack_kle_eco,setup_slack_ns,0.051417
skipjack_kle_eco,synth_cells,65227
skipjack_kle_eco,timed_endpoints,83785
skipjack_kle_eco,wire_length_um,763165

name,figure,value
enargite_switch,bench_alternating_all_throughput_flits_per_cycle,8
enargite_switch,bench_alternating_latency_cycles,7
enargite_switch,bench_alternating_pair_latency_cycles,7
enargite_switch,bench_alternating_throughput_flits_per_cycle,1
enargite_switch,bench_cycles,9961
enargite_switch,bench_floor_pressure_latency_cycles,4
enargite_switch,bench_lone_urgent_worst_cycles,29
enargite_switch,bench_one_in_eight_flits_per_cycle,6.803
enargite_switch,bench_permutation_latency_cycles,7
enargite_switch,bench_pressure_latency_cycles,4
enargite_switch,bench_random_flits_per_cycle,3.033
enargite_switch,bench_random_latency_max_cycles,226
enargite_switch,bench_rotating_throughput_flits_per_cycle,8
enargite_switch,bench_shared_alternating_flits_per_cycle,2
enargite_switch,bench_skewed_rotating_flits_per_cycle,8
enargite_switch,bench_slowest_egress_flits_per_cycle,1
enargite_switch,bench_sparse_urgent_egress_utilization,1
enargite_switch,bench_stalled_rotating_flits_per_cycle,8
enargite_switch,bench_throughput_flits_per_cycle,8
enargite_switch,bench_uncontended_latency_cycles,7
enargite_switch,bench_urgency_burst_egress_flits_per_cycle,1
enargite_switch,bench_workload_window_end_ns,2367.5
enargite_switch,bench_workload_window_start_ns,491.5
enargite_switch,cell_area_um2,16493.4
enargite_switch,core_area_um2,158295
enargite_switch,die_area_um2,162628
enargite_switch,excepted_endpoints,7606
enargite_switch,exceptions,14
enargite_switch,hold_slack_ns,0.009862
enargite_switch,max_delays_ns,10.9375
enargite_switch,period_ns,0.9375
enargite_switch,power_mw,180.737
enargite_switch,setup_slack_ns,0.008845
enargite_switch,synth_cells,59109
enargite_switch,timed_endpoints,117776
enargite_switch,wire_length_um,3.61607e+06
enargite_switch_floor,bench_alternating_all_throughput_flits_per_cycle,8
enargite_switch_floor,bench_alternating_latency_cycles,7
enargite_switch_floor,bench_alternating_pair_latency_cycles,7
enargite_switch_floor,bench_alternating_throughput_flits_per_cycle,1
enargite_switch_floor,bench_cycles,9961
enargite_switch_floor,bench_floor_pressure_latency_cycles,4
enargite_switch_floor,bench_lone_urgent_worst_cycles,29
enargite_switch_floor,bench_one_in_eight_flits_per_cycle,6.803
enargite_switch_floor,bench_permutation_latency_cycles,7
enargite_switch_floor,bench_pressure_latency_cycles,4
enargite_switch_floor,bench_random_flits_per_cycle,3.033
enargite_switch_floor,bench_random_latency_max_cycles,226
enargite_switch_floor,bench_rotating_throughput_flits_per_cycle,8
enargite_switch_floor,bench_shared_alternating_flits_per_cycle,2
enargite_switch_floor,bench_skewed_rotating_flits_per_cycle,8
enargite_switch_floor,bench_slowest_egress_flits_per_cycle,1
enargite_switch_floor,bench_sparse_urgent_egress_utilization,1
enargite_switch_floor,bench_stalled_rotating_flits_per_cycle,8
enargite_switch_floor,bench_throughput_flits_per_cycle,8
enargite_switch_floor,bench_uncontended_latency_cycles,7
enargite_switch_floor,bench_urgency_burst_egress_flits_per_cycle,1
enargite_switch_floor,bench_workload_window_end_ns,2367.5
enargite_switch_floor,bench_workload_window_start_ns,491.5
enargite_switch_floor,cell_area_um2,17487.7
enargite_switch_floor,core_area_um2,158295
enargite_switch_floor,die_area_um2,162628
enargite_switch_floor,excepted_endpoints,7606
enargite_switch_floor,exceptions,14
enargite_switch_floor,hold_slack_ns,0.012634
enargite_switch_floor,max_delays_ns,10.9375
enargite_switch_floor,period_ns,0.9375
enargite_switch_floor,power_mw,181.655
enargite_switch_floor,setup_slack_ns,0.015263
enargite_switch_floor,synth_cells,59123
enargite_switch_floor,timed_endpoints,117776
enargite_switch_floor,wire_length_um,3.61964e+06
output_port,bench_cycles,9961
output_port,bench_floor_pressure_latency_cycles,4
output_port,bench_lone_urgent_worst_cycles,29
output_port,bench_permutation_latency_cycles,7
output_port,bench_pressure_latency_cycles,4
output_port,bench_rotating_throughput_flits_per_cycle,8
output_port,bench_skewed_rotating_flits_per_cycle,8
output_port,bench_slowest_egress_flits_per_cycle,1
output_port,bench_sparse_urgent_egress_utilization,1
output_port,bench_stalled_rotating_flits_per_cycle,8
output_port,bench_throughput_flits_per_cycle,8
output_port,bench_uncontended_latency_cycles,7
output_port,bench_urgency_burst_egress_flits_per_cycle,1
output_port,bench_workload_window_end_ns,2367.5
output_port,bench_workload_window_start_ns,491.5
output_port,cell_area_um2,2385.27
output_port,core_area_um2,4475.24
output_port,die_area_um2,4890.02
output_port,excepted_endpoints,0
output_port,exceptions,2
output_port,hold_slack_ns,0.01019
output_port,period_ns,0.9375
output_port,power_mw,4.2517
output_port,setup_slack_ns,0.040694
output_port,synth_cells,7928
output_port,timed_endpoints,18304
output_port,wire_length_um,87905.9

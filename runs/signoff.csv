name,figure,value
enargite_switch,bench_alternating_all_throughput_flits_per_cycle,8
enargite_switch,bench_alternating_latency_cycles,7
enargite_switch,bench_alternating_pair_latency_cycles,7
enargite_switch,bench_alternating_throughput_flits_per_cycle,1
enargite_switch,bench_cycles,5540
enargite_switch,bench_pressure_latency_cycles,4
enargite_switch,bench_shared_alternating_flits_per_cycle,2
enargite_switch,bench_sparse_urgent_egress_utilization,1
enargite_switch,bench_uncontended_latency_cycles,7
enargite_switch,bench_urgency_burst_egress_flits_per_cycle,1
enargite_switch,cell_area_um2,18814.2
enargite_switch,core_area_um2,146230
enargite_switch,die_area_um2,150475
enargite_switch,excepted_endpoints,6406
enargite_switch,exceptions,14
enargite_switch,hold_slack_ns,0.012007
enargite_switch,max_delays_ns,10.9375
enargite_switch,period_ns,0.9375
enargite_switch,power_mw,231.872
enargite_switch,setup_slack_ns,0.016772
enargite_switch,synth_cells,48386
enargite_switch,timed_endpoints,115696
enargite_switch,wire_length_um,3.30192e+06
output_port,bench_cycles,5540
output_port,bench_pressure_latency_cycles,4
output_port,bench_sparse_urgent_egress_utilization,1
output_port,bench_uncontended_latency_cycles,7
output_port,bench_urgency_burst_egress_flits_per_cycle,1
output_port,cell_area_um2,2350.46
output_port,core_area_um2,4388.87
output_port,die_area_um2,4800.03
output_port,excepted_endpoints,0
output_port,exceptions,2
output_port,hold_slack_ns,0.010097
output_port,period_ns,0.9375
output_port,power_mw,5.061
output_port,setup_slack_ns,0.029773
output_port,synth_cells,7700
output_port,timed_endpoints,18176
output_port,wire_length_um,85170.2

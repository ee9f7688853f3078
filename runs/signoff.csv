name,figure,value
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

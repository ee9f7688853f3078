kind = "block"
kit = "asap7"
cells = 96000

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.9375
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.port]]
name = "ing*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.515]

[[timing.port]]
name = "egr*"
modes = ["func"]
input_ns = [0.0, 0.515]
output_ns = [0.0, 0.420]

[[timing.port]]
name = "ring_in*"
modes = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "ring_out*"
modes = ["func"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "ring_id*"
modes = ["func"]
input_ns = [0.0, 4.0]
optional = true

[limits]
ir_drop_pct = 1.9

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeregfile_64x64 = 1.0 }

[[goal]]
figure = "bench_throughput_flits_per_cycle"
min = 7.99

[[goal]]
figure = "bench_slowest_egress_flits_per_cycle"
min = 0.998

[[goal]]
figure = "bench_max_uncontended_latency_cycles"
max = 8

[[goal]]
figure = "bench_max_pressure_latency_cycles"
max = 5

[[goal]]
figure = "die_area_um2"
max = 162630

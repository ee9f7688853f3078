include = ["signoff/enargite_switch.limits.toml", "signoff/enargite_switch.bumps.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/enargite_switch/synth/enargite_switch.v"
def = "build/enargite_switch/5_eco.def"
gds = "build/enargite_switch/enargite_switch.gds"

[[mode]]
name = "func"
sdc = ["constraints/enargite_switch/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/enargite_switch/shift.sdc"]

# Ports in the fabric, beside the locked link budgets
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 3

# Scan ends carry nothing in functional mode
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.1]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.1]

# In shift the tester holds every port and strobes the chain ends
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# The view's timing without its placeholder power, so that each register
# file draws the specification's 1.0 mW and no more
[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]
lib = { slow = "build/kit/lib/fakeregfile_64x64_timing.lib", typical = "build/kit/lib/fakeregfile_64x64_timing.lib", fast = "build/kit/lib/fakeregfile_64x64_timing.lib" }

[[macro]]
name = "output_port"
lef = "build/output_port/views/output_port.lef"
gds = "build/output_port/output_port.gds"
lib = { slow = "build/output_port/views/output_port_ss.lib", typical = "build/output_port/views/output_port_tt.lib", fast = "build/output_port/views/output_port_ff.lib" }

# The bench's steady-state window of the permutation workload, with every
# ingress streaming at full rate. The run stops after the fixed permutation,
# so the rotating cases that follow it in the workload run do not decide
# whether there is activity.
[power]
workload = "test=workload +phase=permutation"
from_ns = "workload_window_start_ns"
to_ns = "workload_window_end_ns"

# Release 1.2 read 181.7 mW in run T10. The saving to release 1.3's goal
# comes from hold repair alone.
[[goal]]
figure = "power_mw"
max = 180.0

# A level above a floor reaches the sideband within the specification's
# pressure latency, as a level does with every floor at 0.
[[goal]]
figure = "bench_floor_pressure_latency_cycles"
max = 5

# Both reset pins assert asynchronously and release through the two-stage
# synchronizers u_core_reset and u_ring_reset.
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "outside pins, released through the reset synchronizers"

# In shift mode test_mode hands both reset pins straight through the
# synchronizers' bypass, so they reach the flops directly.
[[crossing]]
scheme = "other"
from = ["core_rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers; the tester holds both resets still while it shifts"

# Handshake bits between the ring and the core, each into a two-stage
# synchronizer of the receiving clock
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.cfg_req*", "u_ring.snap_req*", "u_ring_reset.retime*", "u_ring.u_core.cfg_ack*", "u_ring.u_core.cfg_reload*", "u_ring.u_core.snap_ack*"]
reason = "four-phase request and acknowledge between the ring and core clocks, and the ring reset into the core"

# Configuration and counter words are held still from before the request
# rises until the acknowledge has been seen, and are taken only behind the
# synchronized request.
[[crossing]]
scheme = "qualified"
from = ["u_ring.transfer_map*", "u_ring.transfer_thresholds*", "u_ring.transfer_floor*", "u_ring.u_core.snapshot*"]
reason = "held by the four-phase handshake; the receiving side loads them only on the synchronized request or acknowledge"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement; the RTL ties the top's own chain outputs low"

[[rebuilt]]
committed = "signoff/enargite_switch.bumps.toml"
built = "build/enargite_switch/grid/power_sources.toml"

include = ["signoff/enargite_switch.limits.toml", "signoff/enargite_switch.bumps.toml"]
design = "build/enargite_switch_floor/sources/design.json"
patience = 4

# Release 1.2 is release 1.1's top with the pressure floor added by an ECO.
# The patched RTL's synthesis is the reference for equivalence.
[files]
synth = "build/enargite_switch_floor/synth/enargite_switch.v"
def = "build/enargite_switch_floor/5_eco.def"
gds = "build/enargite_switch_floor/enargite_switch.gds"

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

# Release 1.2 keeps release 1.1's power goal.
[[goal]]
figure = "power_mw"
max = 192.0

# A level above a floor reaches the sideband within the specification's
# pressure latency, as a level does with every floor at 0.
[[goal]]
figure = "bench_floor_pressure_latency_cycles"
max = 5

# The ECO adds cells and moves none of release 1.1's. The limit of added
# cells is derived in the plan, section Release 1.2.
[[goal]]
figure = "cells_added"
max = 600

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

# Release 1.1's routed top is the start. Its ports, pins, outline and
# placement stay, and so does its clock tree but for the sinks of the new
# registers.
[frozen]
start = "build/enargite_switch/5_eco.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_ring.floor_working*", "u_ring.transfer_floor*", "u_promotion.lane_floor*"]
reason = "the ECO's new registers are sinks of the ring clock, of the ring's transfer clock and of the core clock"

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

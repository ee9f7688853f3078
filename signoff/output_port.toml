include = "signoff/output_port.limits.toml"
design = "designs/output_port.json"

[files]
synth = "build/output_port/synth/output_port.v"
def = "build/output_port/5_eco.def"
gds = "build/output_port/output_port.gds"

[[mode]]
name = "func"
sdc = ["constraints/output_port/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/output_port/shift.sdc"]

# Port budgets of the partition, shared with the top's hops
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 3

[[timing.port]]
name = "head_*"
modes = ["func"]
input_ns = [0.04, 0.600]

[[timing.port]]
name = "req_*"
modes = ["func"]
input_ns = [0.04, 0.600]

[[timing.port]]
name = "grant*"
modes = ["func"]
output_ns = [0.0, 0.600]

[[timing.port]]
name = "egr_flit*"
modes = ["func"]
output_ns = [0.0, 0.460]

[[timing.port]]
name = "egr_valid"
modes = ["func"]
output_ns = [0.0, 0.460]

[[timing.port]]
name = "egr_credit"
modes = ["func"]
input_ns = [0.04, 0.555]

[[timing.port]]
name = "egr_pressure*"
modes = ["func"]
input_ns = [0.04, 0.555]

[[timing.port]]
name = "port_pressure*"
modes = ["func"]
output_ns = [0.0, 0.600]

[[timing.port]]
name = "ring_event*"
modes = ["func"]
output_ns = [0.0, 0.600]

[[timing.port]]
name = "core_rst_n"
modes = ["func"]
input_ns = [0.04, 0.450]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.04, 0.600]
output_ns = [0.0, 0.600]

[[timing.port]]
name = "test_mode"
modes = ["func"]
input_ns = [0.04, 0.600]

# In shift the tester holds every port and strobes the chain ends
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.04, 4.0]
output_ns = [0.0, 4.0]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after placement; the RTL ties scan_out low"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition has no reset synchronizer to bypass; the port is kept so that every partition and the top share one scan interface"

# The top's bench drives the partition in place. Its fixed permutation, with
# every ingress streaming at full rate, gives the activity.
[power]
workload = "test=workload +phase=permutation"
from_ns = "workload_window_start_ns"
to_ns = "workload_window_end_ns"

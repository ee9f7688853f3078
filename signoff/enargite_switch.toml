include = ["signoff/enargite_switch.limits.toml", "signoff/enargite_switch.bumps.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/enargite_switch/synth/enargite_switch.v"
def = "build/enargite_switch/2_place.def"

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

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.250]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.250]

# In shift the tester holds every port and strobes the chain ends
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

[[macro]]
name = "output_port"
lef = "build/output_port/views/output_port.lef"
gds = "build/output_port/output_port.gds"
lib = { slow = "build/output_port/views/output_port_ss.lib", typical = "build/output_port/views/output_port_tt.lib", fast = "build/output_port/views/output_port_ff.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement; the RTL ties the top's own chain outputs low"

[[rebuilt]]
committed = "signoff/enargite_switch.bumps.toml"
built = "build/enargite_switch/grid/power_sources.toml"

include = "signoff/cpr_subcarrier.limits.toml"
design = "designs/cpr_subcarrier.json"
patience = 3

[files]
synth = "build/cpr_subcarrier/synth.v"
def = "build/cpr_subcarrier/final.def"
gds = "build/cpr_subcarrier/final.gds"

[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { typical = "build/cpr_subcarrier/fakeregfile_64x64.lib" }
model = ["sim/fakeregfile_64x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/cpr_subcarrier.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cpr_subcarrier.shift.sdc"]

# Partition port budget: 75% of the period outside, one set for all eight placements
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.706]
output_ns = [0.0, 0.706]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Shift mode keeps the functional budget on every port but the chains
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.706]
output_ns = [0.0, 0.706]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first placement; the RTL declares the ports and ties the outputs low"

[power]
workload = "test=workload"

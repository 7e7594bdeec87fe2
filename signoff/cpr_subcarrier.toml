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

# Partition port budgets, one set for all eight placements, rebudgeted once from flat
# timing of both levels (doc/budgets.rst). The loosest group binds every port, and each
# named group tightens it to its own figure.
[[timing.port]]
name = "*"
input_ns = [0.0, 0.295]
output_ns = [0.0, 0.295]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "sym_in_valid"
input_ns = [0.0, 0.475]

[[timing.port]]
name = "sym_in_data*"
input_ns = [0.0, 0.585]

[[timing.port]]
name = "sym_out_valid"
output_ns = [0.0, 0.765]

[[timing.port]]
name = "sym_out_data*"
output_ns = [0.0, 0.68]

[[timing.port]]
name = "core_srst_n"
input_ns = [0.0, 0.41]

[[timing.port]]
name = "freq_word*"
input_ns = [0.0, 0.51]

[[timing.port]]
name = "cfg_*"
input_ns = [0.0, 0.48]

[[timing.port]]
name = "phasor_*"
output_ns = [0.0, 0.525]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.455]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.615]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 3.36]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 3.525]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first placement; the RTL declares the ports and ties the outputs low"

# EXTRA BENCH
# The gating bench watches every clock gate and the partitions' phasor ports from inside the design,
# which the design's own bench may not do. It counts for coverage and mutants, but not at a release.
[[extra_bench]]
top = "gating_tb"
files = [
  "rtl/cpr_sync.sv",
  "rtl/cpr_reset_sync.sv",
  "rtl/cpr_reset_ctrl.sv",
  "rtl/cpr_input_bank.sv",
  "rtl/cpr_output_bank.sv",
  "rtl/cpr_freq_estimator.sv",
  "rtl/cpr_config_sender.sv",
  "rtl/cpr_config_receiver.sv",
  "rtl/cpr_status_sender.sv",
  "rtl/cpr_status_receiver.sv",
  "rtl/cpr_ahb_slave.sv",
  "rtl/marfa_cpr.sv",
  "tests/gating_tb.sv",
]
plusargs = ["+seed=1 +partition_ports"]

[power]
workload = "test=workload"

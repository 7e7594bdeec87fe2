include = ["signoff/cpr_subcarrier.limits.toml", "signoff/cpr_subcarrier.budgets.toml"]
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

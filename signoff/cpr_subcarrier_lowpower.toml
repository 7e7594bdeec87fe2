include = ["signoff/cpr_subcarrier.limits.toml", "signoff/cpr_subcarrier.budgets.toml"]
# Release 1.3: the partition respun for power at the same function, constraints, budgets and
# abstract. The design description, RTL and benches are the patched copy that make writes to
# build/eco13.
design = "build/eco13/cpr_subcarrier.json"
patience = 3

[files]
synth = "build/cpr_subcarrier_lowpower/synth.v"
def = "build/cpr_subcarrier_lowpower/final.def"
gds = "build/cpr_subcarrier_lowpower/final.gds"

[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { typical = "build/cpr_subcarrier_lowpower/fakeregfile_64x64.lib" }
model = ["sim/fakeregfile_64x64.v"]

# EXTRA BENCH
# The gating bench of the patched copy, which also judges the ring's entry gates. It counts
# for coverage and mutants, but not at a release.
[[extra_bench]]
top = "gating_tb"
files = [
  "build/eco13/src/rtl/cpr_lock_pkg.sv",
  "build/eco13/src/rtl/cpr_sync.sv",
  "build/eco13/src/rtl/cpr_reset_sync.sv",
  "build/eco13/src/rtl/cpr_reset_ctrl.sv",
  "build/eco13/src/rtl/cpr_input_bank.sv",
  "build/eco13/src/rtl/cpr_output_bank.sv",
  "build/eco13/src/rtl/cpr_freq_estimator.sv",
  "build/eco13/src/rtl/cpr_config_sender.sv",
  "build/eco13/src/rtl/cpr_config_receiver.sv",
  "build/eco13/src/rtl/cpr_status_sender.sv",
  "build/eco13/src/rtl/cpr_status_receiver.sv",
  "build/eco13/src/rtl/cpr_ahb_slave.sv",
  "build/eco13/src/rtl/marfa_cpr.sv",
  "build/eco13/src/tests/gating_tb.sv",
]
plusargs = ["+seed=1 +partition_ports"]

# The workload run of the bench, which reads the patched copy's cases
[power]
workload = "test=workload,cases=cases"

# FROZEN
# The start is release 1.0's routed partition. Ports, pin shapes, their order and the
# outline stay, so that release 1.2's top takes the new partition in all eight placements.
[frozen]
start = "build/cpr_subcarrier/final.def"
keep = ["ports", "pins", "pin_order", "outline"]

# TARGET OF THE CHANGE
# Set before the run: 15.0 mW on the workload at TT, against 16.71 mW at release 1.0.
[[goal]]
figure = "power_mw"
max = 15.0

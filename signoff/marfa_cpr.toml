include = ["signoff/marfa_cpr.limits.toml", "signoff/marfa_cpr.common.toml", "signoff/marfa_cpr.bumps.toml"]
design = "design.json"
patience = 4

[vars]
views = "build/cpr_subcarrier/views"

[files]
synth = "build/marfa_cpr/synth.v"
def = "build/marfa_cpr/final.def"
gds = "build/marfa_cpr/final.gds"

[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { typical = "build/cpr_subcarrier/fakeregfile_64x64.lib" }
model = ["sim/fakeregfile_64x64.v"]

[[macro]]
name = "cpr_subcarrier"
lef = "$views/cpr_subcarrier.lef"
gds = "build/cpr_subcarrier/final.gds"
lib = { slow = "$views/cpr_subcarrier_slow.lib", fast = "$views/cpr_subcarrier_fast.lib", typical = "$views/cpr_subcarrier_typical.lib" }
report = "build/signoff/cpr_subcarrier/report.json"

# EXTRA BENCH
# The gating bench watches every clock gate from inside the design, which the design's own bench may
# not do. It counts for coverage and mutants, but not at a release. The flattened top of the mutant
# runs has no partition ports to watch.
[[extra_bench]]
top = "gating_tb"
files = ["tests/gating_tb.sv"]
plusargs = ["+seed=1"]

[power]
workload = "test=workload"

include = ["signoff/marfa_cpr.limits.toml", "signoff/marfa_cpr.common.toml", "signoff/marfa_cpr.bumps.toml"]
# Release 1.3: release 1.2's top, unchanged, with the lower-power partition in all eight
# placements. The design description, RTL and benches are the patched copy that make writes
# to build/eco13.
design = "build/eco13/design.json"
patience = 4

[vars]
views = "build/cpr_subcarrier_lowpower/views"

# The top's RTL is release 1.2's, so its synthesized netlist is release 1.2's.
[files]
synth = "build/marfa_cpr_lossflag/synth.v"
def = "build/marfa_cpr_lowpower/final.def"
gds = "build/marfa_cpr_lowpower/final.gds"

[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { typical = "build/cpr_subcarrier_lowpower/fakeregfile_64x64.lib" }
model = ["sim/fakeregfile_64x64.v"]

[[macro]]
name = "cpr_subcarrier"
lef = "$views/cpr_subcarrier.lef"
gds = "build/cpr_subcarrier_lowpower/final.gds"
lib = { slow = "$views/cpr_subcarrier_slow.lib", fast = "$views/cpr_subcarrier_fast.lib", typical = "$views/cpr_subcarrier_typical.lib" }
report = "build/signoff/cpr_subcarrier_lowpower/report.json"

# EXTRA BENCH
# The gating bench watches every clock gate from inside the design, which the design's own bench may
# not do. It counts for coverage and mutants, but not at a release. The flattened top of the mutant
# runs has no partition ports to watch.
[[extra_bench]]
top = "gating_tb"
files = ["build/eco13/src/tests/gating_tb.sv"]
plusargs = ["+seed=1"]

# The workload run of the bench, which reads the patched copy's cases
[power]
workload = "test=workload,cases=cases"

# FROZEN
# The start is release 1.2's final top as make rebuilds it, which the digest check has
# compared with the record before the copy. Its netlist, every placed cell, the pins, their
# order, the outline and every layer stay as they are.
[frozen]
start = "build/marfa_cpr_lossflag/final.def"
keep = ["netlist", "placement", "pins", "pin_order", "outline"]
layers = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]

# TARGETS OF THE CHANGE
# Nothing of the top changes.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 0

# Set from the partition's saving before the run: release 1.2's top read 151.82 mW with eight
# partitions of 16.707 mW, and the new partition signs off at 14.882 mW, so the top must read
# at most 151.82 - 8 x 1.825 = 137.22 mW, rounded up.
[[goal]]
figure = "power_mw"
max = 137.3


include = ["signoff/marfa_cpr.limits.toml", "signoff/marfa_cpr.common.toml", "signoff/marfa_cpr.bumps.toml", "signoff/marfa_cpr_lock.frozen.toml"]
# Release 1.1: the loop lock indication, made as an ECO on release 1.0's routed top. The
# design description, RTL and benches are the patched copy that make writes to build/eco.
design = "build/eco/design.json"
patience = 4

[vars]
views = "build/cpr_subcarrier/views"

# The synthesized netlist of the patched RTL, whose changed cones the ECO copied, so that
# equivalence proves the ECO
[files]
synth = "build/marfa_cpr_lock/synth.v"
def = "build/marfa_cpr_lock/final.def"
gds = "build/marfa_cpr_lock/final.gds"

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
files = ["build/eco/src/tests/gating_tb.sv"]
plusargs = ["+seed=1"]

# The workload run of the bench, which reads the patched copy's cases
[power]
workload = "test=workload,cases=cases"

# FROZEN
# The start is release 1.0's routed top as make rebuilds it. Pins, their order and the
# outline stay, and no start cell moves. The cells that the ECO removes are those of the
# changed cones, listed in the included file that the ECO stage writes and make compares.
[frozen]
start = "build/marfa_cpr/final.def"
keep = ["pins", "pin_order", "outline", "placement"]

# TARGETS OF THE CHANGE
# Set from the planned size of the ECO: 124 new registers, about 470 cells of the new cones
# with their ties, up to 100 cells of repair and scan-link delay, and 17 spare groups of 12
# cells (204) make about 900 added cells; the changed cones own about 150 released cells;
# no released cell may move or change size; the patch touches about 1,300 nets and the
# repair a few hundred more.
[[goal]]
figure = "cells_added"
max = 1000

[[goal]]
figure = "cells_removed"
max = 200

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 2500

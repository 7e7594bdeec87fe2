include = ["signoff/marfa_cpr.limits.toml", "signoff/marfa_cpr.common.toml", "signoff/marfa_cpr.bumps.toml"]
# Release 1.2: the loss-of-lock flag, made in metal only on release 1.1's final top. The
# design description, RTL and benches are the patched copy that make writes to build/eco12.
design = "build/eco12/design.json"
patience = 4

[vars]
views = "build/cpr_subcarrier/views"

# The synthesized netlist of release 1.2's RTL, so that equivalence proves the gate-level
# patch that was written in the spare cells' terms
[files]
synth = "build/marfa_cpr_lossflag/synth.v"
def = "build/marfa_cpr_lossflag/final.def"
gds = "build/marfa_cpr_lossflag/final.gds"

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
files = ["build/eco12/src/tests/gating_tb.sv"]
plusargs = ["+seed=1"]

# The workload run of the bench, which reads the patched copy's cases
[power]
workload = "test=workload,cases=cases"

# FROZEN
# The start is release 1.1's final top as make rebuilds it, which the edit stage has compared
# with the committed digest. Every placed cell, fill and spares included, stays the same cell
# in the same place, and the pins, their order and the outline stay. The layers listed carry
# nothing of the change: it routes on M2 to M6 with the cell pins on M1, and the changed nets
# lose their old wires, which reached M6 and, on the core clock leaf of the new flop, one via
# up to M7.
[frozen]
start = "build/marfa_cpr_lock/final.def"
keep = ["base_layers", "pins", "pin_order", "outline"]
layers = ["V7", "M8", "V8", "M9"]

# TARGETS OF THE CHANGE
# Set from the gate-level patch before the run: 19 spare cells are connected and no cell is
# added, removed, moved or resized. The patch changes the pins of 40 nets: 19 new nets on the
# spare cells' outputs, 17 nets of release 1.1 that gain or lose pins, and the tie nets of the
# four spare groups taken. No other net may be rerouted.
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
max = 40

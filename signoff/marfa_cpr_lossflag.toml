include = ["signoff/marfa_cpr.limits.toml", "signoff/marfa_cpr.bumps.toml"]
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

[[mode]]
name = "func"
sdc = ["constraints/marfa_cpr.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/marfa_cpr.shift.sdc"]

# PORTS IN FUNCTIONAL MODE
# Clock ports and scan_en carry no delay: scan_en is held at 0 by case analysis.
[[timing.port]]
name = "core_clk"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "hclk"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "scan_en"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# The core reset is timed against core_clk only to bound it (set_max_delay), so its delay is 0.
[[timing.port]]
name = "core_rst_n"
modes = ["func"]
input_ns = [0.0, 0.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Scan ports keep a tenth of their clock's period in functional mode, so that no endpoint
# is left unconstrained: 0.094 ns on core_clk, 0.2 ns for chain 5 on hclk.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.094]
output_ns = [0.0, 0.094]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# PORTS IN SHIFT MODE
# The functional budgets stay in force at the tester's 10 ns clocks.
[[timing.port]]
name = "sym_in_*"
modes = ["shift"]
input_ns = [0.0, 0.38]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "sym_out_*"
modes = ["shift"]
output_ns = [0.0, 0.42]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "core_clk"
modes = ["shift"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "hclk"
modes = ["shift"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "core_rst_n"
modes = ["shift"]
input_ns = [0.0, 0.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "core_rst_n is asserted asynchronously and released through the two-stage reset synchronizer u_reset_ctrl.u_reset_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_config_sender.config_request*"]
reason = "configuration request from hclk, a level held until acknowledged, taken by u_config_receiver.u_request_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_config_receiver.config_acknowledge*", "u_config_receiver.config_loaded*"]
reason = "acknowledge and loaded flag from core_clk, levels taken by u_config_sender.u_acknowledge_sync and u_loaded_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_status_sender.status_request*"]
reason = "status request from core_clk, a level held until acknowledged, taken by u_status_receiver.u_request_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_status_receiver.status_acknowledge*"]
reason = "status acknowledge from hclk, a level taken by u_status_sender.u_acknowledge_sync"

[[crossing]]
scheme = "qualified"
from = ["u_config_sender.held_*"]
reason = "configuration word held on hclk from capture until the acknowledge returns, and the core copies it only in the landing cycle that follows the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_status_sender.held_*"]
reason = "status snapshot held on core_clk from capture until the acknowledge returns, and the fabric copies it only in the landing cycle that follows the synchronized request"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "bit 0 of the transfer type only separates SEQ from NONSEQ and BUSY from IDLE, which the register slave treats alike"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first placement; the RTL declares the ports and ties the top's own outputs low"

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

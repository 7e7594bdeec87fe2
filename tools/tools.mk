THREADS := 4
empty :=
space := $(empty) $(empty)
comma := ,

# SYNTHESIS
# Inputs come from the environment: SYNTH_TOP, SYNTH_OUT, SYNTH_RTL, SYNTH_LIBS,
# SYNTH_SDC, SYNTH_DONT_USE, SYNTH_BLACKBOX and SYNTH_KEEP.
SYNTH_SCRIPT := tools/synth.tcl
SYNTH = gatesyn $(SYNTH_SCRIPT)
# Warnings of synthesis that name a constraint it could not apply
SYNTH_SDC_FAULTS := SDC-002

# LAYOUT
# $(1) stage script, $(2) log file
PNR = TOOL_HOOKS=tools/hooks laypnr -threads $(THREADS) -exit -no_splash -log $(2) $(1)
# Warnings of the timer that name a constraint that matched nothing
PNR_SDC_FAULTS := \[WARNING STA-[0-9]+\] .*(not found|does nothing)

# EQUIVALENCE
# Reference of the RTL without the scan outputs: $(1) top, $(2) output, $(3) libraries,
# $(4) sources
EQUIV_REFERENCE = gatesyn ref --top $(1) $(addprefix --lib ,$(3)) --remove-port scan_out \
  --threads $(THREADS) -o $(2) --findings $(2).findings $(4)
# Wires of the reference $(1) that the RTL leaves undefined (x), one a line
EQUIV_UNDEFINED = sed -n 's/^x \([^ ]*\)$$/\1/p' $(1).findings
# Job written into the folder $(1), with the reference in ref/, the netlist in net/ and
# the stages of synthesis in stages/: $(2) top, $(3) clock, $(4) libraries, $(5) any word
# if an undefined value of the RTL may take any value in the netlist, as a read past the
# end of an array may in hardware. Scan is compared with scan_en held at 0 and the scan
# outputs removed from both sides.
EQUIV_JOB = { \
  echo "input_paths:"; \
  echo "  - ['ref/ref.v', 'ref/ref.v.boxes']"; \
  echo "  - ['net/net.v', 'ref/ref.v.boxes']"; \
  echo "verilog_design1_top: '$(2)'"; \
  echo "verilog_design2_top: '$(2)'"; \
  echo "liberty_files: [$(subst $(space),$(comma)$(space),$(strip $(4)))]"; \
  echo "mode: replace"; \
  echo "golden_x: $(if $(strip $(5)),dont_care,free)"; \
  echo "coarse_cells: true"; \
  echo "clock: ['$(3)']"; \
  echo "constants: {scan_en: 0}"; \
  echo "hints: ['stages']"; \
  echo "threads: $(THREADS)"; \
  echo "budget_wall_s: 1800"; \
  echo "report_json: 'report.json'"; \
  echo "log_file: 'eqcheck.log'"; \
  } > $(1)/job.yaml
# Runs the job in its own folder, which must be a real path. Exit 0 is a proof, 1 a
# difference, any other code no answer.
EQUIV = cd $(1) && eqcheck --config job.yaml
# Line of the log $(1) that gives the verdict
EQUIV_VERDICT = grep -m1 -o 'Verdict: .*' $(1)/eqcheck.log | cut -c1-160

# SIMULATION
SIM = poppy
# Own tests in the simulator: $(1) sources with the bench last, $(2) bench top, $(3) plusargs.
# The simulator runs four-state and exits 1 on an error or a failed assertion.
SIM_MODELS := sim/ICGx1_ASAP7_75t_R.v sim/fakeregfile_64x64.v
SIM_RUN = $(SIM) sim $(SIM_MODELS) $(1) --top $(2) --timescale 1ns/1ps --threads $(THREADS) +period_ns=0.941 $(3)

# OWN SIGN-OFF CHECKS
# Scan shift on a netlist, zero delay from an unknown start: $(1) cell libraries, whose
# modules are never tops, $(2) models, netlists and the generated bench last.
SCAN_SIM = $(SIM) sim $(addprefix -v ,$(1)) $(2) --top scan_shift_tb --timescale 1ns/1ps -nospecify \
  --threads $(THREADS) --seed 1
# Own tests on netlists, zero delay: $(1) cell libraries, whose modules are never tops,
# $(2) sources with the bench last, $(3) bench top, $(4) plusargs.
NETLIST_SIM = $(SIM) sim $(addprefix -v ,$(1)) $(SIM_MODELS) $(2) --top $(3) --timescale 1ns/1ps -nospecify \
  --threads $(THREADS) +period_ns=0.941 $(4)
# Two-state build of the top-level bench that dumps activity: $(1) build folder, $(2) sources.
# Nets whose names start with an underscore are dumped too, as most netlist nets do.
TRACE_BUILD = $(SIM) verilate --binary --timing --trace --trace-underscore --timescale 1ns/1ps \
  -Wno-fatal -Wno-lint -Wno-style --top-module power_trace --Mdir $(1) -j $(THREADS) $(2) -o power_trace
# One run of that build from the project root: $(1) build folder, $(2) plusargs. A run
# that stops on an error of the simulator can still exit 0, so the caller reads the
# bench's verdict from the log.
TRACE_RUN = $(1)/power_trace +period_ns=0.941 $(2)

include tools/tools.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

export FLOW_HOME ?= /opt/orfs/flow
export TMPDIR ?= /tmp

PARTITION := cpr_subcarrier
PART_DIR := build/$(PARTITION)
PART_SETTINGS := flow/partition/settings.tcl
# Library lists and stage procedures of both levels, which the settings of each level read
FLOW_COMMON := flow/common.tcl
PART_SDC := constraints/$(PARTITION).func.sdc constraints/$(PARTITION).shift.sdc constraints/$(PARTITION).common.sdc
SRAM_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib

# Values of the layout settings, so that synthesis reads the same libraries and cell bars
setting = $(shell printf 'source %s\nputs [join $$%s]\n' $(1) $(2) | BUILD_DIR=$(3) tclsh)
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))

PART_RTL := $(call design_files,designs/$(PARTITION).json)
PART_LIBS := $(call setting,$(PART_SETTINGS),slow_libs,$(PART_DIR))
PART_DONT_USE := $(call setting,$(PART_SETTINGS),dont_use_cells,$(PART_DIR))
PART_LIB_FILES := $(filter-out $(PART_DIR)/%,$(PART_LIBS))
SYNC_MODULES := cpr_sync cpr_reset_sync

.PHONY: all synth synth-top place partition place-top views gds picture-routed ci ci-flow equivalence check-floorplan \
        check-floorplan-bad picture clean-partition clean-top FORCE
all: partition top

# CONTENT STAMPS
# A stage reruns when the hash of its inputs differs from the one in its stamp, whatever
# the file dates say. $(1) inputs, $(2) output that must exist, $(3) command.
define run_stage
	@mkdir -p $(dir $@)
	@hash=$$(cat $(1) | sha256sum | cut -d' ' -f1); \
	if [ -e $(2) ] && [ "$$(cat $@ 2>/dev/null)" = "$$hash" ]; then \
	  echo "$(notdir $(basename $@)): inputs unchanged"; \
	else \
	  rm -f $@; echo "$(notdir $(basename $@)): running"; \
	  $(3) && echo $$hash > $@; \
	fi
	@test -e $@
endef

# SRAM VIEW
# Run-time copy of the SRAM Liberty without its power groups: each SRAM is counted
# at 1.2 mW by sign-off instead.
$(PART_DIR)/sram_lib.stamp: scripts/strip_liberty_power.py $(SRAM_LIB) FORCE
	$(call run_stage,$(filter-out FORCE,$^),$(PART_DIR)/fakeregfile_64x64.lib,\
	  python3 scripts/strip_liberty_power.py $(SRAM_LIB) $(PART_DIR)/fakeregfile_64x64.lib)

# SYNTHESIS
$(PART_DIR)/synth.stamp: $(PART_DIR)/sram_lib.stamp $(PART_RTL) $(PART_SDC) $(SYNTH_SCRIPT) tools/tools.mk \
                         $(PART_SETTINGS) $(FLOW_COMMON) FORCE
	$(call run_stage,$(filter-out FORCE,$^),$(PART_DIR)/synth.v,\
	  rm -rf $(PART_DIR)/stages && \
	  SYNTH_TOP=$(PARTITION) SYNTH_OUT=$(PART_DIR) SYNTH_RTL="$(PART_RTL)" SYNTH_LIBS="$(PART_LIBS)" \
	  SYNTH_SDC=constraints/$(PARTITION).func.sdc SYNTH_DONT_USE="$(PART_DONT_USE)" \
	  SYNTH_BLACKBOX=fakeregfile_64x64 SYNTH_KEEP="$(SYNC_MODULES)" \
	  $(SYNTH) > $(PART_DIR)/synth.log 2>&1 && \
	  ! grep -E '$(SYNTH_SDC_FAULTS)' $(PART_DIR)/synth.log && \
	  python3 scripts/cell_report.py $(PART_DIR)/synth.v | tee $(PART_DIR)/synth.summary.txt)

synth: $(PART_DIR)/synth.stamp

# LAYOUT STAGES
# Each stage reads the database of the one before and writes its own, with a log and
# its worst slack beside it. $(1) build folder, $(2) script folder, $(3) stage, $(4) the
# stage before, $(5) other inputs. BUILD_ENV.FOLDER holds settings of the environment that
# a build folder's stages take, such as a release variant.
define layout_stage
$(1)/$(3).stamp: $(1)/$(4).stamp $(2)/$(3).tcl $(5) FORCE
	$$(call run_stage,$$(filter-out FORCE,$$^),$(1)/$(3).odb,\
	  $$(BUILD_ENV.$(1)) BUILD_DIR=$(1) $$(call PNR,$(2)/$(3).tcl,$(1)/$(3).log) > /dev/null && \
	  ! grep -E '$$(PNR_SDC_FAULTS)' $(1)/$(3).log && \
	  grep -E '^(worst slack|tns)' $(1)/$(3).log | tee $(1)/$(3).timing.txt)
endef

PART_STAGES := floorplan pdn scan_swap place_global scan_stitch place_detail repair
PART_ROUTE_STAGES := cts cts_repair hold route_global route_detail eco final
PART_FLOW_INPUTS := $(PART_SETTINGS) $(FLOW_COMMON) $(PART_SDC) $(PART_LIB_FILES) tools/tools.mk
$(eval $(call layout_stage,$(PART_DIR),flow/partition,floorplan,synth,$(PART_FLOW_INPUTS)))
$(eval $(call layout_stage,$(PART_DIR),flow/partition,pdn,floorplan,$(PART_FLOW_INPUTS)))
$(eval $(call layout_stage,$(PART_DIR),flow/partition,scan_swap,pdn,$(PART_FLOW_INPUTS)))
$(eval $(call layout_stage,$(PART_DIR),flow/partition,place_global,scan_swap,$(PART_FLOW_INPUTS)))
$(eval $(call layout_stage,$(PART_DIR),flow/partition,scan_stitch,place_global,$(PART_FLOW_INPUTS)))
$(eval $(call layout_stage,$(PART_DIR),flow/partition,place_detail,scan_stitch,$(PART_FLOW_INPUTS)))
$(eval $(call layout_stage,$(PART_DIR),flow/partition,repair,place_detail,$(PART_FLOW_INPUTS)))

# CLOCK TREE AND ROUTING
# The eco stage repairs what the routed database still misses on extracted wires, and
# final fills the rows and writes the database, DEF, netlist and constraints.
$(eval $(call layout_stage,$(PART_DIR),flow/partition,cts,repair,$(PART_FLOW_INPUTS)))
$(eval $(call layout_stage,$(PART_DIR),flow/partition,cts_repair,cts,$(PART_FLOW_INPUTS)))
$(eval $(call layout_stage,$(PART_DIR),flow/partition,hold,cts_repair,$(PART_FLOW_INPUTS)))
$(eval $(call layout_stage,$(PART_DIR),flow/partition,route_global,hold,$(PART_FLOW_INPUTS)))
$(eval $(call layout_stage,$(PART_DIR),flow/partition,route_detail,route_global,$(PART_FLOW_INPUTS)))
$(eval $(call layout_stage,$(PART_DIR),flow/partition,eco,route_detail,$(PART_FLOW_INPUTS)))
$(eval $(call layout_stage,$(PART_DIR),flow/partition,final,eco,$(PART_FLOW_INPUTS)))

# GDS
# KLayout merges the kit's cell layouts into the routed DEF. The SRAM model has no
# layout and stays an empty cell.
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
PART_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
PART_CELL_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
$(PART_DIR)/gds.stamp: $(PART_DIR)/final.stamp flow/partition/gds.py FORCE
	$(call run_stage,$(filter-out FORCE,$^),$(PART_DIR)/final.gds,\
	  python3 flow/partition/gds.py $(PART_DIR)/final.def $(PART_DIR)/final.gds $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    'fakeregfile_*' $(PART_LEFS) -- $(PART_CELL_GDS) > $(PART_DIR)/gds.log 2>&1)

gds: $(PART_DIR)/gds.stamp

# HAND-OFF VIEWS
# Abstract, timing models by corner, netlist, parasitics and constraints of a routed
# level: $(1) build folder, $(2) script folder, $(3) design, $(4) other inputs. Each
# corner is written in a session of its own.
define views_stage
$(1)/views.stamp: $(1)/final.stamp $(2)/views.tcl $(4) FORCE
	$$(call run_stage,$$(filter-out FORCE,$$^),$(1)/views/$(3).lef,\
	  for corner in slow typical fast; do \
	    VIEW_CORNER=$$$$corner $$(BUILD_ENV.$(1)) BUILD_DIR=$(1) \
	      $$(call PNR,$(2)/views.tcl,$(1)/views_$$$$corner.log) > /dev/null && \
	    ! grep -E '$$(PNR_SDC_FAULTS)' $(1)/views_$$$$corner.log || exit 1; \
	  done)
endef

$(eval $(call views_stage,$(PART_DIR),flow/partition,$(PARTITION),$(PART_FLOW_INPUTS)))

# BUDGET VIEWS
# The partition is timed alone in its own functional constraints at SS and FF, and each
# pin's slack moves its arcs onto its budget: setup and clock-to-output in the slow view,
# hold and clock-to-output in the fast one. The top's flow times the partitions by these
# views, so that its repair keeps to the budgets. Sign-off and the hand-off take the real
# views.
BUDGET_DIR := $(PART_DIR)/budget
$(PART_DIR)/budget_views.stamp: $(PART_DIR)/views.stamp scripts/flat_timing.tcl scripts/budget_liberty.py \
                                $(PART_FLOW_INPUTS) FORCE
	$(call run_stage,$(filter-out FORCE,$^),$(PART_DIR)/views/$(PARTITION)_fast_budget.lib,\
	  mkdir -p $(BUDGET_DIR) && \
	  for corner in slow fast; do \
	    side=late; [ $$corner = slow ] || side=early; \
	    BUILD_DIR=$(PART_DIR) FLAT_STEP=partition FLAT_MODE=func FLAT_CORNER=$$corner FLAT_DIR=$(BUDGET_DIR) \
	      FLAT_PART_NETLIST=$(PART_DIR)/final.v FLAT_PART_SPEF=$(PART_DIR)/views/$(PARTITION)_$$corner.spef \
	      $(call PNR,scripts/flat_timing.tcl,$(BUDGET_DIR)/partition_func_$$corner.log) > /dev/null && \
	    grep -E '^PASS' $(BUDGET_DIR)/partition_func_$$corner.log && \
	    ! grep -E '$(PNR_SDC_FAULTS)' $(BUDGET_DIR)/partition_func_$$corner.log && \
	    python3 scripts/budget_liberty.py $(PART_DIR)/views/$(PARTITION)_$$corner.lib \
	      $(BUDGET_DIR)/partition_func_$$corner.txt $(PART_DIR)/views/$(PARTITION)_$${corner}_budget.lib \
	      --side $$side || exit 1; \
	  done)

views: $(PART_DIR)/views.stamp $(PART_DIR)/budget_views.stamp

place: $(PART_DIR)/repair.stamp check-floorplan picture
	@for stage in $(PART_STAGES); do \
	  printf '%-14s %s\n' $$stage "$$(tr '\n' ' ' < $(PART_DIR)/$$stage.timing.txt)"; \
	done | tee $(PART_DIR)/timing_by_stage.txt

partition: place $(PART_DIR)/final.stamp gds views picture-routed
	@for stage in $(PART_STAGES) $(PART_ROUTE_STAGES); do \
	  printf '%-14s %s\n' $$stage "$$(tr '\n' ' ' < $(PART_DIR)/$$stage.timing.txt)"; \
	done | tee $(PART_DIR)/timing_by_stage.txt

# CI FLOW
# Through global placement, the stitched chains and legalization. The stitch stage ends
# with the checks of unconstrained endpoints, macros and supplies, legalization checks
# the rows and the grid, and the floorplan check follows on the legal database.
ci-flow: $(PART_DIR)/place_detail.stamp
	BUILD_DIR=$(PART_DIR) CHECK_STAGE=place_detail \
	  $(call PNR,scripts/check_floorplan.tcl,$(PART_DIR)/check_floorplan_ci.log) | grep -E '^(PASS|FAIL|all)'


# EQUIVALENCE
# The netlist of the last stage of the CI flow against the RTL, scan held off.
EQ_DIR = $(realpath $(PART_DIR))/equivalence
equivalence: $(PART_DIR)/place_detail.stamp
	rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/ref $(EQ_DIR)/net
	$(call EQUIV_REFERENCE,$(PARTITION),$(EQ_DIR)/ref/ref.v,$(PART_LIBS),$(PART_RTL)) > $(EQ_DIR)/ref/ref.log 2>&1
	python3 scripts/remove_ports.py $(PART_DIR)/place_detail.v scan_out $(EQ_DIR)/net/net.v
	cp -r $(PART_DIR)/stages $(EQ_DIR)/stages
	$(call EQUIV_JOB,$(EQ_DIR),$(PARTITION),core_clk,$(PART_LIB_FILES) $(realpath $(PART_DIR))/fakeregfile_64x64.lib)
	$(call EQUIV,$(EQ_DIR))

# FLOORPLAN CHECK
check-floorplan: $(PART_DIR)/repair.stamp
	BUILD_DIR=$(PART_DIR) $(call PNR,scripts/check_floorplan.tcl,$(PART_DIR)/check_floorplan.log) \
	  | grep -E '^(PASS|FAIL|all)'

# The same check on a floorplan that breaks its targets must fail.
check-floorplan-bad: $(PART_DIR)/place_detail.stamp
	@if BUILD_DIR=$(PART_DIR) CHECK_STAGE=place_detail CHECK_CASE=tests/cases/floorplan_bad.tcl \
	    $(call PNR,scripts/check_floorplan.tcl,$(PART_DIR)/check_floorplan_bad.log) > /dev/null; then \
	  echo "check_floorplan passed a bad floorplan"; exit 1; \
	else \
	  grep -E '^FAIL' $(PART_DIR)/check_floorplan_bad.log; echo "check_floorplan failed the bad floorplan, as it must"; \
	fi

# PICTURE
# OpenROAD draws the placed and the routed DEF without a window.
picture: $(PART_DIR)/repair.stamp
	BUILD_DIR=$(PART_DIR) QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/partition/picture.tcl \
	  > $(PART_DIR)/picture.log 2>&1

picture-routed: $(PART_DIR)/final.stamp
	BUILD_DIR=$(PART_DIR) QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/partition/picture_routed.tcl \
	  > $(PART_DIR)/picture_routed.log 2>&1

# TOP SYNTHESIS
# The partition is a black box here; the top places it as a hardened block.
TOP := marfa_cpr
TOP_DIR := build/$(TOP)
TOP_SETTINGS := flow/top/settings.tcl
TOP_SDC := constraints/$(TOP).func.sdc constraints/$(TOP).shift.sdc constraints/$(TOP).common.sdc
TOP_RTL := $(call design_files,design.json)
# Synthesis sees the partition as a black box without timing, so the top's netlist needs
# nothing of the partition's layout and CI can synthesize it alone.
TOP_LIBS := $(filter-out $(PART_DIR)/%,$(call setting,$(TOP_SETTINGS),slow_libs,$(TOP_DIR)))
TOP_DONT_USE := $(call setting,$(TOP_SETTINGS),dont_use_cells,$(TOP_DIR))
# The units that the top floorplan holds in regions stay modules, so that layout finds
# every cell of each by its module: the slave with the hclk side of both crossings at the
# north end of the spine, and the estimator with the core side and the reset controller at
# its middle.
TOP_UNITS := cpr_ahb_slave cpr_config_sender cpr_status_receiver \
  cpr_freq_estimator cpr_config_receiver cpr_status_sender cpr_reset_ctrl

$(TOP_DIR)/synth.stamp: $(TOP_RTL) $(TOP_SDC) $(SYNTH_SCRIPT) tools/tools.mk $(TOP_SETTINGS) $(FLOW_COMMON) \
                       scripts/flatten_units.tcl FORCE
	$(call run_stage,$(filter-out FORCE,$^),$(TOP_DIR)/synth.v,\
	  rm -rf $(TOP_DIR)/units && mkdir -p $(TOP_DIR)/units && \
	  SYNTH_TOP=$(TOP) SYNTH_OUT=$(TOP_DIR)/units SYNTH_RTL="$(TOP_RTL)" SYNTH_LIBS="$(TOP_LIBS)" \
	  SYNTH_SDC=constraints/$(TOP).func.sdc SYNTH_DONT_USE="$(TOP_DONT_USE)" \
	  SYNTH_BLACKBOX="$(PARTITION)" SYNTH_KEEP="$(SYNC_MODULES) $(TOP_UNITS)" \
	  $(SYNTH) > $(TOP_DIR)/synth.log 2>&1 && \
	  ! grep -E '$(SYNTH_SDC_FAULTS)' $(TOP_DIR)/synth.log && \
	  UNITS_IN=$(TOP_DIR)/units/synth.v UNITS_OUT=$(TOP_DIR)/synth.v UNITS_SYNCHRONIZERS="$(SYNC_MODULES)" \
	    UNITS="$(TOP_UNITS)" yosys -q -c scripts/flatten_units.tcl > $(TOP_DIR)/flatten_units.log 2>&1 && \
	  python3 scripts/cell_report.py $(TOP_DIR)/synth.v | tee $(TOP_DIR)/synth.summary.txt)

synth-top: $(TOP_DIR)/synth.stamp

# TOP LAYOUT
TOP_STAGES := floorplan pdn scan_swap place_global scan_stitch place_detail repair
TOP_FLOW_INPUTS := $(TOP_SETTINGS) $(FLOW_COMMON) $(TOP_SDC) tools/tools.mk
$(eval $(call layout_stage,$(TOP_DIR),flow/top,floorplan,synth,$(TOP_FLOW_INPUTS) $(PART_DIR)/views.stamp \
  $(PART_DIR)/budget_views.stamp))
$(eval $(call layout_stage,$(TOP_DIR),flow/top,pdn,floorplan,$(TOP_FLOW_INPUTS)))
$(eval $(call layout_stage,$(TOP_DIR),flow/top,scan_swap,pdn,$(TOP_FLOW_INPUTS)))
$(eval $(call layout_stage,$(TOP_DIR),flow/top,place_global,scan_swap,$(TOP_FLOW_INPUTS)))
$(eval $(call layout_stage,$(TOP_DIR),flow/top,scan_stitch,place_global,$(TOP_FLOW_INPUTS)))
$(eval $(call layout_stage,$(TOP_DIR),flow/top,place_detail,scan_stitch,$(TOP_FLOW_INPUTS)))
$(eval $(call layout_stage,$(TOP_DIR),flow/top,repair,place_detail,$(TOP_FLOW_INPUTS)))

# CHECKED TOP BUILD
# The own checks read the top in CHECK_TOP_DIR, simulate it with the RTL packages, bench,
# tests and cases under CHECK_SOURCES (the checkout when empty) and take its clocks from
# CHECK_DESIGN. Another partition build is read from CHECK_PART_DIR with its description in
# CHECK_PART_DESIGN. This file builds only the top in TOP_DIR. Any other build, such as the
# ECO's, is read as it stands: its checks take its final database, netlist and views, fail
# where one is missing, and write under a folder of their own.
CHECK_TOP_DIR := $(TOP_DIR)
CHECK_SOURCES :=
CHECK_DESIGN := design.json
CHECK_PART_DIR := $(PART_DIR)
CHECK_PART_DESIGN := designs/$(PARTITION).json
sources = $(addprefix $(if $(CHECK_SOURCES),$(patsubst %/,%,$(CHECK_SOURCES))/),$(1))
ifeq ($(CHECK_TOP_DIR),$(TOP_DIR))
CHECK_DIR := build/checks
CHECK_TOP_LOGS := $(TOP_DIR)
FLOORPLAN_TOP_STAGE :=
FLOORPLAN_TOP_INPUTS := $(TOP_DIR)/repair.stamp
TOP_PATHS_INPUTS := $(TOP_DIR)/views.stamp
else
CHECK_DIR := build/checks/$(notdir $(CHECK_TOP_DIR))
CHECK_TOP_LOGS := $(CHECK_DIR)/top
# Only the release flow leaves the placed database that the floorplan check was written
# for, so another build is checked on its final one, with clock tree, fill and spare cells.
FLOORPLAN_TOP_STAGE := final
FLOORPLAN_TOP_INPUTS := $(CHECK_TOP_DIR)/final.odb | $(CHECK_TOP_LOGS)
TOP_PATHS_INPUTS := $(CHECK_TOP_DIR)/final.odb $(foreach corner,slow fast,$(CHECK_TOP_DIR)/views/$(TOP)_$(corner).spef) \
  | $(CHECK_TOP_LOGS)
$(CHECK_TOP_LOGS):
	@mkdir -p $@
endif

.PHONY: check-floorplan-top picture-top early
place-top: $(TOP_DIR)/repair.stamp check-floorplan-top picture-top
	@for stage in $(TOP_STAGES); do \
	  printf '%-14s %s\n' $$stage "$$(tr '\n' ' ' < $(TOP_DIR)/$$stage.timing.txt)"; \
	done | tee $(TOP_DIR)/timing_by_stage.txt

check-floorplan-top: $(FLOORPLAN_TOP_INPUTS)
	$(if $(FLOORPLAN_TOP_STAGE),CHECK_STAGE=$(FLOORPLAN_TOP_STAGE) )BUILD_DIR=$(CHECK_TOP_DIR) $(call PNR,scripts/check_floorplan_top.tcl,$(CHECK_TOP_LOGS)/check_floorplan.log) \
	  | grep -E '^(PASS|FAIL|all)'

# Worst paths of the AHB-Lite ports, the held words between the two ends of the spine, the
# hclk registers and the whole top, in each mode at each corner
.PHONY: top-paths
top-paths: $(TOP_PATHS_INPUTS)
	@status=0; \
	for mode in func shift; do for corner in slow fast; do \
	  BUILD_DIR=$(CHECK_TOP_DIR) PATHS_MODE=$$mode PATHS_CORNER=$$corner \
	    $(call PNR,scripts/top_paths.tcl,$(CHECK_TOP_LOGS)/paths_$${mode}_$$corner.log) > /dev/null || status=1; \
	  grep -E '^(PATH|PASS|FAIL)' $(CHECK_TOP_LOGS)/paths_$${mode}_$$corner.log || \
	    { echo "FAIL top paths $$mode $$corner: no result"; status=1; }; \
	done; done; \
	exit $$status

# The same check with a register of the configuration receiver moved to the slave's
# region must fail.
.PHONY: check-floorplan-top-bad
check-floorplan-top-bad: $(TOP_DIR)/repair.stamp
	@if BUILD_DIR=$(TOP_DIR) CHECK_CASE=tests/cases/floorplan_top_bad.tcl \
	    $(call PNR,scripts/check_floorplan_top.tcl,$(TOP_DIR)/check_floorplan_bad.log) > /dev/null; then \
	  echo "check_floorplan_top passed a misplaced unit"; exit 1; \
	else \
	  grep -E '^FAIL' $(TOP_DIR)/check_floorplan_bad.log; echo "check_floorplan_top failed the misplaced unit, as it must"; \
	fi

# A spare flop whose scan input leaves its tie for a live net, without joining a chain,
# must fail the chain cover. Only a top with spare cells can show it, so the release 1.0
# build is replaced by release 1.1's.
SPARE_TOP_DIR := $(if $(filter $(TOP_DIR),$(CHECK_TOP_DIR)),build/$(TOP)_lock,$(CHECK_TOP_DIR))
SPARE_TOP_LOGS := build/checks/$(notdir $(SPARE_TOP_DIR))/top
.PHONY: check-floorplan-top-spare-bad
check-floorplan-top-spare-bad: $(SPARE_TOP_DIR)/final.odb
	@mkdir -p $(SPARE_TOP_LOGS)
	@if CHECK_STAGE=final BUILD_DIR=$(SPARE_TOP_DIR) CHECK_CASE=tests/cases/floorplan_top_spare_bad.tcl \
	    $(call PNR,scripts/check_floorplan_top.tcl,$(SPARE_TOP_LOGS)/check_floorplan_spare_bad.log) > /dev/null; then \
	  echo "check_floorplan_top passed a live spare flop off the chains"; exit 1; \
	elif grep -q '^FAIL chain_cover' $(SPARE_TOP_LOGS)/check_floorplan_spare_bad.log; then \
	  grep -E '^(case|FAIL)' $(SPARE_TOP_LOGS)/check_floorplan_spare_bad.log; \
	  echo "check_floorplan_top failed the live spare flop off the chains, as it must"; \
	else \
	  echo "check_floorplan_top failed without a chain cover verdict"; exit 1; \
	fi

picture-top: $(TOP_DIR)/repair.stamp
	BUILD_DIR=$(TOP_DIR) QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/top/picture.tcl \
	  > $(TOP_DIR)/picture.log 2>&1

# TOP CLOCK TREE AND ROUTING
# The stages follow those of the partition, with one more ECO round for drive strength
# ahead of the fill. The top's GDS takes the partition's GDS for each of the eight
# instances.
TOP_ROUTE_STAGES := cts cts_repair hold route_global route_detail eco eco_drive final
$(eval $(call layout_stage,$(TOP_DIR),flow/top,cts,repair,$(TOP_FLOW_INPUTS)))
$(eval $(call layout_stage,$(TOP_DIR),flow/top,cts_repair,cts,$(TOP_FLOW_INPUTS)))
$(eval $(call layout_stage,$(TOP_DIR),flow/top,hold,cts_repair,$(TOP_FLOW_INPUTS)))
$(eval $(call layout_stage,$(TOP_DIR),flow/top,route_global,hold,$(TOP_FLOW_INPUTS)))
$(eval $(call layout_stage,$(TOP_DIR),flow/top,route_detail,route_global,$(TOP_FLOW_INPUTS)))
$(eval $(call layout_stage,$(TOP_DIR),flow/top,eco,route_detail,$(TOP_FLOW_INPUTS)))
$(eval $(call layout_stage,$(TOP_DIR),flow/top,eco_drive,eco,$(TOP_FLOW_INPUTS)))
$(eval $(call layout_stage,$(TOP_DIR),flow/top,final,eco_drive,$(TOP_FLOW_INPUTS)))

TOP_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(PART_DIR)/views/$(PARTITION).lef
$(TOP_DIR)/gds.stamp: $(TOP_DIR)/final.stamp $(PART_DIR)/gds.stamp flow/partition/gds.py FORCE
	$(call run_stage,$(filter-out FORCE,$^),$(TOP_DIR)/final.gds,\
	  python3 flow/partition/gds.py $(TOP_DIR)/final.def $(TOP_DIR)/final.gds $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    'fakeregfile_*' $(TOP_LEFS) -- $(PART_CELL_GDS) $(PART_DIR)/final.gds > $(TOP_DIR)/gds.log 2>&1)

# The top's hand-off views for chip integration, written as the partition's are
$(eval $(call views_stage,$(TOP_DIR),flow/top,$(TOP),$(TOP_FLOW_INPUTS)))

.PHONY: top gds-top views-top picture-top-routed picture-top-congestion
gds-top: $(TOP_DIR)/gds.stamp

views-top: $(TOP_DIR)/views.stamp

# Congestion map of the global route, from the router's own guides: the share of the
# tracks that the guides take in each gcell, and the wires at each west mouth of the spine
picture-top-congestion: $(TOP_DIR)/route_global.stamp
	BUILD_DIR=$(TOP_DIR) $(call PNR,flow/top/export_route.tcl,$(TOP_DIR)/export_route.log) > /dev/null
	python3 scripts/congestion_map.py $(TOP_DIR)/picture/route_global.def $(TOP_DIR)/picture/route_global.guide \
	  --block-lef $(PART_DIR)/views/$(PARTITION).lef --block-master $(PARTITION) --blocked-layers M2 M3 M4 M5 M6 \
	  --adjustment $(call setting,$(TOP_SETTINGS),routing_adjustment,$(TOP_DIR)) \
	  --west $(call setting,$(TOP_SETTINGS),west_column,$(TOP_DIR)) \
	  --halo $(call setting,$(TOP_SETTINGS),partition_halo,$(TOP_DIR)) --scale 1 \
	  --png $(TOP_DIR)/congestion.png | tee $(TOP_DIR)/congestion.txt

picture-top-routed: $(TOP_DIR)/final.stamp
	BUILD_DIR=$(TOP_DIR) QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/top/picture_routed.tcl \
	  > $(TOP_DIR)/picture_routed.log 2>&1

top: place-top $(TOP_DIR)/final.stamp gds-top views-top picture-top-routed picture-top-congestion
	@for stage in $(TOP_STAGES) $(TOP_ROUTE_STAGES); do \
	  printf '%-14s %s\n' $$stage "$$(tr '\n' ' ' < $(TOP_DIR)/$$stage.timing.txt)"; \
	done | tee $(TOP_DIR)/timing_by_stage.txt

# RELEASE 1.1: LOOP LOCK INDICATION
# The change is an ECO on release 1.0's routed top, which the stages above rebuild as they
# were. Its RTL and test change is eco/lock.patch, applied to a copy of the sources, and
# the partition is not touched. The cones of the new and changed registers are taken from
# the synthesized netlist of the patched RTL; every other cell of release 1.0 stays where
# it was.
LOCK := $(TOP)_lock
LOCK_DIR := build/$(LOCK)
LOCK_SRC := build/eco/src
LOCK_PATCH := eco/lock.patch
LOCK_COPIED := rtl model tb tests sim designs design.json
LOCK_SOURCES := $(shell find $(LOCK_COPIED) -type f -not -name '*.pyc' 2>/dev/null | sort)
LOCK_FLOW_INPUTS := flow/lock/settings.tcl $(TOP_FLOW_INPUTS)
lock_design_files = $$(python3 -c 'import json, sys; print(" ".join("$(LOCK_SRC)/" + f for f in json.load(open(sys.argv[1]))["files"]))' $(LOCK_SRC)/design.json)

# The patched copy, its test cases written by its own model, and its design description
# with paths from the project's root, which the sign-off configuration of release 1.1 reads
LOCK_DESIGN := build/eco/design.json
$(LOCK_SRC)/patch.stamp: $(LOCK_PATCH) $(LOCK_SOURCES) scripts/relocate_design.py FORCE
	$(call run_stage,$(filter-out FORCE,$^),$(LOCK_SRC)/rtl.hash,\
	  rm -rf $(LOCK_SRC) && mkdir -p $(LOCK_SRC) && cp -r $(LOCK_COPIED) $(LOCK_SRC)/ && \
	  patch -d $(LOCK_SRC) -p1 --no-backup-if-mismatch --quiet < $(LOCK_PATCH) && \
	  (cd $(LOCK_SRC) && python3 model/gen_cases.py) > build/eco/gen_cases.log && \
	  python3 scripts/relocate_design.py $(LOCK_SRC)/design.json $(LOCK_SRC) $(LOCK_DESIGN) && \
	  cat $(lock_design_files) | sha256sum > $(LOCK_SRC)/rtl.hash)

lock-source: $(LOCK_SRC)/patch.stamp

# Synthesis of the patched RTL, as release 1.0's top was synthesized. It reads the hash
# of the patched RTL alone, so that a change of the benches or cases does not redo it.
$(LOCK_SRC)/rtl.hash: $(LOCK_SRC)/patch.stamp

$(LOCK_DIR)/synth.stamp: $(LOCK_SRC)/rtl.hash $(TOP_SDC) $(SYNTH_SCRIPT) tools/tools.mk $(TOP_SETTINGS) $(FLOW_COMMON) \
                        scripts/flatten_units.tcl FORCE
	$(call run_stage,$(filter-out FORCE,$^),$(LOCK_DIR)/synth.v,\
	  rm -rf $(LOCK_DIR)/units && mkdir -p $(LOCK_DIR)/units && \
	  SYNTH_TOP=$(TOP) SYNTH_OUT=$(LOCK_DIR)/units SYNTH_RTL="$(lock_design_files)" SYNTH_LIBS="$(TOP_LIBS)" \
	  SYNTH_SDC=constraints/$(TOP).func.sdc SYNTH_DONT_USE="$(TOP_DONT_USE)" \
	  SYNTH_BLACKBOX="$(PARTITION)" SYNTH_KEEP="$(SYNC_MODULES) $(TOP_UNITS)" \
	  $(SYNTH) > $(LOCK_DIR)/synth.log 2>&1 && \
	  ! grep -E '$(SYNTH_SDC_FAULTS)' $(LOCK_DIR)/synth.log && \
	  UNITS_IN=$(LOCK_DIR)/units/synth.v UNITS_OUT=$(LOCK_DIR)/synth.v UNITS_SYNCHRONIZERS="$(SYNC_MODULES)" \
	    UNITS="$(TOP_UNITS)" yosys -q -c scripts/flatten_units.tcl > $(LOCK_DIR)/flatten_units.log 2>&1 && \
	  python3 scripts/cell_report.py $(LOCK_DIR)/synth.v | tee $(LOCK_DIR)/synth.summary.txt)

# The patch for the layout: changed endpoints, new registers and the cells of the changed
# cones, with the nets of release 1.0 that they reuse
$(LOCK_DIR)/patch.stamp: $(LOCK_DIR)/synth.stamp $(TOP_DIR)/synth.stamp $(TOP_DIR)/final.stamp scripts/eco_cones.py \
                        scripts/cone_compare.py scripts/netlist.py FORCE
	$(call run_stage,$(filter-out FORCE,$^),$(LOCK_DIR)/eco_patch.tcl,\
	  rm -rf $(LOCK_DIR)/compare && mkdir -p $(LOCK_DIR)/compare && \
	  python3 scripts/cone_compare.py $(TOP_DIR)/synth.v $(LOCK_DIR)/synth.v $(LOCK_DIR)/compare \
	    > $(LOCK_DIR)/compare/compare.log && \
	  python3 scripts/eco_cones.py --new $(LOCK_DIR)/synth.v --old $(TOP_DIR)/synth.v --routed $(TOP_DIR)/final.v \
	    --top $(TOP) --hierarchy $(SYNC_MODULES) --lef $(filter-out $(PLATFORM_DIR)/lef/asap7_tech%,$(TOP_LEFS)) \
	    --compare $(LOCK_DIR)/compare/cone_diff.json --tcl $(LOCK_DIR)/eco_patch.tcl --json $(LOCK_DIR)/eco_patch.json \
	    | tee $(LOCK_DIR)/eco_patch.log)

# Edit, place and route the change; repair what it adds; fill and write
$(eval $(call layout_stage,$(LOCK_DIR),flow/lock,edit,patch,$(LOCK_FLOW_INPUTS) $(TOP_DIR)/final.stamp))
$(eval $(call layout_stage,$(LOCK_DIR),flow/lock,repair,edit,$(LOCK_FLOW_INPUTS)))
$(eval $(call layout_stage,$(LOCK_DIR),flow/lock,final,repair,$(LOCK_FLOW_INPUTS) flow/top/final.tcl))

$(LOCK_DIR)/gds.stamp: $(LOCK_DIR)/final.stamp $(PART_DIR)/gds.stamp flow/partition/gds.py FORCE
	$(call run_stage,$(filter-out FORCE,$^),$(LOCK_DIR)/final.gds,\
	  python3 flow/partition/gds.py $(LOCK_DIR)/final.def $(LOCK_DIR)/final.gds $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    'fakeregfile_*' $(TOP_LEFS) -- $(PART_CELL_GDS) $(PART_DIR)/final.gds > $(LOCK_DIR)/gds.log 2>&1)

$(eval $(call views_stage,$(LOCK_DIR),flow/top,$(TOP),$(LOCK_FLOW_INPUTS)))

# The cells that the edit stage removes are the exceptions of the [frozen] table, in a file
# that the configuration includes. lock-frozen writes it; lock-frozen-check fails where the
# committed file and the build differ.
LOCK_FROZEN := signoff/$(LOCK).frozen.toml
.PHONY: lock-frozen lock-frozen-check
lock-frozen: $(LOCK_DIR)/edit.stamp
	python3 scripts/frozen_except.py $(LOCK_DIR)/lock_removed.txt $(LOCK_FROZEN)

lock-frozen-check: $(LOCK_DIR)/edit.stamp
	python3 scripts/frozen_except.py $(LOCK_DIR)/lock_removed.txt $(LOCK_FROZEN) --check

# The partition's GDS and views must stay those of release 1.0. Their digests, the GDS
# without its dates, are recorded in runs/partition_release_1.0.sha256 (partition-digest,
# from the partition that release 1.0's sources build), and partition-unchanged compares.
PART_HANDOFF := $(PART_DIR)/final.gds $(PART_DIR)/views/$(PARTITION).lef \
  $(foreach corner,slow typical fast,$(PART_DIR)/views/$(PARTITION)_$(corner).lib $(PART_DIR)/views/$(PARTITION)_$(corner).spef) \
  $(PART_DIR)/views/$(PARTITION).v $(PART_DIR)/views/$(PARTITION).sdc
PART_DIGEST := runs/partition_release_1.0.sha256
.PHONY: partition-digest partition-unchanged partition-unchanged-bad
partition-digest: $(PART_DIR)/gds.stamp $(PART_DIR)/views.stamp
	python3 scripts/partition_digest.py $(PART_HANDOFF) --write $(PART_DIGEST)

partition-unchanged:
	@python3 scripts/partition_digest.py $(PART_HANDOFF) --against $(PART_DIGEST)

# The partition's slow view with one table entry changed in its second decimal must fail.
partition-unchanged-bad:
	@mkdir -p build/checks/digest_bad
	@python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
	  quote = chr(34); \
	  open(sys.argv[2], "w").write(re.sub("values[(]" + quote + r"(\d+)[.](\d)", "values(" + quote + r"\1.\g<2>1", text, count=1))' \
	  $(PART_DIR)/views/$(PARTITION)_slow.lib build/checks/digest_bad/$(PARTITION)_slow.lib
	@! cmp -s $(PART_DIR)/views/$(PARTITION)_slow.lib build/checks/digest_bad/$(PARTITION)_slow.lib
	@sed 's#$(PART_DIR)/views/$(PARTITION)_slow.lib#build/checks/digest_bad/$(PARTITION)_slow.lib#' $(PART_DIGEST) \
	  > build/checks/digest_bad/record.sha256
	@if python3 scripts/partition_digest.py $(subst $(PART_DIR)/views/$(PARTITION)_slow.lib,build/checks/digest_bad/$(PARTITION)_slow.lib,$(PART_HANDOFF)) \
	    --against build/checks/digest_bad/record.sha256; then echo "the digest passed a changed view"; exit 1; fi
	@echo "the digest failed the changed view, as it must"

# Release 1.2 changes release 1.1's top in metal only, so the top's placement without
# dates, its netlist and its GDS without the top cell's routing must stay as recorded in
# runs/lock_release_1.1.sha256 (lock-digest, from the top that release 1.1's sources
# build). lock-unchanged compares.
LOCK_BASE := $(LOCK_DIR)/final.def $(LOCK_DIR)/final.v $(LOCK_DIR)/final.gds
LOCK_DIGEST := runs/lock_release_1.1.sha256
.PHONY: lock-digest lock-unchanged lock-unchanged-bad
lock-digest: $(LOCK_DIR)/gds.stamp
	python3 scripts/top_digest.py $(LOCK_BASE) --write $(LOCK_DIGEST)

lock-unchanged:
	@python3 scripts/top_digest.py $(LOCK_BASE) --against $(LOCK_DIGEST)

# Copies with a spare cell moved by one site in the DEF, a scan flop moved by one site in
# the GDS and one gate shape of a cell changed must fail. Copies whose top cell has one more
# M4 wire, or two more vias, must pass, while the whole GDS differs.
LOCK_BAD_DIR := build/checks/lock_digest_bad
lock-unchanged-bad:
	@mkdir -p $(LOCK_BAD_DIR)
	@python3 tests/cases/lock_digest_cases.py $(LOCK_DIR)/final.def $(LOCK_DIR)/final.gds $(LOCK_BAD_DIR) \
	  > $(LOCK_BAD_DIR)/cases.log
	@status=0; \
	for case in moved_cell.def:fail moved_instance.gds:fail changed_cell.gds:fail metal_wire.gds:pass \
	    metal_vias.gds:pass; do \
	  copy=$${case%:*}; expected=$${case#*:}; \
	  original=$(LOCK_DIR)/final.$${copy#*.}; \
	  sed "s#$$original#$(LOCK_BAD_DIR)/$$copy#" $(LOCK_DIGEST) > $(LOCK_BAD_DIR)/$${copy%.*}.sha256; \
	  if python3 scripts/top_digest.py $$(echo $(LOCK_BASE) | sed "s#$$original#$(LOCK_BAD_DIR)/$$copy#") \
	      --against $(LOCK_BAD_DIR)/$${copy%.*}.sha256 > $(LOCK_BAD_DIR)/$${copy%.*}.log 2>&1; then \
	    verdict=pass; else verdict=fail; fi; \
	  if [ $$verdict = $$expected ]; then \
	    echo "the digest $${verdict}ed $$(grep -m1 "^$$copy" $(LOCK_BAD_DIR)/cases.log), as it must"; \
	  else \
	    echo "the digest $${verdict}ed $$(grep -m1 "^$$copy" $(LOCK_BAD_DIR)/cases.log)"; status=1; \
	  fi; \
	done; \
	if python3 scripts/partition_digest.py $(LOCK_DIR)/final.gds $(LOCK_BAD_DIR)/metal_wire.gds \
	      --write $(LOCK_BAD_DIR)/whole_gds.sha256 && \
	    [ $$(cut -d' ' -f1 $(LOCK_BAD_DIR)/whole_gds.sha256 | sort -u | wc -l) = 2 ]; then \
	  echo "the digest of the whole GDS differs for metal_wire.gds, as it must"; \
	else \
	  echo "the whole GDS with the added wire has the same digest"; status=1; \
	fi; \
	exit $$status

.PHONY: lock lock-source picture-lock
# The routed top, and the change: added cells red, spare cells blue, the units' regions
# green, over the whole top and over the middle of the spine
PART_SIZE = $(shell awk '/^  SIZE/ { print $$2, $$4; exit }' $(PART_DIR)/views/$(PARTITION).lef)
picture-lock: $(LOCK_DIR)/final.stamp
	BUILD_DIR=$(LOCK_DIR) QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/top/picture_routed.tcl \
	  > $(LOCK_DIR)/picture_routed.log 2>&1
	python3 scripts/change_picture.py $(LOCK_DIR)/final.def $(LOCK_DIR)/lock_added.txt $(LOCK_DIR)/change.png \
	  --block-size $(PART_SIZE) --width 300
	python3 scripts/change_picture.py $(LOCK_DIR)/final.def $(LOCK_DIR)/lock_added.txt $(LOCK_DIR)/change_middle.png \
	  --block-size $(PART_SIZE) --width 400 --area 70 215 115 280

lock: $(LOCK_DIR)/gds.stamp $(LOCK_DIR)/views.stamp picture-lock
	@for stage in edit repair final; do \
	  printf '%-14s %s\n' $$stage "$$(tr '\n' ' ' < $(LOCK_DIR)/$$stage.timing.txt)"; \
	done | tee $(LOCK_DIR)/timing_by_stage.txt

# RELEASE 1.2: LOSS-OF-LOCK FLAG, METAL ONLY
# The change is made on release 1.1's final top as the stages above rebuild it, from spare
# cells alone: no cell is added, removed, moved or resized. Its RTL and test change is
# eco/lossflag.patch, applied on top of release 1.1's patched copy. The gate-level patch is
# written by hand in the spare cells' terms (flow/lossflag/patch.tcl), and equivalence with
# the synthesized RTL of release 1.2 proves it.
LOSS := $(TOP)_lossflag
LOSS_DIR := build/$(LOSS)
LOSS_SRC := build/eco12/src
LOSS_PATCH := eco/lossflag.patch
LOSS_DESIGN := build/eco12/design.json
LOSS_FLOW_INPUTS := flow/lossflag/settings.tcl flow/lossflag/patch.tcl $(TOP_FLOW_INPUTS)
loss_design_files = $$(python3 -c 'import json, sys; print(" ".join("$(LOSS_SRC)/" + f for f in json.load(open(sys.argv[1]))["files"]))' $(LOSS_SRC)/design.json)

# The copy takes release 1.1's patch itself rather than release 1.1's copy, whose cases it
# replaces anyway, so that it need not wait for release 1.1's cases to be written.
$(LOSS_SRC)/patch.stamp: $(LOCK_PATCH) $(LOCK_SOURCES) $(LOSS_PATCH) scripts/relocate_design.py FORCE
	$(call run_stage,$(filter-out FORCE,$^),$(LOSS_SRC)/rtl.hash,\
	  rm -rf $(LOSS_SRC) && mkdir -p $(LOSS_SRC) && cp -r $(LOCK_COPIED) $(LOSS_SRC)/ && \
	  patch -d $(LOSS_SRC) -p1 --no-backup-if-mismatch --quiet < $(LOCK_PATCH) && \
	  rm -rf $(LOSS_SRC)/tests/cases && cp -r tests/cases $(LOSS_SRC)/tests/cases && \
	  patch -d $(LOSS_SRC) -p1 --no-backup-if-mismatch --quiet < $(LOSS_PATCH) && \
	  (cd $(LOSS_SRC) && python3 model/gen_cases.py) > build/eco12/gen_cases.log && \
	  python3 scripts/relocate_design.py $(LOSS_SRC)/design.json $(LOSS_SRC) $(LOSS_DESIGN) && \
	  cat $(loss_design_files) | sha256sum > $(LOSS_SRC)/rtl.hash)

loss-source: $(LOSS_SRC)/patch.stamp

$(LOSS_SRC)/rtl.hash: $(LOSS_SRC)/patch.stamp

$(LOSS_DIR)/synth.stamp: $(LOSS_SRC)/rtl.hash $(TOP_SDC) $(SYNTH_SCRIPT) tools/tools.mk $(TOP_SETTINGS) $(FLOW_COMMON) \
                        scripts/flatten_units.tcl FORCE
	$(call run_stage,$(filter-out FORCE,$^),$(LOSS_DIR)/synth.v,\
	  rm -rf $(LOSS_DIR)/units && mkdir -p $(LOSS_DIR)/units && \
	  SYNTH_TOP=$(TOP) SYNTH_OUT=$(LOSS_DIR)/units SYNTH_RTL="$(loss_design_files)" SYNTH_LIBS="$(TOP_LIBS)" \
	  SYNTH_SDC=constraints/$(TOP).func.sdc SYNTH_DONT_USE="$(TOP_DONT_USE)" \
	  SYNTH_BLACKBOX="$(PARTITION)" SYNTH_KEEP="$(SYNC_MODULES) $(TOP_UNITS)" \
	  $(SYNTH) > $(LOSS_DIR)/synth.log 2>&1 && \
	  ! grep -E '$(SYNTH_SDC_FAULTS)' $(LOSS_DIR)/synth.log && \
	  UNITS_IN=$(LOSS_DIR)/units/synth.v UNITS_OUT=$(LOSS_DIR)/synth.v UNITS_SYNCHRONIZERS="$(SYNC_MODULES)" \
	    UNITS="$(TOP_UNITS)" yosys -q -c scripts/flatten_units.tcl > $(LOSS_DIR)/flatten_units.log 2>&1 && \
	  python3 scripts/cell_report.py $(LOSS_DIR)/synth.v | tee $(LOSS_DIR)/synth.summary.txt)

# Edit, route and write the change. The edit stage first compares the start with the
# committed digest of release 1.1's top, and stops if they differ.
$(LOSS_DIR)/edit.stamp: $(LOCK_DIR)/final.stamp $(LOCK_DIR)/gds.stamp flow/lossflag/edit.tcl $(LOSS_FLOW_INPUTS) FORCE
	$(call run_stage,$(filter-out FORCE,$^),$(LOSS_DIR)/edit.def,\
	  $(MAKE) --no-print-directory lock-unchanged && \
	  BUILD_DIR=$(LOSS_DIR) $(call PNR,flow/lossflag/edit.tcl,$(LOSS_DIR)/edit.log) > /dev/null && \
	  grep -E '^(core|fabric|output) end|^  [A-Z]|^scan chain|^longest|^changed nets' $(LOSS_DIR)/edit.log \
	    | tee $(LOSS_DIR)/edit.summary.txt)

# Each round routes the changed nets with every other net held, splices them into the
# edited DEF and checks the result with all nets as they are. A violation of a changed net
# becomes a keep-out of the next round, and the stage fails if the last round leaves one.
LOSS_ROUTE_ROUNDS := 4
$(LOSS_DIR)/route.stamp: $(LOSS_DIR)/edit.stamp flow/lossflag/route.tcl flow/lossflag/check.tcl scripts/splice_routes.py \
                         $(LOSS_FLOW_INPUTS) FORCE
	$(call run_stage,$(filter-out FORCE,$^),$(LOSS_DIR)/route.def,\
	  rm -f $(LOSS_DIR)/route_keepouts.txt $(LOSS_DIR)/route.def && \
	  for round in $$(seq $(LOSS_ROUTE_ROUNDS)); do \
	    BUILD_DIR=$(LOSS_DIR) $(call PNR,flow/lossflag/route.tcl,$(LOSS_DIR)/route_$$round.log) > /dev/null && \
	    python3 scripts/splice_routes.py $(LOSS_DIR)/edit.def $(LOSS_DIR)/route_scratch.def \
	      $(LOSS_DIR)/changed_nets.txt $(LOSS_DIR)/route.def && \
	    BUILD_DIR=$(LOSS_DIR) $(call PNR,flow/lossflag/check.tcl,$(LOSS_DIR)/check_$$round.log) > /dev/null || exit 1; \
	    grep '^routing violations' $(LOSS_DIR)/check_$$round.log; \
	    if grep -q '^routing violations of changed nets: 0$$' $(LOSS_DIR)/check_$$round.log; then break; fi; \
	    if [ $$round -eq $(LOSS_ROUTE_ROUNDS) ]; then rm -f $(LOSS_DIR)/route.def; exit 1; fi; \
	  done)

$(LOSS_DIR)/final.stamp: $(LOSS_DIR)/route.stamp flow/lossflag/final.tcl $(LOSS_FLOW_INPUTS) FORCE
	$(call run_stage,$(filter-out FORCE,$^),$(LOSS_DIR)/final.odb,\
	  BUILD_DIR=$(LOSS_DIR) $(call PNR,flow/lossflag/final.tcl,$(LOSS_DIR)/final.log) > /dev/null && \
	  ! grep -E '$(PNR_SDC_FAULTS)' $(LOSS_DIR)/final.log && \
	  grep -E '^(worst slack|tns)' $(LOSS_DIR)/final.log | tee $(LOSS_DIR)/final.timing.txt)

$(LOSS_DIR)/gds.stamp: $(LOSS_DIR)/final.stamp $(PART_DIR)/gds.stamp flow/partition/gds.py FORCE
	$(call run_stage,$(filter-out FORCE,$^),$(LOSS_DIR)/final.gds,\
	  python3 flow/partition/gds.py $(LOSS_DIR)/final.def $(LOSS_DIR)/final.gds $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    'fakeregfile_*' $(TOP_LEFS) -- $(PART_CELL_GDS) $(PART_DIR)/final.gds > $(LOSS_DIR)/gds.log 2>&1)

$(eval $(call views_stage,$(LOSS_DIR),flow/top,$(TOP),$(LOSS_FLOW_INPUTS)))

# The spare cells in use (blue) and the wires of the changed nets (red), over the whole top,
# at the north end of the spine and at the status sender
.PHONY: lossflag loss-source picture-loss
picture-loss: $(LOSS_DIR)/final.stamp
	BUILD_DIR=$(LOSS_DIR) QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/top/picture_routed.tcl \
	  > $(LOSS_DIR)/picture_routed.log 2>&1
	python3 scripts/change_picture.py $(LOSS_DIR)/final.def $(LOSS_DIR)/spares_used.txt $(LOSS_DIR)/change.png \
	  --nets $(LOSS_DIR)/changed_nets.txt --block-size $(PART_SIZE) --width 300
	python3 scripts/change_picture.py $(LOSS_DIR)/final.def $(LOSS_DIR)/spares_used.txt $(LOSS_DIR)/change_north.png \
	  --nets $(LOSS_DIR)/changed_nets.txt --block-size $(PART_SIZE) --width 600 --area 0 440 140 493
	python3 scripts/change_picture.py $(LOSS_DIR)/final.def $(LOSS_DIR)/spares_used.txt $(LOSS_DIR)/change_core.png \
	  --nets $(LOSS_DIR)/changed_nets.txt --block-size $(PART_SIZE) --width 400 --area 70 226 115 262

lossflag: $(LOSS_DIR)/synth.stamp $(LOSS_DIR)/gds.stamp $(LOSS_DIR)/views.stamp picture-loss
	@cat $(LOSS_DIR)/edit.summary.txt $(LOSS_DIR)/final.timing.txt

# RELEASE 1.3: RELEASE 1.2'S TOP STAYS AS IT IS
# Release 1.3 places a new partition under release 1.2's top, so the top's placement
# without dates, its netlist and its GDS without the partition's own cell must stay as
# recorded in runs/lossflag_release_1.2.sha256 (loss-digest, from the top that release
# 1.2's sources build). The GDS digest keeps the top's routing and its eight references
# to the partition, by name and placement. loss-unchanged compares.
LOSS_BASE := $(LOSS_DIR)/final.def $(LOSS_DIR)/final.v $(LOSS_DIR)/final.gds
LOSS_DIGEST := runs/lossflag_release_1.2.sha256
LOSS_DIGEST_FLAGS := --without-cell $(PARTITION) --release 1.2
.PHONY: loss-digest loss-unchanged loss-unchanged-bad
loss-digest: $(LOSS_DIR)/gds.stamp
	python3 scripts/top_digest.py $(LOSS_BASE) $(LOSS_DIGEST_FLAGS) --write $(LOSS_DIGEST)

loss-unchanged:
	@python3 scripts/top_digest.py $(LOSS_BASE) $(LOSS_DIGEST_FLAGS) --against $(LOSS_DIGEST)

# Copies with a spare cell moved by one site in the DEF, a scan flop moved by one site, one
# gate shape of a cell changed, one more M4 wire, two more vias, and one reference to the
# partition moved by one site must fail: the top keeps its metal too. A copy whose
# partition has one shape more, and a structure that only the partition reaches, must
# pass, since that is what a new partition changes.
LOSS_BAD_DIR := build/checks/loss_digest_bad
loss-unchanged-bad:
	@mkdir -p $(LOSS_BAD_DIR)
	@python3 tests/cases/lock_digest_cases.py $(LOSS_DIR)/final.def $(LOSS_DIR)/final.gds $(LOSS_BAD_DIR) \
	  > $(LOSS_BAD_DIR)/cases.log
	@python3 tests/partition_digest_cases.py $(LOSS_DIR)/final.gds $(PARTITION) $(LOSS_BAD_DIR) >> $(LOSS_BAD_DIR)/cases.log
	@status=0; \
	for case in moved_cell.def:fail moved_instance.gds:fail changed_cell.gds:fail metal_wire.gds:fail \
	    metal_vias.gds:fail moved_partition.gds:fail new_partition.gds:pass; do \
	  copy=$${case%:*}; expected=$${case#*:}; \
	  original=$(LOSS_DIR)/final.$${copy#*.}; \
	  sed "s#$$original#$(LOSS_BAD_DIR)/$$copy#" $(LOSS_DIGEST) > $(LOSS_BAD_DIR)/$${copy%.*}.sha256; \
	  if python3 scripts/top_digest.py $$(echo $(LOSS_BASE) | sed "s#$$original#$(LOSS_BAD_DIR)/$$copy#") \
	      $(LOSS_DIGEST_FLAGS) --against $(LOSS_BAD_DIR)/$${copy%.*}.sha256 > $(LOSS_BAD_DIR)/$${copy%.*}.log 2>&1; then \
	    verdict=pass; else verdict=fail; fi; \
	  if [ $$verdict = $$expected ]; then \
	    echo "the digest $${verdict}ed $$(grep -m1 "^$$copy" $(LOSS_BAD_DIR)/cases.log), as it must"; \
	  else \
	    echo "the digest $${verdict}ed $$(grep -m1 "^$$copy" $(LOSS_BAD_DIR)/cases.log)"; status=1; \
	  fi; \
	done; \
	exit $$status

# RELEASE 1.3: LOWER-POWER PARTITION
# The partition is built again from release 1.2's patched copy with eco/lowpower.patch on
# top, and with the settings of flow/partition/lowpower.tcl over its own. Release 1.2's top
# stays as it is: its database, netlist and routes are copied once the digest check has
# compared them with the record, and only its GDS and views take the new partition.
LP_SRC := build/eco13/src
LP_PATCH := eco/lowpower.patch
LP_DESIGN := build/eco13/design.json
LP_PART_DESIGN := build/eco13/$(PARTITION).json
LP_PART := $(PARTITION)_lowpower
LP_PART_DIR := build/$(LP_PART)
LP_TOP := $(TOP)_lowpower
LP_TOP_DIR := build/$(LP_TOP)
LP_SETTINGS := flow/partition/lowpower.tcl
LP_FLOW_INPUTS := $(LP_SETTINGS) $(PART_FLOW_INPUTS)
BUILD_ENV.$(LP_PART_DIR) := PART_VARIANT=lowpower
lp_part_files = $$(python3 -c 'import json, sys; print(" ".join("$(LP_SRC)/" + f for f in json.load(open(sys.argv[1]))["files"]))' $(LP_SRC)/designs/$(PARTITION).json)
lp_setting = $(shell printf 'source %s\nputs [join $$%s]\n' $(PART_SETTINGS) $(1) | PART_VARIANT=lowpower BUILD_DIR=$(LP_PART_DIR) tclsh)

# The patched copy and the design descriptions of the top and the partition, with paths
# from the project's root. Only the partition's RTL goes into its hash.
$(LP_SRC)/patch.stamp: $(LOSS_SRC)/patch.stamp $(LP_PATCH) scripts/relocate_design.py FORCE
	$(call run_stage,$(filter-out FORCE,$^),$(LP_SRC)/rtl.hash,\
	  rm -rf $(LP_SRC) && mkdir -p $(LP_SRC) && cp -r $(addprefix $(LOSS_SRC)/,$(LOCK_COPIED)) $(LP_SRC)/ && \
	  patch -d $(LP_SRC) -p1 --no-backup-if-mismatch --quiet < $(LP_PATCH) && \
	  python3 scripts/relocate_design.py $(LP_SRC)/design.json $(LP_SRC) $(LP_DESIGN) && \
	  python3 scripts/relocate_design.py $(LP_SRC)/designs/$(PARTITION).json $(LP_SRC) $(LP_PART_DESIGN) && \
	  cat $(lp_part_files) | sha256sum > $(LP_SRC)/rtl.hash)

lp-source: $(LP_SRC)/patch.stamp

$(LP_SRC)/rtl.hash: $(LP_SRC)/patch.stamp

# SRAM view and synthesis, as release 1.0's partition
$(LP_PART_DIR)/sram_lib.stamp: scripts/strip_liberty_power.py $(SRAM_LIB) FORCE
	$(call run_stage,$(filter-out FORCE,$^),$(LP_PART_DIR)/fakeregfile_64x64.lib,\
	  python3 scripts/strip_liberty_power.py $(SRAM_LIB) $(LP_PART_DIR)/fakeregfile_64x64.lib)

$(LP_PART_DIR)/synth.stamp: $(LP_PART_DIR)/sram_lib.stamp $(LP_SRC)/rtl.hash $(PART_SDC) $(SYNTH_SCRIPT) tools/tools.mk \
                            $(LP_FLOW_INPUTS) FORCE
	$(call run_stage,$(filter-out FORCE,$^),$(LP_PART_DIR)/synth.v,\
	  rm -rf $(LP_PART_DIR)/stages && \
	  SYNTH_TOP=$(PARTITION) SYNTH_OUT=$(LP_PART_DIR) SYNTH_RTL="$(lp_part_files)" \
	  SYNTH_LIBS="$(call lp_setting,slow_libs)" SYNTH_SDC=constraints/$(PARTITION).func.sdc \
	  SYNTH_DONT_USE="$(call lp_setting,dont_use_cells)" SYNTH_BLACKBOX=fakeregfile_64x64 SYNTH_KEEP="$(SYNC_MODULES)" \
	  $(SYNTH) > $(LP_PART_DIR)/synth.log 2>&1 && \
	  ! grep -E '$(SYNTH_SDC_FAULTS)' $(LP_PART_DIR)/synth.log && \
	  python3 scripts/cell_report.py $(LP_PART_DIR)/synth.v | tee $(LP_PART_DIR)/synth.summary.txt)

# Layout stages, release 1.0's scripts with the variant's settings. After the ECO round,
# cells with slack move to lower-power flavours and sizes before the fill.
LP_ROUTE_STAGES := cts cts_repair hold route_global route_detail eco power_recover final
$(eval $(call layout_stage,$(LP_PART_DIR),flow/partition,floorplan,synth,$(LP_FLOW_INPUTS)))
$(eval $(call layout_stage,$(LP_PART_DIR),flow/partition,pdn,floorplan,$(LP_FLOW_INPUTS)))
$(eval $(call layout_stage,$(LP_PART_DIR),flow/partition,scan_swap,pdn,$(LP_FLOW_INPUTS)))
$(eval $(call layout_stage,$(LP_PART_DIR),flow/partition,place_global,scan_swap,$(LP_FLOW_INPUTS)))
$(eval $(call layout_stage,$(LP_PART_DIR),flow/partition,scan_stitch,place_global,$(LP_FLOW_INPUTS)))
$(eval $(call layout_stage,$(LP_PART_DIR),flow/partition,place_detail,scan_stitch,$(LP_FLOW_INPUTS)))
$(eval $(call layout_stage,$(LP_PART_DIR),flow/partition,repair,place_detail,$(LP_FLOW_INPUTS)))
$(eval $(call layout_stage,$(LP_PART_DIR),flow/partition,cts,repair,$(LP_FLOW_INPUTS)))
$(eval $(call layout_stage,$(LP_PART_DIR),flow/partition,cts_repair,cts,$(LP_FLOW_INPUTS)))
$(eval $(call layout_stage,$(LP_PART_DIR),flow/partition,hold,cts_repair,$(LP_FLOW_INPUTS)))
$(eval $(call layout_stage,$(LP_PART_DIR),flow/partition,route_global,hold,$(LP_FLOW_INPUTS)))
$(eval $(call layout_stage,$(LP_PART_DIR),flow/partition,route_detail,route_global,$(LP_FLOW_INPUTS)))
$(eval $(call layout_stage,$(LP_PART_DIR),flow/partition,eco,route_detail,$(LP_FLOW_INPUTS)))
$(eval $(call layout_stage,$(LP_PART_DIR),flow/partition,power_recover,eco,$(LP_FLOW_INPUTS)))
$(eval $(call layout_stage,$(LP_PART_DIR),flow/partition,final,power_recover,$(LP_FLOW_INPUTS)))

$(LP_PART_DIR)/gds.stamp: $(LP_PART_DIR)/final.stamp flow/partition/gds.py FORCE
	$(call run_stage,$(filter-out FORCE,$^),$(LP_PART_DIR)/final.gds,\
	  python3 flow/partition/gds.py $(LP_PART_DIR)/final.def $(LP_PART_DIR)/final.gds $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    'fakeregfile_*' $(PART_LEFS) -- $(PART_CELL_GDS) > $(LP_PART_DIR)/gds.log 2>&1)

$(eval $(call views_stage,$(LP_PART_DIR),flow/partition,$(PARTITION),$(LP_FLOW_INPUTS)))

.PHONY: lp-source lowpower-partition lowpower-place picture-lowpower check-floorplan-lowpower
lowpower-place: $(LP_PART_DIR)/repair.stamp check-floorplan-lowpower
	@for stage in $(PART_STAGES); do \
	  printf '%-14s %s\n' $$stage "$$(tr '\n' ' ' < $(LP_PART_DIR)/$$stage.timing.txt)"; \
	done | tee $(LP_PART_DIR)/timing_by_stage.txt

lowpower-partition: lowpower-place $(LP_PART_DIR)/gds.stamp $(LP_PART_DIR)/views.stamp picture-lowpower
	@for stage in $(PART_STAGES) $(LP_ROUTE_STAGES); do \
	  printf '%-14s %s\n' $$stage "$$(tr '\n' ' ' < $(LP_PART_DIR)/$$stage.timing.txt)"; \
	done | tee $(LP_PART_DIR)/timing_by_stage.txt

check-floorplan-lowpower: $(LP_PART_DIR)/repair.stamp
	$(BUILD_ENV.$(LP_PART_DIR)) BUILD_DIR=$(LP_PART_DIR) \
	  $(call PNR,scripts/check_floorplan.tcl,$(LP_PART_DIR)/check_floorplan.log) | grep -E '^(PASS|FAIL|all)'

picture-lowpower: $(LP_PART_DIR)/final.stamp
	BUILD_DIR=$(LP_PART_DIR) QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/partition/picture_routed.tcl \
	  > $(LP_PART_DIR)/picture_routed.log 2>&1

# ABSTRACT
# The new partition's LEF must equal release 1.0's, whose digest the partition's record holds.
# The bad input moves one pin shape by a grid step and must fail.
LP_LEF := $(LP_PART_DIR)/views/$(PARTITION).lef
lp_abstract = grep ' $(PART_DIR)/views/$(PARTITION).lef$$' $(PART_DIGEST) | sed 's\#$(PART_DIR)/views/$(PARTITION).lef\#$(1)\#' \
  > $(2) && [ -s $(2) ] && python3 scripts/partition_digest.py $(1) --against $(2) > $(2:.sha256=.log) 2>&1
.PHONY: lowpower-abstract lowpower-abstract-bad
lowpower-abstract: $(LP_PART_DIR)/views.stamp
	@mkdir -p build/checks/lowpower
	@if $(call lp_abstract,$(LP_LEF),build/checks/lowpower/abstract.sha256); then \
	  echo "PASS abstract: $(LP_LEF) equals release 1.0's LEF by the partition's record"; \
	else \
	  echo "FAIL abstract: $(LP_LEF) differs from release 1.0's LEF by the partition's record"; exit 1; \
	fi

lowpower-abstract-bad: $(LP_PART_DIR)/views.stamp
	@mkdir -p build/checks/lowpower
	@awk '/^ *RECT/ && !done { $$2 = sprintf("%.3f", $$2 + 0.054); done = 1 } { print }' $(LP_LEF) \
	  > build/checks/lowpower/$(PARTITION)_moved.lef
	@! cmp -s $(LP_LEF) build/checks/lowpower/$(PARTITION)_moved.lef
	@if ( $(call lp_abstract,build/checks/lowpower/$(PARTITION)_moved.lef,build/checks/lowpower/abstract_bad.sha256) ); then \
	  echo "the abstract check passed a moved pin"; exit 1; fi
	@echo "the abstract check failed the moved pin, as it must"

# CI FLOW OF RELEASE 1.3
# The new partition through legalization with its floorplan check, its placed netlist proved
# equal to its RTL, and the floorplan check failing on a bad floorplan, as release 1.0's
# partition is checked above
.PHONY: ci-flow-lowpower equivalence-lowpower equivalence-lowpower-bad check-floorplan-lowpower-bad
ci-flow-lowpower: $(LP_PART_DIR)/place_detail.stamp
	$(BUILD_ENV.$(LP_PART_DIR)) BUILD_DIR=$(LP_PART_DIR) CHECK_STAGE=place_detail \
	  $(call PNR,scripts/check_floorplan.tcl,$(LP_PART_DIR)/check_floorplan_ci.log) | grep -E '^(PASS|FAIL|all)'

# The delay line's phase ring reads its 11 entries at a 4-bit pointer, which never passes
# 10 from reset. The RTL leaves a read past the end undefined, and the proof only closes
# if the netlist may give any value there, so these two wires may take any value. Any other
# undefined value in the reference stops the proof before it runs.
LP_EQ_DIR = $(realpath $(LP_PART_DIR))/equivalence
LP_EQ_UNDEFINED := u_delay_line.freq_word_p12 u_delay_line.phase0_p12
lp_equivalence_job = rm -rf $(1) && mkdir -p $(1)/ref $(1)/net && \
  $(call EQUIV_REFERENCE,$(PARTITION),$(1)/ref/ref.v,$(call lp_setting,slow_libs),$(lp_part_files)) \
    > $(1)/ref/ref.log 2>&1 && \
  undefined="$$($(call EQUIV_UNDEFINED,$(1)/ref/ref.v) | sort | xargs)" && \
  if [ "$$undefined" != "$(LP_EQ_UNDEFINED)" ]; then \
    echo "FAIL equivalence: undefined wires of the reference are '$$undefined', not '$(LP_EQ_UNDEFINED)'"; exit 1; fi && \
  python3 scripts/remove_ports.py $(LP_PART_DIR)/place_detail.v scan_out $(1)/net/net.v && \
  cp -r $(LP_PART_DIR)/stages $(1)/stages && \
  $(call EQUIV_JOB,$(1),$(PARTITION),core_clk,$(PART_LIB_FILES) $(realpath $(LP_PART_DIR))/fakeregfile_64x64.lib,undefined)

equivalence-lowpower: $(LP_PART_DIR)/place_detail.stamp
	$(call lp_equivalence_job,$(LP_EQ_DIR))
	$(call EQUIV,$(LP_EQ_DIR))

# The bad netlist swaps the data of bits 4 and 5 of the phase ring's first entry, which is
# read at a pointer in range, so the proof must end in a difference and not in no answer.
LP_EQ_BAD_DIR = $(realpath $(LP_PART_DIR))/equivalence_bad
LP_EQ_BAD_SWAP := 'u_delay_line.phase0_entry[4]$$_DFF_P_' 'u_delay_line.phase0_entry[5]$$_DFF_P_'
equivalence-lowpower-bad: $(LP_PART_DIR)/place_detail.stamp
	@$(call lp_equivalence_job,$(LP_EQ_BAD_DIR))
	@python3 scripts/swap_pins.py $(LP_EQ_BAD_DIR)/net/net.v $(LP_EQ_BAD_DIR)/net/swapped.v --pin D $(LP_EQ_BAD_SWAP)
	@mv $(LP_EQ_BAD_DIR)/net/swapped.v $(LP_EQ_BAD_DIR)/net/net.v
	@status=0; ( $(call EQUIV,$(LP_EQ_BAD_DIR)) ) > $(LP_EQ_BAD_DIR)/run.log 2>&1 || status=$$?; \
	$(call EQUIV_VERDICT,$(LP_EQ_BAD_DIR)); \
	if [ $$status -eq 1 ]; then \
	  echo "equivalence failed the bad netlist, as it must"; \
	else \
	  echo "equivalence gave exit $$status on the bad netlist, not a difference"; exit 1; \
	fi

check-floorplan-lowpower-bad: $(LP_PART_DIR)/place_detail.stamp
	@if $(BUILD_ENV.$(LP_PART_DIR)) BUILD_DIR=$(LP_PART_DIR) CHECK_STAGE=place_detail CHECK_CASE=tests/cases/floorplan_bad.tcl \
	    $(call PNR,scripts/check_floorplan.tcl,$(LP_PART_DIR)/check_floorplan_bad.log) > /dev/null; then \
	  echo "check_floorplan passed a bad floorplan"; exit 1; \
	else \
	  grep -E '^FAIL' $(LP_PART_DIR)/check_floorplan_bad.log; echo "check_floorplan failed the bad floorplan, as it must"; \
	fi

# RELEASE 1.3: RING HISTORY OF THE WINDOW
# The window's pair history is a ring of gated entries in release 1.3, which equivalence
# cannot map onto release 1.0's shift register. The proof runs both windows side by side
# from an unknown start, and the gating bench judges the ring's entry gates. Each check has
# a bad case that must fail: a ring that reads one entry ahead, and entry gates tied open.
RING_DIR := build/ring
RING_FORMAL_FILES := tests/formal/ring_equiv.sv tests/formal/ring_equiv.sby
lp_design_files = $$(python3 -c 'import json, sys; print(" ".join(sys.argv[2] + "/" + f for f in json.load(open(sys.argv[1]))["files"]))' \
  $(1)/design.json $(1))

.PHONY: ring-formal ring-formal-bad ring-gating ring-gating-bad

# FORMAL
# Run folder of one proof: release 1.3's window, release 1.0's under its own name, the
# packages, the gate wrapper and the gate's simulation model. $(1) folder
ring_formal_stage = rm -rf $(1) && mkdir -p $(1) && \
  cp $(LP_SRC)/rtl/cpr_pkg.sv $(LP_SRC)/rtl/cpr_clock_gate.sv $(LP_SRC)/sim/ICGx1_ASAP7_75t_R.v \
    $(LP_SRC)/rtl/cpr_window_min.sv $(RING_FORMAL_FILES) $(1)/ && \
  sed 's/^module cpr_window_min$$/module cpr_window_min_shift/' rtl/cpr_window_min.sv > $(1)/cpr_window_min_shift.sv && \
  grep -q '^module cpr_window_min_shift$$' $(1)/cpr_window_min_shift.sv
ring_formal_run = (cd $(1) && sby -f ring_equiv.sby > sby.log 2>&1)

# Only an exit code of 0 with the PASS status file and a closed induction counts as proved.
ring-formal: $(LP_SRC)/patch.stamp
	@$(call ring_formal_stage,$(RING_DIR)/formal)
	@if $(call ring_formal_run,$(RING_DIR)/formal) && [ -e $(RING_DIR)/formal/ring_equiv/PASS ] && \
	    grep -q 'successful proof by k-induction' $(RING_DIR)/formal/sby.log; then \
	  echo "PASS ring-formal: the ring window equals the shift register window after a reset of 8 edges"; \
	else \
	  echo "FAIL ring-formal: $$(grep -m1 -E 'DONE|ERROR' $(RING_DIR)/formal/sby.log)"; exit 1; \
	fi

# The bad ring takes the oldest pair from the entry after the pointer. It is searched by a
# bounded check of 40 steps (two a clock edge), past the reset and a turn of the ring, since
# the induction alone can only end undecided. The run must end in FAIL with a failed
# assertion of the harness, not in an error or an undecided result.
RING_BAD_DEPTH := 40
ring-formal-bad: $(LP_SRC)/patch.stamp
	@$(call ring_formal_stage,$(RING_DIR)/formal_bad)
	@sed -i "s/history\[pointer\];/history[pointer + 1'b1];/" $(RING_DIR)/formal_bad/cpr_window_min.sv
	@grep -q "history\[pointer + 1'b1\];" $(RING_DIR)/formal_bad/cpr_window_min.sv
	@sed -i -e 's/^mode prove$$/mode bmc\naigsmt z3/' -e 's/^depth .*/depth $(RING_BAD_DEPTH)/' \
	  -e 's/^smtbmc z3$$/abc bmc3/' $(RING_DIR)/formal_bad/ring_equiv.sby
	@grep -q '^abc bmc3$$' $(RING_DIR)/formal_bad/ring_equiv.sby
	@if $(call ring_formal_run,$(RING_DIR)/formal_bad); then \
	  echo "ring-formal-bad: the proof passed a ring that reads one entry ahead"; exit 1; fi
	@[ -e $(RING_DIR)/formal_bad/ring_equiv/FAIL ] && grep -q 'DONE (FAIL' $(RING_DIR)/formal_bad/sby.log && \
	  grep -m1 'failed assertion ring_equiv\..* at ring_equiv\.sv' $(RING_DIR)/formal_bad/sby.log || \
	  { echo "ring-formal-bad: the proof did not fail on an assertion: $$(grep -m1 -E 'DONE|ERROR' $(RING_DIR)/formal_bad/sby.log)"; exit 1; }
	@echo "ring-formal-bad: the proof failed on a ring that reads one entry ahead, as it must"

# GATING BENCH
# Release 1.3's RTL with its gating bench, which also judges the entry gates of both rings.
# $(1) source folder, $(2) log
lp_gating_run = $(call SIM_RUN,$(call lp_design_files,$(1)) $(1)/tests/gating_tb.sv,gating_tb,+seed=1 +partition_ports) \
  > $(2) 2>&1

# A copy of release 1.3's RTL whose entry gates are tied open must fail the gating bench on
# one of them: $(1) folder, $(2) RTL file, $(3) enable expression as a pattern, $(4) pattern
# of the gate's name, $(5) name of the check
lp_gating_bad = rm -rf $(1) && mkdir -p $(1) && \
  cp -r $(LP_SRC)/rtl $(LP_SRC)/tests $(LP_SRC)/design.json $(1)/ && \
  sed -i "s/\.enable     ($(3)),/.enable     (1'b1),/" $(1)/rtl/$(2) && \
  grep -q "\.enable     (1'b1)," $(1)/rtl/$(2) && \
  { $(call lp_gating_run,$(1),$(1).log) || true; } && \
  if grep -q '^BENCH PASS' $(1).log; then echo "$(5): the gating bench passed entry gates tied open"; exit 1; fi && \
  grep -m1 -E '^BENCH FAIL gating: .*$(4)\.u_gate passed the clock' $(1).log && \
  echo "$(5): the gating bench failed entry gates tied open, as it must"

ring-gating: $(LP_SRC)/patch.stamp
	@mkdir -p $(RING_DIR)
	@if $(call lp_gating_run,$(LP_SRC),$(RING_DIR)/gating.log) && grep -q '^BENCH PASS' $(RING_DIR)/gating.log; then \
	  echo "PASS ring-gating: $$(grep -m1 '^gating:' $(RING_DIR)/gating.log)"; \
	else \
	  echo "FAIL ring-gating: $$(grep -m1 -E '^(BENCH FAIL|ERROR)' $(RING_DIR)/gating.log)"; exit 1; \
	fi

# The bad copy ties every entry gate open, and the bench must name an entry gate that
# passed the clock while its enable was low.
ring-gating-bad: $(LP_SRC)/patch.stamp
	@$(call lp_gating_bad,$(RING_DIR)/gating_bad,cpr_window_min.sv,(pointer == POINTER_BITS'(i)) | rst,g_entry\[[0-7]\],ring-gating-bad)

# RELEASE 1.3: PHASE RING OF THE DELAY LINE
# The frequency phase that waits from P1 to P12 is a ring of gated entries in release 1.3,
# which equivalence cannot map onto release 1.0's stage registers. The proof runs both delay
# lines side by side from an unknown start, and the gating bench judges the entry gates.
# Each check has a bad case that must fail: a ring read one entry off, and entry gates tied
# open.
DELAY_DIR := build/dline
DELAY_FORMAL_FILES := tests/formal/delay_equiv.sv tests/formal/delay_equiv.sby tests/formal/delay_sram_stub.sv
lp_design_files ?= $$(python3 -c 'import json, sys; print(" ".join(sys.argv[2] + "/" + f for f in json.load(open(sys.argv[1]))["files"]))' \
  $(1)/design.json $(1))

.PHONY: delay-formal delay-formal-bad delay-gating delay-gating-bad

# FORMAL
# Run folder of one proof: release 1.3's delay line, release 1.0's under its own name, the
# valid pipeline, the packages, the gate wrapper and the gate's simulation model. $(1) folder
delay_formal_stage = rm -rf $(1) && mkdir -p $(1) && \
  cp $(LP_SRC)/rtl/cpr_pkg.sv $(LP_SRC)/rtl/cpr_clock_gate.sv $(LP_SRC)/sim/ICGx1_ASAP7_75t_R.v \
    $(LP_SRC)/rtl/cpr_activity.sv $(LP_SRC)/rtl/cpr_delay_line.sv $(DELAY_FORMAL_FILES) $(1)/ && \
  sed 's/^module cpr_delay_line$$/module cpr_delay_line_shift/' rtl/cpr_delay_line.sv > $(1)/cpr_delay_line_shift.sv && \
  grep -q '^module cpr_delay_line_shift$$' $(1)/cpr_delay_line_shift.sv
delay_formal_run = (cd $(1) && sby -f delay_equiv.sby > sby.log 2>&1)

# Only an exit code of 0 with the PASS status file and a closed induction counts as proved.
delay-formal: $(LP_SRC)/patch.stamp
	@$(call delay_formal_stage,$(DELAY_DIR)/formal)
	@if $(call delay_formal_run,$(DELAY_DIR)/formal) && [ -e $(DELAY_DIR)/formal/delay_equiv/PASS ] && \
	    grep -q 'successful proof by k-induction' $(DELAY_DIR)/formal/sby.log; then \
	  echo "PASS delay-formal: the phase ring equals the stage registers after a reset of 8 edges"; \
	else \
	  echo "FAIL delay-formal: $$(grep -m1 -E 'DONE|ERROR' $(DELAY_DIR)/formal/sby.log)"; exit 1; \
	fi

# The bad ring reads the entry after the pointer. A phase reaches P13 some 44 solver steps
# after the start, which the SMT base case does not reach in an hour, so the bad case runs
# a bit-level bounded check of 50 steps instead. It must end in FAIL with a failed
# assertion of the harness, not in an error or an undecided result.
delay-formal-bad: $(LP_SRC)/patch.stamp
	@$(call delay_formal_stage,$(DELAY_DIR)/formal_bad)
	@sed -i 's/^mode prove$$/mode bmc/; s/^depth 6$$/depth 50/; s/^smtbmc z3$$/abc bmc3/' $(DELAY_DIR)/formal_bad/delay_equiv.sby
	@[ $$(grep -c -E '^(mode bmc|depth 50|abc bmc3)$$' $(DELAY_DIR)/formal_bad/delay_equiv.sby) -eq 3 ]
	@sed -i 's/_entry\[phase_pointer\];/_entry[(phase_pointer + 1) % PHASE_ENTRIES];/' $(DELAY_DIR)/formal_bad/cpr_delay_line.sv
	@[ $$(grep -c '_entry\[(phase_pointer + 1) % PHASE_ENTRIES\];' $(DELAY_DIR)/formal_bad/cpr_delay_line.sv) -eq 2 ]
	@if $(call delay_formal_run,$(DELAY_DIR)/formal_bad); then \
	  echo "delay-formal-bad: the proof passed a ring read one entry off"; exit 1; fi
	@[ -e $(DELAY_DIR)/formal_bad/delay_equiv/FAIL ] && grep -q 'DONE (FAIL' $(DELAY_DIR)/formal_bad/sby.log && \
	  grep -m1 'failed assertion delay_equiv\..* at delay_equiv\.sv' $(DELAY_DIR)/formal_bad/sby.log || \
	  { echo "delay-formal-bad: the proof did not fail on an assertion: $$(grep -m1 -E 'DONE|ERROR' $(DELAY_DIR)/formal_bad/sby.log)"; exit 1; }
	@echo "delay-formal-bad: the proof failed on a ring read one entry off, as it must"

# GATING BENCH
delay-gating: $(LP_SRC)/patch.stamp
	@mkdir -p $(DELAY_DIR)
	@if $(call lp_gating_run,$(LP_SRC),$(DELAY_DIR)/gating.log) && grep -q '^BENCH PASS' $(DELAY_DIR)/gating.log; then \
	  echo "PASS delay-gating: $$(grep -m1 '^gating:' $(DELAY_DIR)/gating.log)"; \
	else \
	  echo "FAIL delay-gating: $$(grep -m1 -E '^(BENCH FAIL|ERROR)' $(DELAY_DIR)/gating.log)"; exit 1; \
	fi

# The bad copy ties every entry gate of the phase ring open, and the bench must name one
# that passed the clock while its enable was low.
delay-gating-bad: $(LP_SRC)/patch.stamp
	@$(call lp_gating_bad,$(DELAY_DIR)/gating_bad,cpr_delay_line.sv,(valid\[1\] & (phase_pointer == POINTER_BITS'(i))) | rst,u_delay_line\.g_entry\[([0-9]|10)\],delay-gating-bad)

# RELEASE 1.3: OUTPUT DEROTATOR
# Release 1.3 registers the 16 rounded sums at P17 instead of release 1.2's 32 products and
# saturates at P18, which equivalence cannot map register for register. The proof runs both
# derotators side by side after a reset. Run whole, its induction stays undecided, so it is
# split into two tasks: the stages task proves the stage gates and P14 to P16 of both equal,
# and the outputs task, with those merged and the shared multipliers cut free, proves the
# saturated coordinates and every output bit equal. The bad cases must fail: a rounding
# constant of 127 in the outputs, and a table index that is not rounded in the stages.
DEROT_DIR := build/derot
DEROT_FORMAL_FILES := tests/formal/derotator_equiv.sv tests/formal/derotator_equiv.sby
DEROT_TIMEOUT := 1200
.PHONY: derotator-formal derotator-formal-bad

# Run folder of one proof: release 1.3's derotator, release 1.2's under its own name, the
# packages, the tables, the gate wrapper and the gate's simulation model. $(1) folder
derot_formal_stage = rm -rf $(1) && mkdir -p $(1) && \
  cp $(LP_SRC)/rtl/cpr_pkg.sv $(LP_SRC)/rtl/cpr_tables_pkg.sv $(LP_SRC)/rtl/cpr_clock_gate.sv \
    $(LP_SRC)/sim/ICGx1_ASAP7_75t_R.v $(LP_SRC)/rtl/cpr_sincos.sv $(LP_SRC)/rtl/cpr_output_derotator.sv \
    $(DEROT_FORMAL_FILES) $(1)/ && \
  sed 's/^module cpr_output_derotator$$/module cpr_output_derotator_products/' $(LOSS_SRC)/rtl/cpr_output_derotator.sv \
    > $(1)/cpr_output_derotator_products.sv && \
  grep -q '^module cpr_output_derotator_products$$' $(1)/cpr_output_derotator_products.sv
# $(1) folder, $(2) tasks
derot_formal_run = (cd $(1) && timeout $(DEROT_TIMEOUT) sby -j 3 -f derotator_equiv.sby $(2) > sby.log 2>&1)

# Only an exit code of 0 with both PASS status files, the stages closed by PDR and the
# outputs by k-induction counts as proved.
derotator-formal: $(LP_SRC)/patch.stamp
	@$(call derot_formal_stage,$(DEROT_DIR)/formal)
	@if $(call derot_formal_run,$(DEROT_DIR)/formal,stages outputs) && \
	    [ -e $(DEROT_DIR)/formal/derotator_equiv_stages/PASS ] && [ -e $(DEROT_DIR)/formal/derotator_equiv_outputs/PASS ] && \
	    grep -q '\[derotator_equiv_stages\] summary: engine_0 (abc pdr) returned PASS' $(DEROT_DIR)/formal/sby.log && \
	    grep -q '\[derotator_equiv_outputs\] summary: successful proof by k-induction' $(DEROT_DIR)/formal/sby.log; then \
	  echo "PASS derotator-formal: release 1.3's output derotator equals release 1.2's at every output bit after a reset of 5 edges"; \
	else \
	  echo "FAIL derotator-formal: $$(grep -E 'DONE|ERROR' $(DEROT_DIR)/formal/sby.log | tr '\n' ' ')"; exit 1; \
	fi

# Each bad case runs a bounded check of 16 steps (two a clock edge), past the reset, since
# the induction alone can only end undecided. It must end in FAIL with a failed assertion
# of the harness, not in an error or an undecided result. $(1) folder, $(2) task
derot_formal_bad_check = \
  if $(call derot_formal_run,$(1),$(2)); then \
    echo "derotator-formal-bad: the $(2) task passed a bad derotator"; exit 1; fi; \
  [ -e $(1)/derotator_equiv_$(2)/FAIL ] && grep -q '\[derotator_equiv_$(2)\] DONE (FAIL' $(1)/sby.log && \
    grep -m1 'failed assertion derotator_equiv\..* at derotator_equiv\.sv' $(1)/sby.log || \
    { echo "derotator-formal-bad: the $(2) task did not fail on an assertion: $$(grep -m1 -E 'DONE|ERROR' $(1)/sby.log)"; exit 1; }
derotator-formal-bad: $(LP_SRC)/patch.stamp
	@$(call derot_formal_stage,$(DEROT_DIR)/formal_bad_rounding)
	@sed -i "s/(sum + SUM_BITS'(128)) >>> 8;/(sum + SUM_BITS'(127)) >>> 8;/" $(DEROT_DIR)/formal_bad_rounding/cpr_output_derotator.sv
	@[ $$(grep -c "(sum + SUM_BITS'(127)) >>> 8;" $(DEROT_DIR)/formal_bad_rounding/cpr_output_derotator.sv) -eq 1 ]
	@sed -i 's/^mode prove$$/mode bmc/; s/^depth 4$$/depth 16/' $(DEROT_DIR)/formal_bad_rounding/derotator_equiv.sby
	@[ $$(grep -c -E '^(mode bmc|depth 16)$$' $(DEROT_DIR)/formal_bad_rounding/derotator_equiv.sby) -eq 2 ]
	@$(call derot_formal_bad_check,$(DEROT_DIR)/formal_bad_rounding,outputs)
	@echo "derotator-formal-bad: the outputs task failed a rounding constant of 127, as it must"
	@$(call derot_formal_stage,$(DEROT_DIR)/formal_bad_index)
	@sed -i "s/theta_p14\[symbol\]\[15:6\] + 10'(theta_p14\[symbol\]\[5\]);/theta_p14[symbol][15:6];/" \
	  $(DEROT_DIR)/formal_bad_index/cpr_output_derotator.sv
	@[ $$(grep -c "table_index = theta_p14\[symbol\]\[15:6\];" $(DEROT_DIR)/formal_bad_index/cpr_output_derotator.sv) -eq 1 ]
	@sed -i 's/^mode prove$$/mode bmc/; s/^depth 4$$/depth 16/; s/^stages: abc pdr$$/stages: abc bmc3/' \
	  $(DEROT_DIR)/formal_bad_index/derotator_equiv.sby
	@[ $$(grep -c -E '^(mode bmc|depth 16|stages: abc bmc3)$$' $(DEROT_DIR)/formal_bad_index/derotator_equiv.sby) -eq 3 ]
	@$(call derot_formal_bad_check,$(DEROT_DIR)/formal_bad_index,stages)
	@echo "derotator-formal-bad: the stages task failed a table index that is not rounded, as it must"

# TOP OF RELEASE 1.3
# Release 1.2's final top, after the digest check, with the new partition in its GDS and views
LP_TOP_LEFS := $(filter-out $(PART_DIR)/%,$(TOP_LEFS)) $(LP_LEF)
$(LP_TOP_DIR)/final.stamp: $(LOSS_DIR)/final.stamp FORCE
	$(call run_stage,$(filter-out FORCE,$^),$(LP_TOP_DIR)/final.odb,\
	  $(MAKE) --no-print-directory loss-unchanged && \
	  cp $(addprefix $(LOSS_DIR)/final.,odb def v sdc) $(LP_TOP_DIR)/)

$(LP_TOP_DIR)/gds.stamp: $(LP_TOP_DIR)/final.stamp $(LP_PART_DIR)/gds.stamp $(LP_PART_DIR)/views.stamp flow/partition/gds.py FORCE
	$(call run_stage,$(filter-out FORCE,$^),$(LP_TOP_DIR)/final.gds,\
	  python3 flow/partition/gds.py $(LP_TOP_DIR)/final.def $(LP_TOP_DIR)/final.gds $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    'fakeregfile_*' $(LP_TOP_LEFS) -- $(PART_CELL_GDS) $(LP_PART_DIR)/final.gds > $(LP_TOP_DIR)/gds.log 2>&1)

$(eval $(call views_stage,$(LP_TOP_DIR),flow/lowpower,$(TOP),$(LP_PART_DIR)/views.stamp $(TOP_FLOW_INPUTS)))

# The top of release 1.3 against release 1.2's record: the same placement and netlist, and
# a GDS that differs only inside the partition's own cell
.PHONY: lowpower-top-unchanged
lowpower-top-unchanged: $(LP_TOP_DIR)/gds.stamp
	@mkdir -p build/checks/lowpower
	@sed 's#$(LOSS_DIR)/final\.#$(LP_TOP_DIR)/final.#' $(LOSS_DIGEST) > build/checks/lowpower/top.sha256
	@python3 scripts/top_digest.py $(addprefix $(LP_TOP_DIR)/final.,def v gds) $(LOSS_DIGEST_FLAGS) \
	  --against build/checks/lowpower/top.sha256

.PHONY: lowpower
lowpower: lowpower-partition $(LP_TOP_DIR)/gds.stamp $(LP_TOP_DIR)/views.stamp
	@cat $(LP_PART_DIR)/final.timing.txt

# EARLY SIGN-OFF
# Constraints, exceptions and taps of both levels on their placed layouts. Both run, and
# the target fails if either does.
early: $(TOP_DIR)/repair.stamp $(PART_DIR)/place_detail.stamp
	@mkdir -p build/signoff; status=0; \
	for run in "$(TOP) $(TOP_DIR)/repair.def" "$(PARTITION) $(PART_DIR)/place_detail.def"; do \
	  set -- $$run; \
	  signoff run signoff/$$1.toml --early $$2 --out build/signoff/$$1.early > build/signoff/$$1.early.log 2>&1 || status=1; \
	  echo "$$1: $$(tail -1 build/signoff/$$1.early.log)"; \
	done; \
	exit $$status

clean-partition:
	rm -rf $(PART_DIR)

clean-top:
	rm -rf $(TOP_DIR)

# CONTINUOUS INTEGRATION
# CI places the partition only. The top's early run reads its synthesized netlist, with
# the partition's views pointed at a folder that does not exist, so that no routed
# partition is needed.
.PHONY: early-ci signoff-function model-test own-tests ci
early-ci: $(LOSS_DIR)/synth.stamp $(LP_PART_DIR)/place_detail.stamp
	@mkdir -p build/signoff; status=0; \
	signoff run signoff/$(LP_PART).toml --early $(LP_PART_DIR)/place_detail.def -j $(THREADS) \
	  --out build/signoff/ci_$(LP_PART).early > build/signoff/ci_$(LP_PART).early.log 2>&1 || status=1; \
	echo "$(LP_PART): $$(tail -1 build/signoff/ci_$(LP_PART).early.log)"; \
	signoff run signoff/$(LP_TOP).toml --early $(LOSS_DIR)/synth.v -D views=build/no_views -j $(THREADS) \
	  --out build/signoff/ci_$(LP_TOP).early > build/signoff/ci_$(LP_TOP).early.log 2>&1 || status=1; \
	echo "$(LP_TOP): $$(tail -1 build/signoff/ci_$(LP_TOP).early.log)"; \
	exit $$status

# Each sign-off run gets a folder of its own, since a run empties its folder first. Each
# level's checks are split over three runs, because a run books up to four cores for every
# bench that it compiles while the compiler spends most of that time on one thread, so the
# compiles of one run follow each other. The top's mutants finish last, after the proof model
# and the mutated bench, and take six cores for their runs and proofs. The partition's
# coverage compiles the same sources as the top's, so it follows it and takes the objects
# from the compiler cache. Each run leaves its status in a file, so that a failing run stops
# no other, and signoff-function prints every run and fails if any failed. Release 1.0's
# and 1.2's benches run in signoff-1.0 and signoff-1.2, release 1.1's in signoff-1.1.
SIGNOFF_CI_BENCH := lock,design,bench
SIGNOFF_CI_TOP := -D views=build/no_views

# One run: $(1) name, $(2) level, $(3) checks, $(4) cores, $(5) options
define signoff_ci_run
.PHONY: signoff-ci-$(1)
signoff-ci-$(1): $(LP_SRC)/patch.stamp
	@mkdir -p build/signoff
	@rm -f build/signoff/ci_$(1).status
	@signoff run signoff/$(2).toml --only $(3) -j $(4) $(5) --out build/signoff/ci_$(1) \
	  > build/signoff/ci_$(1).log 2>&1; echo $$$$? > build/signoff/ci_$(1).status
	@echo "$(2) $(3): $$$$(tail -1 build/signoff/ci_$(1).log)"
endef

SIGNOFF_CI_RUNS := top_bench top_coverage top_mutants part_mutants part_bench part_coverage
$(eval $(call signoff_ci_run,top_bench,$(LP_TOP),$(SIGNOFF_CI_BENCH),1,$(SIGNOFF_CI_TOP)))
$(eval $(call signoff_ci_run,top_coverage,$(LP_TOP),coverage,2,$(SIGNOFF_CI_TOP)))
$(eval $(call signoff_ci_run,top_mutants,$(LP_TOP),mutants,6,$(SIGNOFF_CI_TOP)))
$(eval $(call signoff_ci_run,part_mutants,$(LP_PART),mutants,2))
$(eval $(call signoff_ci_run,part_bench,$(LP_PART),$(SIGNOFF_CI_BENCH),1))
$(eval $(call signoff_ci_run,part_coverage,$(LP_PART),coverage,2))

signoff-function: $(addprefix signoff-ci-,$(SIGNOFF_CI_RUNS))
	@status=0; \
	for run in $(SIGNOFF_CI_RUNS); do \
	  echo "$$run:"; \
	  grep -E '^(PASS|FAIL|OPEN|N/A|SIGNOFF|figures)' build/signoff/ci_$$run.log || status=1; \
	  [ "$$(cat build/signoff/ci_$$run.status 2>/dev/null)" = 0 ] || { echo "$$run: sign-off run failed"; status=1; }; \
	done; \
	exit $$status

# The model's tests, of release 1.0 and of both patched copies. Release 1.3 keeps release
# 1.2's model.
model-test: $(LOCK_SRC)/patch.stamp $(LOSS_SRC)/patch.stamp
	python3 -m pytest -q -p no:cacheprovider model/tests
	python3 -m pytest -q -p no:cacheprovider $(LOCK_SRC)/model/tests
	python3 -m pytest -q -p no:cacheprovider $(LOSS_SRC)/model/tests

# The parts run side by side under one make and share no folder. The six sign-off runs are
# listed first, so that they take six of the eight jobs once the patched copy is written, and
# the proofs and tests share the other two. The own tests run one after another, as some of
# them share a folder.
.PHONY: ci-checks ci-parts
CI_JOBS := 8
ci:
	$(MAKE) -k -j $(CI_JOBS) --output-sync=target ci-parts

ci-parts: signoff-function ci-checks derotator-formal derotator-formal-bad model-test equivalence-lowpower \
  equivalence-lowpower-bad early-ci ci-flow-lowpower check-floorplan-lowpower-bad

ci-checks: $(LP_SRC)/patch.stamp
	$(MAKE) -j 1 own-tests four-state-lowpower ring-formal ring-formal-bad ring-gating-bad delay-formal delay-gating-bad

# OWN TESTS
# Loop and data-path latency, and no unknown control output after reset, each also run on
# a bad input that must fail: a loop bound below the measured latency, and an unknown
# valid driven for one cycle.
OWN_DIR := build/own
own-tests:
	@mkdir -p $(OWN_DIR)
	$(call SIM_RUN,$(TOP_RTL) tests/loop_probes.sv tests/loop_latency_tb.sv,loop_latency_tb,) > $(OWN_DIR)/loop_latency.log 2>&1
	@grep -E '^FIGURE' $(OWN_DIR)/loop_latency.log
	@if $(call SIM_RUN,$(TOP_RTL) tests/loop_probes.sv tests/loop_latency_tb.sv,loop_latency_tb,+loop_bound=15) \
	    > $(OWN_DIR)/loop_latency_bad.log 2>&1; then echo "loop latency test passed a bound of 15"; exit 1; fi
	$(MAKE) four-state four-state-bad
	@echo "own tests failed their bad inputs, as they must"

# Release 1.1's RTL, with the patched test, which also sets LOCK_CFG and reads ACTIVE_LOCK,
# release 1.2's, whose test starts both new flops unknown, and release 1.3's
.PHONY: four-state-lock four-state-loss four-state-lowpower
four-state-lock: $(LOCK_SRC)/patch.stamp
	$(MAKE) four-state four-state-bad $(LOCK_CHECKS)

four-state-loss: $(LOSS_SRC)/patch.stamp
	$(MAKE) four-state four-state-bad $(LOSS_CHECKS)

four-state-lowpower: $(LP_SRC)/patch.stamp
	$(MAKE) four-state four-state-bad $(LP_CHECKS)

# FOUR-STATE SIMULATION
# No control output is unknown after either reset, on the RTL of CHECK_DESIGN with the test
# under CHECK_SOURCES. The bad run drives one valid bit unknown for a cycle and must fail.
.PHONY: four-state four-state-bad
FOUR_STATE_DIR := $(CHECK_DIR)/four_state
four_state_run = $(call SIM_RUN,$(call design_files,$(CHECK_DESIGN)) $(call sources,tests/four_state_tb.sv),four_state_tb,$(1)) \
  > $(FOUR_STATE_DIR)/$(2).log 2>&1
four-state:
	@mkdir -p $(FOUR_STATE_DIR)
	@if $(call four_state_run,,four_state) && grep -q '^FOUR STATE PASS' $(FOUR_STATE_DIR)/four_state.log; then \
	  echo "PASS four-state: no unknown control output after reset ($(CHECK_DESIGN))"; \
	else \
	  echo "FAIL four-state: $$(grep -m1 -E '^(FOUR STATE|ERROR)' $(FOUR_STATE_DIR)/four_state.log) ($(CHECK_DESIGN))"; \
	  exit 1; \
	fi

four-state-bad:
	@mkdir -p $(FOUR_STATE_DIR)
	@if $(call four_state_run,+inject_x,four_state_bad); then \
	  echo "four-state test passed an unknown valid"; exit 1; fi
	@grep -q '^FOUR STATE FAIL' $(FOUR_STATE_DIR)/four_state_bad.log
	@echo "four-state test failed the unknown valid, as it must"

# OWN SIGN-OFF CHECKS
# Each check prints one PASS or FAIL line with its figure, and each -bad target fails if
# its check passes a broken input. Scan and SLVT are checked at both levels.
.PHONY: scan-check scan-check-bad idle-ratio idle-ratio-bad slvt-check slvt-check-bad latency-netlist \
        latency-netlist-bad
CHECK_LEVELS ?= partition top
level_netlists = $(if $(filter top,$(1)),$(CHECK_TOP_DIR)/final.v $(CHECK_PART_DIR)/final.v,$(CHECK_PART_DIR)/final.v)
level_top = $(if $(filter top,$(1)),$(TOP),$(PARTITION))
level_design = $(if $(filter top,$(1)),$(CHECK_DESIGN),$(CHECK_PART_DESIGN))

# A missing flow product stops a check with a FAIL line instead of rebuilding the layout.
CHECK_INPUTS := $(CHECK_PART_DIR)/final.v $(CHECK_PART_DIR)/final.odb $(CHECK_PART_DIR)/views/$(PARTITION)_typical.spef \
  $(CHECK_TOP_DIR)/final.v $(CHECK_TOP_DIR)/final.odb $(CHECK_TOP_DIR)/views/$(TOP)_typical.spef
ifneq ($(CHECK_TOP_DIR),$(TOP_DIR))
CHECK_INPUTS += $(foreach corner,slow fast,$(CHECK_TOP_DIR)/views/$(TOP)_$(corner).spef)
endif
$(CHECK_INPUTS):
	@echo "FAIL $@ is missing: build the layout first"; exit 1

# CELL MODELS
# Zero-delay modules from the typical Liberty of all three flavours
CELL_MODEL_LIBS := $(filter-out %/fakeregfile_64x64.lib,$(call setting,$(PART_SETTINGS),typical_libs,$(PART_DIR)))
$(CHECK_DIR)/cells.v: scripts/cell_models.tcl
	@mkdir -p $(dir $@)
	@MODEL_LIBS="$(CELL_MODEL_LIBS)" MODEL_EMPTY=TAPCELL_ASAP7_75t_R MODEL_OUT=$@ yosys -q -c scripts/cell_models.tcl

# SCAN SHIFT
# The chains are traced in the netlist, and a generated bench shifts random bits through
# all of them at once at the 100 MHz shift clock. $(1) run name, $(2) netlists with the
# level first, $(3) top module, $(4) design description.
SCAN_PERIOD_NS := 10.0
SCAN_CHAIN_LIMIT := $(call setting,$(PART_SETTINGS),scan_chain_limit,$(PART_DIR))
scan_check = dir=$(CHECK_DIR)/scan_$(1); rm -rf $$dir; mkdir -p $$dir; \
  python3 scripts/scan_chains.py $(2) --top $(3) --design $(4) --level $(1) --period-ns $(SCAN_PERIOD_NS) \
    --limit $(SCAN_CHAIN_LIMIT) --json $$dir/chains.json --bench $$dir/scan_shift_tb.sv > $$dir/chains.log; \
  traced=$$?; grep '^FAIL' $$dir/chains.log; \
  if [ -e $$dir/scan_shift_tb.sv ]; then \
    $(call SCAN_SIM,$(CHECK_DIR)/cells.v,$(SIM_MODELS) $(2) $$dir/scan_shift_tb.sv) > $$dir/sim.log 2>&1; \
    simulated=$$?; \
    grep -E '^(PASS|FAIL)' $$dir/sim.log || echo "FAIL scan shift $(1): no result in $$dir/sim.log"; \
    [ $$traced -eq 0 ] && [ $$simulated -eq 0 ] && grep -q '^PASS' $$dir/sim.log; \
  else false; fi

scan-check: $(CHECK_DIR)/cells.v $(foreach level,$(CHECK_LEVELS),$(call level_netlists,$(level)))
	@status=0; \
	$(foreach level,$(CHECK_LEVELS),( $(call scan_check,$(level),$(call level_netlists,$(level)),$(call level_top,$(level)),$(call level_design,$(level))) ) || status=1;) \
	exit $$status

# The partition netlist with the scan input of flop 101 of chain 3 left open
scan-check-bad: $(CHECK_DIR)/cells.v $(CHECK_PART_DIR)/final.v
	@mkdir -p $(CHECK_DIR)/scan_cut
	@python3 scripts/cut_scan_link.py $(CHECK_PART_DIR)/final.v $(CHECK_DIR)/scan_cut/$(PARTITION).v --top $(PARTITION) \
	  --chain 3 --position 100
	@if ( $(call scan_check,partition-cut,$(CHECK_DIR)/scan_cut/$(PARTITION).v,$(PARTITION),$(call level_design,partition)) ); then \
	  echo "scan check passed a cut chain"; exit 1; \
	else \
	  echo "scan check failed the cut chain, as it must"; \
	fi

# IDLE POWER
# The top-level bench runs on the final netlists of both levels and dumps the activity of
# the whole subsystem. Each run is cut to its own window, the idle run from its first to
# its last idle line and the workload from its first input to its last output, and into
# one file for the top's own cells (dut.vcd) and one for each partition (u_sc<k>.vcd).
POWER_DIR := $(CHECK_DIR)/power
POWER_SOURCES := $(call sources,rtl/cpr_pkg.sv) $(CHECK_TOP_DIR)/final.v $(CHECK_PART_DIR)/final.v $(CHECK_DIR)/cells.v \
  $(SIM_MODELS) $(call sources,tb/marfa_cpr_tb.sv tests/power_trace.sv)
POWER_SCOPE := power_trace.bench.dut
POWER_PARTS := u_sc0 u_sc1 u_sc2 u_sc3 u_sc4 u_sc5 u_sc6 u_sc7
IDLE_LIMIT_PCT := 15
window_idle := idle_start_ns idle_end_ns
window_workload := load_start_ns load_end_ns

$(POWER_DIR)/obj/power_trace: $(POWER_SOURCES)
	@mkdir -p $(POWER_DIR)
	rm -rf $(POWER_DIR)/obj
	$(call TRACE_BUILD,$(POWER_DIR)/obj,$(POWER_SOURCES)) > $(POWER_DIR)/build.log 2>&1

# Python takes about 25 minutes over the 6 GB of the workload's dump, so the cut is compiled.
$(CHECK_DIR)/vcd_window: scripts/vcd_window.cpp
	@mkdir -p $(dir $@)
	g++ -O2 -std=c++17 -o $@ $<

# The bench reads its cases from tests/cases under the folder it runs in, so a run on other
# sources starts in their folder. $(1) run
ifeq ($(CHECK_SOURCES),)
power_run = $(call TRACE_RUN,$(POWER_DIR)/obj,+test=$(1) +vcd=$(POWER_DIR)/$(1)_full.vcd)
else
power_run = ( cd $(CHECK_SOURCES) && \
  $(call TRACE_RUN,$(abspath $(POWER_DIR))/obj,+test=$(1) +vcd=$(abspath $(POWER_DIR))/$(1)_full.vcd) )
endif

$(POWER_DIR)/%/dut.vcd: $(POWER_DIR)/obj/power_trace $(CHECK_DIR)/vcd_window \
                        $(wildcard $(call sources,tests/cases/idle/* tests/cases/workload/*))
	rm -rf $(POWER_DIR)/$* && mkdir -p $(POWER_DIR)/$*
	$(call power_run,$*) > $(POWER_DIR)/$*.log 2>&1
	@grep -q '^BENCH PASS' $(POWER_DIR)/$*.log || { echo "FAIL idle ratio: the $* run did not pass"; exit 1; }
	$(CHECK_DIR)/vcd_window $(POWER_DIR)/$*_full.vcd --log $(POWER_DIR)/$*.log \
	  --start $(word 1,$(window_$*)) --end $(word 2,$(window_$*)) --cut $(POWER_SCOPE) $(POWER_DIR)/$*/dut.vcd.part \
	  $(foreach part,$(POWER_PARTS),--cut $(POWER_SCOPE).$(part) $(POWER_DIR)/$*/$(part).vcd --apart $(POWER_SCOPE).$(part)) \
	  > $(POWER_DIR)/$*/window.log
	mv $(POWER_DIR)/$*/dut.vcd.part $@
	rm -f $(POWER_DIR)/$*_full.vcd

# Length of a run's window in ns, from the FIGURE lines of its log: $(1) run
window_ns = $$(awk '$$1 == "FIGURE" { figure[$$2] = $$3 } \
  END { printf "%.3f", figure["$(word 2,$(window_$(1)))"] - figure["$(word 1,$(window_$(1)))"] }' $(POWER_DIR)/$(1).log)
IDLE_WINDOW = $(call window_ns,idle)
LOAD_WINDOW = $(call window_ns,workload)

# Standard-cell power of one part in one run, from its own file in the run's activity folder.
# $(1) level, $(2) build folder, $(3) scope, $(4) run, $(5) activity folder, $(6) window in ns,
# $(7) output folder
part_power = BUILD_DIR=$(2) POWER_LEVEL=$(1) POWER_SCOPE=$(3) POWER_RUN=$(4) POWER_ACTIVITY=$(5) \
  POWER_WINDOW_NS="$(strip $(6))" POWER_TABLE=$(7)/power_$(4)_$(3).txt \
  $(call PNR,scripts/idle_power.tcl,$(7)/power_$(4)_$(3).log) > /dev/null; status=$$?; \
  if [ $$status -ne 0 ] || ! grep -q '^power of' $(7)/power_$(4)_$(3).log; then \
    grep -E '^FAIL' $(7)/power_$(4)_$(3).log || echo "FAIL idle ratio: no result in $(7)/power_$(4)_$(3).log"; false; \
  fi

# The top from its own database, which holds the partitions as macros, and each partition
# from the partition's, in both runs, then the sum. $(1) idle folder, $(2) its window,
# $(3) workload folder, $(4) its window, $(5) output folder
idle_power = mkdir -p $(5) && rm -f $(5)/power_*.txt $(5)/idle_ratio.txt && \
  ( $(call part_power,top,$(CHECK_TOP_DIR),dut,idle,$(1),$(2),$(5)) ) && \
  $(foreach part,$(POWER_PARTS),( $(call part_power,partition,$(CHECK_PART_DIR),$(part),idle,$(1),$(2),$(5)) ) && ) \
  ( $(call part_power,top,$(CHECK_TOP_DIR),dut,workload,$(3),$(4),$(5)) ) && \
  $(foreach part,$(POWER_PARTS),( $(call part_power,partition,$(CHECK_PART_DIR),$(part),workload,$(3),$(4),$(5)) ) && ) \
  python3 scripts/idle_ratio.py $(5)/power_*.txt --parts dut $(POWER_PARTS) --limit-pct $(IDLE_LIMIT_PCT) \
    > $(5)/idle_ratio.txt; status=$$?; \
  grep -E '^(PASS|FAIL)' $(5)/idle_ratio.txt 2> /dev/null; [ $$status -eq 0 ]

POWER_INPUTS := $(CHECK_TOP_DIR)/final.odb $(CHECK_TOP_DIR)/views/$(TOP)_typical.spef $(CHECK_PART_DIR)/final.odb \
  $(CHECK_PART_DIR)/views/$(PARTITION)_typical.spef
idle-ratio: $(POWER_DIR)/idle/dut.vcd $(POWER_DIR)/workload/dut.vcd $(POWER_INPUTS)
	@$(call idle_power,$(POWER_DIR)/idle,$(IDLE_WINDOW),$(POWER_DIR)/workload,$(LOAD_WINDOW),$(POWER_DIR))

# Five broken inputs, each of which must fail for its own reason. Four change the idle file
# of u_sc3: cut after half its lines, with the second half of its signals left out, without
# its last 6,000 lines, and without any change after its initial values. The fifth passes the
# workload's activity as idle, as for a run whose root gates never close.
POWER_BAD_DIR := $(POWER_DIR)/bad
POWER_BAD_FILE := $(POWER_DIR)/idle/u_sc3.vcd

# $(1) case, $(2) command that writes the bad u_sc3.vcd from $(POWER_BAD_FILE) to stdout
bad_activity = mkdir -p $(POWER_BAD_DIR)/$(1)/activity && \
  for file in $(POWER_DIR)/idle/*.vcd; do ln -sf $$(realpath $$file) $(POWER_BAD_DIR)/$(1)/activity/; done && \
  rm $(POWER_BAD_DIR)/$(1)/activity/u_sc3.vcd && $(2) > $(POWER_BAD_DIR)/$(1)/activity/u_sc3.vcd

# $(1) case, $(2) pattern of the expected FAIL line in the log of u_sc3
bad_idle = if ( $(call idle_power,$(POWER_BAD_DIR)/$(1)/activity,$(IDLE_WINDOW),$(POWER_DIR)/workload,$(LOAD_WINDOW),$(POWER_BAD_DIR)/$(1)) ); then \
    echo "idle ratio passed the $(1) file of u_sc3"; exit 1; fi; \
  grep -q '$(2)' $(POWER_BAD_DIR)/$(1)/power_idle_u_sc3.log || { echo "idle ratio failed the $(1) file for another reason"; exit 1; }

idle-ratio-bad: $(POWER_DIR)/idle/dut.vcd $(POWER_DIR)/workload/dut.vcd $(POWER_INPUTS)
	@rm -rf $(POWER_BAD_DIR)
	@$(call bad_activity,cut,head -n $$(( $$(wc -l < $(POWER_BAD_FILE)) / 2 )) $(POWER_BAD_FILE))
	@$(call bad_idle,cut,^FAIL idle ratio: idle u_sc3: .* was not read)
	@$(call bad_activity,half,awk -v total=$$(grep -c '^\$$var' $(POWER_BAD_FILE)) -f scripts/drop_signals.awk $(POWER_BAD_FILE))
	@$(call bad_idle,half,^FAIL idle ratio: idle u_sc3: only .* of the pins)
	@$(call bad_activity,short,head -n $$(( $$(wc -l < $(POWER_BAD_FILE)) - 6000 )) $(POWER_BAD_FILE))
	@$(call bad_idle,short,^FAIL idle ratio: idle u_sc3: .* covers .* ns window)
	@$(call bad_activity,still,sed '/^\$$end$$/$(comma)$$ { /^[01xzXZbBrR]/d; }' $(POWER_BAD_FILE))
	@$(call bad_idle,still,^FAIL idle ratio: idle u_sc3: nothing toggles)
	@if ( $(call idle_power,$(POWER_DIR)/workload,$(LOAD_WINDOW),$(POWER_DIR)/workload,$(LOAD_WINDOW),$(POWER_BAD_DIR)/load) ); then \
	  echo "idle ratio passed the workload as idle"; exit 1; fi
	@grep -q '^FAIL idle ratio: 100.0%' $(POWER_BAD_DIR)/load/idle_ratio.txt || \
	  { echo "idle ratio failed the workload as idle, but not on its ratio"; exit 1; }
	@echo "idle ratio failed the four broken files and the workload as idle, as it must"

# POWER BREAKDOWN
# The partition's power by unit and by kind, from a per-instance table in W and the netlist
# of the same layout. By default the table is sign-off's, from the whole workload run on the
# routed partition.
BREAKDOWN_TABLE := build/signoff/$(PARTITION)/power/instances.tsv
BREAKDOWN_NETLIST := $(PART_DIR)/final.v
BREAKDOWN_DIR := build/power
BREAKDOWN_OUT := $(BREAKDOWN_DIR)/breakdown_signoff.txt

# $(1) table, $(2) netlist, $(3) title
power_breakdown = python3 scripts/power_breakdown.py $(1) $(2) --lef $(PART_LEFS) --top $(PARTITION) \
  --limits signoff/$(PARTITION).limits.toml --title "$(3)"

.PHONY: power-breakdown power-breakdown-bad stage-power stage-power-bad
power-breakdown:
	@mkdir -p $(dir $(BREAKDOWN_OUT))
	@$(call power_breakdown,$(BREAKDOWN_TABLE),$(BREAKDOWN_NETLIST),$(BREAKDOWN_TABLE)) | tee $(BREAKDOWN_OUT)

# Five broken inputs, each of which must fail for its own reason: the table's first flop
# cut after 30 characters, the netlist without that flop, a total of that flop that is not the
# sum of its parts, and a table or a netlist that is not there.
BREAKDOWN_BAD_DIR := $(BREAKDOWN_DIR)/bad

# $(1) case, $(2) table, $(3) netlist, $(4) pattern of the expected FAIL line
bad_breakdown = if $(call power_breakdown,$(2),$(3),$(1)) > $(BREAKDOWN_BAD_DIR)/$(1).txt; then \
    echo "power breakdown passed the $(1) case"; exit 1; fi; \
  grep -E '$(4)' $(BREAKDOWN_BAD_DIR)/$(1).txt || { echo "power breakdown failed the $(1) case for another reason"; exit 1; }

first_flop = awk -F'\t' '$$2 ~ /^(SDF|DFF)/ { print $(1); exit }' $(BREAKDOWN_TABLE)

power-breakdown-bad:
	@rm -rf $(BREAKDOWN_BAD_DIR) && mkdir -p $(BREAKDOWN_BAD_DIR)
	@line=$$($(call first_flop,NR)); \
	  awk -v line=$$line 'NR == line { $$0 = substr($$0, 1, 30) } 1' $(BREAKDOWN_TABLE) > $(BREAKDOWN_BAD_DIR)/cut.tsv; \
	  $(call bad_breakdown,cut,$(BREAKDOWN_BAD_DIR)/cut.tsv,$(BREAKDOWN_NETLIST),^FAIL power breakdown: .* line [0-9]+: [0-9]+ fields)
	@name=$$($(call first_flop,$$1)) \
	  awk 'index($$0, " \\" ENVIRON["name"] " ") { skip = 1 } skip { if (/\);$$/) skip = 0; next } 1' \
	  $(BREAKDOWN_NETLIST) > $(BREAKDOWN_BAD_DIR)/missing.v
	@$(call bad_breakdown,missing,$(BREAKDOWN_TABLE),$(BREAKDOWN_BAD_DIR)/missing.v,^FAIL power breakdown: .* of the table is not in the netlist)
	@line=$$($(call first_flop,NR)); \
	  awk -F'\t' -v OFS='\t' -v line=$$line 'NR == line { $$6 = 2 * $$6 } 1' $(BREAKDOWN_TABLE) > $(BREAKDOWN_BAD_DIR)/total.tsv; \
	  $(call bad_breakdown,total,$(BREAKDOWN_BAD_DIR)/total.tsv,$(BREAKDOWN_NETLIST),^FAIL power breakdown: .* line [0-9]+: .* not the sum)
	@$(call bad_breakdown,absent,$(BREAKDOWN_BAD_DIR)/absent.tsv,$(BREAKDOWN_NETLIST),^FAIL power breakdown: .*absent.tsv)
	@$(call bad_breakdown,no_netlist,$(BREAKDOWN_TABLE),$(BREAKDOWN_BAD_DIR)/absent.v,^FAIL power breakdown: .*absent.v)
	@echo "power breakdown failed the cut line, the missing flop, the wrong total and the absent table and netlist, as it must"

# STAGE POWER
# Workload power of one partition build at a stage behind the clock tree, by sign-off's
# method, so that every change is judged on its own netlist and its own activity. The
# stage's netlist replaces the partition in the top's RTL under the locked bench and cases,
# the whole workload run is dumped, and the timer reads the first partition's activity on
# the stage's database at the typical corner. A routed stage can take its extracted
# parasitics (STAGE_SPEF), any other has them estimated from placement.
STAGE_BUILD := $(PART_DIR)
STAGE := hold
STAGE_SPEF :=
STAGE_SOURCES := build/eco12/src
STAGE_INSTANCE := u_sc0
STAGE_POWER_DIR := build/power/$(notdir $(STAGE_BUILD))_$(STAGE)

# The partition's own RTL modules stay in the list, but nothing instantiates them.
stage_rtl = $$(python3 -c 'import json, sys; print(" ".join(sys.argv[2] + "/" + f for f in json.load(open(sys.argv[1]))["files"] if f != sys.argv[3]))' \
  $(STAGE_SOURCES)/design.json $(STAGE_SOURCES) rtl/$(PARTITION).sv)
STAGE_BENCH := $(STAGE_SOURCES)/tb/marfa_cpr_tb.sv tests/power_trace_partition.sv

$(STAGE_POWER_DIR)/netlist.v: $(STAGE_BUILD)/$(STAGE).odb scripts/stage_netlist.tcl
	@mkdir -p $(dir $@)
	BUILD_DIR=$(STAGE_BUILD) STAGE_ODB=$< STAGE_NETLIST=$@ \
	  $(call PNR,scripts/stage_netlist.tcl,$(STAGE_POWER_DIR)/netlist.log) > /dev/null

$(STAGE_POWER_DIR)/obj/power_trace: $(STAGE_POWER_DIR)/netlist.v $(CHECK_DIR)/cells.v $(SIM_MODELS) $(STAGE_SOURCES)/design.json \
                                    $(wildcard $(STAGE_SOURCES)/rtl/*.sv) $(STAGE_BENCH)
	rm -rf $(STAGE_POWER_DIR)/obj
	$(call TRACE_BUILD,$(STAGE_POWER_DIR)/obj,$(stage_rtl) $< $(CHECK_DIR)/cells.v $(SIM_MODELS) $(STAGE_BENCH)) \
	  > $(STAGE_POWER_DIR)/build.log 2>&1

# The bench reads its cases under the folder it runs in. Its dump holds the whole top,
# about 6 GB, whatever scope the bench asks for, and is removed once it has been read.
# $(1) plusargs, $(2) dump, $(3) log
stage_run = ( cd $(STAGE_SOURCES) && $(call TRACE_RUN,$(abspath $(STAGE_POWER_DIR))/obj,+test=workload +vcd=$(abspath $(2)) $(1)) ) \
  > $(3) 2>&1; grep -q '^BENCH PASS' $(3) || { echo "FAIL stage power: the workload run did not pass ($(3))"; false; }

# The timer on the stage's database: $(1) dump, $(2) scope, $(3) simulation log, $(4) table, $(5) log
stage_power = BUILD_DIR=$(STAGE_BUILD) STAGE_ODB=$(STAGE_BUILD)/$(STAGE).odb STAGE_SPEF=$(STAGE_SPEF) STAGE_VCD=$(1) \
  STAGE_SCOPE=$(2) STAGE_LOAD_END_NS=$$(awk '$$1 == "FIGURE" && $$2 == "load_end_ns" { print $$3 }' $(3)) \
  STAGE_TABLE=$(4) $(call PNR,scripts/stage_power.tcl,$(5)) > /dev/null; status=$$?; \
  grep -E '^(PASS|FAIL)' $(5) || echo "FAIL stage power: no result in $(5)"; \
  [ $$status -eq 0 ] && grep -q '^PASS' $(5)

STAGE_SCOPE := power_trace/bench/dut/$(STAGE_INSTANCE)
STAGE_VCD := $(STAGE_POWER_DIR)/workload.vcd
$(STAGE_POWER_DIR)/instances.tsv: $(STAGE_POWER_DIR)/obj/power_trace $(STAGE_BUILD)/$(STAGE).odb scripts/stage_power.tcl \
                                  $(STAGE_SPEF) $(wildcard $(STAGE_SOURCES)/tests/cases/workload/*)
	rm -f $@ $(STAGE_VCD)
	@( $(call stage_run,,$(STAGE_VCD),$(STAGE_POWER_DIR)/workload.log) ) && \
	  ( $(call stage_power,$(STAGE_VCD),$(STAGE_SCOPE),$(STAGE_POWER_DIR)/workload.log,$@.part,$(STAGE_POWER_DIR)/power.log) ); \
	  status=$$?; rm -f $(STAGE_VCD); exit $$status
	mv $@.part $@

stage-power: $(STAGE_POWER_DIR)/instances.tsv $(STAGE_POWER_DIR)/netlist.v
	@$(call power_breakdown,$<,$(STAGE_POWER_DIR)/netlist.v,$(STAGE_BUILD) at $(STAGE)) | tee $(STAGE_POWER_DIR)/breakdown.txt

# Four broken inputs, each of which must fail for its own reason: a dump that is not there,
# the first 300 MB of the workload's dump, which end long before its last output, and that
# part read under the top's own scope, which names almost no pin of the partition, and
# under an instance that the top does not have.
STAGE_BAD_DIR := $(STAGE_POWER_DIR)/bad

# $(1) case, $(2) dump, $(3) scope, $(4) pattern of the expected FAIL line
bad_stage = if ( $(call stage_power,$(2),$(3),$(STAGE_POWER_DIR)/workload.log,$(STAGE_BAD_DIR)/$(1).tsv,$(STAGE_BAD_DIR)/$(1).log) ) \
    > /dev/null; then echo "stage power passed the $(1) case"; exit 1; fi; \
  grep -E '$(4)' $(STAGE_BAD_DIR)/$(1).log || { echo "stage power failed the $(1) case for another reason"; exit 1; }

stage-power-bad: $(STAGE_POWER_DIR)/instances.tsv
	@rm -rf $(STAGE_BAD_DIR) && mkdir -p $(STAGE_BAD_DIR)
	@$(call bad_stage,absent,$(abspath $(STAGE_BAD_DIR))/absent.vcd,$(STAGE_SCOPE),^FAIL stage power: .*absent.vcd cannot be read)
	@( $(call stage_run,,$(STAGE_BAD_DIR)/full.vcd,$(STAGE_BAD_DIR)/workload.log) ) && \
	  head -c 300000000 $(STAGE_BAD_DIR)/full.vcd | sed '$$d' > $(STAGE_BAD_DIR)/part.vcd; \
	  status=$$?; rm -f $(STAGE_BAD_DIR)/full.vcd; exit $$status
	@$(call bad_stage,part,$(abspath $(STAGE_BAD_DIR))/part.vcd,$(STAGE_SCOPE),^FAIL stage power: .* ends at .* before the workload)
	@$(call bad_stage,top,$(abspath $(STAGE_BAD_DIR))/part.vcd,power_trace/bench/dut,^FAIL stage power: only .* of the pins)
	@$(call bad_stage,instance,$(abspath $(STAGE_BAD_DIR))/part.vcd,power_trace/bench/dut/u_sc9,^FAIL stage power: .* was not read)
	@rm -f $(STAGE_BAD_DIR)/part.vcd
	@echo "stage power failed the absent dump, the part dump, the top's scope and a missing instance, as it must"

# NETLIST LATENCY
# The loop latency test on the final netlists of both levels with zero-delay cells. Its
# probes module is rewritten to name the netlist's flops, and a register that is not found
# there stops the test.
LATENCY_DIR := $(CHECK_DIR)/latency
LATENCY_SOURCES := $(call sources,rtl/cpr_pkg.sv) $(CHECK_TOP_DIR)/final.v $(CHECK_PART_DIR)/final.v \
  $(LATENCY_DIR)/loop_probes.sv $(call sources,tests/loop_latency_tb.sv)

# $(1) partition netlist, $(2) output
netlist_probes = python3 scripts/netlist_probes.py $(call sources,tests/loop_probes.sv) $(CHECK_TOP_DIR)/final.v $(1) --top $(TOP) \
  --root loop_latency_tb.dut --output $(2)

$(LATENCY_DIR)/loop_probes.sv: $(call sources,tests/loop_probes.sv) scripts/netlist_probes.py $(CHECK_TOP_DIR)/final.v \
                               $(CHECK_PART_DIR)/final.v
	@mkdir -p $(dir $@)
	@$(call netlist_probes,$(CHECK_PART_DIR)/final.v,$@)

# $(1) plusargs, $(2) log
latency_netlist = $(call NETLIST_SIM,$(CHECK_DIR)/cells.v,$(LATENCY_SOURCES),loop_latency_tb,$(1)) > $(2) 2>&1; \
  status=$$?; grep -E '^(PASS|FAIL)' $(2) || echo "FAIL netlist latency: no verdict in $(2)"; \
  [ $$status -eq 0 ] && [ $$(grep -c '^PASS' $(2)) -eq 2 ]

latency-netlist: $(CHECK_DIR)/cells.v $(LATENCY_DIR)/loop_probes.sv
	@$(call latency_netlist,,$(LATENCY_DIR)/latency.log)

# Three broken inputs, each of which must fail: a loop bound of 15, a data-path bound of 20,
# and a partition netlist in which bit 15 of the frequency word register has another name.
latency-netlist-bad: $(CHECK_DIR)/cells.v $(LATENCY_DIR)/loop_probes.sv
	@if ( $(call latency_netlist,+loop_bound=15,$(LATENCY_DIR)/latency_loop_bad.log) ); then \
	  echo "netlist latency passed a loop bound of 15"; exit 1; fi
	@if ( $(call latency_netlist,+data_bound=20,$(LATENCY_DIR)/latency_data_bad.log) ); then \
	  echo "netlist latency passed a data-path bound of 20"; exit 1; fi
	@sed 's/\\fw_q\[15\]\$$_/\\fw_q_renamed[15]$$_/' $(CHECK_PART_DIR)/final.v > $(LATENCY_DIR)/renamed.v
	@! cmp -s $(CHECK_PART_DIR)/final.v $(LATENCY_DIR)/renamed.v
	@if $(call netlist_probes,$(LATENCY_DIR)/renamed.v,$(LATENCY_DIR)/renamed_probes.sv); then \
	  echo "netlist probes found a register that the netlist does not hold"; exit 1; fi
	@echo "netlist latency failed both bounds and the renamed register, as it must"

# SLVT SHARE
SLVT_LIMIT_PCT := 35
slvt-check: $(foreach level,$(CHECK_LEVELS),$(word 1,$(call level_netlists,$(level))))
	@status=0; \
	$(foreach level,$(CHECK_LEVELS),python3 scripts/slvt_share.py $(word 1,$(call level_netlists,$(level))) \
	  --top $(call level_top,$(level)) --level $(level) --limit-pct $(SLVT_LIMIT_PCT) || status=1;) \
	exit $$status

# The partition netlist with every RVT cell swapped for its SLVT twin
slvt-check-bad: $(CHECK_PART_DIR)/final.v
	@mkdir -p $(CHECK_DIR)
	@sed -E 's/_ASAP7_75t_R([ (])/_ASAP7_75t_SL\1/' $< > $(CHECK_DIR)/slvt_bad.v
	@if python3 scripts/slvt_share.py $(CHECK_DIR)/slvt_bad.v --top $(PARTITION) --level partition-swapped \
	    --limit-pct $(SLVT_LIMIT_PCT); then \
	  echo "SLVT check passed a netlist over its limit"; exit 1; \
	else \
	  echo "SLVT check failed the swapped netlist, as it must"; \
	fi

# FLAT TIMING
# Both levels timed together, the partition's routed netlist and wires on all eight
# placements, in each mode at each corner. Each run prints one PASS or FAIL line and
# writes its table to build/flat/flat_MODE_CORNER.txt. Until the top has a final
# netlist, its latest stage stands in, with wires estimated where it has no routes.
# Another top build is timed on its final netlist and views only.
.PHONY: flat-timing flat-timing-bad
FLAT_MODES := func shift
FLAT_CORNERS := slow fast
ifeq ($(CHECK_TOP_DIR),$(TOP_DIR))
FLAT_DIR := build/flat
FLAT_TOP_STAGE := $(firstword $(foreach stage,final eco route_detail route_global hold cts_repair repair,\
  $(if $(wildcard $(TOP_DIR)/$(stage).stamp),$(stage))))
FLAT_TOP_INPUTS :=
else
FLAT_DIR := $(CHECK_DIR)/flat
FLAT_TOP_STAGE := final
FLAT_TOP_INPUTS := $(CHECK_TOP_DIR)/final.v $(foreach corner,$(FLAT_CORNERS),$(CHECK_TOP_DIR)/views/$(TOP)_$(corner).spef)
endif
ifeq ($(FLAT_TOP_STAGE),final)
FLAT_TOP_NETLIST := $(CHECK_TOP_DIR)/final.v
flat_top_spef = $(firstword $(wildcard $(CHECK_TOP_DIR)/views/$(TOP)_$(1).spef $(CHECK_TOP_DIR)/final_$(1).spef) \
  $(CHECK_TOP_DIR)/final.spef)
FLAT_TOP_WIRES := extracted from the final layout
else
FLAT_TOP_NETLIST := $(FLAT_DIR)/top_$(FLAT_TOP_STAGE).v
flat_top_spef = $(FLAT_DIR)/top_$(FLAT_TOP_STAGE).spef
FLAT_TOP_WIRES := $(if $(filter eco route_detail,$(FLAT_TOP_STAGE)),extracted,estimated) at the $(FLAT_TOP_STAGE) stage
endif

$(FLAT_DIR)/top.stamp: FORCE
	@mkdir -p $(FLAT_DIR)
	@if [ -z "$(FLAT_TOP_STAGE)" ]; then echo "FAIL flat timing: the top has no placed database"; exit 1; fi
	@if [ "$(FLAT_TOP_STAGE)" != final ]; then \
	  BUILD_DIR=$(CHECK_TOP_DIR) FLAT_STEP=top FLAT_DIR=$(FLAT_DIR) FLAT_TOP_ODB=$(CHECK_TOP_DIR)/$(FLAT_TOP_STAGE).odb \
	    $(call PNR,scripts/flat_timing.tcl,$(FLAT_DIR)/top.log) > /dev/null || \
	    { echo "FAIL flat timing: no netlist or wires from $(CHECK_TOP_DIR)/$(FLAT_TOP_STAGE).odb"; exit 1; }; \
	fi
	@echo "top: $(FLAT_TOP_NETLIST), wires $(FLAT_TOP_WIRES)" | tee $@

# One step of the script, which prints its verdict into its log: $(1) step, $(2) mode,
# $(3) corner, $(4) output folder, $(5) top constraints, $(6) partition parasitics,
# $(7) top parasitics.
flat_step = BUILD_DIR=$(CHECK_PART_DIR) FLAT_STEP=$(1) FLAT_MODE=$(2) FLAT_CORNER=$(3) FLAT_DIR=$(4) \
  FLAT_SDC=$(strip $(5)) FLAT_PART_NETLIST=$(CHECK_PART_DIR)/final.v FLAT_PART_SPEF=$(strip $(6)) \
  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(strip $(7)) FLAT_TOP_WIRES="$(FLAT_TOP_WIRES)" \
  FLAT_PARTITION_PORTS=$(4)/partition_$(2)_$(3).txt \
  $(call PNR,scripts/flat_timing.tcl,$(4)/$(1)_$(2)_$(3).log) > /dev/null; status=$$?; \
  grep -E '^(PASS|FAIL)' $(4)/$(1)_$(2)_$(3).log || echo "FAIL $(1) timing $(2) $(3): no verdict in its log"; \
  if grep -E '$(PNR_SDC_FAULTS)' $(4)/$(1)_$(2)_$(3).log; then \
    echo "FAIL $(1) timing $(2) $(3): constraints that match nothing"; status=1; fi; \
  [ $$status -eq 0 ] && grep -q '^PASS' $(4)/$(1)_$(2)_$(3).log

# The partition is timed alone first, for the slack that its own budgets give each port.
flat_run = ( $(call flat_step,partition,$(1),$(2),$(3),$(4),$(5),$(6)) ) && \
  ( $(call flat_step,flat,$(1),$(2),$(3),$(4),$(5),$(6)) )

# A missing partition product stops the run with a FAIL line instead of rebuilding it.
FLAT_PART_SPEFS := $(foreach corner,$(FLAT_CORNERS),$(CHECK_PART_DIR)/views/$(PARTITION)_$(corner).spef)
$(filter-out $(CHECK_INPUTS),$(FLAT_PART_SPEFS)):
	@echo "FAIL $@ is missing: build the partition's views first"; exit 1

flat-timing: $(FLAT_DIR)/top.stamp $(CHECK_PART_DIR)/final.v $(FLAT_PART_SPEFS) $(FLAT_TOP_INPUTS)
	@status=0; \
	$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),\
	  $(call flat_run,$(mode),$(corner),$(FLAT_DIR),constraints/$(TOP).$(mode).sdc,\
	    $(CHECK_PART_DIR)/views/$(PARTITION)_$(corner).spef,$(call flat_top_spef,$(corner))) || status=1;)) \
	exit $$status

# Three broken inputs, each of which must fail: the core clock cut to 600 ps, a top
# parasitics file cut after its first 100 nets, and the partition's sym_in_data budget
# cut to 300 ps, which the far rows overrun.
FLAT_BAD_DIR := $(FLAT_DIR)/bad
flat-timing-bad: $(FLAT_DIR)/top.stamp $(CHECK_PART_DIR)/final.v $(CHECK_PART_DIR)/views/$(PARTITION)_slow.spef
	@rm -rf $(FLAT_BAD_DIR) && mkdir -p $(FLAT_BAD_DIR)/period $(FLAT_BAD_DIR)/wires $(FLAT_BAD_DIR)/budget
	@cp constraints/$(PARTITION).func.sdc $(FLAT_BAD_DIR)/budget/
	@sed 's/-max 585 \[get_ports {sym_in_data\[\*\]}\]/-max 300 [get_ports {sym_in_data[*]}]/' \
	  constraints/$(PARTITION).common.sdc > $(FLAT_BAD_DIR)/budget/$(PARTITION).common.sdc
	@grep -q -- '-max 300 \[get_ports {sym_in_data' $(FLAT_BAD_DIR)/budget/$(PARTITION).common.sdc
	@sed 's/-name core_clk -period 941 /-name core_clk -period 600 /' constraints/$(TOP).func.sdc \
	  > $(FLAT_BAD_DIR)/period/$(TOP).func.sdc
	@grep -q 'core_clk -period 600 ' $(FLAT_BAD_DIR)/period/$(TOP).func.sdc
	@cp constraints/$(TOP).common.sdc $(FLAT_BAD_DIR)/period/
	@awk '/^\*D_NET/ { nets++ } nets <= 100' $(call flat_top_spef,slow) > $(FLAT_BAD_DIR)/wires/$(TOP).spef
	@if ( $(call flat_run,func,slow,$(FLAT_BAD_DIR)/period,$(FLAT_BAD_DIR)/period/$(TOP).func.sdc,\
	    $(CHECK_PART_DIR)/views/$(PARTITION)_slow.spef,$(call flat_top_spef,slow)) ); then \
	  echo "flat timing passed a core clock of 600 ps"; exit 1; fi
	@if ( $(call flat_run,func,slow,$(FLAT_BAD_DIR)/wires,constraints/$(TOP).func.sdc,\
	    $(CHECK_PART_DIR)/views/$(PARTITION)_slow.spef,$(FLAT_BAD_DIR)/wires/$(TOP).spef) ); then \
	  echo "flat timing passed without the top's wires"; exit 1; fi
	@if ( export FLAT_PART_SDC=$(FLAT_BAD_DIR)/budget/$(PARTITION).func.sdc; \
	    $(call flat_run,func,slow,$(FLAT_BAD_DIR)/budget,constraints/$(TOP).func.sdc,\
	    $(CHECK_PART_DIR)/views/$(PARTITION)_slow.spef,$(call flat_top_spef,slow)) ); then \
	  echo "flat timing passed a budget that the far rows overrun"; exit 1; fi
	@echo "flat timing failed the cut period, the cut parasitics and the cut budget, as it must"

# CLOCK SKEW
# Clock arrival at each partition's clock pin and registers, at the top's port registers
# and at the spine's units, on the routed layouts of both levels in func at each corner.
# Each run prints one PASS or FAIL line and writes its table to a folder of build/skew
# named after the top's build folder. The limit on the skew between partitions is derived
# in doc/physical.rst. Another top build is checked with CHECK_TOP_DIR, or with
# SKEW_TOP_NETLIST and skew_top_spef.
.PHONY: clock-skew clock-skew-bad
SKEW_LIMIT_PS := 25
SKEW_CORNERS := slow fast
SKEW_DIR := build/skew/$(notdir $(CHECK_TOP_DIR))
SKEW_TOP_NETLIST := $(CHECK_TOP_DIR)/final.v
skew_top_spef = $(CHECK_TOP_DIR)/views/$(TOP)_$(1).spef

# CLOCK SKEW: INSERTION WINDOW
# Release 1.0's partition as the frozen top sees it, the mean register arrival from the
# clock pin and the spread of its registers, and how much later or earlier a new
# partition's registers may be clocked at each corner (physical plan, insertion window of
# a new partition). These replace the clock_skew definition of the clock skew section.
SKEW_INSERTION_PS_slow := 213.0
SKEW_INSERTION_PS_fast := 121.4
SKEW_SPREAD_PS_slow := 34.3
SKEW_SPREAD_PS_fast := 30.8
SKEW_LATER_PS_slow := 36.8
SKEW_EARLIER_PS_slow := 30.5
SKEW_LATER_PS_fast := 8.3
SKEW_EARLIER_PS_fast := 39.0

# One corner, which prints its verdicts into its log: $(1) corner, $(2) output folder,
# $(3) top parasitics, $(4) partition parasitics if not the views'
clock_skew = rm -f $(2)/clock_skew_$(1).log $(2)/clock_skew_$(1).txt; \
  BUILD_DIR=$(CHECK_PART_DIR) SKEW_CORNER=$(1) SKEW_DIR=$(2) SKEW_LIMIT_PS=$(SKEW_LIMIT_PS) \
  SKEW_INSERTION_PS=$(SKEW_INSERTION_PS_$(1)) SKEW_SPREAD_PS=$(SKEW_SPREAD_PS_$(1)) \
  SKEW_LATER_PS=$(SKEW_LATER_PS_$(1)) SKEW_EARLIER_PS=$(SKEW_EARLIER_PS_$(1)) \
  SKEW_SDC=constraints/$(TOP).func.sdc SKEW_TOP_NETLIST=$(SKEW_TOP_NETLIST) SKEW_TOP_SPEF=$(strip $(3)) \
  SKEW_PART_NETLIST=$(CHECK_PART_DIR)/final.v \
  SKEW_PART_SPEF=$(or $(strip $(4)),$(CHECK_PART_DIR)/views/$(PARTITION)_$(1).spef) \
  $(call PNR,scripts/clock_skew.tcl,$(2)/clock_skew_$(1).log) > /dev/null; status=$$?; \
  grep -E '^(PASS|FAIL)' $(2)/clock_skew_$(1).log || echo "FAIL clock skew $(1): no verdict in $(2)/clock_skew_$(1).log"; \
  if grep -E '$(PNR_SDC_FAULTS)' $(2)/clock_skew_$(1).log; then \
    echo "FAIL clock skew $(1): constraints that match nothing"; status=1; fi; \
  [ $$status -eq 0 ] && grep -q '^PASS insertion window' $(2)/clock_skew_$(1).log && \
    ! grep -q '^FAIL' $(2)/clock_skew_$(1).log

clock-skew:
	@mkdir -p $(SKEW_DIR); status=0; \
	$(foreach corner,$(SKEW_CORNERS),( $(call clock_skew,$(corner),$(SKEW_DIR),$(call skew_top_spef,$(corner))) ) || status=1;) \
	exit $$status

# Two broken inputs, each of which must fail at both corners: the top's parasitics with the
# clock net of row 3 (u_sc3 and u_sc7) ten times as long, its resistance and capacitance
# both scaled as a detour would give them, and the top's parasitics missing.
SKEW_BAD_DIR := build/skew/bad
clock-skew-bad:
	@rm -rf $(SKEW_BAD_DIR) && mkdir -p $(SKEW_BAD_DIR)/long $(SKEW_BAD_DIR)/missing
	@$(foreach corner,$(SKEW_CORNERS),awk -v instance=u_sc3 -v pin=core_clk -v factor=10 -f scripts/stretch_net.awk \
	  $(call skew_top_spef,$(corner)) > $(SKEW_BAD_DIR)/long/$(TOP)_$(corner).spef && ) true
	@$(foreach corner,$(SKEW_CORNERS),\
	  if ( $(call clock_skew,$(corner),$(SKEW_BAD_DIR)/long,$(SKEW_BAD_DIR)/long/$(TOP)_$(corner).spef) ); then \
	    echo "clock skew passed a long clock net of row 3 at $(corner)"; exit 1; fi; \
	  grep -q '^FAIL clock skew $(corner): partitions .* over the limit$$' $(SKEW_BAD_DIR)/long/clock_skew_$(corner).log || \
	    { echo "clock skew failed the long clock net at $(corner) for another reason"; exit 1; };)
	@$(foreach corner,$(SKEW_CORNERS),\
	  if ( $(call clock_skew,$(corner),$(SKEW_BAD_DIR)/missing,$(SKEW_BAD_DIR)/missing/$(TOP)_$(corner).spef) ); then \
	    echo "clock skew passed without the top's parasitics at $(corner)"; exit 1; fi; \
	  grep -q '^FAIL clock skew $(corner): .* is missing$$' $(SKEW_BAD_DIR)/missing/clock_skew_$(corner).log || \
	    { echo "clock skew failed without the top's parasitics at $(corner) for another reason"; exit 1; };)
	@echo "clock skew failed the long clock net and the missing parasitics at both corners, as it must"

# Two partitions that the skew between partitions cannot see, since all eight change
# alike, must fail the window at both corners: the partition's parasitics with the net
# from its clock pin to the first clock buffer ten times as long, which clocks every
# register later, and with one clock leaf of 49 registers ten times as long, which widens
# the spread.
.PHONY: clock-skew-window-bad
SKEW_WINDOW_BAD_DIR := build/skew/window_bad
SKEW_WINDOW_CASES := late:clkbuf_0_core_clk:A:10 spread:clkbuf_leaf_2__03333_:Y:10
clock-skew-window-bad:
	@rm -rf $(SKEW_WINDOW_BAD_DIR) && mkdir -p $(addprefix $(SKEW_WINDOW_BAD_DIR)/,$(foreach case,$(SKEW_WINDOW_CASES),$(firstword $(subst :, ,$(case)))))
	@$(foreach case,$(SKEW_WINDOW_CASES),$(foreach corner,$(SKEW_CORNERS),\
	  set -- $(subst :, ,$(case)); \
	  awk -v instance=$$2 -v pin=$$3 -v factor=$$4 -f scripts/stretch_net.awk \
	    $(PART_DIR)/views/$(PARTITION)_$(corner).spef > $(SKEW_WINDOW_BAD_DIR)/$$1/$(PARTITION)_$(corner).spef || exit 1; \
	  if ( $(call clock_skew,$(corner),$(SKEW_WINDOW_BAD_DIR)/$$1,$(call skew_top_spef,$(corner)),\
	      $(SKEW_WINDOW_BAD_DIR)/$$1/$(PARTITION)_$(corner).spef) ); then \
	    echo "the insertion window passed the $$1 case at $(corner)"; exit 1; fi; \
	  grep -q '^PASS clock skew $(corner):' $(SKEW_WINDOW_BAD_DIR)/$$1/clock_skew_$(corner).log && \
	    grep -q '^FAIL insertion window $(corner): .* outside the window$$' $(SKEW_WINDOW_BAD_DIR)/$$1/clock_skew_$(corner).log || \
	    { echo "the $$1 case failed at $(corner) for another reason"; exit 1; };))
	@echo "the insertion window failed the late clock pin net and the long clock leaf at both corners, as it must"

# SIGN-OFF
# Every level from a clean checkout to GDS, then the whole sign-off of each level, the
# partition first since the top's check of levels reads its verdict, and the project's own
# checks. One whole run at a time.
.PHONY: signoff
# SIGNOFF_FLAGS=--release runs the release bars instead.
SIGNOFF_FLAGS ?=
OWN_CHECKS := check-floorplan-top scan-check idle-ratio slvt-check flat-timing top-paths latency-netlist clock-skew \
  four-state

# Own checks on the release 1.1 top, the ECO's build with its patched RTL, bench and cases.
# They write to build/checks/marfa_cpr_lock and build/skew/marfa_cpr_lock.
.PHONY: own-checks-lock
LOCK_CHECKS := CHECK_TOP_DIR=build/$(TOP)_lock CHECK_SOURCES=build/eco/src CHECK_DESIGN=build/eco/design.json
own-checks-lock:
	$(MAKE) -k $(OWN_CHECKS) $(LOCK_CHECKS)

# The same on the release 1.2 top, the metal change's build with its patched RTL, bench and
# cases, in build/checks/marfa_cpr_lossflag and build/skew/marfa_cpr_lossflag
.PHONY: own-checks-loss
LOSS_CHECKS := CHECK_TOP_DIR=build/$(TOP)_lossflag CHECK_SOURCES=build/eco12/src CHECK_DESIGN=build/eco12/design.json
own-checks-loss:
	$(MAKE) -k $(OWN_CHECKS) $(LOSS_CHECKS)

# Own checks on the release 1.3 layouts: the top of release 1.2 with the new partition, the
# patched copy's RTL, bench and cases, in build/checks/marfa_cpr_lowpower and
# build/skew/marfa_cpr_lowpower, with the new partition's floorplan check and ring proof
.PHONY: own-checks-lowpower
LP_CHECKS := CHECK_TOP_DIR=$(LP_TOP_DIR) CHECK_SOURCES=$(LP_SRC) CHECK_DESIGN=$(LP_DESIGN) \
  CHECK_PART_DIR=$(LP_PART_DIR) CHECK_PART_DESIGN=$(LP_PART_DESIGN)
own-checks-lowpower:
	$(MAKE) -k $(OWN_CHECKS) check-floorplan-lowpower ring-formal delay-formal derotator-formal $(LP_CHECKS)

# The design that ships is release 1.3: the new partition and release 1.2's top with it are
# signed off, with the checks that release 1.0's partition and release 1.1's and 1.2's tops
# were rebuilt as recorded, that the new partition's abstract is release 1.0's, and the own
# checks on the 1.3 layouts. signoff-1.2, signoff-1.1 and signoff-1.0 run the earlier
# releases' tops and own checks as they were released.
.PHONY: signoff-1.2 signoff-1.1 signoff-1.0
# A failing level does not stop the own checks; the target fails at the end.
signoff: partition top lock lossflag lowpower
	@mkdir -p build/signoff
	status=0; \
	signoff run signoff/$(LP_PART).toml -j 8 $(SIGNOFF_FLAGS) --out build/signoff/$(LP_PART) \
	  | tee build/signoff/$(LP_PART).log || status=1; \
	signoff run signoff/$(LP_TOP).toml -j 8 $(SIGNOFF_FLAGS) --out build/signoff/$(LP_TOP) \
	  | tee build/signoff/$(LP_TOP).log || status=1; \
	$(MAKE) -k partition-unchanged lock-unchanged loss-unchanged lowpower-abstract lowpower-top-unchanged own-checks-lowpower 2>&1 \
	  | tee build/signoff/own_checks_lowpower.log || status=1; \
	exit $$status

signoff-1.2: partition top lock lossflag
	@mkdir -p build/signoff
	signoff run signoff/$(PARTITION).toml -j 8 $(SIGNOFF_FLAGS) --out build/signoff/$(PARTITION) \
	  | tee build/signoff/$(PARTITION).log
	signoff run signoff/$(LOSS).toml -j 8 $(SIGNOFF_FLAGS) --out build/signoff/$(LOSS) | tee build/signoff/$(LOSS).log
	$(MAKE) -k partition-unchanged lock-unchanged own-checks-loss 2>&1 | tee build/signoff/own_checks_loss.log

signoff-1.1: partition top lock
	@mkdir -p build/signoff
	signoff run signoff/$(PARTITION).toml -j 8 $(SIGNOFF_FLAGS) --out build/signoff/$(PARTITION) \
	  | tee build/signoff/$(PARTITION).log
	signoff run signoff/$(LOCK).toml -j 8 $(SIGNOFF_FLAGS) --out build/signoff/$(LOCK) | tee build/signoff/$(LOCK).log
	$(MAKE) -k partition-unchanged lock-unchanged lock-frozen-check own-checks-lock 2>&1 | tee build/signoff/own_checks_lock.log

signoff-1.0: partition top
	@mkdir -p build/signoff
	signoff run signoff/$(PARTITION).toml -j 8 $(SIGNOFF_FLAGS) --out build/signoff/$(PARTITION) \
	  | tee build/signoff/$(PARTITION).log
	signoff run signoff/$(TOP).toml -j 8 $(SIGNOFF_FLAGS) --out build/signoff/$(TOP) | tee build/signoff/$(TOP).log
	$(MAKE) -k $(OWN_CHECKS) 2>&1 | tee build/signoff/own_checks.log


# DOCUMENT PICTURES
# Small copies of the layout pictures, in 64 colours, for the documents and the README
.PHONY: doc-images
doc_image = convert $(1) -resize $(2)x -colors 64 -strip PNG8:doc/images/$(3).png
doc-images: picture-routed picture-top picture-top-routed picture-top-congestion picture-lock picture-loss
	$(call doc_image,$(PART_DIR)/routed.png,300,partition_routed)
	$(call doc_image,$(TOP_DIR)/placed.png,240,top_placed)
	$(call doc_image,$(TOP_DIR)/routed.png,240,top_routed)
	$(call doc_image,$(TOP_DIR)/congestion.png,240,top_congestion)
	cp $(LOCK_DIR)/change.png doc/images/lock_change.png
	cp $(LOCK_DIR)/change_middle.png doc/images/lock_change_middle.png
	$(call doc_image,$(LOCK_DIR)/routed.png,240,lock_routed)
	cp $(LOSS_DIR)/change.png doc/images/lossflag_change.png
	cp $(LOSS_DIR)/change_north.png doc/images/lossflag_change_north.png
	cp $(LOSS_DIR)/change_core.png doc/images/lossflag_change_core.png
	$(call doc_image,$(LOSS_DIR)/routed.png,240,lossflag_routed)

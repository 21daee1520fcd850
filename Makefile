# ----------------------------------------------------------------------
# Makefile
# Build of the Leticia-MCS levels
# ----------------------------------------------------------------------

SHELL := /bin/bash

# ----------------------------------------------------------------------
# Variables
# ----------------------------------------------------------------------

BUILD_DIR ?= build
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

LEVELS        = chan_sched mcs_top
PACKAGE       = rtl/mcs_pkg.sv
RTL_FILES     = $(PACKAGE) $(filter-out $(PACKAGE),$(sort $(wildcard rtl/*.sv)))
PARTITION_LIB = $(BUILD_DIR)/chan_sched/abstract/chan_sched_ss.lib

PYTHON        ?= python3
SIGNOFF       ?= signoff
SIGNOFF_CORES ?= 2

.DEFAULT_GOAL := all
.DELETE_ON_ERROR:

# ----------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------

# A stamp holds the version of a stage's tool, printed by the command
# $(2), and the sums of the stage's inputs $(1). It is rewritten only when
# these change, so the stage is redone on a change of content and never
# on a date alone.
define stamp
@mkdir -p $(@D)
@{ $(2) && sha256sum $(1); } > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: .stamp-always
.stamp-always:

include tools/*.mk

# ----------------------------------------------------------------------
# Synthesis and equivalence
# ----------------------------------------------------------------------

.PHONY: all synth-chan_sched synth-mcs_top equiv-chan_sched

all: synth-chan_sched equiv-chan_sched synth-mcs_top

synth-chan_sched: $(BUILD_DIR)/chan_sched/1_synth.v
synth-mcs_top:    $(BUILD_DIR)/mcs_top/1_synth.v

equiv-chan_sched: $(BUILD_DIR)/chan_sched/1_synth.equivalent

# ----------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------

.PHONY: floorplan-chan_sched floorplan-mcs_top place-chan_sched place-mcs_top \
        cts-chan_sched route-global-chan_sched cts-mcs_top route-global-mcs_top \
        route-chan_sched route-mcs_top gds-chan_sched gds-mcs_top abstract-chan_sched \
        picture-chan_sched picture-mcs_top layout

floorplan-chan_sched: $(BUILD_DIR)/chan_sched/2_floorplan.odb
floorplan-mcs_top:    $(BUILD_DIR)/mcs_top/2_floorplan.odb

place-chan_sched: $(BUILD_DIR)/chan_sched/3_place.odb
place-mcs_top:    $(BUILD_DIR)/mcs_top/3_place.odb

cts-chan_sched:          $(BUILD_DIR)/chan_sched/4_cts.odb
route-global-chan_sched: $(BUILD_DIR)/chan_sched/5_grt.odb

abstract-chan_sched: $(PARTITION_VIEWS) $(addprefix $(BUILD_DIR)/chan_sched/abstract/chan_sched,_tt.lib _ff.lib)

picture-chan_sched: $(BUILD_DIR)/chan_sched/pictures/3_place.png $(BUILD_DIR)/chan_sched/pictures/6_final.png
picture-mcs_top:    $(BUILD_DIR)/mcs_top/pictures/3_place.png $(BUILD_DIR)/mcs_top/pictures/6_final.png

# The top is synthesized against the partition's slow view once that
# exists, so the partition's layout runs to its end in a make of its own
cts-mcs_top:          $(BUILD_DIR)/mcs_top/4_cts.odb
route-global-mcs_top: $(BUILD_DIR)/mcs_top/5_grt.odb

route-chan_sched: $(BUILD_DIR)/chan_sched/6_final.odb
route-mcs_top:    $(BUILD_DIR)/mcs_top/6_final.odb
gds-chan_sched:   $(BUILD_DIR)/chan_sched/6_final.gds
gds-mcs_top:      $(BUILD_DIR)/mcs_top/6_final.gds

layout:
	$(MAKE) gds-chan_sched abstract-chan_sched
	$(MAKE) gds-mcs_top

# ----------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------

# The routed DEF is streamed with the cells' own layouts. The SRAMs have
# no layout in the kit and stay black boxes; the partition's comes from
# its own routed run.
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
PLATFORM_DIR    = $(FLOW_HOME)/platforms/asap7
CELL_LEFS       = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                  $(foreach flavor,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef)
CELL_GDS        = $(foreach flavor,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavor)_220121a.gds)
SRAM_MASTERS    = fakeregfile_64x64 fakeram7_128x64

gds_lefs_chan_sched = $(CELL_LEFS)
gds_lefs_mcs_top    = $(CELL_LEFS) $(foreach macro,$(SRAM_MASTERS),$(PLATFORM_DIR)/lef/$(macro).lef) \
                      $(BUILD_DIR)/chan_sched/abstract/chan_sched.lef
gds_cells_chan_sched = $(CELL_GDS)
gds_cells_mcs_top    = $(CELL_GDS) $(BUILD_DIR)/chan_sched/6_final.gds
gds_empty_mcs_top    = $(SRAM_MASTERS)

$(BUILD_DIR)/%/6_final.gds.stamp: $(BUILD_DIR)/%/6_final.def .stamp-always
	$(call stamp,$< scripts/gds_merge.py $(gds_lefs_$*) $(gds_cells_$*),$(KLAYOUT_PYTHON) -c "import klayout.db as db; print(db.__version__)")

$(BUILD_DIR)/%/6_final.gds: $(BUILD_DIR)/%/6_final.gds.stamp
	$(KLAYOUT_PYTHON) scripts/gds_merge.py --def $(BUILD_DIR)/$*/6_final.def --top $* --out $@ \
	    $(addprefix --lef ,$(gds_lefs_$*)) $(addprefix --gds ,$(gds_cells_$*)) $(addprefix --empty ,$(gds_empty_$*)) \
	    > $(BUILD_DIR)/$*/logs/6_final_gds.log 2>&1 || { cat $(BUILD_DIR)/$*/logs/6_final_gds.log; exit 1; }

$(BUILD_DIR)/mcs_top/6_final.gds.stamp: $(BUILD_DIR)/chan_sched/6_final.gds

.PRECIOUS: $(BUILD_DIR)/%/6_final.gds.stamp $(BUILD_DIR)/%/6_final.gds

# ----------------------------------------------------------------------
# Floorplan checks
# ----------------------------------------------------------------------

.PHONY: check-floorplan-chan_sched check-floorplan-mcs_top test-check-floorplan

check-floorplan-chan_sched: $(BUILD_DIR)/chan_sched/3_place.odb scripts/check_floorplan.py
	$(PYTHON) scripts/check_floorplan.py --level chan_sched --def $(BUILD_DIR)/chan_sched/3_place.def \
	    --build-dir $(BUILD_DIR)

check-floorplan-mcs_top: $(BUILD_DIR)/mcs_top/3_place.odb scripts/check_floorplan.py
	$(PYTHON) scripts/check_floorplan.py --level mcs_top --def $(BUILD_DIR)/mcs_top/3_place.def \
	    --build-dir $(BUILD_DIR)

# The partition as the CI flow placed it
check-floorplan-ci: $(BUILD_DIR)/chan_sched/3_global.odb scripts/check_floorplan.py
	$(PYTHON) scripts/check_floorplan.py --level chan_sched --def $(BUILD_DIR)/chan_sched/3_global.def \
	    --build-dir $(BUILD_DIR)

# The check must reject a partition whose pins, chain, supply and
# utilization are off the plan
test-check-floorplan: scripts/check_floorplan.py tests/cases/floorplan_bad.def
	@mkdir -p $(BUILD_DIR)
	@if $(PYTHON) scripts/check_floorplan.py --level chan_sched --def tests/cases/floorplan_bad.def \
	    > $(BUILD_DIR)/floorplan_bad.log 2>&1; then \
	  echo "check_floorplan.py passed tests/cases/floorplan_bad.def"; exit 1; fi
	@for check in utilization pins scan layers; do \
	  grep -q "^FAIL $$check:" $(BUILD_DIR)/floorplan_bad.log \
	    || { echo "check_floorplan.py missed the bad $$check"; cat $(BUILD_DIR)/floorplan_bad.log; exit 1; }; \
	done
	@echo "check_floorplan.py rejects tests/cases/floorplan_bad.def"

# ----------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------

.PHONY: ci ci-flow ci-equiv check-floorplan-ci test-flow-checks early

# Every CI step, with a count of passes and failures
ci:
	BUILD_DIR=$(BUILD_DIR) scripts/ci_steps.sh

# The partition from RTL to global placement, with its checks
ci-flow: $(BUILD_DIR)/chan_sched/3_global_checks.rpt

ci-equiv: $(BUILD_DIR)/chan_sched/3_global.equivalent

test-flow-checks: $(BUILD_DIR)/flow_checks/rejected.rpt

# Constraints and taps of the partition as the CI flow placed it, and of
# the top as synthesized. Each run spends minutes timing its two modes on
# one core apiece, so the two runs go side by side on four cores. Either
# one's failure fails the target.
EARLY_DIR = $(BUILD_DIR)/signoff

early: $(BUILD_DIR)/chan_sched/3_global.odb $(BUILD_DIR)/mcs_top/1_synth.v
	@mkdir -p $(EARLY_DIR)
	@$(SIGNOFF) run signoff/chan_sched.toml --early $(BUILD_DIR)/chan_sched/3_global.def \
	    -j $(SIGNOFF_CORES) --out $(EARLY_DIR)/chan_sched.early > $(EARLY_DIR)/chan_sched.early.log 2>&1 & \
	partition=$$!; \
	$(SIGNOFF) run signoff/mcs_top.toml --early $(BUILD_DIR)/mcs_top/1_synth.v \
	    -j $(SIGNOFF_CORES) --out $(EARLY_DIR)/mcs_top.early > $(EARLY_DIR)/mcs_top.early.log 2>&1; \
	top=$$?; \
	wait $$partition; \
	partition=$$?; \
	cat $(EARLY_DIR)/chan_sched.early.log $(EARLY_DIR)/mcs_top.early.log; \
	[ $$partition -eq 0 ] && [ $$top -eq 0 ]

# ----------------------------------------------------------------------
# Clock uncertainty of the top
# ----------------------------------------------------------------------

# Stands in for the sign-off uncertainty items of gclk[0] to gclk[7]
.PHONY: check-uncertainty test-check-uncertainty

UNCERTAINTY_LIMITS = noc_clk 30 10 * 40 10
UNCERTAINTY_LIBS   = $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*VT_SS_nldm_*.lib*)) \
                     $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib \
                     $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_128x64.lib

# $(1) SDC, $(2) output folder
define uncertainty_run
mkdir -p $(2) && NETLIST=$(BUILD_DIR)/mcs_top/1_synth.v TOP=mcs_top SDC=$(1) OUT=$(2) \
  LIMITS="$(UNCERTAINTY_LIMITS)" LIBS="$(UNCERTAINTY_LIBS)" \
  sta -no_splash -exit scripts/check_clock_uncertainty.tcl > $(2)/check.log 2>&1
endef

check-uncertainty: $(BUILD_DIR)/mcs_top/1_synth.v
	@for mode in func shift; do \
	  $(call uncertainty_run,constraints/mcs_top.$$mode.sdc,$(BUILD_DIR)/uncertainty/$$mode) \
	    || { grep FAIL $(BUILD_DIR)/uncertainty/$$mode/check.log; tail -5 $(BUILD_DIR)/uncertainty/$$mode/check.log; exit 1; }; \
	  grep '^PASS' $(BUILD_DIR)/uncertainty/$$mode/check.log | sed "s/^/$$mode: /"; \
	done

test-check-uncertainty: $(BUILD_DIR)/mcs_top/1_synth.v
	@if $(call uncertainty_run,tests/cases/uncertainty_low.sdc,$(BUILD_DIR)/uncertainty/bad); then \
	  echo "the uncertainty check passes tests/cases/uncertainty_low.sdc"; exit 1; fi
	@grep -q '^FAIL gclk\[3\] setup' $(BUILD_DIR)/uncertainty/bad/check.log \
	  || { echo "the uncertainty check misses gclk[3]"; tail -5 $(BUILD_DIR)/uncertainty/bad/check.log; exit 1; }
	@echo "the uncertainty check rejects tests/cases/uncertainty_low.sdc"

# ----------------------------------------------------------------------
# Protocol models
# ----------------------------------------------------------------------

# Model checking of the message and pick protocols, outside CI
.PHONY: model

model:
	$(MAKE) -C murphi model

# ----------------------------------------------------------------------
# Clean
# ----------------------------------------------------------------------

.PHONY: clean

clean:
	rm -rf $(addprefix $(BUILD_DIR)/,$(LEVELS) flow_checks floorplan_bad.log) \
	    $(addprefix $(EARLY_DIR)/,chan_sched.early chan_sched.early.log mcs_top.early mcs_top.early.log)

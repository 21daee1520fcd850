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

TB_FILES      = $(sort $(wildcard tb/*.sv tb/models/*.v))

# Folders of the layouts that the project's own checks, the power runs and
# the hand-off read. Releases 1.0 and 1.1 are rebuilt from their own commits.
TOP_DIR       = $(BUILD_DIR)/mcs_top
OWN_DIR       = $(BUILD_DIR)

TOP_JSON      = designs/mcs_top.json
level_dir     = $(if $(filter mcs_top,$(1)),$(TOP_DIR),$(BUILD_DIR)/$(1))

PYTHON        ?= python3
TCLSH         ?= tclsh
SIGNOFF       ?= signoff
SIGNOFF_CORES ?= 2

# Open items of the sign-off runs and of the project's own checks. The
# clock report and the DRC window share hold a miss open only under a row
# of their own here.
PENDING       ?= signoff/pending

.DEFAULT_GOAL := all
.DELETE_ON_ERROR:

# ----------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------

# A stamp holds the version of a stage's tool, printed by the command
# $(2), and the sums of the stage's inputs $(1). It is rewritten only when
# these change, so the stage is redone on a change of content and never
# on a date alone.
# CI runs several make calls side by side that share stamps, so each call
# writes a temporary file of its own and replaces the stamp in one step.
define stamp
@mkdir -p $(@D)
@new=$@.new.$$$$; \
{ $(2) && sha256sum $(1); } > $$new || { rm -f $$new; exit 1; }; \
if cmp -s $$new $@; then rm $$new; else mv -f $$new $@; fi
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
        route-detail-chan_sched route-detail-mcs_top eco-chan_sched eco-mcs_top \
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

route-detail-chan_sched: $(BUILD_DIR)/chan_sched/6_route.odb
route-detail-mcs_top:    $(BUILD_DIR)/mcs_top/6_route.odb

# The routed design is final once the repair on its extracted wires is done
eco-chan_sched:   $(BUILD_DIR)/chan_sched/6_final.odb
eco-mcs_top:      $(BUILD_DIR)/mcs_top/6_final.odb
route-chan_sched: eco-chan_sched
route-mcs_top:    eco-mcs_top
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
STD_CELL_LEFS   = $(foreach flavor,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef)
CELL_LEFS       = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(STD_CELL_LEFS)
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
# Lint
# ----------------------------------------------------------------------

# Both levels through a front end that follows the language standard
# strictly, which refuses a name used before its declaration where some
# simulators and synthesis only warn
YOSYS     ?= yosys
LINT_DIR   = $(BUILD_DIR)/lint
lint_call  = $(YOSYS) -p "read_slang --ignore-assertions $(2) --top $(1)"
LINT_CELLS = tb/models/ICGx2_ASAP7_75t_R.v tb/models/fakeram7_128x64.v tb/models/fakeregfile_64x64.v

.PHONY: lint test-lint

lint:
	@mkdir -p $(LINT_DIR)
	@for level in $(LEVELS); do \
	  $(call lint_call,$$level,$(RTL_FILES) $(LINT_CELLS)) > $(LINT_DIR)/$$level.log 2>&1 \
	    || { cat $(LINT_DIR)/$$level.log; echo "FAIL lint $$level"; exit 1; }; \
	  echo "PASS lint $$level"; \
	done

test-lint: tests/cases/lint_use_before_declare.sv
	$(call must_reject,$(call lint_call,lint_use_before_declare,tests/cases/lint_use_before_declare.sv),$(LINT_DIR)/bad.log,before its declaration)

# ----------------------------------------------------------------------
# Clock gate enables
# ----------------------------------------------------------------------

# At both levels, no gate enable may take a reset synchronizer's output or
# an asynchronous reset pin through logic. The bad case holds one gate of
# each kind and one that takes the reset through a register.
GATE_CHECK_DIR  = $(BUILD_DIR)/gate_enables
GATE_CHECK_LIBS = tb/models/fakeram7_128x64.v tb/models/fakeregfile_64x64.v
gate_check_call = $(PYTHON) scripts/check_gate_enables.py --work $(GATE_CHECK_DIR) $(addprefix --lib ,$(GATE_CHECK_LIBS))
GATE_CHECK_BAD  = --top gate_enable_reset --async-reset rst_n tests/cases/gate_enable_reset.sv rtl/reset_sync.sv

.PHONY: check-gate-enables test-check-gate-enables

check-gate-enables: scripts/check_gate_enables.py
	@mkdir -p $(GATE_CHECK_DIR)
	@for level in $(LEVELS); do \
	  $(gate_check_call) --design designs/$$level.json > $(GATE_CHECK_DIR)/$$level.log 2>&1 \
	    || { cat $(GATE_CHECK_DIR)/$$level.log; exit 1; }; \
	  grep '^PASS' $(GATE_CHECK_DIR)/$$level.log; \
	done

test-check-gate-enables: scripts/check_gate_enables.py tests/cases/gate_enable_reset.sv
	$(call must_reject,$(gate_check_call) $(GATE_CHECK_BAD),$(GATE_CHECK_DIR)/bad.log,^FAIL gate_enable u_synchronized_gate: reaches flip-flop u_reset.stage_2)
	@grep -q '^FAIL gate_enable u_pin_gate: reaches asynchronous reset port rst_n' $(GATE_CHECK_DIR)/bad.log \
	  || { echo "the check missed the reset pin in u_pin_gate"; exit 1; }
	@! grep -q 'u_registered_gate' $(GATE_CHECK_DIR)/bad.log \
	  || { echo "the check rejected the registered reset term of u_registered_gate"; exit 1; }

# ----------------------------------------------------------------------
# Rule ages
# ----------------------------------------------------------------------

# Each timing rule of the bank state keeps a time stamp that must read as
# the count of cycles since its command, stopping at its largest value, in
# every cycle from any pattern of commands and resets. The proof closes by
# induction; only a proof that ends PASS passes. In the bad case the
# reset loads the stamp's upper bit from the free count.
AGE_PROOF_DIR = $(BUILD_DIR)/age_proof
SBY          ?= sby
age_proof_call = ( $(SBY) -f -d $(AGE_PROOF_DIR)/$(1) $(AGE_PROOF_DIR)/$(1).sby > $(AGE_PROOF_DIR)/$(1).log 2>&1; \
                   tail -1 $(AGE_PROOF_DIR)/$(1).log; grep -q 'DONE .PASS, rc=0.' $(AGE_PROOF_DIR)/$(1).log )
define age_proof_job
[options]
mode prove
depth 4

[engines]
smtbmc yices

[script]
read_slang chan_free_count.sv chan_age.sv age_stamp_proof.sv --top age_stamp_proof
prep -flatten -top age_stamp_proof

[files]
$(abspath rtl/chan_free_count.sv)
chan_age.sv $(abspath $(1))
$(abspath tests/age_stamp_proof.sv)
endef

.PHONY: prove-age test-prove-age

prove-age: rtl/chan_age.sv rtl/chan_free_count.sv tests/age_stamp_proof.sv
	$(shell mkdir -p $(AGE_PROOF_DIR))$(file >$(AGE_PROOF_DIR)/age.sby,$(call age_proof_job,rtl/chan_age.sv))
	@$(call age_proof_call,age) && echo "PASS age_proof: rule time stamp equals the saturating count" \
	  || { echo "FAIL age_proof: see $(AGE_PROOF_DIR)/age.log"; exit 1; }

test-prove-age: rtl/chan_age.sv rtl/chan_free_count.sv tests/age_stamp_proof.sv
	$(shell mkdir -p $(AGE_PROOF_DIR))
	@sed 's/stamp\[WIDTH\] <= 1.b0;/stamp[WIDTH] <= now[WIDTH];/' rtl/chan_age.sv > $(AGE_PROOF_DIR)/chan_age_bad.sv
	@! cmp -s rtl/chan_age.sv $(AGE_PROOF_DIR)/chan_age_bad.sv || { echo "no reset of the stamp found to change"; exit 1; }
	$(file >$(AGE_PROOF_DIR)/bad.sby,$(call age_proof_job,$(AGE_PROOF_DIR)/chan_age_bad.sv))
	$(call must_reject,$(call age_proof_call,bad),$(AGE_PROOF_DIR)/bad_verdict.log,DONE .FAIL$(comma) rc=2.)

# The bank state against release 1.4's, whose rule counts take the clock in
# every cycle: random commands, timing values and resets, with quiet
# stretches past the largest wait, must give equal outputs in every cycle.
# The bad case never moves a long past stamp. The reference file is made
# from release 1.4's commit by `make bank-state-reference`.
BANK_EQUIV_DIR   = $(BUILD_DIR)/bank_state_equiv
BANK_EQUIV_SEEDS = 1 2 3 4
BANK_EQUIV_FILES = rtl/chan_free_count.sv rtl/chan_bank_state.sv tests/cases/chan_bank_state_v1_4.sv \
                   tests/bank_state_equiv_tb.sv
bank_equiv_build = $(VERILATOR) --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
                   --top-module bank_state_equiv_tb --Mdir $(BANK_EQUIV_DIR)/$(1) -o tb \
                   rtl/mcs_pkg.sv $(2) $(BANK_EQUIV_FILES) > $(BANK_EQUIV_DIR)/$(1).build.log 2>&1 \
                   || { tail -20 $(BANK_EQUIV_DIR)/$(1).build.log; echo "FAIL bank_state_equiv build $(1)"; exit 1; }

.PHONY: test-bank-state bank-state-reference

test-bank-state: rtl/chan_age.sv $(BANK_EQUIV_FILES)
	@mkdir -p $(BANK_EQUIV_DIR)
	@sed 's/assign renew  = .*/assign renew  = 1'"'"'b0;/' rtl/chan_age.sv > $(BANK_EQUIV_DIR)/chan_age_bad.sv
	@! cmp -s rtl/chan_age.sv $(BANK_EQUIV_DIR)/chan_age_bad.sv || { echo "no renewal found to change"; exit 1; }
	@$(call bank_equiv_build,bad,$(BANK_EQUIV_DIR)/chan_age_bad.sv)
	$(call must_reject,$(BANK_EQUIV_DIR)/bad/tb +seed=1 +cycles=500000,$(BANK_EQUIV_DIR)/bad.log,FAIL bank_state_equiv seed 1)
	@$(call bank_equiv_build,good,rtl/chan_age.sv)
	@for seed in $(BANK_EQUIV_SEEDS); do \
	  $(BANK_EQUIV_DIR)/good/tb +seed=$$seed > $(BANK_EQUIV_DIR)/seed_$$seed.log 2>&1 \
	    && grep -q '^PASS bank_state_equiv' $(BANK_EQUIV_DIR)/seed_$$seed.log \
	    || { grep -m5 'MISMATCH\|FAIL\|Error' $(BANK_EQUIV_DIR)/seed_$$seed.log; echo "FAIL bank_state_equiv seed $$seed"; exit 1; }; \
	  grep '^PASS bank_state_equiv' $(BANK_EQUIV_DIR)/seed_$$seed.log; \
	done

# Regenerates the reference from release 1.4's commit; needs the history
bank-state-reference:
	@{ sed -n '1,/^$$/p' tests/cases/chan_bank_state_v1_4.sv; \
	  for file in chan_age chan_bank_state; do \
	    git show e0221cf:rtl/$$file.sv | sed 's/\bchan_age\b/chan_age_v1_4/g; s/\bchan_bank_state\b/chan_bank_state_v1_4/g'; \
	  done; } > $(BANK_EQUIV_DIR).reference.sv
	mv $(BANK_EQUIV_DIR).reference.sv tests/cases/chan_bank_state_v1_4.sv

# ----------------------------------------------------------------------
# Refresh busy time
# ----------------------------------------------------------------------

# The refresh unit's busy timers run on a gate of their own. A value of
# t_rfcpb written while every timer is done, or while the bank's timer runs,
# must give the busy time of the new value from the REFpb. The main bench
# checks only that no command comes early, so this unit test also runs on a
# copy whose running timers ignore a new value.
REFRESH_BUSY_DIR   = $(BUILD_DIR)/refresh_busy
REFRESH_BUSY_FILES = rtl/mcs_pkg.sv rtl/chan_timer.sv rtl/clock_gate.sv tb/models/ICGx2_ASAP7_75t_R.v \
                     tests/refresh_busy_tb.sv
refresh_busy_run   = $(VERILATOR) --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module refresh_busy_tb \
                     --Mdir $(REFRESH_BUSY_DIR)/$(1) -o tb $(2) $(REFRESH_BUSY_FILES) > $(REFRESH_BUSY_DIR)/$(1).build.log 2>&1 \
                     && $(REFRESH_BUSY_DIR)/$(1)/tb

.PHONY: test-refresh-busy

test-refresh-busy: rtl/chan_refresh.sv $(REFRESH_BUSY_FILES)
	@mkdir -p $(REFRESH_BUSY_DIR)
	@$(call refresh_busy_run,good,rtl/chan_refresh.sv) > $(REFRESH_BUSY_DIR)/good.log 2>&1; \
	  grep -q '^PASS refresh_busy' $(REFRESH_BUSY_DIR)/good.log \
	    || { cat $(REFRESH_BUSY_DIR)/good.log; echo "FAIL refresh_busy on the RTL"; exit 1; }
	@grep '^PASS refresh_busy' $(REFRESH_BUSY_DIR)/good.log
	@sed "s/\.change (busy_change)/.change ('0)/" rtl/chan_refresh.sv > $(REFRESH_BUSY_DIR)/chan_refresh_bad.sv
	@! cmp -s rtl/chan_refresh.sv $(REFRESH_BUSY_DIR)/chan_refresh_bad.sv || { echo "no change of the busy value found to drop"; exit 1; }
	$(call must_reject,$(call refresh_busy_run,bad,$(REFRESH_BUSY_DIR)/chan_refresh_bad.sv),$(REFRESH_BUSY_DIR)/bad.log,^FAIL refresh_busy)

# A ref_wake or ref_urgent above the debt limit is taken as the limit. The
# bad copy compares the debt with a level one past the limit.
REFRESH_LEVEL_DIR   = $(BUILD_DIR)/refresh_level
REFRESH_LEVEL_FILES = rtl/mcs_pkg.sv rtl/chan_timer.sv rtl/clock_gate.sv tb/models/ICGx2_ASAP7_75t_R.v \
                      tests/refresh_level_tb.sv
refresh_level_run   = $(VERILATOR) --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module refresh_level_tb \
                      --Mdir $(REFRESH_LEVEL_DIR)/$(1) -o tb $(2) $(REFRESH_LEVEL_FILES) > $(REFRESH_LEVEL_DIR)/$(1).build.log 2>&1 \
                      && $(REFRESH_LEVEL_DIR)/$(1)/tb

.PHONY: test-refresh-level

test-refresh-level: rtl/chan_refresh.sv $(REFRESH_LEVEL_FILES)
	@mkdir -p $(REFRESH_LEVEL_DIR)
	@$(call refresh_level_run,good,rtl/chan_refresh.sv) > $(REFRESH_LEVEL_DIR)/good.log 2>&1; \
	  grep -q '^PASS refresh_level' $(REFRESH_LEVEL_DIR)/good.log \
	    || { cat $(REFRESH_LEVEL_DIR)/good.log; echo "FAIL refresh_level on the RTL"; exit 1; }
	@grep '^PASS refresh_level' $(REFRESH_LEVEL_DIR)/good.log
	@sed "s/? DEBT_WIDTH'(REFRESH_DEBT_MAX) :/? DEBT_WIDTH'(REFRESH_DEBT_MAX + 1) :/" rtl/chan_refresh.sv > $(REFRESH_LEVEL_DIR)/chan_refresh_bad.sv
	@! cmp -s rtl/chan_refresh.sv $(REFRESH_LEVEL_DIR)/chan_refresh_bad.sv || { echo "no level limit found to move"; exit 1; }
	$(call must_reject,$(call refresh_level_run,bad,$(REFRESH_LEVEL_DIR)/chan_refresh_bad.sv),$(REFRESH_LEVEL_DIR)/bad.log,^FAIL refresh_level)

# ----------------------------------------------------------------------
# Partition tests
# ----------------------------------------------------------------------

# Directed runs of chan_sched alone, built once per window depth. The
# column rate runs at every depth and the other tests at depth 16. The
# bench's own protocol check must first reject a copy of the pick that
# activates open banks. Builds run one after another to stay on 4 threads.
# A failing run is a listed miss only where the test-partition row of
# signoff/pending names it with its figure (DEPTH:TEST FIGURE). A listed
# miss is reported and must keep failing with that figure.
PARTITION_DIR    = $(BUILD_DIR)/partition_tests
PARTITION_DEPTHS = 12 13 14 16 20 24
PARTITION_RUNS   = $(foreach depth,$(PARTITION_DEPTHS),$(depth):rate_turn $(depth):rate_random) \
                   $(foreach test,refresh_wake9 refresh_urgent9 timing_ras timing_rrd_l timing_faw \
                     timing_write_kept timing_write_lowered timing_write_raised_other,16:$(test))
PARTITION_ROW    = $(shell grep '^test-partition ' $(PENDING))
PARTITION_MISSES = $(shell grep '^test-partition ' $(PENDING) | grep -o '[0-9]*:[a-z_0-9]*')
PARTITION_FILES  = rtl/mcs_pkg.sv $(filter-out rtl/chan_pick.sv,$(sort $(wildcard rtl/chan_*.sv))) \
                   rtl/clock_gate.sv rtl/gate_ctrl.sv tb/models/ICGx2_ASAP7_75t_R.v tests/chan_sched_tb.sv
partition_build  = $(VERILATOR) --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module chan_sched_tb \
                   -GWINDOW_DEPTH=$(2) --Mdir $(PARTITION_DIR)/$(1) -o tb $(3) $(PARTITION_FILES) \
                   > $(PARTITION_DIR)/$(1).build.log 2>&1 \
                   || { tail -20 $(PARTITION_DIR)/$(1).build.log; echo "FAIL chan_sched build $(1)"; exit 1; }

.PHONY: test-partition

test-partition: rtl/chan_pick.sv $(PARTITION_FILES)
	@mkdir -p $(PARTITION_DIR)
	@sed 's/assign act_open = ~bank_open & /assign act_open = /' rtl/chan_pick.sv > $(PARTITION_DIR)/chan_pick_bad.sv
	@! cmp -s rtl/chan_pick.sv $(PARTITION_DIR)/chan_pick_bad.sv || { echo "no closed-bank term found to drop"; exit 1; }
	@$(call partition_build,bad,16,$(PARTITION_DIR)/chan_pick_bad.sv)
	$(call must_reject,$(PARTITION_DIR)/bad/tb +test=rate_random,$(PARTITION_DIR)/bad.log,^FAIL chan_sched rate_random.*ACT to an open bank)
	@for depth in $(PARTITION_DEPTHS); do \
	  $(call partition_build,depth_$$depth,$$depth,rtl/chan_pick.sv); \
	done
	@failed=0; \
	for run in $(PARTITION_RUNS); do \
	  depth=$${run%%:*}; \
	  test=$${run#*:}; \
	  log=$(PARTITION_DIR)/$$test.$$depth.log; \
	  $(PARTITION_DIR)/depth_$$depth/tb +test=$$test > $$log 2>&1; \
	  status=$$?; \
	  line=$$(grep -m1 "^\(PASS\|FAIL\) chan_sched $$test " $$log); \
	  if [ -z "$$line" ]; then \
	    echo "depth $$depth: FAIL chan_sched $$test no result line, exit status $$status, see $$log"; \
	    failed=1; \
	  elif echo " $(PARTITION_MISSES) " | grep -q " $$run "; then \
	    figure=$$(echo "$$line" | cut -d' ' -f4); \
	    if [ "$${line%% *}" = FAIL ] && ! echo "$(PARTITION_ROW)" | grep -q "$$run $$figure"; then \
	      echo "depth $$depth: $$line, but the test-partition row of $(PENDING) does not state $$run $$figure"; \
	      failed=1; \
	    elif [ "$${line%% *}" = FAIL ]; then \
	      echo "depth $$depth: listed miss in $(PENDING), $$line"; \
	    else \
	      echo "depth $$depth: a listed miss passes, $$line"; \
	      failed=1; \
	    fi; \
	  elif [ $$status -ne 0 ] || [ "$${line%% *}" != PASS ]; then \
	    echo "depth $$depth: $$line"; \
	    failed=1; \
	  else \
	    echo "depth $$depth: $$line"; \
	  fi; \
	done; \
	exit $$failed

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
# Sign-off
# ----------------------------------------------------------------------

# Every level from its sources to GDS, the whole sign-off run of each, the
# project's own checks and the hand-off views, outside CI. A level whose run
# is OPEN and an own check that ends OPEN are counted as open, not passed,
# and the design is not signed off (exit 1) while signoff/pending holds a
# row. The release run applies the release bars, at which an open item
# fails.
SIGNOFF_JOBS  ?= 6
SIGNOFF_FLAGS ?=

.PHONY: signoff release

signoff:
	BUILD_DIR=$(BUILD_DIR) SIGNOFF_JOBS=$(SIGNOFF_JOBS) SIGNOFF_FLAGS="$(SIGNOFF_FLAGS)" PENDING=$(PENDING) \
	  scripts/signoff_steps.sh

release:
	$(MAKE) signoff SIGNOFF_FLAGS=--release

# ----------------------------------------------------------------------
# Hand-off
# ----------------------------------------------------------------------

# Views of both levels for chip integration, after make signoff. The rules
# are in tools/handoff.mk.
.PHONY: handoff test-handoff

# ----------------------------------------------------------------------
# Scan shift checks
# ----------------------------------------------------------------------

VERILATOR    ?= verilator
SCAN_THREADS ?= 4
SCAN_STAGE   ?= 6_final
SCAN_DIR      = $(OWN_DIR)/scan

SCAN_NETLIST_chan_sched ?= $(BUILD_DIR)/chan_sched/$(SCAN_STAGE).v
SCAN_NETLIST_mcs_top    ?= $(TOP_DIR)/$(SCAN_STAGE).v

# A placed netlist (SCAN_STAGE=3_place) comes from the flat-timing rules in
# tools/, which write it from the placed database

# $(1) level, $(2) netlist, $(3) work folder, then any further options
scan_check = $(PYTHON) scripts/check_scan_shift.py --level $(1) --netlist $(2) --config flow/$(1).cfg \
             --work $(3) --threads $(SCAN_THREADS) --verilator $(VERILATOR) $(4)

.PHONY: check-scan-chan_sched check-scan-mcs_top test-check-scan

check-scan-chan_sched: $(SCAN_NETLIST_chan_sched) scripts/check_scan_shift.py
	$(call scan_check,chan_sched,$<,$(SCAN_DIR)/chan_sched)

# Each partition place holds a stand-in of the partition's chain, traced
# from its netlist with every stage on its flop's own clock pin, because
# eight copies of the partition's cells take Verilator over 7 GB and eight
# minutes. The partition's cells are shifted by check-scan-chan_sched.
# SCAN_FLAT=1 simulates the partition's netlist in each place instead.
check-scan-mcs_top: $(SCAN_NETLIST_mcs_top) $(SCAN_NETLIST_chan_sched) scripts/check_scan_shift.py
	$(call scan_check,mcs_top,$<,$(SCAN_DIR)/mcs_top, \
	    --partition chan_sched --partition-netlist $(SCAN_NETLIST_chan_sched) \
	    --partition-config flow/chan_sched.cfg $(if $(SCAN_FLAT),--flat))

# Copies of the partition netlist with the 3000th scan flop's scan input
# tied low, which breaks the chain, and with its scan enable tied low,
# which leaves the chain whole but makes the flop load its functional input.
# The check must fail on each and name the chain.
SCAN_BAD_DIR = $(SCAN_DIR)/bad

scan_break = awk -v pin=$(1) '/^ SDFH/ { count++ } count == 3000 && !done && index($$0, "." pin "(") \
                  { sub("\\." pin "\\([^)]*\\)", "." pin "(1'"'"'b0)"); done = 1 } { print }'

test-check-scan: $(SCAN_NETLIST_chan_sched) scripts/check_scan_shift.py
	@mkdir -p $(SCAN_BAD_DIR)
	@for pin in SI SE; do \
	  $(call scan_break,$$pin) $< > $(SCAN_BAD_DIR)/chan_sched_$$pin.v; \
	  cmp -s $< $(SCAN_BAD_DIR)/chan_sched_$$pin.v \
	    && { echo "no scan flop $$pin found to tie in $<"; exit 1; }; \
	  if $(call scan_check,chan_sched,$(SCAN_BAD_DIR)/chan_sched_$$pin.v,$(SCAN_BAD_DIR)/$$pin) \
	      > $(SCAN_BAD_DIR)/$$pin.log 2>&1; then \
	    echo "the scan check passes a chain with $$pin tied low"; exit 1; fi; \
	  grep -q '^FAIL scan_in -> scan_out: ' $(SCAN_BAD_DIR)/$$pin.log \
	    || { echo "the scan check does not name the chain with $$pin tied low"; \
	         tail -5 $(SCAN_BAD_DIR)/$$pin.log; exit 1; }; \
	  grep '^FAIL scan_in -> scan_out: ' $(SCAN_BAD_DIR)/$$pin.log; \
	done
	@echo "the scan check rejects both broken chains"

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
	rm -rf $(addprefix $(BUILD_DIR)/,$(LEVELS) flow_checks floorplan_bad.log flat scan power activity \
	    bad_inputs signoff_steps sim) \
	    $(addprefix $(EARLY_DIR)/,chan_sched.early chan_sched.early.log mcs_top.early mcs_top.early.log)

# ----------------------------------------------------------------------
# Power, awake share, threshold voltages and layout figures
# ----------------------------------------------------------------------

.PHONY: power-report power-breakdown awake-share slvt-share layout-figures \
        test-power-report test-power-breakdown test-awake-share test-slvt-share test-layout-figures

VERILATOR    ?= verilator
ACTIVITY_DIR  = $(OWN_DIR)/activity
ASAP7_LEF_DIR = $(FLOW_HOME)/platforms/asap7/lef
LAYOUT_LEFS   = $(CELL_LEFS) \
                $(ASAP7_LEF_DIR)/fakeregfile_64x64.lef $(ASAP7_LEF_DIR)/fakeram7_128x64.lef

# The bench with a probe that writes the SAIF of one window of a run
$(ACTIVITY_DIR)/files.f: $(TOP_JSON) scripts/activity_window.sv
	@mkdir -p $(@D)
	$(PYTHON) -c "import json; d = json.load(open('$<')); print('\n'.join(d['files'] + d['bench']['files']))" > $@
	echo scripts/activity_window.sv >> $@

$(ACTIVITY_DIR)/bench/activity_bench: $(ACTIVITY_DIR)/files.f $(RTL_FILES) $(wildcard tb/*.sv tb/models/*.v)
	$(VERILATOR) --binary --timing --trace-saif --trace-underscore -Wno-fatal -Wno-MULTITOP -j 4 \
	    --Mdir $(@D) -o activity_bench -f $< > $(ACTIVITY_DIR)/bench.log 2>&1 \
	    || { tail -20 $(ACTIVITY_DIR)/bench.log; exit 1; }

# The run ends at the window's end, so only the window's lines are judged
$(ACTIVITY_DIR)/%.saif: $(ACTIVITY_DIR)/bench/activity_bench
	$< +test=$* +activity=$@ > $(ACTIVITY_DIR)/$*.log 2>&1 || { tail -20 $(ACTIVITY_DIR)/$*.log; rm -f $@; exit 1; }
	@if grep -q 'BENCH FAIL\|BENCH ERROR\|ACTIVITY ERROR\|^%Error' $(ACTIVITY_DIR)/$*.log || ! grep -q '^ACTIVITY END' $(ACTIVITY_DIR)/$*.log; then \
	  echo "the $* window did not complete cleanly, see $(ACTIVITY_DIR)/$*.log"; rm -f $@; exit 1; fi
	@grep '^ACTIVITY' $(ACTIVITY_DIR)/$*.log

.PRECIOUS: $(ACTIVITY_DIR)/%.saif

# ----------------------------------------------------------------------
# Gate-level activity of the measured netlists
# ----------------------------------------------------------------------

CELL_MODELS   = $(addprefix $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_, \
                  AO_RVT_TT_201020.v INVBUF_RVT_TT_201020.v OA_RVT_TT_201020.v \
                  SEQ_RVT_TT_220101.v SIMPLE_RVT_TT_201020.v)

$(GATE_DIR)/cells.v: scripts/gate_models.py $(GATE_NETLISTS)
	@mkdir -p $(@D)
	$(PYTHON) scripts/gate_models.py --models $(CELL_MODELS) --netlists $(GATE_NETLISTS) --out $@

# The bench with the netlists in place of the RTL. The package stays for
# the bench's types, and the kit's clock gate model replaces the bench's own.
$(GATE_DIR)/files.f: $(TOP_JSON) scripts/activity_window.sv $(GATE_DIR)/cells.v
	$(PYTHON) -c "import json; d = json.load(open('$<')); \
	  print('\n'.join([f for f in d['files'] if f.endswith('_pkg.sv')] + ['$(GATE_DIR)/cells.v'] \
	    + [f for f in d['bench']['files'] if f.startswith('tb/models/fake')] + '$(GATE_NETLISTS)'.split() \
	    + [f for f in d['bench']['files'] if not f.startswith('tb/models/')] + ['scripts/activity_window.sv']))" > $@

$(GATE_DIR)/vcd_counts: scripts/vcd_counts.c
	@mkdir -p $(@D)
	$(CC) -O2 -o $@ $<

# Every pin's activity over the window alone, from the dump of the run in
# tools/power.mk. The dump takes gigabytes, so it is deleted once counted.
$(GATE_DIR)/%.saif: $(GATE_DIR)/%.vcd $(GATE_DIR)/vcd_counts scripts/saif_activity.py
	$(PYTHON) scripts/saif_activity.py --vcd $< --counter $(GATE_DIR)/vcd_counts --log $(GATE_DIR)/$*.log \
	    --netlists $(GATE_NETLISTS) --out $@ --summary $(GATE_DIR)/$*.window.json

.PRECIOUS: $(GATE_DIR)/%.saif

# Full-load cell power at SS is bound to release 1.1's figure plus 2%
# (README, Table 1), so that the idle ratio is not met by a higher full load
FULL_POWER_BASE_MW    = 85.910
FULL_POWER_MARGIN_PCT = 2
POWER_JUDGE = $(PYTHON) scripts/power_report.py --full-base-mw $(FULL_POWER_BASE_MW) \
              --full-margin-pct $(FULL_POWER_MARGIN_PCT)

power-report: $(POWER_REPORTS) scripts/power_report.py
	$(POWER_JUDGE) $(foreach report,$(POWER_REPORTS),$(basename $(notdir $(report)))=$(report)) \
	    --window $(foreach test,$(POWER_TESTS),$(test)=$(GATE_DIR)/$(test).log)

# Power of every cell by unit and by kind, and the flip-flops clocked in
# the idle window. Two runs at a time fit beside other work (make -j 2).
BREAKDOWN_JUDGE = $(PYTHON) scripts/power_breakdown.py

power-breakdown: $(BREAKDOWN_RUNS) scripts/power_breakdown.py
	@$(BREAKDOWN_JUDGE) --partition $(BUILD_DIR)/chan_sched/$(POWER_STAGE).v --top $(TOP_DIR)/$(POWER_STAGE).v \
	    --idle-saif $(GATE_DIR)/idle.saif --json $(BREAKDOWN_DIR)/breakdown.json \
	    $(foreach run,$(BREAKDOWN_RUNS:.clock_pins.json=),$(notdir $(run))=$(run)) > $(BREAKDOWN_DIR)/breakdown.txt; \
	status=$$?; cat $(BREAKDOWN_DIR)/breakdown.txt; exit $$status

AWAKE_JUDGE = $(PYTHON) scripts/awake_share.py

awake-share: $(foreach test,$(POWER_TESTS),$(ACTIVITY_DIR)/$(test).saif) scripts/awake_share.py
	$(AWAKE_JUDGE) $(foreach test,$(POWER_TESTS),$(test)=$(ACTIVITY_DIR)/$(test).saif,$(ACTIVITY_DIR)/$(test).log)

SLVT_JUDGE = $(PYTHON) scripts/slvt_share.py --lef $(STD_CELL_LEFS)

slvt-share: $(BUILD_DIR)/chan_sched/$(POWER_STAGE).v $(TOP_DIR)/$(POWER_STAGE).v scripts/slvt_share.py
	$(SLVT_JUDGE) --top $(TOP_DIR)/$(POWER_STAGE).v --partition $(BUILD_DIR)/chan_sched/$(POWER_STAGE).v

LAYOUT_STAGE ?= 6_final
LAYOUT_JUDGE  = $(PYTHON) scripts/layout_figures.py

layout-figures: $(BUILD_DIR)/chan_sched/$(LAYOUT_STAGE).def $(TOP_DIR)/$(LAYOUT_STAGE).def \
    $(BUILD_DIR)/chan_sched/abstract/chan_sched.lef scripts/layout_figures.py
	$(LAYOUT_JUDGE) --partition-def $(BUILD_DIR)/chan_sched/$(LAYOUT_STAGE).def --top-def $(TOP_DIR)/$(LAYOUT_STAGE).def \
	    --lef $(LAYOUT_LEFS) $(BUILD_DIR)/chan_sched/abstract/chan_sched.lef

# ----------------------------------------------------------------------
# DRC window share
# ----------------------------------------------------------------------

# Sign-off's deck reads a sample of windows, drawn anew by each --seed. The
# runs are those of make drc-seeds, with the whole runs' own draw. Every
# level must draw DRC_MIN_SHARE percent of its windows at least once.
DRC_SEEDS      ?= 2 3 4 5 6 7 8 9 10 11
DRC_SEED_DIR    = $(BUILD_DIR)/drc_seeds
DRC_SEED_LEVELS = chan_sched mcs_top
DRC_MIN_SHARE  ?= 90
SIGNOFF_OUT     = $(BUILD_DIR)/signoff

.PHONY: drc-seeds drc-window-share test-drc-window-share

drc-seeds:
	@for level in $(DRC_SEED_LEVELS); do for seed in $(DRC_SEEDS); do \
	  signoff run signoff/$$level.toml --only drc --seed $$seed -j $(SIGNOFF_JOBS) \
	    --out $(DRC_SEED_DIR)/$${level}_$$seed > $(DRC_SEED_DIR)/$${level}_$$seed.log 2>&1 || exit 1; \
	done; done

drc-window-share:
	@$(PYTHON) scripts/drc_window_share.py --min-share $(DRC_MIN_SHARE) --pending $(PENDING) \
	    $(foreach level,$(DRC_SEED_LEVELS),--level $(level) $(SIGNOFF_OUT)/$(level) \
	      $(foreach seed,$(DRC_SEEDS),$(DRC_SEED_DIR)/$(level)_$(seed)))

# A run whose window layouts are missing must be refused. The case runs
# draw 3 of 10 windows (low), and 9 of 10 in two runs (the halves): the
# low level fails with no row and is open under one, and a row while the
# halves reach 90% fails.
DRC_SHARE_RUNS = $(BAD_DIR)/drc_share
drc_share_call = $(PYTHON) scripts/drc_window_share.py --pending tests/cases/$(1) $(2)
drc_share_low  = --level mcs_top $(DRC_SHARE_RUNS)/low
drc_share_full = --level chan_sched $(DRC_SHARE_RUNS)/first_half $(DRC_SHARE_RUNS)/second_half

test-drc-window-share: scripts/drc_window_share.py tests/drc_share_runs.py tests/cases/drc_share_missing_windows/report.json \
    $(wildcard tests/cases/drc_share/*/*) tests/cases/pending_clock_row tests/cases/pending_drc_row
	$(call must_reject,$(PYTHON) scripts/drc_window_share.py --level mcs_top tests/cases/drc_share_missing_windows,$(BAD_DIR)/drc_share.log,^FAIL .*0 window layouts for 36)
	@$(PYTHON) tests/drc_share_runs.py --out $(DRC_SHARE_RUNS) > $(BAD_DIR)/drc_share_runs.log \
	  || { cat $(BAD_DIR)/drc_share_runs.log; exit 1; }
	$(call must_reject,$(call drc_share_call,pending_clock_row,$(drc_share_low)),$(BAD_DIR)/drc_share_unlisted.log,^FAIL drc-window-share: mcs_top under 90%)
	$(call must_reject,$(call drc_share_call,pending_drc_row,$(drc_share_full)),$(BAD_DIR)/drc_share_stale.log,^FAIL drc-window-share: every level draws at least 90%.*row must be removed)
	@$(call drc_share_call,pending_drc_row,$(drc_share_full) $(drc_share_low)) > $(BAD_DIR)/drc_share_open.log 2>&1 \
	  && grep -q '^OPEN drc-window-share: mcs_top under 90%' $(BAD_DIR)/drc_share_open.log \
	  || { echo "the window share does not hold a listed level open"; cat $(BAD_DIR)/drc_share_open.log; exit 1; }
	@echo "open: $$(grep '^OPEN' $(BAD_DIR)/drc_share_open.log)"

# ----------------------------------------------------------------------
# Clock report verdict
# ----------------------------------------------------------------------

# The verdict of the clock report, judged again on figures files without a
# layout. The missed case holds R14's figures (557.2 ps latest nominal),
# the met case a latest of 548.6 ps, and the last a noc_clk skew of 86.1 ps
# beside the listed miss.
.PHONY: test-clock-verdict

clock_verdict_call = $(TCLSH) scripts/clock_verdict.tcl tests/cases/clock_figures_$(1).txt tests/cases/pending_$(2)

test-clock-verdict: scripts/clock_verdict.tcl $(wildcard tests/cases/clock_figures_*.txt tests/cases/pending_*)
	$(call must_reject,$(call clock_verdict_call,missed,drc_row),$(BAD_DIR)/clock_unlisted.log,^FAIL  mc_clk nominal latest )
	$(call must_reject,$(call clock_verdict_call,met,clock_row),$(BAD_DIR)/clock_stale.log,^FAIL  .* lists clock-report.*row must be removed)
	$(call must_reject,$(call clock_verdict_call,missed,clock_other),$(BAD_DIR)/clock_other.log,^FAIL  the clock-report row states 500.1 to 554.0 ps nominal)
	$(call must_reject,$(call clock_verdict_call,noc_skew,clock_row),$(BAD_DIR)/clock_noc_skew.log,^FAIL  noc_clk skew block )
	@$(call clock_verdict_call,missed,clock_row) > $(BAD_DIR)/clock_open.log 2>&1 \
	  && grep -q '^MISS  mc_clk nominal latest ' $(BAD_DIR)/clock_open.log \
	  && grep -q '^OPEN clock-report: ' $(BAD_DIR)/clock_open.log \
	  || { echo "the clock verdict does not hold a listed miss open"; cat $(BAD_DIR)/clock_open.log; exit 1; }
	@echo "open: $$(grep '^OPEN' $(BAD_DIR)/clock_open.log)"

# ----------------------------------------------------------------------
# Rejection tests of the four checks
# ----------------------------------------------------------------------

# $(1) check command, $(2) log, $(3) line that the check must print
define must_reject
@mkdir -p $(dir $(2))
@if $(1) > $(2) 2>&1; then echo "the check passed a bad input, see $(2)"; exit 1; fi
@grep -q '$(3)' $(2) || { echo "the check failed without '$(3)':"; cat $(2); exit 1; }
@echo "rejected: $$(grep -m1 '$(3)' $(2))"
endef

BAD_DIR = $(BUILD_DIR)/bad_inputs
comma  := ,

# Idle cell power at 20% of full load, then pins left to the timer's
# estimate, a partition clock that is not simulated and a window cut short,
# and last release 1.4's figures at SS (run R16), whose ratio is met and
# whose full load is over its bound
power_bad_call = $(POWER_JUDGE) idle_ss=$(BAD_DIR)/idle_ss workload_ss=$(BAD_DIR)/workload_ss \
  --window idle=$(1) workload=tests/cases/power_window_workload.log
power_bad_runs = for run in $(1); do \
	  IFS=: read name cell total <<< "$$run"; \
	  { printf '{"Sequential": {"internal": %s, "switching": 0, "leakage": 0, "total": %s},\n' $$cell $$cell; \
	    for group in Combinational Clock Pad; do \
	      printf '"%s": {"internal": 0, "switching": 0, "leakage": 0, "total": 0},\n' $$group; done; \
	    printf '"Macro": {"internal": 0.01, "switching": 0, "leakage": 0, "total": 0.01},\n'; \
	    printf '"Total": {"internal": %s, "switching": 0, "leakage": 0, "total": %s}}\n' $$total $$total; \
	  } > $(BAD_DIR)/$$name.groups.json; \
	  echo '[{"name": "u_mem", "total": 0.01}]' > $(BAD_DIR)/$$name.macros.json; \
	  cp tests/cases/power_full.annotation $(BAD_DIR)/$$name.annotation; \
	  cp tests/cases/power_simulated.regions $(BAD_DIR)/$$name.regions; \
	done

test-power-report: scripts/power_report.py scripts/saif_activity.py scripts/vcd_counts.c $(wildcard tests/cases/power_*)
	@mkdir -p $(BAD_DIR)
	@$(call power_bad_runs,idle_ss:0.012153:0.022153 workload_ss:0.090583:0.100583)
	$(call must_reject,$(call power_bad_call,tests/cases/power_window_idle.log),$(BAD_DIR)/power_full.log,^FAIL power_full_ss: full-load cell power 90.583 mW)
	@! grep -q '^FAIL power_ratio' $(BAD_DIR)/power_full.log || { echo "the ratio of release 1.4's figures failed"; exit 1; }
	@$(call power_bad_runs,idle_ss:0.020:0.030 workload_ss:0.100:0.110)
	$(call must_reject,$(call power_bad_call,tests/cases/power_window_idle.log),$(BAD_DIR)/power.log,^FAIL power_ratio_ss)
	@cp tests/cases/power_partial.annotation $(BAD_DIR)/idle_ss.annotation
	$(call must_reject,$(call power_bad_call,tests/cases/power_window_idle.log),$(BAD_DIR)/power_annotation.log,^FAIL power_annotation_idle_ss)
	@cp tests/cases/power_full.annotation $(BAD_DIR)/idle_ss.annotation
	@cp tests/cases/power_estimated.regions $(BAD_DIR)/idle_ss.regions
	$(call must_reject,$(call power_bad_call,tests/cases/power_window_idle.log),$(BAD_DIR)/power_clocks.log,^FAIL power_clocks_idle_ss)
	@cp tests/cases/power_simulated.regions $(BAD_DIR)/idle_ss.regions
	$(call must_reject,$(call power_bad_call,tests/cases/power_window_cut.log),$(BAD_DIR)/power_window.log,^FAIL power: .* has no complete activity window)
	$(CC) -O2 -o $(BAD_DIR)/vcd_counts scripts/vcd_counts.c
	$(call must_reject,$(PYTHON) scripts/saif_activity.py --vcd tests/cases/power_dump_unknown.vcd \
	  --counter $(BAD_DIR)/vcd_counts --log tests/cases/power_dump.log --out $(BAD_DIR)/dump.saif \
	  --summary $(BAD_DIR)/dump.json,$(BAD_DIR)/power_dump.log,^FAIL activity: .* unknown id code)

# The hold buffers left out of the cell report
BREAKDOWN_CASE = tests/cases/power_breakdown
breakdown_call = $(BREAKDOWN_JUDGE) --partition $(BREAKDOWN_CASE)/partition.v --top $(BREAKDOWN_CASE)/top.v \
  --idle-saif $(BREAKDOWN_CASE)/idle.saif $(1)=$(BREAKDOWN_CASE)/$(1)

test-power-breakdown: scripts/power_breakdown.py $(wildcard $(BREAKDOWN_CASE)/*)
	@mkdir -p $(BAD_DIR)
	@$(call breakdown_call,idle_ss) > $(BAD_DIR)/breakdown_good.log 2>&1 \
	  || { cat $(BAD_DIR)/breakdown_good.log; echo "power_breakdown.py failed the good case"; exit 1; }
	$(call must_reject,$(call breakdown_call,no_hold),$(BAD_DIR)/breakdown_cells.log,^FAIL power_breakdown_no_hold_cells)
	$(call must_reject,$(call breakdown_call,no_hold),$(BAD_DIR)/breakdown_sum.log,^FAIL power_breakdown_no_hold_sum)

# Region 3 open for 30% of an idle window
test-awake-share: scripts/awake_share.py tests/cases/awake_high.saif
	@mkdir -p $(BAD_DIR)
	@printf 'ACTIVITY BEGIN 0.000 ns, test idle, 100 cycles\nACTIVITY END 125.000 ns\n' > $(BAD_DIR)/awake_high.log
	$(call must_reject,$(AWAKE_JUDGE) --regions 4 idle=tests/cases/awake_high.saif$(comma)$(BAD_DIR)/awake_high.log,$(BAD_DIR)/awake.log,^FAIL awake_share_region_3)

# Half the cells of the partition SLVT
test-slvt-share: scripts/slvt_share.py
	@mkdir -p $(BAD_DIR)
	@{ echo 'module chan_sched(a, y);'; echo '  input a;'; echo '  output y;'; \
	   for index in 0 1 2 3; do echo "  INVx1_ASAP7_75t_SL u_slow_$$index (.A(a), .Y(y));"; \
	     echo "  INVx1_ASAP7_75t_R u_regular_$$index (.A(a), .Y(y));"; done; echo 'endmodule'; } > $(BAD_DIR)/slvt_partition.v
	@{ echo 'module mcs_top(a, y);'; echo '  input a;'; echo '  output y;'; \
	   echo '  chan_sched u_chan_0 (.a(a), .y(y));'; echo '  INVx1_ASAP7_75t_R u_top (.A(a), .Y(y));'; echo 'endmodule'; } > $(BAD_DIR)/slvt_top.v
	$(call must_reject,$(SLVT_JUDGE) --top $(BAD_DIR)/slvt_top.v --partition $(BAD_DIR)/slvt_partition.v,$(BAD_DIR)/slvt.log,^FAIL slvt_share_chan_sched)

# A partition at 80% and a 20 um channel
test-layout-figures: scripts/layout_figures.py tests/cases/layout_partition_full.def tests/cases/layout_top_wide.def \
    tests/cases/layout_block.lef
	$(call must_reject,$(LAYOUT_JUDGE) --partition-def tests/cases/layout_partition_full.def \
	    --lef $(LAYOUT_LEFS) tests/cases/layout_block.lef,$(BAD_DIR)/layout_partition.log,^FAIL utilization)
	$(call must_reject,$(LAYOUT_JUDGE) --top-def tests/cases/layout_top_wide.def \
	    --lef $(LAYOUT_LEFS) tests/cases/layout_block.lef,$(BAD_DIR)/layout_top.log,^FAIL channel u_chan_0 east to u_chan_1)

# ----------------------------------------------------------------------
# Top views
# ----------------------------------------------------------------------

# The top's LEF against its routed DEF, and its Liberty view of each corner
# against the port timing of the sign-off run. The views of release 1.1 are
# checked with HANDOFF_DIR, TOP_DIR and TOP_VIEWS_RUN set to its folders.
TOP_VIEWS_RUN   ?= $(call handoff_run,mcs_top)
TOP_VIEWS_LOG    = $(HANDOFF_LOGS)/top_views
TOP_VIEWS_FILES  = $(addprefix $(HANDOFF_DIR)/mcs_top/mcs_top,.lef .v $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib))
TOP_VIEWS_JUDGE  = $(PYTHON) scripts/check_top_views.py --cell-libraries $(PLATFORM_DIR)/lib/NLDM

# Each port's own worst slack comes from the hand-off session of the top's
# functional constraints at the corner, which times like the sign-off run
TOP_VIEWS_PORTS = $(HANDOFF_LOGS)/sdc/mcs_top_%.func.ports.tsv

# $(1) views folder, $(2) routed DEF, $(3) sign-off run, $(4) corners, $(5) port tables
top_views_call = $(TOP_VIEWS_JUDGE) --views $(1) --def $(2) --run $(3) --corners $(4) --port-slacks $(5)

define top_views_check
@mkdir -p $(HANDOFF_LOGS)
@$(call top_views_call,$(HANDOFF_DIR)/mcs_top,$(TOP_DIR)/6_final.def,$(TOP_VIEWS_RUN),$(HANDOFF_CORNERS),$(TOP_VIEWS_PORTS)) \
    > $(TOP_VIEWS_LOG).log 2>&1; status=$$?; cat $(TOP_VIEWS_LOG).log; exit $$status
endef

.PHONY: check-top-views test-check-top-views

# The hand-off manifest waits for this pass
$(TOP_VIEWS_LOG).pass: $(TOP_VIEWS_FILES) $(TOP_DIR)/6_final.def $(TOP_VIEWS_RUN)/report.json scripts/check_top_views.py \
    $(foreach corner,$(HANDOFF_CORNERS),$(subst %,$(corner),$(TOP_VIEWS_PORTS)))
	$(top_views_check)
	@grep '^PASS' $(TOP_VIEWS_LOG).log > $@

check-top-views:
	$(top_views_check)

# An excerpt of release 1.1's views at SS must pass, and each bad copy of
# one view must fail: a pin moved by a track, a LEF cut short, one output
# arc 200 ps slow, a missing pin and an input timed against the other clock.
# The excerpt must also pass with a timing table whose endpoint lines hide
# the worst path of desc_valid[0] behind another startpoint, and fail with a
# port table that is cut short or above the run's endpoint slack.
TOP_VIEWS_CASE = tests/cases/top_views
TOP_VIEWS_BAD  = $(BAD_DIR)/top_views
TOP_VIEWS_SWAP = moved_pin.lef:mcs_top.lef cut.lef:mcs_top.lef slow_arc.lib:mcs_top_ss.lib \
                 no_pin.lib:mcs_top_ss.lib wrong_clock.lib:mcs_top_ss.lib

# $(1) views folder, $(2) sign-off run, $(3) port tables
top_views_case = $(call top_views_call,$(1),$(TOP_VIEWS_CASE)/mcs_top.def,$(or $(2),$(TOP_VIEWS_CASE)/run),ss,\
                   $(or $(3),$(TOP_VIEWS_CASE)/ports_%.tsv))

test-check-top-views: scripts/check_top_views.py $(wildcard $(TOP_VIEWS_CASE)/*/* $(TOP_VIEWS_CASE)/*.tsv $(TOP_VIEWS_CASE)_*)
	@rm -rf $(TOP_VIEWS_BAD) && mkdir -p $(TOP_VIEWS_BAD)
	@$(call top_views_case,$(TOP_VIEWS_CASE)/views) > $(TOP_VIEWS_BAD)/good.log 2>&1 \
	  || { echo "the check fails the excerpt of release 1.1"; cat $(TOP_VIEWS_BAD)/good.log; exit 1; }
	@echo "passed: $$(grep '^PASS' $(TOP_VIEWS_BAD)/good.log)"
	@mkdir -p $(TOP_VIEWS_BAD)/hidden_run/timing/func/SS \
	  && cp $(TOP_VIEWS_CASE)/run/timing/func/SS/effective.sdc $(TOP_VIEWS_BAD)/hidden_run/timing/func/SS/ \
	  && cp $(TOP_VIEWS_CASE)_hidden_sta.tsv $(TOP_VIEWS_BAD)/hidden_run/timing/func/SS/sta.tsv
	@$(call top_views_case,$(TOP_VIEWS_CASE)/views,$(TOP_VIEWS_BAD)/hidden_run) > $(TOP_VIEWS_BAD)/hidden.log 2>&1 \
	  || { echo "the check fails the excerpt when the run's endpoint lines hide a port's worst path"; \
	       cat $(TOP_VIEWS_BAD)/hidden.log; exit 1; }
	@grep -q '^ports    ss  1 port sides whose worst path' $(TOP_VIEWS_BAD)/hidden.log \
	  || { echo "the check does not count the hidden path of desc_valid[0]"; cat $(TOP_VIEWS_BAD)/hidden.log; exit 1; }
	@echo "passed with a hidden path: $$(grep '^PASS' $(TOP_VIEWS_BAD)/hidden.log)"
	$(call must_reject,$(call top_views_case,$(TOP_VIEWS_CASE)/views,,$(TOP_VIEWS_CASE)_ports_above.tsv),$(TOP_VIEWS_BAD)/ports_above.log,^FAIL port_table ss desc_valid\[0\]: max slack 300.0 ps)
	$(call must_reject,$(call top_views_case,$(TOP_VIEWS_CASE)/views,,$(TOP_VIEWS_CASE)_ports_cut.tsv),$(TOP_VIEWS_BAD)/ports_cut.log,^FAIL read: .*ports_cut.tsv: no end line)
	@for swap in $(TOP_VIEWS_SWAP); do \
	  IFS=: read bad view <<< "$$swap"; \
	  mkdir -p $(TOP_VIEWS_BAD)/$${bad%.*} && cp $(TOP_VIEWS_CASE)/views/* $(TOP_VIEWS_BAD)/$${bad%.*}/ \
	    && cp $(TOP_VIEWS_CASE)_$$bad $(TOP_VIEWS_BAD)/$${bad%.*}/$$view || exit 1; \
	done
	$(call must_reject,$(call top_views_case,$(TOP_VIEWS_BAD)/moved_pin),$(TOP_VIEWS_BAD)/moved_pin.log,^FAIL lef_shape cpl_valid\[1\]: on M5)
	$(call must_reject,$(call top_views_case,$(TOP_VIEWS_BAD)/cut),$(TOP_VIEWS_BAD)/cut.log,^FAIL read: .*mcs_top.lef: ends inside a pin)
	$(call must_reject,$(call top_views_case,$(TOP_VIEWS_BAD)/slow_arc),$(TOP_VIEWS_BAD)/slow_arc.log,^FAIL liberty_value ss cmd_col_valid\[0\]: max clock-to-output)
	$(call must_reject,$(call top_views_case,$(TOP_VIEWS_BAD)/no_pin),$(TOP_VIEWS_BAD)/no_pin.log,^FAIL liberty_pin ss desc_valid\[0\]: )
	$(call must_reject,$(call top_views_case,$(TOP_VIEWS_BAD)/wrong_clock),$(TOP_VIEWS_BAD)/wrong_clock.log,^FAIL liberty_arc ss cpl_valid\[0\]: no setup arc from mc_clk)
	@echo "the top views check rejects all five bad views"

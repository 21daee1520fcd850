# ----------------------------------------------------------------------
# power.mk
# Placed views and power runs of the block
# ----------------------------------------------------------------------

# Stage whose netlists and parasitics are measured: 6_final once the levels
# are routed, 3_place_power (placed, estimated wires) before that
POWER_STAGE    ?= 6_final
POWER_DIR       = $(OWN_DIR)/power/$(POWER_STAGE)
GATE_DIR        = $(POWER_DIR)/gate
GATE_NETLISTS   = $(BUILD_DIR)/chan_sched/$(POWER_STAGE).v $(TOP_DIR)/$(POWER_STAGE).v
POWER_THREADS  ?= 4
POWER_TESTS     = idle workload
POWER_CORNERS   = ss tt

power_views = $(call level_dir,$(1))/$(POWER_STAGE).v $(call level_dir,$(1))/$(POWER_STAGE).spef

# ----------------------------------------------------------------------
# Placed netlist and estimated parasitics
# ----------------------------------------------------------------------

$(BUILD_DIR)/%/3_place_power.v: $(BUILD_DIR)/%/3_place.odb scripts/placed_views.tcl
	@mkdir -p $(@D)/logs
	$(call pnr_env,$*) $(LAYPNR) -exit -threads $(PNR_THREADS) -no_splash scripts/placed_views.tcl \
	    > $(@D)/logs/3_place_power.log 2>&1 || { rm -f $@; tail -20 $(@D)/logs/3_place_power.log; exit 1; }

$(BUILD_DIR)/%/3_place_power.spef: $(BUILD_DIR)/%/3_place_power.v
	@test -s $@

# ----------------------------------------------------------------------
# Gate-level windows
# ----------------------------------------------------------------------

GATE_RUN     = $(POPPY) sim -f $(GATE_DIR)/files.f --top mcs_tb --top activity_window --seed 1 -nospecify \
               --threads $(POWER_THREADS) +period_ns=1.25
GATE_TIMEOUT = 30m
GATE_BROKEN  = BENCH FAIL\|BENCH ERROR\|ACTIVITY ERROR\|^%Error

# The bench dumps the block from the window's start to its end. At 4 threads
# idle took 6 minutes and the workload window 7.5, so a run still going after
# 30 minutes is stopped and fails the step.
$(GATE_DIR)/%.vcd: $(GATE_DIR)/files.f $(GATE_NETLISTS) scripts/activity_window.sv $(wildcard tb/*.sv tb/models/*.v)
	@begin=$$(date +%s); \
	timeout -k 60 $(GATE_TIMEOUT) $(GATE_RUN) +test=$* +activity=$@ > $(GATE_DIR)/$*.log 2>&1; status=$$?; \
	if [ $$status -eq 124 ] || [ $$status -eq 137 ]; then \
	  echo "the gate-level $* window did not finish within $(GATE_TIMEOUT), see $(GATE_DIR)/$*.log"; rm -f $@; exit 1; fi; \
	if [ $$status -ne 0 ] || grep -q '$(GATE_BROKEN)' $(GATE_DIR)/$*.log || ! grep -q '^ACTIVITY END' $(GATE_DIR)/$*.log; then \
	  tail -20 $(GATE_DIR)/$*.log; echo "the gate-level $* window did not complete cleanly, see $(GATE_DIR)/$*.log"; rm -f $@; exit 1; fi; \
	echo "gate-level $* window: $$(( $$(date +%s) - begin )) s"; grep '^ACTIVITY' $(GATE_DIR)/$*.log

# ----------------------------------------------------------------------
# Power at one corner for one activity
# ----------------------------------------------------------------------

# $(1) activity, $(2) corner
define power_run
$(POWER_DIR)/$(1)_$(2).rpt: $(GATE_DIR)/$(1).saif scripts/power.tcl \
    $(call power_views,chan_sched) $(call power_views,mcs_top) constraints/mcs_top.func.sdc
	@mkdir -p $$(@D)
	@start=$$$$(date +%s); \
	CORNER=$(subst ss,SS,$(subst tt,TT,$(2))) OUT=$$@ THREADS=$(POWER_THREADS) SDC=constraints/mcs_top.func.sdc \
	    PARTITION_NETLIST=$(BUILD_DIR)/chan_sched/$(POWER_STAGE).v PARTITION_SPEF=$(BUILD_DIR)/chan_sched/$(POWER_STAGE).spef \
	    TOP_NETLIST=$(TOP_DIR)/$(POWER_STAGE).v TOP_SPEF=$(TOP_DIR)/$(POWER_STAGE).spef \
	    SAIF=$(GATE_DIR)/$(1).saif SAIF_SCOPE=mcs_tb/dut \
	    $(LAYPNR) -exit -no_splash -threads $(POWER_THREADS) scripts/power.tcl > $(POWER_DIR)/$(1)_$(2).log 2>&1 \
	    || { rm -f $$@; tail -20 $(POWER_DIR)/$(1)_$(2).log; exit 1; }; \
	echo "power $(1) $(2): $$$$(( $$$$(date +%s) - start )) s"
endef

$(foreach test,$(POWER_TESTS),$(foreach corner,$(POWER_CORNERS),$(eval $(call power_run,$(test),$(corner)))))

POWER_REPORTS = $(foreach test,$(POWER_TESTS),$(foreach corner,$(POWER_CORNERS),$(POWER_DIR)/$(test)_$(corner).rpt))

# ----------------------------------------------------------------------
# Power of every cell for one activity and corner
# ----------------------------------------------------------------------

BREAKDOWN_DIR ?= $(POWER_DIR)/breakdown

# $(1) activity, $(2) corner. The flip-flops' report is written last.
define power_breakdown_run
$(BREAKDOWN_DIR)/$(1)_$(2).clock_pins.json: $(GATE_DIR)/$(1).saif scripts/power_breakdown.tcl \
    $(call power_views,chan_sched) $(call power_views,mcs_top) constraints/mcs_top.func.sdc
	@mkdir -p $$(@D)
	@start=$$$$(date +%s); \
	CORNER=$(subst ss,SS,$(subst tt,TT,$(2))) OUT=$(BREAKDOWN_DIR)/$(1)_$(2) THREADS=$(POWER_THREADS) SDC=constraints/mcs_top.func.sdc \
	    PARTITION_NETLIST=$(BUILD_DIR)/chan_sched/$(POWER_STAGE).v PARTITION_SPEF=$(BUILD_DIR)/chan_sched/$(POWER_STAGE).spef \
	    TOP_NETLIST=$(TOP_DIR)/$(POWER_STAGE).v TOP_SPEF=$(TOP_DIR)/$(POWER_STAGE).spef \
	    SAIF=$(GATE_DIR)/$(1).saif SAIF_SCOPE=mcs_tb/dut \
	    $(LAYPNR) -exit -no_splash -threads $(POWER_THREADS) scripts/power_breakdown.tcl > $(BREAKDOWN_DIR)/$(1)_$(2).log 2>&1 \
	    || { rm -f $$@; tail -20 $(BREAKDOWN_DIR)/$(1)_$(2).log; exit 1; }; \
	echo "power breakdown $(1) $(2): $$$$(( $$$$(date +%s) - start )) s"
endef

$(foreach test,$(POWER_TESTS),$(foreach corner,$(POWER_CORNERS),$(eval $(call power_breakdown_run,$(test),$(corner)))))

BREAKDOWN_RUNS = $(foreach test,$(POWER_TESTS),$(foreach corner,$(POWER_CORNERS),$(BREAKDOWN_DIR)/$(test)_$(corner).clock_pins.json))

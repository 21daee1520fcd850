# ----------------------------------------------------------------------
# power.mk
# Placed views and power runs of the block
# ----------------------------------------------------------------------

# Stage whose netlists and parasitics are measured: 6_final once the levels
# are routed, 3_place_power (placed, estimated wires) before that
POWER_STAGE    ?= 6_final
POWER_DIR       = $(BUILD_DIR)/power/$(POWER_STAGE)
GATE_DIR        = $(POWER_DIR)/gate
GATE_NETLISTS   = $(BUILD_DIR)/chan_sched/$(POWER_STAGE).v $(BUILD_DIR)/mcs_top/$(POWER_STAGE).v
POWER_THREADS  ?= 2
POWER_TESTS     = idle workload
POWER_CORNERS   = ss tt

power_views = $(BUILD_DIR)/$(1)/$(POWER_STAGE).v $(BUILD_DIR)/$(1)/$(POWER_STAGE).spef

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

GATE_RUN = $(POPPY) sim -f $(GATE_DIR)/files.f --top mcs_tb --top activity_window --seed 1 -nospecify --threads $(POWER_THREADS) \
           +period_ns=1.25 +activity=none +activity_marks

# A first run finds the window's start, from which the second records the
# activity of every pin below the block's instance. Both must end with the
# window, on the same start.
$(GATE_DIR)/%.marks.log: $(GATE_DIR)/files.f $(GATE_NETLISTS) scripts/activity_window.sv $(wildcard tb/*.sv tb/models/*.v)
	$(GATE_RUN) +test=$* > $@.new 2>&1 || { tail -20 $@.new; exit 1; }
	@grep -q '^ACTIVITY END' $@.new || { echo "the $* window did not complete, see $@.new"; exit 1; }
	@mv $@.new $@

$(GATE_DIR)/%.full.saif: $(GATE_DIR)/%.marks.log
	@start=$$(sed -n 's/^ACTIVITY BEGIN \([0-9.]*\) ns.*/\1/p' $< | awk '{ printf "%d", $$1 * 1000 }'); \
	test -n "$$start" || { echo "no window start in $<"; exit 1; }; \
	begin=$$(date +%s); \
	$(GATE_RUN) +test=$* --activity $@ --activity-scope mcs_tb.dut --activity-from $$start \
	    > $(GATE_DIR)/$*.log 2>&1 || { tail -20 $(GATE_DIR)/$*.log; rm -f $@; exit 1; }; \
	if grep -q 'BENCH FAIL\|BENCH ERROR\|ACTIVITY ERROR\|^%Error' $(GATE_DIR)/$*.log || ! grep -q '^ACTIVITY END' $(GATE_DIR)/$*.log \
	    || [ "$$(grep '^ACTIVITY BEGIN' $(GATE_DIR)/$*.log)" != "$$(grep '^ACTIVITY BEGIN' $<)" ]; then \
	  echo "the $* window did not repeat cleanly, see $(GATE_DIR)/$*.log"; rm -f $@; exit 1; fi; \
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
	    TOP_NETLIST=$(BUILD_DIR)/mcs_top/$(POWER_STAGE).v TOP_SPEF=$(BUILD_DIR)/mcs_top/$(POWER_STAGE).spef \
	    SAIF=$(GATE_DIR)/$(1).saif SAIF_SCOPE=mcs_tb/dut \
	    $(LAYPNR) -exit -no_splash -threads $(POWER_THREADS) scripts/power.tcl > $(POWER_DIR)/$(1)_$(2).log 2>&1 \
	    || { rm -f $$@; tail -20 $(POWER_DIR)/$(1)_$(2).log; exit 1; }; \
	echo "power $(1) $(2): $$$$(( $$$$(date +%s) - start )) s"
endef

$(foreach test,$(POWER_TESTS),$(foreach corner,$(POWER_CORNERS),$(eval $(call power_run,$(test),$(corner)))))

POWER_REPORTS = $(foreach test,$(POWER_TESTS),$(foreach corner,$(POWER_CORNERS),$(POWER_DIR)/$(test)_$(corner).rpt))

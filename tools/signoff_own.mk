# ----------------------------------------------------------------------
# signoff_own.mk
# Flat timing and clock report of the whole block
# ----------------------------------------------------------------------

# The routed netlists and SPEF by default. FLAT_STAGE=3_place (or 4_cts,
# 5_grt) times an earlier stage with estimated parasitics instead, with
# ideal clocks unless FLAT_CLOCK_TREE=built.
FLAT_STAGE      ?= 6_final
FLAT_CLOCK_TREE ?=
FLAT_DIR         = $(OWN_DIR)/flat
FLAT_MODES       = func shift
FLAT_CORNERS     = SS FF

FLAT_FILES = $(foreach level,mcs_top chan_sched,$(addprefix $(call level_dir,$(level))/$(FLAT_STAGE),.v .spef))

flat_env = TOP_NETLIST=$(TOP_DIR)/$(FLAT_STAGE).v TOP_SPEF=$(TOP_DIR)/$(FLAT_STAGE).spef \
           PARTITION_NETLIST=$(BUILD_DIR)/chan_sched/$(FLAT_STAGE).v \
           PARTITION_SPEF=$(BUILD_DIR)/chan_sched/$(FLAT_STAGE).spef \
           CLOCK_TREE=$(FLAT_CLOCK_TREE) THREADS=$(PNR_THREADS)

# Runs script $(1) with the settings $(2), its log and reports in folder
# $(3), which is emptied first so that no summary outlives its run
define flat_session
rm -rf $(3) && mkdir -p $(3) && start=$$(date +%s) && \
{ $(flat_env) $(2) OUT=$(3) $(LAYPNR) -exit -threads $(PNR_THREADS) -no_splash $(1) > $(3)/session.log 2>&1; \
  status=$$?; echo "$(3): $$(( $$(date +%s) - start )) s"; [ $$status -eq 0 ]; }
endef

# ----------------------------------------------------------------------
# Netlists before routing
# ----------------------------------------------------------------------

# Netlist and estimated parasitics of a level at stage $(1), written by a
# short script made here, since the routed flow writes its own
define stage_netlist
$(BUILD_DIR)/%/$(1).v $(BUILD_DIR)/%/$(1).spef: $(BUILD_DIR)/%/$(1).odb
	@mkdir -p $$(@D)/logs
	@printf '%s\n' 'source flow/setup.tcl' 'read_db $$$$build_dir/$(1).odb' \
	    'write_verilog $$$$build_dir/$(1).v' \
	    'estimate_parasitics -placement -spef_file $$$$build_dir/$(1).spef' > $$(@D)/logs/$(1)_netlist.tcl
	$$(call pnr_env,$$*) $$(LAYPNR) -exit -threads $$(PNR_THREADS) -no_splash $$(@D)/logs/$(1)_netlist.tcl \
	    > $$(@D)/logs/$(1)_netlist.log 2>&1 || { tail -20 $$(@D)/logs/$(1)_netlist.log; exit 1; }
endef

$(foreach stage,3_place 4_cts 5_grt,$(eval $(call stage_netlist,$(stage))))

# ----------------------------------------------------------------------
# Flat timing
# ----------------------------------------------------------------------

.PHONY: flat-timing test-flat-timing clock-report test-clock-report

# Every mode and corner runs, and the target fails after the last one if
# any slack was negative or a session failed
flat-timing: $(FLAT_FILES)
	@failed=0; \
	for mode in $(FLAT_MODES); do \
	  for corner in $(FLAT_CORNERS); do \
	    out=$(FLAT_DIR)/$$mode.$$corner; \
	    $(call flat_session,scripts/flat_timing.tcl,MODE=$$mode CORNER=$$corner SDC=constraints/mcs_top.$$mode.sdc,$$out) \
	      || { failed=1; grep '^FAIL' $$out/session.log || tail -20 $$out/session.log; }; \
	  done; \
	done; \
	printf '%-6s %-6s %12s %12s %12s %12s\n' mode corner setup_wns_ps setup_tns_ps hold_wns_ps hold_tns_ps; \
	for mode in $(FLAT_MODES); do \
	  for corner in $(FLAT_CORNERS); do \
	    summary=$(FLAT_DIR)/$$mode.$$corner/summary.txt; \
	    [ -s $$summary ] || { echo "$$mode $$corner: no summary"; failed=1; continue; }; \
	    awk -v mode=$$mode -v corner=$$corner '{ value[$$1] = $$2 } \
	      END { printf "%-6s %-6s %12s %12s %12s %12s\n", mode, corner, value["setup_wns_ps"], \
	            value["setup_tns_ps"], value["hold_wns_ps"], value["hold_tns_ps"]; \
	            exit !(value["setup_wns_ps"] != "" && value["setup_wns_ps"] >= 0 && \
	                   value["hold_wns_ps"] != "" && value["hold_wns_ps"] >= 0) }' $$summary || failed=1; \
	  done; \
	done; \
	[ $$failed -eq 0 ] || { echo "flat timing fails, reports in $(FLAT_DIR)"; exit 1; }

# A copy of the functional constraints with mc_clk at 300 ps must fail
# setup, and routed netlists must not be timed without their SPEF
FLAT_BAD = $(FLAT_DIR)/bad

test-flat-timing: $(FLAT_FILES)
	@mkdir -p $(FLAT_BAD)/netlist
	@sed 's/^\(create_clock -name mc_clk -period\) 1250 /\1 300 /' constraints/mcs_top.func.sdc > $(FLAT_BAD)/short_period.sdc
	@grep -q '^create_clock -name mc_clk -period 300 ' $(FLAT_BAD)/short_period.sdc \
	  || { echo "the mc_clk period of constraints/mcs_top.func.sdc was not cut"; exit 1; }
	@if $(call flat_session,scripts/flat_timing.tcl,MODE=func CORNER=SS SDC=$(FLAT_BAD)/short_period.sdc,$(FLAT_BAD)/short_period); then \
	  echo "flat timing passes a 300 ps mc_clk period"; exit 1; fi
	@grep '^FAIL func SS setup' $(FLAT_BAD)/short_period/session.log \
	  || { echo "flat timing misses the setup failure"; tail -20 $(FLAT_BAD)/short_period/session.log; exit 1; }
	@ln -sf $(abspath $(TOP_DIR)/$(FLAT_STAGE).v) $(FLAT_BAD)/netlist/6_final.v
	@for spef in "" $(FLAT_BAD)/netlist/6_final.spef; do \
	  if $(call flat_session,scripts/flat_timing.tcl,MODE=func CORNER=SS SDC=constraints/mcs_top.func.sdc \
	       TOP_NETLIST=$(FLAT_BAD)/netlist/6_final.v TOP_SPEF=$$spef,$(FLAT_BAD)/routed); then \
	    echo "flat timing runs a routed netlist without its SPEF"; exit 1; fi; \
	  grep '^FAIL .*SPEF\|^FAIL missing file .*\.spef$$' $(FLAT_BAD)/routed/session.log \
	    || { echo "flat timing fails for another reason"; tail -20 $(FLAT_BAD)/routed/session.log; exit 1; }; \
	done
	@echo "flat timing rejects a 300 ps mc_clk period and a routed netlist without SPEF"

# ----------------------------------------------------------------------
# Clock report
# ----------------------------------------------------------------------

# A nominal mc_clk figure that misses is held open (OPEN, exit 0) only
# under the clock-report row of $(PENDING)
clock-report: $(FLAT_FILES)
	@$(call flat_session,scripts/clock_report.tcl,SDC=constraints/mcs_top.func.sdc PENDING=$(PENDING),$(FLAT_DIR)/clock) \
	  || { sed -n '/^group /,$$p' $(FLAT_DIR)/clock/session.log | grep . || tail -20 $(FLAT_DIR)/clock/session.log; \
	       echo "the clock report fails, see $(FLAT_DIR)/clock/clock_report.txt"; exit 1; }
	@sed -n '/^group /,$$p' $(FLAT_DIR)/clock/session.log

# Skew limits of 1 ps, a gated share of 100% and a nominal window of
# 540 to 541 ps must fail, with a pending list that holds no clock-report
# row. At the specification's limits, a row whose nominal figures are not
# the measured ones must fail too. A row left while nothing misses is
# tested without a layout by make test-clock-verdict, since a setting can
# only tighten a limit.
test-clock-report: $(FLAT_FILES) tests/cases/pending_drc_row tests/cases/pending_clock_other
	@if $(call flat_session,scripts/clock_report.tcl,SDC=constraints/mcs_top.func.sdc \
	     MC_SKEW_PS=1 MC_PARTITION_SKEW_PS=1 NOC_SKEW_PS=1 GATED_SHARE_PCT=100 \
	     MC_NOMINAL_MIN_PS=540 MC_NOMINAL_MAX_PS=541 PENDING=tests/cases/pending_drc_row,$(FLAT_DIR)/clock_bad); then \
	  echo "the clock report passes skew limits of 1 ps"; exit 1; fi
	@for figure in 'mc_clk skew block' 'mc_clk skew u_chan_3' 'noc_clk skew block' 'gated share' \
	               'mc_clk nominal earliest' 'mc_clk nominal latest'; do \
	  grep -q "^FAIL  $$figure " $(FLAT_DIR)/clock_bad/session.log \
	    || { echo "the clock report misses: $$figure"; tail -20 $(FLAT_DIR)/clock_bad/session.log; exit 1; }; \
	done
	@grep '^FAIL clock-report: ' $(FLAT_DIR)/clock_bad/session.log \
	  || { echo "the clock report gives no FAIL verdict"; tail -5 $(FLAT_DIR)/clock_bad/session.log; exit 1; }
	@if $(call flat_session,scripts/clock_report.tcl,SDC=constraints/mcs_top.func.sdc \
	     PENDING=tests/cases/pending_clock_other,$(FLAT_DIR)/clock_other_row); then \
	  echo "the clock report passes a clock-report row of other figures"; exit 1; fi
	@grep '^FAIL  the clock-report row states ' $(FLAT_DIR)/clock_other_row/session.log \
	  || { echo "the clock report fails for another reason"; tail -20 $(FLAT_DIR)/clock_other_row/session.log; exit 1; }
	@echo "the clock report rejects skew limits of 1 ps, a gated share of 100%, a 1 ps nominal window" \
	  "with no pending row, and a row of other figures"

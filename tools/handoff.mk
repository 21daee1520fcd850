# ----------------------------------------------------------------------
# handoff.mk
# Hand-off views of both levels
# ----------------------------------------------------------------------

HANDOFF_DIR     = $(BUILD_DIR)/handoff
HANDOFF_SIGNOFF = $(BUILD_DIR)/signoff
HANDOFF_CORNERS = ss tt ff
HANDOFF_MODES   = func shift

# The other rule files are read after this one, so their variables are
# empty where a rule of this file names its inputs
HANDOFF_ROUTED  = $(foreach level,$(LEVELS),$(addprefix $(BUILD_DIR)/$(level)/6_final,.odb .v .spef))
HANDOFF_POWER   = $(foreach test,idle workload,$(foreach corner,ss tt,$(BUILD_DIR)/power/6_final/$(test)_$(corner).rpt))
HANDOFF_CLOCK   = $(BUILD_DIR)/flat/clock/clock_report.txt
HANDOFF_BLOCK   = $(BUILD_DIR)/chan_sched/abstract/chan_sched.lef

# Every view of level $(1) in the hand-off folder
handoff_views = $(addprefix $(HANDOFF_DIR)/$(1)/$(1),.gds .lef .v .pg.v \
                  $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef) \
                  $(foreach mode,$(HANDOFF_MODES),.$(mode).sdc))

HANDOFF_FILES = $(foreach level,$(LEVELS),$(call handoff_views,$(level))) \
                $(HANDOFF_DIR)/clock_report.txt $(HANDOFF_DIR)/power_report.txt

# ----------------------------------------------------------------------
# Inputs made elsewhere
# ----------------------------------------------------------------------

# The sign-off runs are never started from here: a missing report or
# parasitics file stops the hand-off
$(HANDOFF_SIGNOFF)/%:
	@echo "missing $@, which make signoff writes"; exit 1

.PRECIOUS: $(HANDOFF_SIGNOFF)/%

# ----------------------------------------------------------------------
# Copies of routed and signed-off files
# ----------------------------------------------------------------------

upper = $(subst ss,SS,$(subst tt,TT,$(subst ff,FF,$(1))))

# $(1) level
define handoff_copies
$(HANDOFF_DIR)/$(1)/$(1).gds: $(BUILD_DIR)/$(1)/6_final.gds $(HANDOFF_SIGNOFF)/$(1)/report.json
	@mkdir -p $$(@D)
	cp $$< $$@

$(foreach corner,$(HANDOFF_CORNERS),
$(HANDOFF_DIR)/$(1)/$(1)_$(corner).spef: $(HANDOFF_SIGNOFF)/$(1)/parasitics/$(call upper,$(corner)).spef \
    $(HANDOFF_SIGNOFF)/$(1)/report.json
	@mkdir -p $$(@D)
	cp $$< $$@
)

$(foreach mode,$(HANDOFF_MODES),
$(HANDOFF_DIR)/$(1)/$(1).$(mode).sdc: constraints/$(1).$(mode).sdc
	@mkdir -p $$(@D)
	cp $$< $$@
)
endef

$(foreach level,$(LEVELS),$(eval $(call handoff_copies,$(level))))

# The partition's own views, which the top's sign-off run reads
$(HANDOFF_DIR)/chan_sched/chan_sched.lef: $(BUILD_DIR)/chan_sched/abstract/chan_sched.lef
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/chan_sched/chan_sched_%.lib: $(BUILD_DIR)/chan_sched/abstract/chan_sched_%.lib
	@mkdir -p $(@D)
	cp $< $@

# ----------------------------------------------------------------------
# Views written by the router
# ----------------------------------------------------------------------

# $(1) level, $(2) settings, $(3) log name
define handoff_session
@mkdir -p $(@D) $(BUILD_DIR)/$(1)/logs
@start=$$(date +%s); \
$(call pnr_env,$(1)) HANDOFF_DIR=$(HANDOFF_DIR)/$(1) $(2) \
    $(LAYPNR) -exit -threads $(PNR_THREADS) -no_splash flow/handoff_views.tcl \
    > $(BUILD_DIR)/$(1)/logs/$(3).log 2>&1 \
    || { rm -f $@; tail -20 $(BUILD_DIR)/$(1)/logs/$(3).log; exit 1; }; \
echo "$(1) $(3): $$(( $$(date +%s) - start )) s"
endef

# $(1) level
define handoff_netlists
$(HANDOFF_DIR)/$(1)/$(1).v: $(BUILD_DIR)/$(1)/6_final.odb flow/handoff_views.tcl
	$$(call handoff_session,$(1),VIEW=netlist,handoff_netlist)

$(HANDOFF_DIR)/$(1)/$(1).pg.v: $(HANDOFF_DIR)/$(1)/$(1).v
	@test -s $$@
endef

$(foreach level,$(LEVELS),$(eval $(call handoff_netlists,$(level))))

# The top's views take the partition's views of the same corner
$(HANDOFF_DIR)/mcs_top/mcs_top_%.lib: $(BUILD_DIR)/mcs_top/6_final.odb $(BUILD_DIR)/mcs_top/6_final.spef \
    $(HANDOFF_BLOCK) $(BUILD_DIR)/chan_sched/abstract/chan_sched_%.lib constraints/mcs_top.func.sdc \
    flow/handoff_views.tcl
	$(call handoff_session,mcs_top,VIEW=timing CORNER=$(call upper,$*),handoff_$*)

$(HANDOFF_DIR)/mcs_top/mcs_top.lef: $(HANDOFF_DIR)/mcs_top/mcs_top_ss.lib
	@test -s $@

.PRECIOUS: $(HANDOFF_DIR)/%.pg.v $(HANDOFF_DIR)/mcs_top/mcs_top.lef

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------

# Each report comes from its own target, in a second make that is told its
# inputs are up to date, since this make has judged them. A report that
# holds FAIL lines is handed off as it is, and the manifest names them and
# fails a report that lacks its rows. The second make is named through a
# variable of its own, so that make -n prints the line and does not run it,
# which would write a report from a dry run.
REPORT_MAKE = $(MAKE) -s --no-print-directory

$(HANDOFF_CLOCK): $(HANDOFF_ROUTED)
	-$(REPORT_MAKE) $(addprefix -o ,$(HANDOFF_ROUTED)) clock-report

$(HANDOFF_DIR)/clock_report.txt: $(HANDOFF_CLOCK)
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/power_report.txt: $(HANDOFF_POWER) .stamp-always
	@mkdir -p $(@D)
	-$(REPORT_MAKE) $(addprefix -o ,$(HANDOFF_POWER)) power-report > $@

# ----------------------------------------------------------------------
# Manifest
# ----------------------------------------------------------------------

HANDOFF_JUDGE = $(PYTHON) scripts/handoff_manifest.py --build-dir $(BUILD_DIR) --signoff-dir $(HANDOFF_SIGNOFF)

$(HANDOFF_DIR)/MANIFEST.csv: $(HANDOFF_FILES) scripts/handoff_manifest.py .stamp-always
	$(HANDOFF_JUDGE) --handoff-dir $(HANDOFF_DIR) --manifest $@

handoff: $(HANDOFF_DIR)/MANIFEST.csv

# A partition LEF without supply pins, a partition Liberty view whose sum
# differs from the one that the sign-off run judged, and a missing top GDS
HANDOFF_BAD = $(BUILD_DIR)/bad_inputs/handoff

test-handoff: scripts/handoff_manifest.py tests/cases/handoff_no_supply.lef tests/cases/handoff_unjudged.lib
	@rm -rf $(HANDOFF_BAD) && mkdir -p $(HANDOFF_BAD)/views/chan_sched $(HANDOFF_BAD)/build/chan_sched
	@cp tests/cases/handoff_no_supply.lef $(HANDOFF_BAD)/views/chan_sched/chan_sched.lef
	@cp tests/cases/handoff_unjudged.lib $(HANDOFF_BAD)/views/chan_sched/chan_sched_ss.lib
	@echo 'DESIGN chan_sched ;' > $(HANDOFF_BAD)/build/chan_sched/6_final.def
	@for level in $(LEVELS); do \
	  mkdir -p $(HANDOFF_BAD)/signoff/$$level; \
	  printf '{"verdict": "PASS", "inputs": {"build/chan_sched/abstract/chan_sched_ss.lib": "%064d"}}\n' 0 \
	    > $(HANDOFF_BAD)/signoff/$$level/report.json; \
	done
	$(call must_reject,$(PYTHON) scripts/handoff_manifest.py --build-dir $(HANDOFF_BAD)/build \
	    --signoff-dir $(HANDOFF_BAD)/signoff --handoff-dir $(HANDOFF_BAD)/views \
	    --manifest $(HANDOFF_BAD)/views/MANIFEST.csv,$(HANDOFF_BAD)/supply.log,^FAIL lef chan_sched/chan_sched.lef: no power supply pin)
	@grep -q '^FAIL liberty chan_sched/chan_sched_ss.lib: differs from' $(HANDOFF_BAD)/supply.log \
	  || { echo "the manifest misses the Liberty view that the sign-off run did not judge"; exit 1; }
	@grep -q '^FAIL gds mcs_top/mcs_top.gds: missing' $(HANDOFF_BAD)/supply.log \
	  || { echo "the manifest misses the missing top GDS"; exit 1; }
	@test ! -e $(HANDOFF_BAD)/views/MANIFEST.csv || { echo "a failing manifest was written"; exit 1; }
	@echo "the manifest rejects the unjudged Liberty view and the missing GDS"

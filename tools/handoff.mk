# ----------------------------------------------------------------------
# handoff.mk
# Hand-off views of both levels
# ----------------------------------------------------------------------

# The views of the current revision. Earlier releases are rebuilt from
# their own commits.
HANDOFF_DIR     = $(BUILD_DIR)/handoff/current
HANDOFF_LOGS    = $(BUILD_DIR)/handoff_logs/current
HANDOFF_SIGNOFF ?= $(BUILD_DIR)/signoff
HANDOFF_CORNERS = ss tt ff
HANDOFF_MODES   = func shift
HANDOFF_BLOCKS  = $(BUILD_DIR)/chan_sched/abstract
STA            ?= sta

handoff_run = $(HANDOFF_SIGNOFF)/$(1)
upper       = $(subst ss,SS,$(subst tt,TT,$(subst ff,FF,$(1))))

# The other rule files are read after this one, so their variables are
# empty where a rule of this file names its inputs
HANDOFF_ROUTED  = $(foreach level,$(LEVELS),$(addprefix $(call level_dir,$(level))/6_final,.odb .v .spef))
HANDOFF_POWER   = $(foreach test,idle workload,$(foreach corner,ss tt,$(OWN_DIR)/power/6_final/$(test)_$(corner).rpt))
HANDOFF_CLOCK   = $(OWN_DIR)/flat/clock/clock_report.txt
HANDOFF_BLOCK   = $(HANDOFF_BLOCKS)/chan_sched.lef

# Every view of level $(1) in the hand-off folder
handoff_views = $(addprefix $(HANDOFF_DIR)/$(1)/$(1),.gds .lef .v .pg.v \
                  $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef \
                    $(foreach mode,$(HANDOFF_MODES),_$(corner).$(mode).sdc)))

HANDOFF_FILES = $(foreach level,$(LEVELS),$(call handoff_views,$(level))) \
                $(HANDOFF_DIR)/clock_report.txt $(HANDOFF_DIR)/power_report.txt

HANDOFF_SDC_CHECKS = $(foreach level,$(LEVELS),$(foreach corner,$(HANDOFF_CORNERS),$(foreach mode,$(HANDOFF_MODES),\
                       $(HANDOFF_LOGS)/sdc/$(level)_$(corner).$(mode).agrees)))

.PHONY: handoff check-handoff-sdc test-handoff test-handoff-sdc

# ----------------------------------------------------------------------
# Inputs made elsewhere
# ----------------------------------------------------------------------

# The sign-off runs are never started from here: a missing report,
# parasitics file or timing table stops the hand-off
$(HANDOFF_SIGNOFF)/%:
	@echo "missing $@, which make signoff writes"; exit 1

.PRECIOUS: $(HANDOFF_SIGNOFF)/%

# ----------------------------------------------------------------------
# Copies of routed and signed-off files
# ----------------------------------------------------------------------

# Each corner's SPEF is the file that the sign-off run extracted and timed
# at that corner.
# $(1) level
define handoff_copies
$(HANDOFF_DIR)/$(1)/$(1).gds: $(call level_dir,$(1))/6_final.gds $(call handoff_run,$(1))/report.json
	@mkdir -p $$(@D)
	cp $$< $$@

$(foreach corner,$(HANDOFF_CORNERS),
$(HANDOFF_DIR)/$(1)/$(1)_$(corner).spef: $(call handoff_run,$(1))/parasitics/$(call upper,$(corner)).spef \
    $(call handoff_run,$(1))/report.json
	@mkdir -p $$(@D)
	cp $$< $$@
)
endef

$(foreach level,$(LEVELS),$(eval $(call handoff_copies,$(level))))

# The partition's own views, which the top's sign-off run reads
$(HANDOFF_DIR)/chan_sched/chan_sched.lef: $(HANDOFF_BLOCKS)/chan_sched.lef
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/chan_sched/chan_sched_%.lib: $(HANDOFF_BLOCKS)/chan_sched_%.lib
	@mkdir -p $(@D)
	cp $< $@

# ----------------------------------------------------------------------
# Views written by the router
# ----------------------------------------------------------------------

# Logs go to a folder of the hand-off's own, so that a hand-off can be made
# in a build folder whose layouts are shared and must not be written.
# $(1) level, $(2) settings, $(3) log name
define handoff_session
@mkdir -p $(@D) $(HANDOFF_LOGS)/$(1)
@start=$$(date +%s); \
$(call pnr_env,$(1)) LAYOUT_DIR=$(call level_dir,$(1)) HANDOFF_DIR=$(HANDOFF_DIR)/$(1) \
    HANDOFF_LOGS=$(HANDOFF_LOGS)/$(1) $(2) \
    $(LAYPNR) -exit -threads $(PNR_THREADS) -no_splash flow/handoff_views.tcl \
    > $(HANDOFF_LOGS)/$(1)/$(3).log 2>&1 \
    || { rm -f $@; tail -20 $(HANDOFF_LOGS)/$(1)/$(3).log; exit 1; }; \
echo "$(1) $(3): $$(( $$(date +%s) - start )) s"
endef

# $(1) level
define handoff_netlists
$(HANDOFF_DIR)/$(1)/$(1).v: $(call level_dir,$(1))/6_final.odb flow/handoff_views.tcl
	$$(call handoff_session,$(1),VIEW=netlist,handoff_netlist)

$(HANDOFF_DIR)/$(1)/$(1).pg.v: $(HANDOFF_DIR)/$(1)/$(1).v
	@test -s $$@
endef

$(foreach level,$(LEVELS),$(eval $(call handoff_netlists,$(level))))

# The top's views take the partition's views of the same corner
$(HANDOFF_DIR)/mcs_top/mcs_top_%.lib: $(TOP_DIR)/6_final.odb $(TOP_DIR)/6_final.spef \
    $(HANDOFF_BLOCK) $(HANDOFF_BLOCKS)/chan_sched_%.lib constraints/mcs_top.func.sdc \
    flow/handoff_views.tcl
	$(call handoff_session,mcs_top,VIEW=timing CORNER=$(call upper,$*),handoff_$*)

$(HANDOFF_DIR)/mcs_top/mcs_top.lef: $(HANDOFF_DIR)/mcs_top/mcs_top_ss.lib
	@test -s $@

.PRECIOUS: $(HANDOFF_DIR)/%.pg.v $(HANDOFF_DIR)/mcs_top/mcs_top.lef

# ----------------------------------------------------------------------
# Constraints resolved on the routed layout
# ----------------------------------------------------------------------

# The constraints take their port budgets from at_mean_arrival, which the
# sign-off command defines. OpenROAD reads them as sign-off does, one
# session per mode and corner on the routed DEF with the run's parasitics,
# and writes what its timer holds, in which every reference pin is named.
# The session also keeps the slack of every endpoint for the check below.
# $(1) level, $(2) corner, $(3) mode
define handoff_sdc
$(HANDOFF_DIR)/$(1)/$(1)_$(2).$(3).sdc: constraints/$(1).$(3).sdc $(call level_dir,$(1))/6_final.def \
    $(call handoff_run,$(1))/parasitics/$(call upper,$(2)).spef scripts/handoff_sdc.tcl \
    scripts/handoff_timing.tcl flow/$(1).cfg $(if $(filter mcs_top,$(1)),$(HANDOFF_BLOCK) $(HANDOFF_BLOCKS)/chan_sched_$(2).lib)
	@mkdir -p $$(@D) $(HANDOFF_LOGS)/sdc
	@start=$$$$(date +%s); \
	LEVEL=$(1) MODE=$(3) CORNER=$(call upper,$(2)) BLOCK_DIR=$(HANDOFF_BLOCKS) THREADS=$(HANDOFF_THREADS) \
	    LIBERTY_COPIES=$(call handoff_run,$(1))/liberty SDC=$$< LAYOUT=$(call level_dir,$(1))/6_final.def SPEF=$(call handoff_run,$(1))/parasitics/$(call upper,$(2)).spef \
	    OUT=$$@ TABLE=$(HANDOFF_LOGS)/sdc/$(1)_$(2).$(3).source.tsv \
	    $(if $(filter mcs_top.func,$(1).$(3)),PORT_TABLE=$(HANDOFF_LOGS)/sdc/$(1)_$(2).$(3).ports.tsv) \
	    $$(OPENROAD) -exit -threads $(HANDOFF_THREADS) -no_splash scripts/handoff_sdc.tcl \
	    > $(HANDOFF_LOGS)/sdc/$(1)_$(2).$(3).source.log 2>&1 \
	    || { rm -f $$@; grep -v STA-1212 $(HANDOFF_LOGS)/sdc/$(1)_$(2).$(3).source.log | tail -20; exit 1; }; \
	echo "$(1) sdc $(2) $(3): $$$$(( $$$$(date +%s) - start )) s"; \
	grep '^reference' $(HANDOFF_LOGS)/sdc/$(1)_$(2).$(3).source.log | sed 's/^/    /'

$(HANDOFF_LOGS)/sdc/$(1)_$(2).$(3).source.tsv: $(HANDOFF_DIR)/$(1)/$(1)_$(2).$(3).sdc
	@test -s $$@

$(HANDOFF_LOGS)/sdc/$(1)_$(2).$(3).ports.tsv: $(HANDOFF_DIR)/$(1)/$(1)_$(2).$(3).sdc
	@test -s $$@
endef

# Each session times on one core, and make -j runs several
HANDOFF_THREADS ?= 1

$(foreach level,$(LEVELS),$(foreach corner,$(HANDOFF_CORNERS),$(foreach mode,$(HANDOFF_MODES),\
  $(eval $(call handoff_sdc,$(level),$(corner),$(mode))))))

# The plain timer reads the hand-off netlist, SPEF and Liberty with one
# hand-off SDC and nothing else. Its slack at every endpoint must equal the
# OpenROAD session's on the source constraints, and that of the sign-off
# run's own timing at the mode and corner.
# $(1) level, $(2) corner, $(3) mode, $(4) SDC, $(5) log name
define handoff_sdc_check
LEVEL=$(1) CORNER=$(call upper,$(2)) THREADS=$(HANDOFF_THREADS) BLOCK_DIR=$(HANDOFF_DIR)/chan_sched \
    LIBERTY_COPIES=$(call handoff_run,$(1))/liberty \
    NETLIST=$(HANDOFF_DIR)/$(1)/$(1).v SPEF=$(HANDOFF_DIR)/$(1)/$(1)_$(2).spef SDC=$(4) \
    TABLE=$(5).tsv REFERENCE=$(HANDOFF_LOGS)/sdc/$(1)_$(2).$(3).source.tsv \
    SIGNOFF_TABLE=$(call handoff_run,$(1))/timing/$(3)/$(call upper,$(2))/sta.tsv \
    $(STA) -threads $(HANDOFF_THREADS) -no_splash -exit scripts/handoff_sdc_check.tcl > $(5).log 2>&1
endef

# $(1) level, $(2) corner, $(3) mode
define handoff_sdc_agrees
$(HANDOFF_LOGS)/sdc/$(1)_$(2).$(3).agrees: $(HANDOFF_DIR)/$(1)/$(1)_$(2).$(3).sdc $(HANDOFF_DIR)/$(1)/$(1).v \
    $(HANDOFF_DIR)/$(1)/$(1)_$(2).spef $(HANDOFF_LOGS)/sdc/$(1)_$(2).$(3).source.tsv \
    $(call handoff_run,$(1))/timing/$(3)/$(call upper,$(2))/sta.tsv scripts/handoff_sdc_check.tcl \
    $(if $(filter mcs_top,$(1)),$(HANDOFF_DIR)/chan_sched/chan_sched_$(2).lib)
	@$$(call handoff_sdc_check,$(1),$(2),$(3),$(HANDOFF_DIR)/$(1)/$(1)_$(2).$(3).sdc,$(HANDOFF_LOGS)/sdc/$(1)_$(2).$(3).handoff) \
	    || { grep -v STA-1212 $(HANDOFF_LOGS)/sdc/$(1)_$(2).$(3).handoff.log | tail -15; exit 1; }
	@grep '^PASS' $(HANDOFF_LOGS)/sdc/$(1)_$(2).$(3).handoff.log > $$@
	@cat $$@
endef

$(foreach level,$(LEVELS),$(foreach corner,$(HANDOFF_CORNERS),$(foreach mode,$(HANDOFF_MODES),\
  $(eval $(call handoff_sdc_agrees,$(level),$(corner),$(mode))))))

check-handoff-sdc: $(HANDOFF_SDC_CHECKS)

# The check must refuse the SDC of another layout, whose reference pin is
# not in this one, and the partition's hand-off SDC at SS with the input
# budgets of gclk counted from mc_clk's reference pin
HANDOFF_SDC_BAD = $(HANDOFF_LOGS)/sdc_bad

test-handoff-sdc: $(HANDOFF_LOGS)/sdc/chan_sched_ss.func.agrees tests/cases/handoff_other_layout.sdc
	@mkdir -p $(HANDOFF_SDC_BAD)
	@if $(call handoff_sdc_check,chan_sched,ss,func,tests/cases/handoff_other_layout.sdc,$(HANDOFF_SDC_BAD)/other_layout); then \
	  echo "the check passed tests/cases/handoff_other_layout.sdc"; exit 1; fi
	@grep -q '^FAIL .*handoff_other_layout.sdc.* not found' $(HANDOFF_SDC_BAD)/other_layout.log \
	  || { echo "the check failed without naming the missing reference pin:"; tail -5 $(HANDOFF_SDC_BAD)/other_layout.log; exit 1; }
	@grep -m1 '^FAIL' $(HANDOFF_SDC_BAD)/other_layout.log
	@sdc=$(HANDOFF_DIR)/chan_sched/chan_sched_ss.func.sdc; \
	mc_clk_pin=$$(grep -m1 -o -- '-clock \[get_clocks {mc_clk}\].*-reference_pin \[get_pins {[^}]*}\]' $$sdc | sed 's/.*-reference_pin //'); \
	[ -n "$$mc_clk_pin" ] || { echo "no reference pin of mc_clk in $$sdc"; exit 1; }; \
	awk -v pin="$$mc_clk_pin" '/^set_input_delay .*-clock \[get_clocks \{gclk\}\]/ { sub(/-reference_pin \[get_pins \{[^}]*\}\]/, "-reference_pin " pin) } { print }' \
	    $$sdc > $(HANDOFF_SDC_BAD)/swapped_reference.sdc; \
	! cmp -s $$sdc $(HANDOFF_SDC_BAD)/swapped_reference.sdc || { echo "no gclk input budget found to move"; exit 1; }
	@if $(call handoff_sdc_check,chan_sched,ss,func,$(HANDOFF_SDC_BAD)/swapped_reference.sdc,$(HANDOFF_SDC_BAD)/swapped_reference); then \
	  echo "the check passed input budgets counted from another clock's reference pin"; exit 1; fi
	@grep -q '^FAIL .*swapped_reference.sdc: [0-9]* endpoint lines differ from the source constraints' $(HANDOFF_SDC_BAD)/swapped_reference.log \
	  || { echo "the check failed without naming the slack difference:"; tail -5 $(HANDOFF_SDC_BAD)/swapped_reference.log; exit 1; }
	@grep -m1 '^FAIL' $(HANDOFF_SDC_BAD)/swapped_reference.log
	@echo "the constraint check rejects the SDC of another layout and a moved reference pin"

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

HANDOFF_JUDGE = $(PYTHON) scripts/handoff_manifest.py --build-dir $(BUILD_DIR) \
                $(foreach level,$(LEVELS),--run $(level)=$(call handoff_run,$(level)) \
                  --layout $(level)=$(patsubst $(BUILD_DIR)/%,build/%,$(call level_dir,$(level)))/6_final.def)

# The top's own LEF and Liberty views are checked beside the manifest, by
# the rule of make check-top-views, and no manifest is written while they
# disagree with the routed layout or the sign-off run's port timing
$(HANDOFF_DIR)/MANIFEST.csv: $(HANDOFF_FILES) $(HANDOFF_SDC_CHECKS) $(HANDOFF_LOGS)/top_views.pass \
    scripts/handoff_manifest.py .stamp-always
	$(HANDOFF_JUDGE) --handoff-dir $(HANDOFF_DIR) --checks $(HANDOFF_LOGS)/sdc --manifest $@

handoff: $(HANDOFF_DIR)/MANIFEST.csv

# A partition LEF without supply pins, a partition Liberty view whose sum
# differs from the one that the sign-off run judged, a missing top GDS, SDC
# that still load or call at_mean_arrival, were resolved on another layout
# or were never checked against the source, a SPEF that differs from the
# one sign-off read, and three SPEF of one extraction whose run timed each
# corner with RC of its own
HANDOFF_BAD = $(BUILD_DIR)/bad_inputs/handoff

test-handoff: scripts/handoff_manifest.py tests/cases/handoff_no_supply.lef tests/cases/handoff_unjudged.lib \
    tests/cases/handoff_sourced.sdc tests/cases/handoff_other_layout.sdc tests/cases/handoff_two_corners.tcl
	@rm -rf $(HANDOFF_BAD) && mkdir -p $(HANDOFF_BAD)/views/chan_sched $(HANDOFF_BAD)/views/mcs_top \
	    $(HANDOFF_BAD)/build/chan_sched $(HANDOFF_BAD)/checks
	@cp tests/cases/handoff_no_supply.lef $(HANDOFF_BAD)/views/chan_sched/chan_sched.lef
	@cp tests/cases/handoff_unjudged.lib $(HANDOFF_BAD)/views/chan_sched/chan_sched_ss.lib
	@cp tests/cases/handoff_sourced.sdc $(HANDOFF_BAD)/views/chan_sched/chan_sched_ss.func.sdc
	@sed '/^source /d' tests/cases/handoff_sourced.sdc > $(HANDOFF_BAD)/views/chan_sched/chan_sched_ss.shift.sdc
	@cp tests/cases/handoff_other_layout.sdc $(HANDOFF_BAD)/views/chan_sched/chan_sched_tt.func.sdc
	@cp tests/cases/handoff_other_layout.sdc $(HANDOFF_BAD)/views/chan_sched/chan_sched_tt.shift.sdc
	@echo 'PASS chan_sched_tt.func.sdc: worst setup 0.1 hold 0.1 endpoints 10' > $(HANDOFF_BAD)/checks/chan_sched_tt.func.agrees
	@echo 'DESIGN chan_sched ;' > $(HANDOFF_BAD)/build/chan_sched/6_final.def
	@for level in $(LEVELS); do \
	  mkdir -p $(HANDOFF_BAD)/signoff/$$level/parasitics; \
	  printf '{"verdict": "PASS", "inputs": {"build/chan_sched/abstract/chan_sched_ss.lib": "%064d"}}\n' 0 \
	    > $(HANDOFF_BAD)/signoff/$$level/report.json; \
	done
	@printf '*SPEF "IEEE 1481-1998"\n*DESIGN "chan_sched"\n' > $(HANDOFF_BAD)/views/chan_sched/chan_sched_ss.spef
	@printf '*SPEF "IEEE 1481-1998"\n*DESIGN "chan_sched"\n*PROGRAM "other"\n' > $(HANDOFF_BAD)/signoff/chan_sched/parasitics/SS.spef
	@for corner in ss tt ff; do \
	  printf '*SPEF "IEEE 1481-1998"\n*DESIGN "mcs_top"\n' > $(HANDOFF_BAD)/views/mcs_top/mcs_top_$$corner.spef; \
	  upper=$$(tr a-z A-Z <<< $$corner); \
	  cp $(HANDOFF_BAD)/views/mcs_top/mcs_top_$$corner.spef $(HANDOFF_BAD)/signoff/mcs_top/parasitics/$$upper.spef; \
	  sed "s/CORNER/$$upper/" tests/cases/handoff_two_corners.tcl > $(HANDOFF_BAD)/signoff/mcs_top/parasitics/$$upper.tcl; \
	done
	$(call must_reject,$(PYTHON) scripts/handoff_manifest.py --build-dir $(HANDOFF_BAD)/build \
	    --run chan_sched=$(HANDOFF_BAD)/signoff/chan_sched --run mcs_top=$(HANDOFF_BAD)/signoff/mcs_top \
	    --layout chan_sched=build/chan_sched/6_final.def --layout mcs_top=build/mcs_top/6_final.def \
	    --handoff-dir $(HANDOFF_BAD)/views --checks $(HANDOFF_BAD)/checks \
	    --manifest $(HANDOFF_BAD)/views/MANIFEST.csv,$(HANDOFF_BAD)/supply.log,^FAIL lef chan_sched/chan_sched.lef: no power supply pin)
	@grep -q '^FAIL liberty chan_sched/chan_sched_ss.lib: differs from' $(HANDOFF_BAD)/supply.log \
	  || { echo "the manifest misses the Liberty view that the sign-off run did not judge"; exit 1; }
	@grep -q '^FAIL gds mcs_top/mcs_top.gds: missing' $(HANDOFF_BAD)/supply.log \
	  || { echo "the manifest misses the missing top GDS"; exit 1; }
	@grep -q '^FAIL sdc chan_sched/chan_sched_ss.func.sdc: sources /opt/signoff/sdc.tcl' $(HANDOFF_BAD)/supply.log \
	  || { echo "the manifest misses the SDC that sources the sign-off command's port budgets"; exit 1; }
	@grep -q '^FAIL sdc chan_sched/chan_sched_ss.shift.sdc: calls at_mean_arrival' $(HANDOFF_BAD)/supply.log \
	  || { echo "the manifest misses the SDC that calls at_mean_arrival"; exit 1; }
	@grep -q '^FAIL sdc chan_sched/chan_sched_tt.func.sdc: made from another layout' $(HANDOFF_BAD)/supply.log \
	  || { echo "the manifest misses the SDC resolved on another layout"; exit 1; }
	@grep -q '^FAIL sdc chan_sched/chan_sched_tt.shift.sdc: no timing check' $(HANDOFF_BAD)/supply.log \
	  || { echo "the manifest misses the SDC that was never timed against its source"; exit 1; }
	@grep -q '^FAIL spef chan_sched/chan_sched_ss.spef: differs from the parasitics that the chan_sched run read at SS' \
	    $(HANDOFF_BAD)/supply.log || { echo "the manifest misses the SPEF that sign-off did not read"; exit 1; }
	@grep -q '^FAIL spef mcs_top/mcs_top_tt.spef: the same extraction as SS, though the run extracted TT' \
	    $(HANDOFF_BAD)/supply.log || { echo "the manifest misses one extraction handed off for corners extracted apart"; exit 1; }
	@test ! -e $(HANDOFF_BAD)/views/MANIFEST.csv || { echo "a failing manifest was written"; exit 1; }
	@echo "the manifest rejects the unjudged Liberty view, the missing GDS, four SDC and two SPEF faults"

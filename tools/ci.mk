# ----------------------------------------------------------------------
# ci.mk
# Partition placement, checks and equivalence for CI
# ----------------------------------------------------------------------

CI_DIR = $(BUILD_DIR)/chan_sched

# ----------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------

global_inputs = $(CI_DIR)/2_floorplan.odb flow/place_global.tcl flow/scan_stitch.tcl \
                $(call layout_inputs,chan_sched)

$(CI_DIR)/3_global.stamp: $(CI_DIR)/2_floorplan.odb .stamp-always
	$(call stamp,$(global_inputs),$(pnr_version))

$(CI_DIR)/3_global.odb: $(CI_DIR)/3_global.stamp
	$(call pnr_stage,chan_sched,flow/place_global.tcl)

# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------

check_inputs = $(CI_DIR)/3_global.odb flow/check_ci.tcl $(call layout_inputs,chan_sched)

# Runs the checks with the settings $(1), which override the level's own
check_run = $(call pnr_env,chan_sched) $(1) $(LAYPNR) -exit -threads $(PNR_THREADS) -no_splash flow/check_ci.tcl

$(CI_DIR)/3_global_checks.stamp: $(CI_DIR)/3_global.odb .stamp-always
	$(call stamp,$(check_inputs),$(pnr_version))

$(CI_DIR)/3_global_checks.rpt: $(CI_DIR)/3_global_checks.stamp
	@mkdir -p $(@D)/logs
	@$(call check_run,DESIGN=$(CI_DIR)/3_global.odb) > $(@D)/logs/3_global_checks.log 2>&1 \
	    || { grep '^FAIL ' $(@D)/logs/3_global_checks.log || tail -20 $(@D)/logs/3_global_checks.log; \
	         echo "chan_sched fails the flow checks, see $(@D)/logs/3_global_checks.log"; exit 1; }
	@grep '^\(pass\|FAIL\) ' $(@D)/logs/3_global_checks.log | tee $@

# ----------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------

global_equiv_inputs = $(CI_DIR)/3_global.v $(CI_DIR)/1_synth.v $(wildcard tools/eqcheck/*) $(RTL_FILES)

$(CI_DIR)/3_global.equivalent.stamp: $(CI_DIR)/3_global.odb .stamp-always
	$(call stamp,$(global_equiv_inputs),$(equiv_version))

$(CI_DIR)/3_global.equivalent: $(CI_DIR)/3_global.equivalent.stamp
	@mkdir -p $(@D)/logs
	$(call prove,$(CI_DIR)/3_global.v,$(CI_DIR)/eqcheck_global,$(@D)/logs/3_global_equivalence.log)
	grep 'Verdict' $(@D)/logs/3_global_equivalence.log | tee $@

# ----------------------------------------------------------------------
# Checks on bad inputs
# ----------------------------------------------------------------------

FLOW_CHECKS_DIR = $(BUILD_DIR)/flow_checks
SRAM_LEF        = $(FLOW_HOME)/platforms/asap7/lef/fakeram7_128x64.lef

# Runs checks $(2) on case $(1) with the settings $(4). It passes only if
# the run fails, with a FAIL line for each check of $(3).
define reject
@if $(call check_run,DESIGN=$(CI_DIR)/3_global.odb $(4) CHECKS="$(2)") > $(@D)/$(1).log 2>&1; then \
  echo "the flow checks pass $(1)"; exit 1; fi
@for check in $(3); do \
  grep -q "^FAIL $$check:" $(@D)/$(1).log \
    || { echo "the $$check check misses the fault of $(1)"; tail -5 $(@D)/$(1).log; exit 1; }; \
done
@grep '^FAIL ' $(@D)/$(1).log | sed 's/^/$(1): /' >> $@.new
endef

rejected_inputs = $(check_inputs) $(wildcard tests/cases/ci_*) $(global_equiv_inputs)

$(FLOW_CHECKS_DIR)/rejected.stamp: $(CI_DIR)/3_global.odb .stamp-always
	$(call stamp,$(rejected_inputs),$(pnr_version) && $(equiv_version))

$(FLOW_CHECKS_DIR)/rejected.rpt: $(FLOW_CHECKS_DIR)/rejected.stamp
	@rm -f $@.new
	$(call reject,ci_unmatched,sdc endpoints,sdc,SDC=tests/cases/ci_unmatched.sdc)
	$(call reject,ci_unconstrained,sdc endpoints,endpoints,SDC=tests/cases/ci_unconstrained.sdc)
	$(call reject,ci_outside_core,placement,placement,DESIGN=tests/cases/ci_outside_core.def)
	$(call reject,ci_macro_overlap,placement,placement,DESIGN=tests/cases/ci_macro_overlap.def BLOCK_LEFS=$(SRAM_LEF))
	$(call reject,ci_floating_supply,supply grid,supply grid,DESIGN=tests/cases/ci_floating_supply.def)

# The CI netlist with one NAND2 turned into an AND2 must be found unequal
	@grep -q ' NAND2x1_ASAP7_75t_R ' $(CI_DIR)/3_global.v || { echo "no NAND2x1 in the netlist to change"; exit 1; }
	@sed '0,/ NAND2x1_ASAP7_75t_R /s// AND2x2_ASAP7_75t_R /' $(CI_DIR)/3_global.v > $(@D)/mutant.v
	@tools/eqcheck/prove.sh chan_sched $(@D)/mutant.v $(CI_DIR)/1_synth.hints $(@D)/eqcheck $(CELL_LIBS) \
	    -- $(RTL_FILES) > $(@D)/mutant.log 2>&1; \
	status=$$?; \
	if [ $$status -ne 1 ] || ! grep -q 'Verdict: NOT-EQUIVALENT' $(@D)/mutant.log; then \
	  echo "equivalence ends with $$status on a changed gate, not 1 and NOT-EQUIVALENT"; \
	  tail -5 $(@D)/mutant.log; exit 1; fi
	@echo "mutant: $$(grep -o 'Verdict: NOT-EQUIVALENT[^:]*' $(@D)/mutant.log)" >> $@.new

	@mv $@.new $@
	@cat $@

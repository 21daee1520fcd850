# ----------------------------------------------------------------------
# synth.mk
# Synthesis and equivalence rules
# ----------------------------------------------------------------------

GATESYN ?= gatesyn

# ----------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------

# A stamp holds the tool version and the sums of a stage's inputs, and is
# rewritten only when these change, so the stage is redone on a change of
# content and never on a date alone.
define stamp
@mkdir -p $(@D)
@{ $(GATESYN) --version; sha256sum $(1); } > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

synth_inputs = tools/synth.tcl constraints/$(1).func.sdc $(RTL_FILES) \
               $(if $(filter mcs_top,$(1)),$(wildcard $(PARTITION_LIB)))

$(BUILD_DIR)/%/1_synth.stamp: .stamp-always
	$(call stamp,$(call synth_inputs,$*))

$(BUILD_DIR)/chan_sched/1_synth.equivalent.stamp: $(BUILD_DIR)/chan_sched/1_synth.v .stamp-always
	$(call stamp,$(BUILD_DIR)/chan_sched/1_synth.v $(wildcard tools/eqcheck/*) $(RTL_FILES))

.PHONY: .stamp-always
.stamp-always:

.PRECIOUS: $(BUILD_DIR)/%/1_synth.stamp

# ----------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------

$(BUILD_DIR)/%/1_synth.v: $(BUILD_DIR)/%/1_synth.stamp
	rm -rf $(@D)/1_synth.hints
	$(GATESYN) tools/synth.tcl $* $(@D) constraints/$*.func.sdc $(PARTITION_LIB) $(RTL_FILES) \
	    > $(@D)/1_synth.log 2>&1 || { tail -20 $(@D)/1_synth.log; exit 1; }
	@grep -h '^\(cells\|registers\|area\|worst slack\)' $(@D)/1_synth.rpt

# ----------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------

ASAP7_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
CELL_LIBS     = $(sort $(foreach vt,RVT LVT SLVT,$(foreach group,INVBUF SIMPLE AO OA, \
                  $(wildcard $(ASAP7_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib.gz)))) \
                $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib

$(BUILD_DIR)/chan_sched/1_synth.equivalent: $(BUILD_DIR)/chan_sched/1_synth.equivalent.stamp
	tools/eqcheck/prove.sh chan_sched $(BUILD_DIR)/chan_sched/1_synth.v $(BUILD_DIR)/chan_sched/1_synth.hints \
	    $(BUILD_DIR)/chan_sched/eqcheck $(CELL_LIBS) -- $(RTL_FILES) > $(BUILD_DIR)/chan_sched/eqcheck.log 2>&1 \
	    || { tail -20 $(BUILD_DIR)/chan_sched/eqcheck.log; exit 1; }
	grep 'Verdict' $(BUILD_DIR)/chan_sched/eqcheck.log | tee $@

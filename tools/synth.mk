# ----------------------------------------------------------------------
# synth.mk
# Synthesis and equivalence rules
# ----------------------------------------------------------------------

GATESYN ?= gatesyn
EQCHECK ?= eqcheck

# ----------------------------------------------------------------------
# Stamps
# ----------------------------------------------------------------------

synth_inputs = tools/synth.tcl constraints/$(1).func.sdc $(RTL_FILES) \
               $(if $(filter mcs_top,$(1)),$(wildcard $(PARTITION_LIB)))

$(BUILD_DIR)/%/1_synth.stamp: .stamp-always
	$(call stamp,$(call synth_inputs,$*),$(GATESYN) --version)

# A view of the partition, once there is one, is brought up to date first
$(BUILD_DIR)/mcs_top/1_synth.stamp: $(wildcard $(PARTITION_LIB))

# The reference is written by synthesis, the proof made by the checker
equiv_version = $(GATESYN) --version && $(EQCHECK) --version

$(BUILD_DIR)/chan_sched/1_synth.equivalent.stamp: $(BUILD_DIR)/chan_sched/1_synth.v .stamp-always
	$(call stamp,$(BUILD_DIR)/chan_sched/1_synth.v $(wildcard tools/eqcheck/*) $(RTL_FILES),$(equiv_version))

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

# Proves netlist $(1) of the partition equal to the RTL, with the hints of
# its synthesis, in work folder $(2), with its log in $(3)
define prove
tools/eqcheck/prove.sh chan_sched $(1) $(BUILD_DIR)/chan_sched/1_synth.hints $(2) $(CELL_LIBS) -- $(RTL_FILES) \
    > $(3) 2>&1 || { tail -20 $(3); exit 1; }
endef

$(BUILD_DIR)/chan_sched/1_synth.equivalent: $(BUILD_DIR)/chan_sched/1_synth.equivalent.stamp
	$(call prove,$(BUILD_DIR)/chan_sched/1_synth.v,$(BUILD_DIR)/chan_sched/eqcheck,$(BUILD_DIR)/chan_sched/eqcheck.log)
	grep 'Verdict' $(BUILD_DIR)/chan_sched/eqcheck.log | tee $@

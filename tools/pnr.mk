# ----------------------------------------------------------------------
# pnr.mk
# Floorplan, placement, abstract and picture rules
# ----------------------------------------------------------------------

LAYPNR      ?= laypnr
OPENROAD    ?= openroad
PNR_THREADS ?= 4
PYTHON      ?= python3

# Environment of one layout session for level $(1)
pnr_env = LEVEL=$(1) BUILD_DIR=$(BUILD_DIR) THREADS=$(PNR_THREADS) \
          NETLIST=$(BUILD_DIR)/$(1)/1_synth.v SDC=constraints/$(1).func.sdc

# Runs laypnr on script $(2) for level $(1), with its log beside the database
define pnr_stage
@mkdir -p $(@D)/logs
@start=$$(date +%s); \
$(call pnr_env,$(1)) $(3) $(LAYPNR) -exit -threads $(PNR_THREADS) -no_splash $(2) \
    > $(@D)/logs/$(basename $(notdir $@)).log 2>&1 \
    || { tail -20 $(@D)/logs/$(basename $(notdir $@)).log; exit 1; }; \
echo "$(1) $(basename $(notdir $@)): $$(( $$(date +%s) - start )) s"
endef

PARTITION_VIEWS = $(BUILD_DIR)/chan_sched/abstract/chan_sched.lef \
                  $(BUILD_DIR)/chan_sched/abstract/chan_sched_ss.lib

layout_inputs = flow/setup.tcl flow/$(1).cfg constraints/$(1).func.sdc \
                $(if $(filter mcs_top,$(1)),$(PARTITION_VIEWS))

# ----------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------

$(BUILD_DIR)/%/2_floorplan.odb: $(BUILD_DIR)/%/1_synth.v flow/floorplan.tcl flow/floorplan_%.tcl \
                                flow/pdn_%.tcl flow/pins.tcl flow/scan_swap.tcl flow/%.cfg \
                                constraints/%.func.sdc flow/setup.tcl
	$(call pnr_stage,$*,flow/floorplan.tcl)

$(BUILD_DIR)/mcs_top/2_floorplan.odb: $(PARTITION_VIEWS)

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------

$(BUILD_DIR)/%/3_place.odb: $(BUILD_DIR)/%/2_floorplan.odb flow/place.tcl flow/scan_stitch.tcl \
                            flow/report_place.tcl
	$(call pnr_stage,$*,flow/place.tcl)

# ----------------------------------------------------------------------
# Partition abstract
# ----------------------------------------------------------------------

# Each corner's view is written in a session of its own; the slow session
# also writes the LEF
$(BUILD_DIR)/chan_sched/abstract/chan_sched_ss.lib: $(BUILD_DIR)/chan_sched/3_place.odb flow/abstract.tcl
	$(call pnr_stage,chan_sched,flow/abstract.tcl,CORNER=SS)

$(BUILD_DIR)/chan_sched/abstract/chan_sched_tt.lib: $(BUILD_DIR)/chan_sched/3_place.odb flow/abstract.tcl
	$(call pnr_stage,chan_sched,flow/abstract.tcl,CORNER=TT)

$(BUILD_DIR)/chan_sched/abstract/chan_sched_ff.lib: $(BUILD_DIR)/chan_sched/3_place.odb flow/abstract.tcl
	$(call pnr_stage,chan_sched,flow/abstract.tcl,CORNER=FF)

$(BUILD_DIR)/chan_sched/abstract/chan_sched.lef: $(BUILD_DIR)/chan_sched/abstract/chan_sched_ss.lib

# ----------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------

$(BUILD_DIR)/%/pictures/3_place.png: $(BUILD_DIR)/%/3_place.odb flow/picture.tcl
	@mkdir -p $(@D)
	$(call pnr_env,$*) STAGE=3_place QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) -no_splash -exit flow/picture.tcl > $(@D)/3_place.log 2>&1 \
	    || { tail -20 $(@D)/3_place.log; exit 1; }

# ----------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------

.PHONY: floorplan-chan_sched floorplan-mcs_top place-chan_sched place-mcs_top \
        abstract-chan_sched picture-chan_sched picture-mcs_top \
        check-floorplan-chan_sched check-floorplan-mcs_top test-check-floorplan

floorplan-chan_sched: $(BUILD_DIR)/chan_sched/2_floorplan.odb
floorplan-mcs_top:    $(BUILD_DIR)/mcs_top/2_floorplan.odb

place-chan_sched: $(BUILD_DIR)/chan_sched/3_place.odb
place-mcs_top:    $(BUILD_DIR)/mcs_top/3_place.odb

abstract-chan_sched: $(addprefix $(BUILD_DIR)/chan_sched/abstract/chan_sched,.lef _ss.lib _tt.lib _ff.lib)

picture-chan_sched: $(BUILD_DIR)/chan_sched/pictures/3_place.png
picture-mcs_top:    $(BUILD_DIR)/mcs_top/pictures/3_place.png

check-floorplan-chan_sched: $(BUILD_DIR)/chan_sched/3_place.odb scripts/check_floorplan.py
	$(PYTHON) scripts/check_floorplan.py --level chan_sched --def $(BUILD_DIR)/chan_sched/3_place.def

check-floorplan-mcs_top: $(BUILD_DIR)/mcs_top/3_place.odb scripts/check_floorplan.py
	$(PYTHON) scripts/check_floorplan.py --level mcs_top --def $(BUILD_DIR)/mcs_top/3_place.def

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

.PRECIOUS: $(BUILD_DIR)/%/2_floorplan.odb $(BUILD_DIR)/%/3_place.odb

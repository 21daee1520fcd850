# ----------------------------------------------------------------------
# pnr.mk
# Layout stages, abstract and picture rules
# ----------------------------------------------------------------------

LAYPNR      ?= laypnr
OPENROAD    ?= openroad
PNR_THREADS ?= 4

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

# ----------------------------------------------------------------------
# Stamps
# ----------------------------------------------------------------------

pnr_version   = $(LAYPNR) --version
layout_inputs = flow/setup.tcl flow/$(1).cfg constraints/$(1).func.sdc \
                $(if $(filter mcs_top,$(1)),$(PARTITION_VIEWS))

floorplan_inputs = $(BUILD_DIR)/$(1)/1_synth.v flow/floorplan.tcl flow/floorplan_$(1).tcl flow/pdn_$(1).tcl \
                   flow/pins.tcl flow/scan_swap.tcl $(call layout_inputs,$(1))
place_inputs     = $(BUILD_DIR)/$(1)/2_floorplan.odb flow/place.tcl flow/scan_stitch.tcl flow/report_place.tcl \
                   $(call layout_inputs,$(1))
cts_inputs       = $(BUILD_DIR)/$(1)/3_place.odb flow/cts.tcl flow/cts_match.tcl flow/scan_enable.tcl $(call layout_inputs,$(1))
grt_inputs       = $(BUILD_DIR)/$(1)/4_cts.odb flow/route_global.tcl $(call layout_inputs,$(1))
route_inputs     = $(BUILD_DIR)/$(1)/5_grt.odb flow/route_detail.tcl flow/clock_insertion.tcl $(call layout_inputs,$(1)) \
                   $(if $(filter mcs_top,$(1)),$(BUILD_DIR)/chan_sched/abstract/clock_latency.tcl)
eco_inputs       = $(BUILD_DIR)/$(1)/6_route.odb flow/eco.tcl $(call layout_inputs,$(1)) \
                   $(if $(filter mcs_top,$(1)),$(BUILD_DIR)/chan_sched/abstract/chan_sched_ff.lib)
abstract_inputs  = $(BUILD_DIR)/chan_sched/6_final.odb flow/abstract.tcl $(call layout_inputs,chan_sched)
picture_inputs   = $(BUILD_DIR)/$(1)/$(2).def flow/picture.tcl flow/$(1).cfg \
                   $(if $(filter mcs_top,$(1)),$(BUILD_DIR)/chan_sched/abstract/chan_sched.lef)

$(BUILD_DIR)/%/2_floorplan.stamp: $(BUILD_DIR)/%/1_synth.v .stamp-always
	$(call stamp,$(call floorplan_inputs,$*),$(pnr_version))

$(BUILD_DIR)/mcs_top/2_floorplan.stamp: $(PARTITION_VIEWS)

$(BUILD_DIR)/%/3_place.stamp: $(BUILD_DIR)/%/2_floorplan.odb .stamp-always
	$(call stamp,$(call place_inputs,$*),$(pnr_version))

$(BUILD_DIR)/%/4_cts.stamp: $(BUILD_DIR)/%/3_place.odb .stamp-always
	$(call stamp,$(call cts_inputs,$*),$(pnr_version))

$(BUILD_DIR)/%/5_grt.stamp: $(BUILD_DIR)/%/4_cts.odb .stamp-always
	$(call stamp,$(call grt_inputs,$*),$(pnr_version))

$(BUILD_DIR)/%/6_route.stamp: $(BUILD_DIR)/%/5_grt.odb .stamp-always
	$(call stamp,$(call route_inputs,$*),$(pnr_version))

$(BUILD_DIR)/%/6_eco.stamp: $(BUILD_DIR)/%/6_route.odb .stamp-always
	$(call stamp,$(call eco_inputs,$*),$(pnr_version))

# The top's repair times hold at FF through the partition's fast view
$(BUILD_DIR)/mcs_top/6_eco.stamp: $(BUILD_DIR)/chan_sched/abstract/chan_sched_ff.lib

$(BUILD_DIR)/chan_sched/abstract/chan_sched_%.stamp: $(BUILD_DIR)/chan_sched/6_final.odb .stamp-always
	$(call stamp,$(abstract_inputs),$(pnr_version))

$(BUILD_DIR)/%/pictures/3_place.stamp: $(BUILD_DIR)/%/3_place.odb .stamp-always
	$(call stamp,$(call picture_inputs,$*,3_place),$(OPENROAD) -version)

$(BUILD_DIR)/%/pictures/6_final.stamp: $(BUILD_DIR)/%/6_final.odb .stamp-always
	$(call stamp,$(call picture_inputs,$*,6_final),$(OPENROAD) -version)

.PRECIOUS: $(BUILD_DIR)/%/2_floorplan.stamp $(BUILD_DIR)/%/3_place.stamp \
           $(BUILD_DIR)/%/4_cts.stamp $(BUILD_DIR)/%/5_grt.stamp $(BUILD_DIR)/%/6_route.stamp \
           $(BUILD_DIR)/%/6_eco.stamp \
           $(BUILD_DIR)/chan_sched/abstract/chan_sched_%.stamp $(BUILD_DIR)/%/pictures/3_place.stamp \
           $(BUILD_DIR)/%/pictures/6_final.stamp

# ----------------------------------------------------------------------
# Floorplan and placement
# ----------------------------------------------------------------------

$(BUILD_DIR)/%/2_floorplan.odb: $(BUILD_DIR)/%/2_floorplan.stamp
	$(call pnr_stage,$*,flow/floorplan.tcl)

$(BUILD_DIR)/%/3_place.odb: $(BUILD_DIR)/%/3_place.stamp
	$(call pnr_stage,$*,flow/place.tcl)

# ----------------------------------------------------------------------
# Clock tree and global route
# ----------------------------------------------------------------------

# Repair stages time the slow and the fast corner together
REPAIR_CORNERS = CORNERS="SS FF"

$(BUILD_DIR)/%/4_cts.odb: $(BUILD_DIR)/%/4_cts.stamp
	$(call pnr_stage,$*,flow/cts.tcl,$(REPAIR_CORNERS))

$(BUILD_DIR)/%/5_grt.odb: $(BUILD_DIR)/%/5_grt.stamp
	$(call pnr_stage,$*,flow/route_global.tcl,$(REPAIR_CORNERS))

# ----------------------------------------------------------------------
# Detailed route, routed repair and final views
# ----------------------------------------------------------------------

$(BUILD_DIR)/%/6_route.odb: $(BUILD_DIR)/%/6_route.stamp
	$(call pnr_stage,$*,flow/route_detail.tcl,$(REPAIR_CORNERS))

# The repair stage writes its own checkpoint and the final views
$(BUILD_DIR)/%/6_eco.odb: $(BUILD_DIR)/%/6_eco.stamp
	$(call pnr_stage,$*,flow/eco.tcl,$(REPAIR_CORNERS))

$(BUILD_DIR)/%/6_final.odb $(BUILD_DIR)/%/6_final.def $(BUILD_DIR)/%/6_final.v \
$(BUILD_DIR)/%/6_final.spef: $(BUILD_DIR)/%/6_eco.odb ;

.PRECIOUS: $(BUILD_DIR)/%/2_floorplan.odb $(BUILD_DIR)/%/3_place.odb \
           $(BUILD_DIR)/%/4_cts.odb $(BUILD_DIR)/%/5_grt.odb $(BUILD_DIR)/%/6_route.odb \
           $(BUILD_DIR)/%/6_eco.odb $(BUILD_DIR)/%/6_final.odb \
           $(BUILD_DIR)/%/6_final.def $(BUILD_DIR)/%/6_final.v $(BUILD_DIR)/%/6_final.spef

# ----------------------------------------------------------------------
# Partition abstract
# ----------------------------------------------------------------------

# Each corner's view is written in a session of its own, and the slow
# session also writes the LEF
$(BUILD_DIR)/chan_sched/abstract/chan_sched_%.lib: $(BUILD_DIR)/chan_sched/abstract/chan_sched_%.stamp
	$(call pnr_stage,chan_sched,flow/abstract.tcl,CORNER=$$(tr a-z A-Z <<< $*) CORNERS=$$(tr a-z A-Z <<< $*))

$(BUILD_DIR)/chan_sched/abstract/chan_sched.lef: $(BUILD_DIR)/chan_sched/abstract/chan_sched_ss.lib
$(BUILD_DIR)/chan_sched/abstract/clock_latency.tcl: $(BUILD_DIR)/chan_sched/abstract/chan_sched_ss.lib

# ----------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------

# Picture of stage $(2) of level $(1)
define picture
@mkdir -p $(@D)
$(call pnr_env,$(1)) STAGE=$(2) QT_QPA_PLATFORM=offscreen \
    $(OPENROAD) -no_splash -exit flow/picture.tcl > $(@D)/$(2).log 2>&1 \
    || { tail -20 $(@D)/$(2).log; exit 1; }
endef

$(BUILD_DIR)/%/pictures/3_place.png: $(BUILD_DIR)/%/pictures/3_place.stamp
	$(call picture,$*,3_place)

$(BUILD_DIR)/%/pictures/6_final.png: $(BUILD_DIR)/%/pictures/6_final.stamp
	$(call picture,$*,6_final)

# ----------------------------------------------------------------------
# Check of the routed repair
# ----------------------------------------------------------------------

ECO_BAD_DIR = $(BUILD_DIR)/eco_bad

# A supply strap across the partition's routed wires must stop the repair
# stage before it writes any final view
.PHONY: test-eco
test-eco: $(BUILD_DIR)/chan_sched/6_route.odb
	@rm -rf $(ECO_BAD_DIR) && mkdir -p $(ECO_BAD_DIR)/chan_sched && cp $< $(ECO_BAD_DIR)/chan_sched/
	@$(call pnr_env,chan_sched) BUILD_DIR=$(ECO_BAD_DIR) $(LAYPNR) -exit -threads $(PNR_THREADS) -no_splash \
	    tests/cases/eco_power_short.tcl > $(ECO_BAD_DIR)/short.log 2>&1 || { tail -20 $(ECO_BAD_DIR)/short.log; exit 1; }
	@if $(call pnr_env,chan_sched) BUILD_DIR=$(ECO_BAD_DIR) $(REPAIR_CORNERS) $(LAYPNR) -exit -threads $(PNR_THREADS) \
	    -no_splash flow/eco.tcl > $(ECO_BAD_DIR)/eco.log 2>&1; then \
	  echo "the repair stage passes a shorted route"; exit 1; fi
	@grep -q 'routing is not clean' $(ECO_BAD_DIR)/eco.log \
	  || { echo "the repair stage fails for another reason"; tail -20 $(ECO_BAD_DIR)/eco.log; exit 1; }
	@[ ! -e $(ECO_BAD_DIR)/chan_sched/6_final.odb ] || { echo "the repair stage wrote final views of a shorted route"; exit 1; }
	@echo "the repair stage rejects a shorted route"

# ----------------------------------------------------------------------
# eco.mk
# Functional ECO of release 1.1 on release 1.0's routed top
# ----------------------------------------------------------------------

ECO_TOP_DIR = $(V11_DIR)/mcs_top
ECO_ENV     = ECO_DIR=$(ECO_TOP_DIR) $(REPAIR_CORNERS)
ECO_LIBS    = $(sort $(foreach vt,RVT LVT SLVT,$(foreach group,INVBUF SIMPLE AO OA, \
                $(wildcard $(ASAP7_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib.gz)))) \
              $(foreach vt,RVT LVT SLVT,$(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
              $(ASAP7_LIB_DIR)/fakeregfile_64x64.lib $(ASAP7_LIB_DIR)/fakeram7_128x64.lib $(PARTITION_LIB)

.PHONY: eco-mcs_top

eco-mcs_top: $(ECO_TOP_DIR)/6_final.gds

# ----------------------------------------------------------------------
# Stamps
# ----------------------------------------------------------------------

eco_start = $(addprefix $(BUILD_DIR)/mcs_top/6_final,.odb .v .def .spef) $(call layout_inputs,mcs_top)

$(ECO_TOP_DIR)/patch.stamp: $(ECO_TOP_DIR)/1_synth.v $(BUILD_DIR)/mcs_top/6_final.odb .stamp-always
	$(call stamp,$(ECO_TOP_DIR)/1_synth.v $(eco_start) scripts/eco_patch.py $(ECO_LIBS),$(PYTHON) --version)

$(ECO_TOP_DIR)/7_patch.stamp: $(ECO_TOP_DIR)/patch.txt .stamp-always
	$(call stamp,$(ECO_TOP_DIR)/patch.txt $(eco_start) flow/eco_patch.tcl,$(pnr_version))

$(ECO_TOP_DIR)/7_place.stamp: $(ECO_TOP_DIR)/7_patch.odb .stamp-always
	$(call stamp,$(ECO_TOP_DIR)/7_patch.odb flow/eco_place.tcl $(call layout_inputs,mcs_top),$(pnr_version))

$(ECO_TOP_DIR)/7_route.stamp: $(ECO_TOP_DIR)/7_place.odb .stamp-always
	$(call stamp,$(ECO_TOP_DIR)/7_place.odb $(ECO_TOP_DIR)/touched_nets.txt flow/eco_route.tcl \
	    $(call layout_inputs,mcs_top),$(pnr_version))

$(ECO_TOP_DIR)/7_final.stamp: $(ECO_TOP_DIR)/7_route.odb .stamp-always
	$(call stamp,$(ECO_TOP_DIR)/7_route.odb flow/eco_final.tcl $(call layout_inputs,mcs_top),$(pnr_version))

.PRECIOUS: $(addprefix $(ECO_TOP_DIR)/,patch.stamp 7_patch.stamp 7_place.stamp 7_route.stamp 7_final.stamp)

# ----------------------------------------------------------------------
# Steps
# ----------------------------------------------------------------------

# Cells to add and remove, found by simulating both netlists
$(ECO_TOP_DIR)/patch.txt: $(ECO_TOP_DIR)/patch.stamp
	$(PYTHON) scripts/eco_patch.py --routed $(BUILD_DIR)/mcs_top/6_final.v --def $(BUILD_DIR)/mcs_top/6_final.def \
	    --new $(ECO_TOP_DIR)/1_synth.v --liberty $(ECO_LIBS) --hold scan_en=0 --ignore 'scan_out*' \
	    --out $@ --report $(ECO_TOP_DIR)/patch.rpt > $(ECO_TOP_DIR)/patch.log 2>&1 \
	    || { cat $(ECO_TOP_DIR)/patch.log; rm -f $@; exit 1; }
	@tail -1 $(ECO_TOP_DIR)/patch.rpt

$(ECO_TOP_DIR)/7_patch.odb: $(ECO_TOP_DIR)/7_patch.stamp
	$(call pnr_stage,mcs_top,flow/eco_patch.tcl,$(ECO_ENV))

$(ECO_TOP_DIR)/touched_nets.txt: $(ECO_TOP_DIR)/7_patch.odb ;

$(ECO_TOP_DIR)/7_place.odb: $(ECO_TOP_DIR)/7_place.stamp
	$(call pnr_stage,mcs_top,flow/eco_place.tcl,$(ECO_ENV))

$(ECO_TOP_DIR)/7_route.odb: $(ECO_TOP_DIR)/7_route.stamp
	$(call pnr_stage,mcs_top,flow/eco_route.tcl,$(ECO_ENV))

$(ECO_TOP_DIR)/7_final.odb: $(ECO_TOP_DIR)/7_final.stamp
	$(call pnr_stage,mcs_top,flow/eco_final.tcl,$(ECO_ENV))

$(addprefix $(ECO_TOP_DIR)/6_final,.odb .def .v .spef): $(ECO_TOP_DIR)/7_final.odb ;

$(ECO_TOP_DIR)/6_final.gds: $(ECO_TOP_DIR)/6_final.def $(BUILD_DIR)/chan_sched/6_final.gds scripts/gds_merge.py
	$(KLAYOUT_PYTHON) scripts/gds_merge.py --def $< --top mcs_top --out $@ \
	    $(addprefix --lef ,$(gds_lefs_mcs_top)) $(addprefix --gds ,$(gds_cells_mcs_top)) $(addprefix --empty ,$(gds_empty_mcs_top)) \
	    > $(ECO_TOP_DIR)/logs/6_final_gds.log 2>&1 || { cat $(ECO_TOP_DIR)/logs/6_final_gds.log; exit 1; }

.PRECIOUS: $(addprefix $(ECO_TOP_DIR)/,patch.txt 7_patch.odb 7_place.odb 7_route.odb 7_final.odb) \
           $(addprefix $(ECO_TOP_DIR)/6_final,.odb .def .v .spef .gds)

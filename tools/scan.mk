# ----------------------------------------------------------------------
# scan.mk
# Gate-level scan shift checks of both levels
# ----------------------------------------------------------------------

VERILATOR    ?= verilator
SCAN_THREADS ?= 4
SCAN_STAGE   ?= 6_final
SCAN_DIR      = $(BUILD_DIR)/scan

SCAN_NETLIST_chan_sched ?= $(BUILD_DIR)/chan_sched/$(SCAN_STAGE).v
SCAN_NETLIST_mcs_top    ?= $(BUILD_DIR)/mcs_top/$(SCAN_STAGE).v

# A placed netlist (SCAN_STAGE=3_place) comes from the flat-timing rules,
# which write it from the placed database

# ----------------------------------------------------------------------
# Shift checks
# ----------------------------------------------------------------------

# $(1) level, $(2) netlist, $(3) work folder, then any further options
scan_check = $(PYTHON) scripts/check_scan_shift.py --level $(1) --netlist $(2) --config flow/$(1).cfg \
             --work $(3) --threads $(SCAN_THREADS) --verilator $(VERILATOR) $(4)

.PHONY: check-scan-chan_sched check-scan-mcs_top test-check-scan

check-scan-chan_sched: $(SCAN_NETLIST_chan_sched) scripts/check_scan_shift.py
	$(call scan_check,chan_sched,$<,$(SCAN_DIR)/chan_sched)

# Each partition place holds a stand-in of the partition's chain, traced
# from its netlist with every stage on its flop's own clock pin, because
# eight copies of the partition's cells take Verilator over 7 GB and eight
# minutes. The partition's cells are shifted by check-scan-chan_sched.
# SCAN_FLAT=1 simulates the partition's netlist in each place instead.
check-scan-mcs_top: $(SCAN_NETLIST_mcs_top) $(SCAN_NETLIST_chan_sched) scripts/check_scan_shift.py
	$(call scan_check,mcs_top,$<,$(SCAN_DIR)/mcs_top, \
	    --partition chan_sched --partition-netlist $(SCAN_NETLIST_chan_sched) \
	    --partition-config flow/chan_sched.cfg $(if $(SCAN_FLAT),--flat))

# ----------------------------------------------------------------------
# Check of the check
# ----------------------------------------------------------------------

# Copies of the partition netlist with the 3000th scan flop's scan input
# tied low, which breaks the chain, and with its scan enable tied low,
# which leaves the chain whole but makes the flop load its functional input.
# The check must fail on each and name the chain.
SCAN_BAD_DIR = $(SCAN_DIR)/bad

scan_break = awk -v pin=$(1) '/^ SDFH/ { count++ } count == 3000 && !done && index($$0, "." pin "(") \
                  { sub("\\." pin "\\([^)]*\\)", "." pin "(1'"'"'b0)"); done = 1 } { print }'

test-check-scan: $(SCAN_NETLIST_chan_sched) scripts/check_scan_shift.py
	@mkdir -p $(SCAN_BAD_DIR)
	@for pin in SI SE; do \
	  $(call scan_break,$$pin) $< > $(SCAN_BAD_DIR)/chan_sched_$$pin.v; \
	  cmp -s $< $(SCAN_BAD_DIR)/chan_sched_$$pin.v \
	    && { echo "no scan flop $$pin found to tie in $<"; exit 1; }; \
	  if $(call scan_check,chan_sched,$(SCAN_BAD_DIR)/chan_sched_$$pin.v,$(SCAN_BAD_DIR)/$$pin) \
	      > $(SCAN_BAD_DIR)/$$pin.log 2>&1; then \
	    echo "the scan check passes a chain with $$pin tied low"; exit 1; fi; \
	  grep -q '^FAIL scan_in -> scan_out: ' $(SCAN_BAD_DIR)/$$pin.log \
	    || { echo "the scan check does not name the chain with $$pin tied low"; \
	         tail -5 $(SCAN_BAD_DIR)/$$pin.log; exit 1; }; \
	  grep '^FAIL scan_in -> scan_out: ' $(SCAN_BAD_DIR)/$$pin.log; \
	done
	@echo "the scan check rejects both broken chains"

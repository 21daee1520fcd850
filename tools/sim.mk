# ----------------------------------------------------------------------
# sim.mk
# Four-state runs of the testbench
# ----------------------------------------------------------------------

POPPY      ?= poppy
SIM_DIR     = $(OWN_DIR)/sim
SIM_TESTS  ?= latency mc_reset

# Sources in the order of the top's design description
$(SIM_DIR)/files.f: $(TOP_JSON) $(SOURCES_DONE)
	@mkdir -p $(@D)
	$(PYTHON) -c "import json; d = json.load(open('$<')); print('\n'.join(d['files'] + d['bench']['files']))" > $@

.PHONY: sim-four-state

# Each run must end on BENCH PASS with no unknown value caught by the bench
sim-four-state: $(SIM_DIR)/files.f
	@for test in $(SIM_TESTS); do \
	  $(POPPY) sim -f $(SIM_DIR)/files.f --top mcs_tb --seed 1 +test=$$test +period_ns=1.25 \
	    > $(SIM_DIR)/$$test.log 2>&1; \
	  status=$$?; \
	  last=$$(grep -E '^BENCH (PASS|FAIL)' $(SIM_DIR)/$$test.log | tail -1); \
	  if [ $$status -ne 0 ] || [ "$$last" != "BENCH PASS" ]; then \
	    echo "four-state run $$test failed, see $(SIM_DIR)/$$test.log"; tail -5 $(SIM_DIR)/$$test.log; exit 1; \
	  fi; \
	  echo "four-state run $$test: $$last"; \
	done

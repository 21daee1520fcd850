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

# ----------------------------------------------------------------------
# Encoding bench and the faults the benches must see
# ----------------------------------------------------------------------
# tests/mcs_encoding_tb.sv writes the descriptor encodings from the
# interface specification instead of taking them from the design's package.
# test-encodings runs it on the design, which must end on BENCH PASS.
#
# Each case in tests/cases/bench_faults/ puts one faulty line into a copy of
# the design (scripts/bench_fault.py) and names runs of any bench that has a
# source list below. Every run named must pass without the fault and fail
# with it; a run that ends on no verdict counts as a miss. Two bad cases
# follow: a comment change, which must be reported as passed by the bench,
# and a line the design does not hold, which must be refused.

BENCH_FAULT_DIR = $(OWN_DIR)/bench_faults
BENCH_LIST_DIR  = $(BENCH_FAULT_DIR)/lists
BENCH_LISTS     = $(BENCH_LIST_DIR)/lists.done
BENCH_FAULTS    = $(sort $(wildcard tests/cases/bench_faults/*.fault))
SIGNOFF_CONFIGS = $(foreach level,$(LEVELS),signoff/$(level).toml)
SIM_THREADS    ?= 4

# Source lists, one per bench top: the design files the bench needs, then
# its own. The extra benches of the sign-off configurations follow their
# level's design files; the main bench's entry there is left out, since the
# main bench runs from the top's design description. The lists are written
# on every call, as the partition's list comes from a wildcard.
$(BENCH_LISTS): .stamp-always
	@mkdir -p $(@D)
	@$(PYTHON) -c "import json; d = json.load(open('$(TOP_JSON)')); \
	  print('\n'.join(d['files'] + d['bench']['files'] + ['tests/mcs_encoding_tb.sv']))" > $(@D)/mcs_tb.f
	@cp $(@D)/mcs_tb.f $(@D)/mcs_encoding_tb.f
	@printf '%s\n' $(PARTITION_FILES) rtl/chan_pick.sv > $(@D)/chan_sched_tb.f
	@printf '%s\n' $(REFRESH_BUSY_FILES) rtl/chan_refresh.sv > $(@D)/refresh_busy_tb.f
	@printf '%s\n' $(REFRESH_LEVEL_FILES) rtl/chan_refresh.sv > $(@D)/refresh_level_tb.f
	@$(PYTHON) -c "import json, sys, tomllib; \
	  configs = [tomllib.load(open(path, 'rb')) for path in sys.argv[1:]]; \
	  designs = [json.load(open(config['design'])) for config in configs]; \
	  [open('$(@D)/' + bench['top'] + '.f', 'w').write('\n'.join(design['files'] + bench['files']) + '\n') \
	   for config, design in zip(configs, designs) for bench in config.get('extra_bench', []) \
	   if bench['top'] != design['bench']['top']]" $(SIGNOFF_CONFIGS)
	@touch $@

# bench_verdict: source list, run (TOP or TOP:TEST), log; prints the last
# verdict line of the run. The main bench and the top-level benches end on
# BENCH PASS or BENCH FAIL, the partition and refresh benches on a line
# that starts with PASS or FAIL and the bench's name.
bench_verdict = top=$${2%%:*}; test=$${2\#*:}; \
  [ "$$test" = "$(2)" ] && plus= || plus=+test=$$test; \
  $(POPPY) sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) -f $(1) --top $$top --seed 1 $$plus \
    +period_ns=1.25 > $(3) 2>&1; \
  grep -E '^(BENCH (PASS|FAIL)|(PASS|FAIL) )' $(3) | tail -1

# bench_fault_call: case file; fails unless the fault fails every run named
define bench_fault_call
name=$$(basename $(1) .fault); dir=$(BENCH_FAULT_DIR)/$$name; \
$(PYTHON) scripts/bench_fault.py $(1) --lists $(BENCH_LIST_DIR) --out $(BENCH_FAULT_DIR) || exit 1; \
for run in $$(cat $$dir/runs); do \
  top=$${run%%:*}; log=$$dir/$$(echo $$run | tr : _); \
  last=$$(set -- $(BENCH_LIST_DIR)/$$top.f $$run; $(call bench_verdict,$$1,$$2,$$log.control.log)); \
  case "$$last" in \
    "BENCH PASS"|"PASS "*) ;; \
    *) echo "FAIL $$name: run $$run does not pass on the design as it stands ($${last:-no verdict}), see $$log.control.log"; exit 1;; \
  esac; \
  last=$$(set -- $$dir/$$top.f $$run; $(call bench_verdict,$$1,$$2,$$log.log)); \
  case "$$last" in \
    "BENCH FAIL"*|"FAIL "*) echo "$$name: run $$run ends on $$last with the fault";; \
    "BENCH PASS"|"PASS "*) echo "FAIL $$name: the bench passes run $$run with the fault, see $$log.log"; exit 1;; \
    *) echo "FAIL $$name: run $$run ends on no verdict with the fault, see $$log.log"; exit 1;; \
  esac; \
done
endef

.PHONY: test-encodings test-bench-faults

test-encodings: $(BENCH_LISTS)
	@last=$$(set -- $(BENCH_LIST_DIR)/mcs_encoding_tb.f mcs_encoding_tb; $(call bench_verdict,$$1,$$2,$(BENCH_FAULT_DIR)/encodings.log)); \
	  grep -E '^(PC|BENCH ERROR)' $(BENCH_FAULT_DIR)/encodings.log; \
	  [ "$$last" = "BENCH PASS" ] || { echo "the encoding bench ends on $${last:-no verdict}, see $(BENCH_FAULT_DIR)/encodings.log"; exit 1; }; \
	  echo "encoding bench: $$last"

test-bench-faults: $(BENCH_LISTS) scripts/bench_fault.py $(BENCH_FAULTS) \
                   tests/cases/bench_fault_unseen.fault tests/cases/bench_fault_absent.fault
	@[ -n "$(BENCH_FAULTS)" ] || { echo "no fault cases in tests/cases/bench_faults"; exit 1; }
	@for case in $(BENCH_FAULTS); do ( $(call bench_fault_call,$$case) ) || exit 1; done
	$(call must_reject,( $(call bench_fault_call,tests/cases/bench_fault_unseen.fault) ),$(BAD_DIR)/bench_fault_unseen.log,^FAIL bench_fault_unseen: the bench passes run mcs_encoding_tb)
	$(call must_reject,( $(call bench_fault_call,tests/cases/bench_fault_absent.fault) ),$(BAD_DIR)/bench_fault_absent.log,^FAIL bench_fault_absent: the old line is found 0 times)

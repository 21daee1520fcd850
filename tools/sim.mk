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
# Encoding bench and the faults it must see
# ----------------------------------------------------------------------
# tests/mcs_encoding_tb.sv writes the descriptor encodings from the
# interface specification instead of taking them from the design's package.
# test-encodings runs it on the design, which must end on BENCH PASS.
#
# Each case in tests/cases/bench_faults/ puts one faulty line into a copy of
# the design (scripts/bench_fault.py). Every run the case names must end on
# BENCH PASS without the fault and on BENCH FAIL with it; a run that ends on
# neither counts as a miss. Two bad cases follow: a comment change, which
# must be reported as passed by the bench, and a line the design does not
# hold, which must be refused.

BENCH_FAULT_DIR = $(OWN_DIR)/bench_faults
BENCH_FAULTS    = $(sort $(wildcard tests/cases/bench_faults/*.fault))
FAULT_FILES     = $(BENCH_FAULT_DIR)/files.f

# The top's sources, the main bench and the encoding bench, in one list
$(FAULT_FILES): $(TOP_JSON) $(SOURCES_DONE) tests/mcs_encoding_tb.sv
	@mkdir -p $(@D)
	$(PYTHON) -c "import json; d = json.load(open('$<')); print('\n'.join(d['files'] + d['bench']['files'] + ['tests/mcs_encoding_tb.sv']))" > $@

# bench_verdict: source list, run (TOP or TOP:TEST), log; prints the last
# verdict line of the run
bench_verdict = top=$${2%%:*}; test=$${2\#*:}; \
  [ "$$test" = "$(2)" ] && plus= || plus=+test=$$test; \
  $(POPPY) sim -f $(1) --top $$top --seed 1 $$plus +period_ns=1.25 > $(3) 2>&1; \
  grep -E '^BENCH (PASS|FAIL)' $(3) | tail -1

# bench_fault_call: case file; fails unless the fault fails every run named
define bench_fault_call
name=$$(basename $(1) .fault); dir=$(BENCH_FAULT_DIR)/$$name; \
$(PYTHON) scripts/bench_fault.py $(1) --files $(FAULT_FILES) --out $(BENCH_FAULT_DIR) || exit 1; \
for run in $$(cat $$dir/runs); do \
  log=$$dir/$$(echo $$run | tr : _); \
  last=$$(set -- $(FAULT_FILES) $$run; $(call bench_verdict,$$1,$$2,$$log.control.log)); \
  [ "$$last" = "BENCH PASS" ] \
    || { echo "FAIL $$name: run $$run does not pass on the design as it stands ($${last:-no verdict}), see $$log.control.log"; exit 1; }; \
  last=$$(set -- $$dir/files.f $$run; $(call bench_verdict,$$1,$$2,$$log.log)); \
  case "$$last" in \
    "BENCH FAIL"*) echo "$$name: run $$run ends on $$last with the fault";; \
    "BENCH PASS") echo "FAIL $$name: the bench passes run $$run with the fault, see $$log.log"; exit 1;; \
    *) echo "FAIL $$name: run $$run ends on no verdict with the fault, see $$log.log"; exit 1;; \
  esac; \
done
endef

.PHONY: test-encodings test-bench-faults

test-encodings: $(FAULT_FILES)
	@last=$$(set -- $(FAULT_FILES) mcs_encoding_tb; $(call bench_verdict,$$1,$$2,$(BENCH_FAULT_DIR)/encodings.log)); \
	  grep -E '^(PC|BENCH ERROR)' $(BENCH_FAULT_DIR)/encodings.log; \
	  [ "$$last" = "BENCH PASS" ] || { echo "the encoding bench ends on $${last:-no verdict}, see $(BENCH_FAULT_DIR)/encodings.log"; exit 1; }; \
	  echo "encoding bench: $$last"

test-bench-faults: $(FAULT_FILES) scripts/bench_fault.py $(BENCH_FAULTS) \
                   tests/cases/bench_fault_unseen.fault tests/cases/bench_fault_absent.fault
	@[ -n "$(BENCH_FAULTS)" ] || { echo "no fault cases in tests/cases/bench_faults"; exit 1; }
	@for case in $(BENCH_FAULTS); do ( $(call bench_fault_call,$$case) ) || exit 1; done
	$(call must_reject,( $(call bench_fault_call,tests/cases/bench_fault_unseen.fault) ),$(BAD_DIR)/bench_fault_unseen.log,^FAIL bench_fault_unseen: the bench passes run mcs_encoding_tb)
	$(call must_reject,( $(call bench_fault_call,tests/cases/bench_fault_absent.fault) ),$(BAD_DIR)/bench_fault_absent.log,^FAIL bench_fault_absent: the old line is found 0 times)

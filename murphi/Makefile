# ----------------------------------------------------------------------
# Makefile
# Protocol model checks of replay and ordering
# ----------------------------------------------------------------------

BUILD      ?= $(abspath $(CURDIR)/../build/murphi)
THREADS    ?= 4
TIME_LIMIT ?= 300
RUMUR      ?= rumur
CC         ?= cc
CFLAGS     ?= -O2 -mcx16
LDLIBS     ?= -lpthread

MODELS     := messages pipeline

# The message model runs to an end, so a state with no rule enabled is a
# deadlock. The pipeline model always has a clock edge and checks for
# stalls with its own invariant.
DEADLOCK_messages := stuck
DEADLOCK_pipeline := off

# model:constant:value:text that the failing run must print
FAULTS := \
  messages:HOLD_NEW_COLUMNS:false:same-address.request.overtaken \
  messages:RESERVE_REPLAY_ENTRY:false:deadlock \
  messages:REPLAY_SETS_DEPENDENCY:false:same-address.request.overtaken \
  messages:RESERVE_CAP_PER_RING:false:deadlock \
  messages:RESERVED_ABOVE_LOWERED:false:deadlock \
  messages:REQUESTER_WAITS:false:last.*write \
  messages:REPLAY_IN_REPORT_ORDER:false:replays.out.of.report.order \
  pipeline:SAME_ADDRESS_DEPENDENCY:false:same-address.request.overtaken \
  pipeline:DEPENDENCY_BYPASS:false:window.makes.progress \
  pipeline:HOLD_NEW_COLUMNS:false:same-address.request.overtaken \
  pipeline:HOLD_UNTIL_ENTRY:false:same-address.request.overtaken \
  pipeline:REPLAY_SETS_DEPENDENCY:false:same-address.request.overtaken \
  pipeline:URGENT_REFRESH_BLOCKS:false:urgent.refresh.issued.in.time \
  pipeline:BANK_RULE:0:row.and.column.command.to.one.bank \
  pipeline:BANK_RULE:1:passes.an.oldest.entry

.PHONY: model model-faults model-tools clean-model
.SECONDARY:

# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------

model: $(MODELS:%=$(BUILD)/%)
	@status=0; \
	for m in $(MODELS); do \
	  echo "model $$m"; \
	  if timeout $(TIME_LIMIT) $(BUILD)/$$m > $(BUILD)/$$m.log 2>&1 \
	     && grep -q "No error found" $(BUILD)/$$m.log; then \
	    grep -A 2 "State Space Explored" $(BUILD)/$$m.log | tail -n 1; \
	  else \
	    echo "model $$m FAILED (log $(BUILD)/$$m.log)"; \
	    grep -v "states explored" $(BUILD)/$$m.log | tail -n 60; \
	    status=1; \
	  fi; \
	done; \
	exit $$status

# Every fix taken out in turn must make its model fail with the
# expected property.
model-faults: | $(BUILD)
	@status=0; \
	for fault in $(FAULTS); do \
	  m=$${fault%%:*}; rest=$${fault#*:}; \
	  name=$${rest%%:*}; rest=$${rest#*:}; \
	  value=$${rest%%:*}; text=$${rest#*:}; \
	  run=$(BUILD)/fault_$${m}_$${name}_$${value}; \
	  sed "s/^\(  $$name *: \)[a-z0-9]*;/\1$$value;/" $$m.m > $$run.m; \
	  if ! grep -q "^  $$name *: $$value;" $$run.m; then \
	    echo "fault $$m $$name=$$value: constant not found"; status=1; continue; \
	  fi; \
	  if ! { $(RUMUR) --quiet --threads $(THREADS) \
	           --deadlock-detection $$(case $$m in messages) echo $(DEADLOCK_messages);; \
	                                   *) echo $(DEADLOCK_pipeline);; esac) \
	           --output $$run.c $$run.m \
	         && $(CC) $(CFLAGS) -o $$run $$run.c $(LDLIBS); }; then \
	    echo "fault $$m $$name=$$value: build failed"; status=1; continue; \
	  fi; \
	  timeout $(TIME_LIMIT) $$run > $$run.log 2>&1; rc=$$?; \
	  if [ $$rc -eq 1 ] && grep -q "$$text" $$run.log; then \
	    echo "fault $$m $$name=$$value: fails as expected ($$text)"; \
	  else \
	    echo "fault $$m $$name=$$value: NOT CAUGHT (exit $$rc, log $$run.log)"; status=1; \
	  fi; \
	done; \
	exit $$status

# ----------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------

$(BUILD):
	mkdir -p $@

$(BUILD)/%.c: %.m | $(BUILD)
	@command -v $(RUMUR) > /dev/null || { echo "rumur not found: run make model-tools"; exit 1; }
	$(RUMUR) --quiet --threads $(THREADS) --deadlock-detection $(DEADLOCK_$*) --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< $(LDLIBS)

model-tools:
	apt-get install -y rumur

clean-model:
	rm -rf $(BUILD)

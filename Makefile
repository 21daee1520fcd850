# ----------------------------------------------------------------------
# Makefile
# Build of the Leticia-MCS levels
# ----------------------------------------------------------------------

SHELL := /bin/bash

# ----------------------------------------------------------------------
# Variables
# ----------------------------------------------------------------------

BUILD_DIR ?= build
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

LEVELS        = chan_sched mcs_top
PACKAGE       = rtl/mcs_pkg.sv
RTL_FILES     = $(PACKAGE) $(filter-out $(PACKAGE),$(sort $(wildcard rtl/*.sv)))
PARTITION_LIB = $(BUILD_DIR)/chan_sched/abstract/chan_sched_ss.lib

.DEFAULT_GOAL := all
.DELETE_ON_ERROR:

include tools/*.mk

# ----------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------

.PHONY: all synth-chan_sched synth-mcs_top equiv-chan_sched clean

all: synth-chan_sched equiv-chan_sched synth-mcs_top

synth-chan_sched: $(BUILD_DIR)/chan_sched/1_synth.v

synth-mcs_top: $(BUILD_DIR)/mcs_top/1_synth.v

equiv-chan_sched: $(BUILD_DIR)/chan_sched/1_synth.equivalent

clean:
	rm -rf $(addprefix $(BUILD_DIR)/,$(LEVELS))

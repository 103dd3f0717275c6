# Dursley-SPS build: bench, flow and sign-off from a clean checkout

SHELL := /bin/bash
export TMPDIR ?= /tmp

BUILD := build
SIGNOFF_CONFIG := signoff/dursley.toml

.PHONY: all test ci signoff-function signoff-lock

all: test

include tb/bench.mk
include flow/flow.mk
include tb/four_state.mk
include tb/netlist.mk

# sign-off groups that need only the sources
signoff-lock:
	signoff run $(SIGNOFF_CONFIG) --only lock,design --out $(BUILD)/signoff-lock

signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 8 --out $(BUILD)/signoff-function

# what CI runs on every landing
test: signoff-function four-state flow-ci early check-floorplan check-gating

ci: test

# share of registers behind clock gates, on the placed database, and on a copy with every gate bypassed,
# which it must fail
.PHONY: check-gating check-gating-fault
check-gating: $(FLOW_OUT)/place.odb
	FLOW_OUT=$(FLOW_OUT) openroad -no_init -exit scripts/clock_gating.tcl

check-gating-fault: $(FLOW_OUT)/place.odb
	@if GATING_FAULT=bypass FLOW_OUT=$(FLOW_OUT) openroad -no_init -exit scripts/clock_gating.tcl \
	  > $(FLOW_OUT)/logs/check_gating_fault.log 2>&1; then echo "the gating check passed a bypassed copy"; exit 1; fi
	@grep "clock gating" $(FLOW_OUT)/logs/check_gating_fault.log

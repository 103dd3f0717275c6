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
include flow/masks.mk
include eco/eco.mk

# sign-off groups that need only the sources
signoff-lock:
	signoff run $(SIGNOFF_CONFIG) --only lock,design --out $(BUILD)/signoff-lock

signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 8 --out $(BUILD)/signoff-function

# Sign-off of the sources' own build: the flow to GDS and the hand-off views, the full signoff run in every
# mode, then the project's own checks on the finished database and its netlist. Every step runs, and those
# that fail are listed at the end. The sorter reset at idle is not among sign-off's twelve bench runs, so it
# also runs here on the final netlist, with its fault copy. A metal-only change on this build is signed off by
# make signoff-eco, in eco/eco.mk.
SIGNOFF_OUT := $(BUILD)/signoff/dursley
SIGNOFF_THREADS ?= 8
OWN_CHECKS := scan-shift four-state netlist-bist power sram-enables check-gating check-floorplan clock-skew spare-pool \
  netlist-idle-reset netlist-idle-reset-fault handoff-readback pad-list
own_check_settings := SCAN_STAGE=finish FOUR_STATE_DESIGN=finish NETLIST_STAGE=finish CLOCK_STAGE=finish \
  CHECK_ODB=$(FLOW_OUT)/finish.odb

.PHONY: signoff signoff-base signoff-base-run
signoff-base:
	@$(MAKE) --no-print-directory finish handoff
	@failed=""; \
	$(MAKE) --no-print-directory signoff-base-run || failed="$$failed signoff-base-run"; \
	for check in $(OWN_CHECKS); do \
	  echo "== $$check"; \
	  $(MAKE) --no-print-directory $(own_check_settings) $$check || failed="$$failed $$check"; \
	done; \
	echo "== open items (tb/pending)"; cat tb/pending; \
	if [ -n "$$failed" ]; then echo "make signoff-base: failed:$$failed"; exit 1; fi; \
	echo "make signoff-base: every step passed"

signoff-base-run:
	signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT) -j $(SIGNOFF_THREADS)

# revision B's base; release 1.3 signs off from its own commit
signoff: signoff-base

# what CI runs on every landing
test: signoff-function bench four-state flow-ci early check-floorplan check-gating spare-pool spare-pool-fault

ci: test

# share of registers behind clock gates, on the placed database, and on a copy with every gate bypassed,
# which it must fail
.PHONY: check-gating check-gating-fault
check-gating: $(CHECK_ODB)
	FLOW_OUT=$(FLOW_OUT) CHECK_ODB=$(CHECK_ODB) openroad -no_init -exit scripts/clock_gating.tcl

check-gating-fault: $(FLOW_OUT)/place.odb
	@if GATING_FAULT=bypass FLOW_OUT=$(FLOW_OUT) openroad -no_init -exit scripts/clock_gating.tcl \
	  > $(FLOW_OUT)/logs/check_gating_fault.log 2>&1; then echo "the gating check passed a bypassed copy"; exit 1; fi
	@grep "clock gating" $(FLOW_OUT)/logs/check_gating_fault.log

# the spare pool by kind, and each standard cell's distance to its nearest cluster, on the placed database, and
# on a copy with the cluster nearest to most cells removed, which it must fail
.PHONY: spare-pool spare-pool-fault
spare-pool: $(CHECK_ODB)
	FLOW_OUT=$(FLOW_OUT) CHECK_ODB=$(CHECK_ODB) openroad -no_init -exit scripts/spare_pool.tcl

spare-pool-fault: $(FLOW_OUT)/place.odb
	@mkdir -p $(FLOW_OUT)/faults $(FLOW_OUT)/logs
	@SPARE_FAULT=$(FLOW_OUT)/faults/spare_cluster_removed.odb CHECK_ODB=$(FLOW_OUT)/place.odb \
	  openroad -no_init -exit scripts/spare_pool.tcl > $(FLOW_OUT)/logs/fault_spare_cluster.log 2>&1
	@grep "^removed" $(FLOW_OUT)/logs/fault_spare_cluster.log
	@if CHECK_ODB=$(FLOW_OUT)/faults/spare_cluster_removed.odb openroad -no_init -exit scripts/spare_pool.tcl \
	  > $(FLOW_OUT)/logs/check_spare_cluster.log 2>&1; then echo "the spare pool check passed a copy without a cluster"; exit 1; fi
	@grep "^FAIL\|^spare pool" $(FLOW_OUT)/logs/check_spare_cluster.log

# Dursley-SPS build: bench, flow and sign-off from a clean checkout

SHELL := /bin/bash
export TMPDIR ?= /tmp

BUILD := build
SIGNOFF_CONFIG := signoff/dursley.toml

.PHONY: all test ci signoff-function signoff-lock

all: test

include tb/bench.mk
include flow/flow.mk

# sign-off groups that need only the sources
signoff-lock:
	signoff run $(SIGNOFF_CONFIG) --only lock,design --out $(BUILD)/signoff-lock

signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants --out $(BUILD)/signoff-function

# what CI runs on every landing
test: signoff-function flow-ci early check-floorplan

ci: test

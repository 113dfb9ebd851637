# Elmvale-CSI block build

SHELL := /bin/bash
.DEFAULT_GOAL := help

BUILD := build
LANE_GROUPS ?= 2
THREADS ?= 8
CONFIG := signoff/elmvale_csi.toml
RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

# CONTENT STAMPS
# A stamp is rewritten only when the content of its inputs changes, so a fresh checkout, whose
# files all carry new dates, redoes no stage whose inputs are unchanged.
STAMP_DIR := $(BUILD)/stamps
content_stamp = $(shell python3 scripts/stamp.py $(STAMP_DIR)/$(1) $(2))

include tools/tools.mk
include flow/flow.mk

.PHONY: help cases model-test check-lock bench mutants coverage early ci signoff clean

help:
	@echo "make ci          the landing checks (bench, mutants, placement, equivalence, early sign-off)"
	@echo "make synth       synthesis at the slow corner"
	@echo "make place       floorplan, scan, global and detailed placement"
	@echo "make signoff     every level from a clean checkout to GDS, then the sign-off command"

# TEST VECTORS
cases:
	python3 tests/gen_cases.py

model-test:
	python3 -m pytest -q tests/test_model.py

# SIGN-OFF GROUPS
check-lock:
	signoff lock

bench:
	signoff run $(CONFIG) --only lock,design,bench --out $(BUILD)/signoff/bench

mutants:
	signoff run $(CONFIG) --only lock,design,bench,mutants --out $(BUILD)/signoff/mutants

early: $(PLACED_DEF)
	signoff run $(CONFIG) --early $(PLACED_DEF) --out $(BUILD)/signoff/early

clean:
	rm -rf $(BUILD)/*

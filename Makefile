# Mridangam-PAUT build

SHELL := /bin/bash
.DEFAULT_GOAL := help

BUILD_DIR := build
PYTHON ?= python3
SIGNOFF_CONFIG := signoff/paut_chip.toml

# Date each source by its content, so a fresh checkout over a kept build redoes only the stages whose inputs changed
SOURCE_DATES := $(shell $(PYTHON) scripts/keep_mtimes.py)

include tools/tools.mk
include flow/flow.mk
include scripts/handoff_ports.mk
-include tools/bench.mk
-include tools/equivalence.mk
-include scripts/checks.mk

.PHONY: help ci signoff layout-rebuild pinout check-pinout cases check-cases check-model check-case-mutants \
	signoff-function signoff-early clean release-compare-probe

help:
	@echo "make ci              the checks that run on every landing"
	@echo "make synth           synthesis of paut_chip"
	@echo "make place           floorplan, power grid, scan and placement"
	@echo "make signoff         the layout of main's sources from nothing, the sign-off command and the own checks"
	@echo "make release-rebuild-1.4  release 1.4 (or 1.0, 1.2, 1.3) built from its own commit and compared with its record"
	@echo "make cases           regenerate the test cases from the reference model"
	@echo "make check-case-mutants  each lane case against its mutants of the RTL"

# Regenerate and check the model's cases
cases:
	$(PYTHON) model/generate_cases.py

check-cases:
	$(PYTHON) model/generate_cases.py --check

check-model:
	$(PYTHON) model/test_paut_model.py

# Show each lane case failing on its mutants of the RTL, and passing on the RTL as it is
CASE_MUTANTS ?= tests/cases/mutants/pairs.txt
CASE_MUTANTS_BUILD ?= $(BUILD_DIR)/case_mutants
CASE_MUTANTS_ARGS ?=

check-case-mutants:
	$(PYTHON) scripts/case_mutants.py $(CASE_MUTANTS) --build $(CASE_MUTANTS_BUILD) --jobs 4 $(CASE_MUTANTS_ARGS)

# Run the sign-off command on the sources alone
signoff-function:
	@mkdir -p $(BUILD_DIR)/ci
	signoff run $(SIGNOFF_CONFIG) --only $(SIGNOFF_FUNCTION_CHECKS) --out $(BUILD_DIR)/ci/function

SIGNOFF_FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants

# Judge constraints on the placed design
signoff-early: $(FLOW_BUILD)/3_4_detail_place.odb
	@mkdir -p $(BUILD_DIR)/ci
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_BUILD)/3_4_detail_place.def --out $(BUILD_DIR)/ci/early

# Write the pin list for the board team from the final layout's pads
pinout: $(FLOW_BUILD)/final.odb scripts/pin_list.py flow/pad_plan.py
	$(PYTHON) scripts/pin_list.py $(FLOW_BUILD)/final.def doc/pinout.rst doc/pinout.csv

# Compare the committed pin list with a layout's pads and the pad plan
PINOUT_DEF ?= $(FLOW_BUILD)/3_4_detail_place.def

check-pinout: $(PINOUT_DEF) scripts/pin_list.py flow/pad_plan.py
	$(PYTHON) scripts/pin_list.py $(PINOUT_DEF) doc/pinout.rst doc/pinout.csv --check

# Rebuild release 1.0's layout from nothing
layout-rebuild:
	rm -rf $(FLOW_BUILD)
	$(MAKE) --no-print-directory $(FLOW_BUILD)/paut_chip.gds $(FLOW_BUILD)/final.odb

# Build main's layout from nothing and run the sign-off command and the own checks on it, beside release 1.4's
# rebuild from its commit and the derivative's estimate
signoff:
	scripts/run_signoff.sh

# Check an earlier release's commit out of this repository's history into build/releases, build its layout with its
# own Makefile and compare every layout made on the way with the recorded digests. RELEASE_POWER=1 also runs
# release 1.4's own power check there, which the derivative's estimate reads.
RELEASE_DIGESTS ?= runs/release_digests.csv
RELEASE_BUILD ?= $(BUILD_DIR)/releases
RELEASE_POWER ?=

release-rebuild-%:
	$(PYTHON) scripts/release_rebuild.py $* --record $(RELEASE_DIGESTS) --folder $(RELEASE_BUILD)/$* \
	  $(if $(filter 1,$(RELEASE_POWER)),--power)

# See the comparison fail on a copy of release 1.4's rebuilt layout with one cell moved
RELEASE_PROBE_FLOW ?= $(RELEASE_BUILD)/1.4/src/build/metal/flow

release-compare-probe:
	$(PYTHON) scripts/release_compare_probe.py $(RELEASE_DIGESTS) 1.4 $(RELEASE_PROBE_FLOW)/final.def \
	  $(RELEASE_PROBE_FLOW)/paut_chip.gds $(BUILD_DIR)/release_probe

# Run every check of a landing
ci:
	scripts/run_ci.sh

clean:
	rm -rf $(BUILD_DIR)/*

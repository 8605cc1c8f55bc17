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
include eco/eco.mk
include eco/spares.mk
include eco/metal.mk
include eco/metal_spares.mk
include eco/base_layers.mk

# The spare flop trial stands outside the release. Its rules are read only for its own goals, so that neither make
# signoff nor CI reaches it, and the sub-makes that build its layouts read the release's rules alone.
ifneq ($(filter spare-flop-trial%,$(MAKECMDGOALS)),)
include eco/spare_flop_trial.mk
endif

.PHONY: help ci signoff layout-rebuild pinout check-pinout cases check-cases check-model check-case-mutants \
	signoff-function signoff-early clean

help:
	@echo "make ci              the checks that run on every landing"
	@echo "make synth           synthesis of paut_chip"
	@echo "make place           floorplan, power grid, scan and placement"
	@echo "make signoff         the full build from nothing, the sign-off command and the own checks on release 1.4"
	@echo "                     (SIGNOFF_JOBS=N: at most N sign-off runs at once, 2 by default)"
	@echo "make cases           regenerate the test cases from the reference model"
	@echo "make check-case-mutants  each lane case against its mutants of the RTL"
	@echo "make spare-flop-trial  one spare flop clocked in metal on release 1.3, outside the release (and -probe)"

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

# Rebuild releases 1.0 to 1.3 from nothing to GDS and compare them with their records, build release 1.4 on them, and
# run the sign-off command and the own checks on release 1.4. SIGNOFF_JOBS caps the sign-off runs at once.
SIGNOFF_JOBS ?= 2

signoff:
	SIGNOFF_JOBS="$(SIGNOFF_JOBS)" scripts/run_signoff.sh

# Run every check of a landing
ci:
	scripts/run_ci.sh

clean:
	rm -rf $(BUILD_DIR)/*

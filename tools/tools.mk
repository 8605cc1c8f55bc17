# Tool commands and rules

SHELL := /bin/bash

SYNTHESIS_TOOL ?= gatesyn
LAYOUT_TOOL ?= laypnr
SIMULATOR ?= poppy
EQUIVALENCE_TOOL ?= eqcheck

BUILD_DIR ?= build
FLOW_BUILD ?= $(BUILD_DIR)/flow

# The router's own commands, which the layout scripts call by neutral names
export LAYOUT_HOOKS ?= tools/layout_hooks.tcl

# Run one layout stage script, with optional settings of its own: $(call run_layout,SCRIPT,STAGE[,NAME=VALUE ...])
define run_layout
	@mkdir -p $(FLOW_BUILD)/logs
	@echo "layout: $(2)"
	set -o pipefail; $(3) $(LAYOUT_TOOL) -exit $(1) 2>&1 | tee $(FLOW_BUILD)/logs/$(2).log
endef

# List the RTL from design.json, unless RTL_LIST names a file list of its own
RTL_LIST ?= $(FLOW_BUILD)/rtl.f

$(FLOW_BUILD)/rtl.f: design.json
	@mkdir -p $(FLOW_BUILD)
	python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))' > $@
	@echo "synthesis: $$(wc -l < $@) RTL files listed in $@"

# Synthesize the chip at the slow corner
$(FLOW_BUILD)/1_synth.v: $(RTL_LIST) $(shell cat $(RTL_LIST) 2>/dev/null) $(wildcard constraints/*.sdc) tools/synth.tcl flow/settings.mk
	@mkdir -p $(FLOW_BUILD)/logs
	set -o pipefail; \
	rm -rf $(FLOW_BUILD)/1_synth_stages; \
	SYNTH_FILE_LIST=$(RTL_LIST) SYNTH_NETLIST=$@ SYNTH_REPORTS=$(FLOW_BUILD)/reports SYNTH_SDC=$(FLOW_SDC) \
	SYNTH_STAGES=$(FLOW_BUILD)/1_synth_stages \
	SYNTH_INCLUDE_DIRS="$(SYNTH_INCLUDE_DIRS)" \
	$(SYNTHESIS_TOOL) tools/synth.tcl 2>&1 | tee $(FLOW_BUILD)/logs/1_synth.log

# Design checks beyond the sign-off command

# Read this file once, also where the sub-makes of the checks target name it beside the Makefile
ifndef CHECKS_MAKEFILE
CHECKS_MAKEFILE := scripts/checks.mk

SHELL := /bin/bash

BUILD_DIR ?= build
FLOW_BUILD ?= $(BUILD_DIR)/flow
CHECKS_BUILD ?= $(BUILD_DIR)/checks
PYTHON ?= python3
PDK_ROOT ?= /opt/pdk
FLOW_SDC ?= constraints/paut_chip.func.sdc
SRAM_MACROS ?= RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist
OPENROAD ?= openroad
SIGNOFF_CONFIG ?= signoff/paut_chip.toml
CHECKS_JOBS ?= $(shell nproc)

# Kit views
CHECKS_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
CHECKS_LEFS = $(CHECKS_KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef $(CHECKS_KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
	$(CHECKS_KIT)/sg13g2_io/lef/sg13g2_io.lef $(foreach macro,$(SRAM_MACROS),$(CHECKS_KIT)/sg13g2_sram/lef/$(macro).lef)
CHECKS_TYPICAL_LIBERTY = $(CHECKS_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	$(CHECKS_KIT)/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
	$(foreach macro,$(SRAM_MACROS),$(CHECKS_KIT)/sg13g2_sram/lib/$(macro)_typ_1p20V_25C.lib)
CHECKS_SLOW_LIBERTY = $(CHECKS_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(CHECKS_KIT)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
	$(foreach macro,$(SRAM_MACROS),$(CHECKS_KIT)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)
CHECKS_FAST_LIBERTY = $(CHECKS_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
	$(CHECKS_KIT)/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
	$(foreach macro,$(SRAM_MACROS),$(CHECKS_KIT)/sg13g2_sram/lib/$(macro)_fast_1p32V_m55C.lib)

# Inputs of each check, to be pointed at the final netlist and database when they exist, and the testbench folder,
# which an ECO's checks take from its patched copy
CHECKS_TB ?= tb
GATED_NETLIST ?= $(FLOW_BUILD)/1_synth.v
# Flops that the gated share leaves out and counts apart, as globs, such as a layout's spare flops
GATED_APART ?=
SCAN_NETLIST ?= $(FLOW_BUILD)/3_2_scan_stitch.v
SCAN_CHAIN_LIST ?= $(FLOW_BUILD)/3_2_scan_chains.txt
SCAN_EXCLUDE ?= u_core.u_tap.*
# Flops that the chain table leaves out, as globs: the TAP's, and a later layout's spare flops
SCAN_TABLE_EXCLUDE ?= $(SCAN_EXCLUDE)
RESET_X_NETLIST ?= $(FLOW_BUILD)/1_synth.v
RESET_X_MODELS ?=
MBIST_NETLIST ?= $(FLOW_BUILD)/1_synth.v
MBIST_MODELS ?=
READBACK_NETLIST ?= $(FLOW_BUILD)/1_synth.v
# SRAMs of the memory test's stuck-bit runs, by their names in the fail map. Each macro of each one gets a run with
# the stuck-bit model of its own type from MBIST_MODEL_DIR, and every macro type of the netlist must get a run.
MBIST_FAULT_SRAMS ?= D2 L1 O0
MBIST_MODEL_DIR ?= $(CHECKS_TB)/netlist
# Macros that the SRAMs must use, as LETTER=MACRO for every SRAM whose name starts with LETTER
MBIST_EXPECT ?=
POWER_DEF ?= $(FLOW_BUILD)/3_4_detail_place.def
POWER_NETLIST ?= $(FLOW_BUILD)/3_4_detail_place.v
POWER_SPEF_SLOW ?=
POWER_SPEF_TYPICAL ?=
POWER_SPEF_FAST ?=
CHECK_CLOCK_DEF ?= $(FLOW_BUILD)/3_4_detail_place.def
CHECK_CLOCK_SPEF ?=
CHECK_CLOCK_SDC ?= $(FLOW_SDC)
# Release 1.4's build inside its checkout, which make release-rebuild-1.4 RELEASE_POWER=1 makes, for the derivative's
# estimate and the link clock measurement
RELEASE_1_4_BUILD ?= $(BUILD_DIR)/releases/1.4/src/build
CHECK_CLOCK_REPORT_SINKS ?=
# Clock pins that the insertion and skew leave out and report apart, such as a layout's spare cells'
CHECK_CLOCK_APART_SINKS ?=

# Targets of the specification
GATED_TARGET ?= 90
IDLE_LIMIT ?= 15
PARTIAL_LIMIT ?= 45
CHECK_CLOCK_MAX_INSERTION ?= 3.5
CHECK_CLOCK_MAX_SKEW ?= 0.6
CHECK_CLOCK_MAX_FANOUT ?= 64

CHECKS = check-gated-flops check-scan-shift check-reset-x check-mbist check-power check-clock-tree \
	check-verilator-benches

.PHONY: checks check-gated-flops check-scan-table check-power check-clock-tree check-verilator-benches supply-step \
	link-clock derivative-floorplan crossbar-wire \
	check-sram-energy power-units power-estimate power-estimate-2.0 power-estimate-2.0-probe check-power-span \
	check-power-span-probe macro-mw check-pad-ring check-pad-pairs \
	check-layout-script-errors check-kit-library-race

# Run every check and count the results
checks:
	@passed=0; failed=0; \
	for check in $(CHECKS); do \
	  echo "checks: $$check"; \
	  if $(MAKE) --no-print-directory -f Makefile -f $(CHECKS_MAKEFILE) $$check; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "checks: $$check failed"; fi; \
	done; \
	echo "checks: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Count the flops behind clock gates
check-gated-flops:
	$(PYTHON) scripts/gated_flops.py $(GATED_NETLIST) $(addprefix --liberty ,$(CHECKS_TYPICAL_LIBERTY)) \
	  --target $(GATED_TARGET) $(if $(GATED_APART),--apart $(foreach pattern,$(GATED_APART),'$(pattern)'))

# Check the chain list against the stitched netlist and write the shift bench's table
check-scan-table: $(CHECKS_BUILD)/scan/scan_chains.svh

$(CHECKS_BUILD)/scan/scan_chains.svh: $(SCAN_NETLIST) $(SCAN_CHAIN_LIST) scripts/scan_chain_table.py \
	scripts/gate_netlist.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/scan_chain_table.py $(SCAN_NETLIST) $(SCAN_CHAIN_LIST) \
	  $(addprefix --liberty ,$(CHECKS_TYPICAL_LIBERTY)) --exclude $(foreach pattern,$(SCAN_TABLE_EXCLUDE),'$(pattern)') --output $@

# Estimate idle and partial power against full load from the netlist's simulated activity, at every corner. The
# runs are simulated once, and the corners differ in their Liberty and parasitics alone. The partial and full loads
# are taken from the first rise of rx_active to its last fall in their own VCDs, and idle, which has no window, over
# its whole run. The SRAMs' internal power is their transitions counted one by one over the same span and priced by
# the Liberty group whose condition holds (scripts/macro_energy.py), since the timer takes an access's enables as
# independent and so gives only part of each access. POWER_WHOLE_RUNS=1 takes every load over its whole run.
POWER_IDLE_VCD ?= $(CHECKS_BUILD)/power/idle.vcd
POWER_PARTIAL_VCD ?= $(CHECKS_BUILD)/power/partial.vcd
POWER_FULL_VCD ?= $(CHECKS_BUILD)/power/workload.vcd
POWER_REPORT ?= $(CHECKS_BUILD)/power/report
POWER_WHOLE_RUNS ?=
POWER_JOBS ?= 3
POWER_CORNER_OPTIONS = $(addprefix --liberty slow:,$(CHECKS_SLOW_LIBERTY)) \
	$(addprefix --liberty typical:,$(CHECKS_TYPICAL_LIBERTY)) $(addprefix --liberty fast:,$(CHECKS_FAST_LIBERTY)) \
	$(if $(POWER_SPEF_SLOW),--spef slow:$(POWER_SPEF_SLOW)) \
	$(if $(POWER_SPEF_TYPICAL),--spef typical:$(POWER_SPEF_TYPICAL)) \
	$(if $(POWER_SPEF_FAST),--spef fast:$(POWER_SPEF_FAST))

check-power: $(POWER_IDLE_VCD) $(POWER_PARTIAL_VCD) $(POWER_FULL_VCD)
	$(PYTHON) scripts/power_ratio.py $(POWER_DEF) $(POWER_NETLIST) \
	  --idle $(POWER_IDLE_VCD) --partial $(POWER_PARTIAL_VCD) --full $(POWER_FULL_VCD) \
	  $(addprefix --lef ,$(CHECKS_LEFS)) $(POWER_CORNER_OPTIONS) --sdc $(FLOW_SDC) --jobs $(POWER_JOBS) \
	  --output $(POWER_REPORT) --idle-limit $(IDLE_LIMIT) --partial-limit $(PARTIAL_LIMIT) \
	  --openroad $(OPENROAD) $(if $(filter 1,$(POWER_WHOLE_RUNS)),--whole-runs)

# Run the kit's main and maximal DRC decks on the pad ring, cut out of the chip's GDS from the die edge to 5 um
# inside the pads, because the sign-off command takes each pad as a black box and so sees neither the pads' insides
# nor their joints. Each side runs on its own, with its two corners and the whole seal ring.
PAD_RING_GDS ?= $(FLOW_BUILD)/paut_chip.gds
PAD_RING_DEPTH ?= $(shell $(PYTHON) -c 'print($(SEAL_RING) + $(BOND_PAD) + $(PAD_DEPTH) + 5)')
PAD_RING_JOBS ?= 3

check-pad-ring: $(PAD_RING_GDS)
	$(PYTHON) scripts/pad_ring_drc.py $(PAD_RING_GDS) --depth $(PAD_RING_DEPTH) --run-dir $(CHECKS_BUILD)/pad_ring \
	  --jobs $(PAD_RING_JOBS) --report $(CHECKS_BUILD)/pad_ring_markers.csv

# Run the GDS merge, the fill and the bond pad script on wrong inputs: each must end with a non-zero status, print its
# error line and write nothing, since a make rule takes a status of 0 as done
check-layout-script-errors:
	$(PYTHON) scripts/layout_script_errors.py --run-dir $(CHECKS_BUILD)/layout_script_errors --klayout $(KLAYOUT)

# Start 24 KLayout runs of the kit's launcher at once with one shared temporary folder, four times: each must load
# the kit's PyCell library, which writes its modules to the temporary folder under fixed names while it loads
check-kit-library-race:
	$(PYTHON) scripts/kit_library_race.py --launcher "$(KIT_KLAYOUT)" --klayout $(KLAYOUT) --runs 24 --rounds 4 \
	  --run-dir $(CHECKS_BUILD)/kit_library_race

# Find the pairs of the chip's pad cells that can't abut, with the same decks on a strip of every ordered pair, and
# hold the pad plan's spaced joints to them
check-pad-pairs:
	$(PYTHON) scripts/pad_pairs.py --run-dir $(CHECKS_BUILD)/pad_pairs --jobs 4

# Compare the sign-off configuration's power span with the windows of the workload's VCD, and see it fail on a start
# two core cycles early
POWER_SPAN_VCD ?= $(POWER_FULL_VCD)
POWER_SPAN_ARGS ?=

check-power-span: $(POWER_SPAN_VCD)
	$(PYTHON) scripts/receive_span.py $(POWER_SPAN_VCD) --config $(SIGNOFF_CONFIG) $(POWER_SPAN_ARGS)

check-power-span-probe: $(POWER_SPAN_VCD)
	@$(PYTHON) scripts/receive_span.py $(POWER_SPAN_VCD) --config $(SIGNOFF_CONFIG) --shift-from-cycles -2 \
	  > $(BUILD_DIR)/power_span_probe.log 2>&1; status=$$?; cat $(BUILD_DIR)/power_span_probe.log; \
	  if [ $$status -ne 1 ] || ! grep -q "^power span: FAIL: from_ns" $(BUILD_DIR)/power_span_probe.log; then \
	    echo "power span probe: FAIL: a start two core cycles early was taken"; exit 1; fi
	@echo "power span probe: PASS: a start two core cycles early was refused"

# Print the SRAM power that the sign-off configuration adds to each macro, from the power check's workload at the
# typical corner over its windows
macro-mw:
	$(PYTHON) scripts/macro_power.py --report $(POWER_REPORT) --config $(SIGNOFF_CONFIG)

# Split the power check's partial and full loads by unit at the slow corner, beside the share of each unit's work
# that the partial load needs
power-units:
	$(PYTHON) scripts/partial_units.py $(POWER_NETLIST) --report $(POWER_REPORT) \
	  $(addprefix --liberty ,$(CHECKS_SLOW_LIBERTY))

# Estimate the partial-load power plan, change by change, in both loads at the slow corner from the power check's
# instance table and VCDs, without changing the design. The estimate counts the cases' link beats over whole runs,
# so it reads a power check made with POWER_WHOLE_RUNS=1.
power-estimate:
	$(PYTHON) scripts/partial_estimate.py $(POWER_NETLIST) --report $(POWER_REPORT) \
	  $(addprefix --liberty ,$(CHECKS_SLOW_LIBERTY))

# Estimate the derivative's four changes and the fixes of its review in every load at every corner, from a release's
# power check, with the new delay memory's own Liberty, and judge the bars at the slow corner. The inputs default to
# release 1.4's power check as make signoff builds it, and its SRAMs are named apart from SRAM_MACROS, which the
# derivative changes.
DERIVATIVE_NETLIST ?= $(RELEASE_1_4_BUILD)/metal/flow/final.v
DERIVATIVE_REPORT ?= $(RELEASE_1_4_BUILD)/checks_metal/power/report
DERIVATIVE_RELEASE_MACROS ?= RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist \
	RM_IHPSG13_1P_512x32_c2_bm_bist
DERIVATIVE_DELAY_MACRO ?= RM_IHPSG13_2P_256x32_c2_bm_bist
DERIVATIVE_FULL_LIMIT ?= 38.0
DERIVATIVE_IDLE_LIMIT ?= 14
DERIVATIVE_PARTIAL_LIMIT ?= 49.8
DERIVATIVE_CASES ?= tests/cases
DERIVATIVE_JOBS ?= 3
DERIVATIVE_LOG ?= $(BUILD_DIR)/derivative_estimate.log
DERIVATIVE_SRAM_LIB = $(CHECKS_KIT)/sg13g2_sram/lib

# Name the Liberty of a corner: the cells', the release's SRAMs' and the new delay memory's
derivative_liberty = --liberty $(1):$(CHECKS_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_$(2).lib \
	--liberty $(1):$(CHECKS_KIT)/sg13g2_io/lib/sg13g2_io_$(3).lib \
	$(foreach macro,$(DERIVATIVE_RELEASE_MACROS),--liberty $(1):$(DERIVATIVE_SRAM_LIB)/$(macro)_$(4).lib)
derivative_delay = --delay-liberty $(1):$(DERIVATIVE_SRAM_LIB)/$(2)_$(3).lib
DERIVATIVE_SLOW = $(call derivative_liberty,slow,slow_1p08V_125C,slow_1p08V_3p0V_125C,slow_1p08V_125C)
DERIVATIVE_TYPICAL = $(call derivative_liberty,typical,typ_1p20V_25C,typ_1p2V_3p3V_25C,typ_1p20V_25C) \
	$(call derivative_delay,typical,$(DERIVATIVE_DELAY_MACRO),typ_1p20V_25C)
DERIVATIVE_FAST = $(call derivative_liberty,fast,fast_1p32V_m40C,fast_1p32V_3p6V_m40C,fast_1p32V_m55C) \
	$(call derivative_delay,fast,$(DERIVATIVE_DELAY_MACRO),fast_1p32V_m55C)
DERIVATIVE_COMMAND = $(PYTHON) scripts/derivative_estimate.py $(DERIVATIVE_NETLIST) --report $(DERIVATIVE_REPORT) \
	--jobs $(DERIVATIVE_JOBS)

power-estimate-2.0:
	set -o pipefail; $(DERIVATIVE_COMMAND) $(DERIVATIVE_SLOW) \
	  $(call derivative_delay,slow,$(DERIVATIVE_DELAY_MACRO),slow_1p08V_125C) $(DERIVATIVE_TYPICAL) \
	  $(DERIVATIVE_FAST) --delay-macro $(DERIVATIVE_DELAY_MACRO) --full-limit $(DERIVATIVE_FULL_LIMIT) \
	  --idle-limit $(DERIVATIVE_IDLE_LIMIT) --partial-limit $(DERIVATIVE_PARTIAL_LIMIT) --cases $(DERIVATIVE_CASES) \
	  | tee $(DERIVATIVE_LOG)

# See the estimate refuse four wrong inputs: the workload's commands as the partial case, the 256x16's Liberty as the
# delay memory's, the typical corner's Liberty for the slow corner's report, and the delay memory's typical Liberty at
# the slow corner. Each must stop with its own error.
DERIVATIVE_PROBE_DIR = $(BUILD_DIR)/derivative_probe

define derivative_probe
	@echo "derivative estimate probe: $(1)"
	@$(DERIVATIVE_COMMAND) $(3) > $(DERIVATIVE_PROBE_DIR)/$(1).log 2>&1; status=$$?; \
	  grep "ERROR" $(DERIVATIVE_PROBE_DIR)/$(1).log; \
	  if [ $$status -ne 2 ] || ! grep -q "^derivative estimate: ERROR: $(2)" $(DERIVATIVE_PROBE_DIR)/$(1).log; then \
	    echo "derivative estimate probe: FAIL: $(1) was not refused"; exit 1; fi
endef

power-estimate-2.0-probe:
	@rm -rf $(DERIVATIVE_PROBE_DIR)
	@mkdir -p $(DERIVATIVE_PROBE_DIR)/cases
	cp -r $(DERIVATIVE_CASES)/idle $(DERIVATIVE_CASES)/workload $(DERIVATIVE_PROBE_DIR)/cases/
	cp -r $(DERIVATIVE_CASES)/workload $(DERIVATIVE_PROBE_DIR)/cases/partial
	$(call derivative_probe,workload_as_partial,partial: the replay gives,$(DERIVATIVE_SLOW) \
	  $(call derivative_delay,slow,$(DERIVATIVE_DELAY_MACRO),slow_1p08V_125C) $(DERIVATIVE_TYPICAL) $(DERIVATIVE_FAST) \
	  --cases $(DERIVATIVE_PROBE_DIR)/cases)
	$(call derivative_probe,delay_memory_256x16,RM_IHPSG13_2P_256x16_c2_bm_bist at slow holds 256 words of 16 bits,\
	  $(DERIVATIVE_SLOW) $(call derivative_delay,slow,RM_IHPSG13_2P_256x16_c2_bm_bist,slow_1p08V_125C) \
	  --delay-macro RM_IHPSG13_2P_256x16_c2_bm_bist)
	$(call derivative_probe,typical_liberty_at_slow,slow idle: .* draws,\
	  $(call derivative_liberty,slow,typ_1p20V_25C,typ_1p2V_3p3V_25C,typ_1p20V_25C) \
	  $(call derivative_delay,slow,$(DERIVATIVE_DELAY_MACRO),typ_1p20V_25C) $(DERIVATIVE_TYPICAL) $(DERIVATIVE_FAST))
	$(call derivative_probe,typical_delay_memory_at_slow,.*typ_1p20V_25C.lib is characterized at 1.2 V,\
	  $(DERIVATIVE_SLOW) $(call derivative_delay,slow,$(DERIVATIVE_DELAY_MACRO),typ_1p20V_25C) $(DERIVATIVE_TYPICAL) \
	  $(DERIVATIVE_FAST))
	@echo "derivative estimate probe: PASS: the four wrong inputs were refused"

# Price the SRAM transitions of a small hand-made VCD: a write, a read and an idle edge of the focal-law memory's
# element store. The slow Liberty gives 0.0300 + 0.0051 (enables rise), 35.0454 (write), 0.0004 + 0.0041 (write
# enable falls, read enable rises), 29.1692 (read) and 0.0003 + 0.0013 (enables fall) pJ, 64.2558 pJ in 40 ns or
# 1.606 mW. The same VCD without the memory enable must be refused.
SRAM_ENERGY_CASES = tests/cases/checks
SRAM_ENERGY_ARGS = $(addprefix --liberty ,$(CHECKS_SLOW_LIBERTY)) \
	--instance u_core.u_law.u_element_ram.u_macro:RM_IHPSG13_1P_512x32_c2_bm_bist

check-sram-energy:
	@set -o pipefail; $(PYTHON) scripts/macro_energy.py $(SRAM_ENERGY_CASES)/sram_access.vcd $(SRAM_ENERGY_ARGS) \
	  | tee $(BUILD_DIR)/sram_energy.log
	@grep -q "u_core.u_law.u_element_ram.u_macro 1.606 mW$$" $(BUILD_DIR)/sram_energy.log \
	  || { echo "sram energy: FAIL: expected 1.606 mW"; exit 1; }
	@if $(PYTHON) scripts/macro_energy.py $(SRAM_ENERGY_CASES)/sram_no_enable.vcd $(SRAM_ENERGY_ARGS); then \
	  echo "sram energy: FAIL: a VCD without the memory enable was priced"; exit 1; fi
	@echo "sram energy: PASS: 1.606 mW as priced by hand, and the VCD without the memory enable refused"

# Cut the workload's activity into slices around a window's opening and closing, and estimate the core power of
# each at the typical and fast corners. It reads the workload VCD that check-power has filtered to the chip. As in
# check-power, the SRAMs' internal power of each slice comes from their counted transitions.
SUPPLY_STEP_VCD ?= $(POWER_REPORT)/full_whole.vcd
SUPPLY_STEP_DIR = $(CHECKS_BUILD)/supply_step

supply-step:
	$(PYTHON) scripts/supply_step.py $(SUPPLY_STEP_VCD) --output $(SUPPLY_STEP_DIR)/slices --open-window 0 \
	  --close-window 5
	@set -o pipefail; for corner in typ fast; do \
	  if [ $$corner = typ ]; then liberty="$(CHECKS_TYPICAL_LIBERTY)"; spef=$(POWER_SPEF_TYPICAL); \
	  else liberty="$(CHECKS_FAST_LIBERTY)"; spef=$(POWER_SPEF_FAST); fi; \
	  test -n "$$spef" || { echo "supply step: no SPEF for $$corner"; exit 1; }; \
	  echo "supply step: estimating the slices at $$corner, log in $(SUPPLY_STEP_DIR)/$$corner.log"; \
	  mkdir -p $(SUPPLY_STEP_DIR)/$$corner; \
	  POWER_OUTPUT=$(SUPPLY_STEP_DIR)/$$corner POWER_LEFS="$(CHECKS_LEFS)" POWER_LIBERTY="$$liberty" \
	  POWER_DEF=$(POWER_DEF) POWER_SDC=$(FLOW_SDC) POWER_SPEF=$$spef POWER_SCOPE=paut_tb/dut \
	  POWER_RUNS="$$(cat $(SUPPLY_STEP_DIR)/slices/runs.txt)" $(OPENROAD) -no_init -exit scripts/supply_step.tcl \
	  > $(SUPPLY_STEP_DIR)/$$corner.log 2>&1 & \
	done; wait
	$(PYTHON) scripts/supply_step.py --summary $(SUPPLY_STEP_DIR)/typ.log $(SUPPLY_STEP_DIR)/fast.log --voltages 1.2 1.32 \
	  --slices $(SUPPLY_STEP_DIR)/slices --def $(POWER_DEF) $(addprefix --liberty typ:,$(CHECKS_TYPICAL_LIBERTY)) \
	  $(addprefix --liberty fast:,$(CHECKS_FAST_LIBERTY))

# Measure the core clock's insertion and skew at the slow corner
check-clock-tree:
	CLOCK_PORT=clk CLOCK_DEF=$(CHECK_CLOCK_DEF) CLOCK_SPEF=$(CHECK_CLOCK_SPEF) CLOCK_SDC=$(CHECK_CLOCK_SDC) \
	CLOCK_LEFS="$(CHECKS_LEFS)" CLOCK_LIBERTY="$(CHECKS_SLOW_LIBERTY)" \
	CLOCK_MAX_INSERTION=$(CHECK_CLOCK_MAX_INSERTION) CLOCK_MAX_SKEW=$(CHECK_CLOCK_MAX_SKEW) \
	CLOCK_MAX_FANOUT=$(CHECK_CLOCK_MAX_FANOUT) CLOCK_REPORT_SINKS="$(CHECK_CLOCK_REPORT_SINKS)" \
	CLOCK_APART_SINKS="$(CHECK_CLOCK_APART_SINKS)" $(OPENROAD) -no_init -exit scripts/clock_tree.tcl

# Measure the link clock at the link port registers against their own mean and the mean of every link_clk sink, on
# release 1.4's final layout and hand-off views at the slow corner, as make release-rebuild-1.4 RELEASE_POWER=1
# leaves them, unless pointed elsewhere
LINK_CLOCK_DEF ?= $(RELEASE_1_4_BUILD)/metal/flow/final.def
LINK_CLOCK_SPEF ?= $(RELEASE_1_4_BUILD)/metal/handoff/paut_chip_slow.spef
LINK_CLOCK_SDC ?= $(RELEASE_1_4_BUILD)/metal/handoff/paut_chip.func.sdc
LINK_CLOCK_LIBERTY ?= $(CHECKS_SLOW_LIBERTY)
LINK_CLOCK_WINDOW ?= 0.3
LINK_CLOCK_THREADS ?= 4

link-clock:
	@mkdir -p $(CHECKS_BUILD)/link_clock
	LINK_CLOCK=link_clk LINK_WINDOW=$(LINK_CLOCK_WINDOW) LINK_LEFS="$(CHECKS_LEFS)" LINK_LIBERTY="$(LINK_CLOCK_LIBERTY)" \
	LINK_DEF=$(LINK_CLOCK_DEF) LINK_SPEF=$(LINK_CLOCK_SPEF) LINK_SDC=$(LINK_CLOCK_SDC) \
	LINK_RISE='$(LINK_CAPTURE_RISE)' LINK_FALL='$(LINK_CAPTURE_FALL)' LINK_TABLE=$(CHECKS_BUILD)/link_clock/port_registers.csv \
	$(OPENROAD) -threads $(LINK_CLOCK_THREADS) -no_init -exit scripts/link_clock.tcl

# Size release 2.0's core from the baseline's synthesis, which has release 1.4's function, place its SRAMs and check
# the plan's figures
DERIVATIVE_MACROS = RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist
FLOORPLAN_SYNTHESIS ?= $(FLOW_BUILD)/reports/synth_cells.txt
FLOORPLAN_NETLIST ?= $(FLOW_BUILD)/1_synth.v

derivative-floorplan:
	$(PYTHON) scripts/derivative_floorplan.py $(foreach macro,$(DERIVATIVE_MACROS),--lef $(CHECKS_KIT)/sg13g2_sram/lef/$(macro).lef) \
	  --synthesis $(FLOORPLAN_SYNTHESIS) --netlist $(FLOORPLAN_NETLIST) $(addprefix --liberty ,$(CHECKS_TYPICAL_LIBERTY)) \
	  --release-floorplan $(FLOW_BUILD)/2_1_macros.json $(FLOW_BUILD)/2_1_macros.tcl $(DERIVATIVE_FLOORPLAN_OPTIONS)

# Sum the half-perimeter of the frame's nets into the crossbar and of the crossbar's nets to the lanes on a placement,
# against the estimate of release 2.0's floorplan
CROSSBAR_DEF ?= $(FLOW_BUILD)/3_4_detail_place.def
CROSSBAR_LIMIT ?= 103
CROSSBAR_GROUPS = {frame into the crossbar} u_core.u_link_rx.u_assembler.* {samples to the lanes} u_core.u_xbar.g_lane* \
	{lane control} u_core.u_xbar.lane_*

crossbar-wire:
	CROSSBAR_LEFS="$(CHECKS_LEFS)" CROSSBAR_DEF=$(CROSSBAR_DEF) CROSSBAR_LIMIT=$(CROSSBAR_LIMIT) \
	CROSSBAR_GROUPS='$(CROSSBAR_GROUPS)' $(OPENROAD) -threads 4 -no_init -exit scripts/crossbar_wire.tcl

# Cell models for Verilator, from the kit's Liberty. The clock gate cell has no function that the reader takes, so
# its model is the bench's own.
CHECKS_VERILATOR_CELLS = $(CHECKS_BUILD)/cells/sg13g2_cells.v $(CHECKS_TB)/netlist/sg13g2_slgcp_1.sv

$(CHECKS_BUILD)/cells/sg13g2_cells.v: $(CHECKS_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
	@mkdir -p $(@D)
	TMPDIR=/tmp yosys -q -p "read_liberty -ignore_miss_func $<; write_verilog -noattr $@"
	@echo "cells: wrote $@"

# Build the netlist benches in Verilator, and run the two that two states can judge
CHECKS_VERILATOR_KIT = $(CHECKS_TB)/models/*.v -v $(CHECKS_KIT)/sg13g2_io/verilog/sg13g2_io.v \
	$(CHECKS_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(CHECKS_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	$(foreach macro,$(SRAM_MACROS),$(CHECKS_KIT)/sg13g2_sram/verilog/$(macro).v)
CHECKS_VERILATOR = verilator --binary --timing -DFUNCTIONAL -Wno-fatal -Wno-lint -Wno-style -Wno-MODDUP \
	--x-assign unique --x-initial unique -j $(CHECKS_JOBS)

check-verilator-benches: $(CHECKS_BUILD)/scan/scan_chains.svh $(CHECKS_BUILD)/cells/sg13g2_cells.v
	@mkdir -p $(CHECKS_BUILD)/verilator
	@for bench in scan_shift_tb:$(SCAN_NETLIST) mbist_tb:$(MBIST_NETLIST) reset_x_tb:$(RESET_X_NETLIST); do \
	  top=$${bench%%:*}; netlist=$${bench#*:}; \
	  echo "verilator: building $$top on $$netlist, log in $(CHECKS_BUILD)/verilator/$$top.build.log"; \
	  $(CHECKS_VERILATOR) --top-module $$top --Mdir $(CHECKS_BUILD)/verilator/$$top -o $$top \
	    -I$(CHECKS_BUILD)/scan -I$(CHECKS_TB)/netlist $(CHECKS_TB)/netlist/$$top.sv $$netlist $(CHECKS_VERILATOR_CELLS) \
	    $(CHECKS_VERILATOR_KIT) > $(CHECKS_BUILD)/verilator/$$top.build.log 2>&1 \
	    || { tail -n 20 $(CHECKS_BUILD)/verilator/$$top.build.log; exit 1; }; \
	done
	@for top in scan_shift_tb mbist_tb; do \
	  echo "verilator: running $$top"; \
	  timeout 600 $(CHECKS_BUILD)/verilator/$$top/$$top +verilator+rand+reset+2 \
	    | tee $(CHECKS_BUILD)/verilator/$$top.log | grep -v '^- ' | tail -n 3; \
	  test $${PIPESTATUS[0]} -eq 0 || exit 1; \
	done

# Scratch build of the memory test, not a release. The delay memories' wrapper is replaced by one on two two-port
# 256x32 macros, banked by the top address bit, and the rest of the RTL is the release's. Synthesis reads the 256x32's
# Liberty beside the release's macros. The netlist and the white-box bench must find a stuck bit in a 256x32.
SCRATCH_BUILD ?= $(BUILD_DIR)/scratch/memory_types
SCRATCH_WRAPPER ?= tests/cases/memory_types/sram_2p_512x32.sv
SCRATCH_MACRO = RM_IHPSG13_2P_256x32_c2_bm_bist
SCRATCH_SRAM_MACROS = $(SRAM_MACROS) $(SCRATCH_MACRO)
SCRATCH_RTL_FILES = $(shell $(PYTHON) -c 'import json; \
	print(" ".join(json.load(open("design.json"))["files"]))' | sed 's|rtl/sram_2p_512x32.sv|$(SCRATCH_WRAPPER)|')

.PHONY: check-mbist-scratch check-netlist

# List the scratch RTL
$(SCRATCH_BUILD)/scratch_rtl.f: design.json $(SCRATCH_WRAPPER)
	@mkdir -p $(@D)
	@echo "$(SCRATCH_RTL_FILES)" | tr ' ' '\n' > $@
	@grep -qx '$(SCRATCH_WRAPPER)' $@ || { echo "scratch: $(SCRATCH_WRAPPER) did not replace a file of design.json"; \
	  rm $@; exit 1; }
	@echo "scratch: $$(wc -l < $@) RTL files listed in $@, with $(SCRATCH_WRAPPER)"

# Synthesize the scratch RTL with the flow's script and settings
ifneq ($(FLOW_BUILD),$(SCRATCH_BUILD))
$(SCRATCH_BUILD)/1_synth.v: $(SCRATCH_BUILD)/scratch_rtl.f $(SCRATCH_RTL_FILES) $(wildcard constraints/*.sdc) tools/synth.tcl \
	flow/settings.mk
	$(MAKE) --no-print-directory -f Makefile FLOW_BUILD=$(SCRATCH_BUILD) RTL_LIST=$(SCRATCH_BUILD)/scratch_rtl.f \
	  SRAM_MACROS="$(SCRATCH_SRAM_MACROS)" $@
endif

# Run the memory test on the scratch netlist, where every delay memory must be built of 256x32 macros
check-mbist-scratch: $(SCRATCH_BUILD)/1_synth.v
	$(MAKE) --no-print-directory -f Makefile check-mbist MBIST_NETLIST=$< SRAM_MACROS="$(SCRATCH_SRAM_MACROS)" \
	  CHECKS_BUILD=$(SCRATCH_BUILD)/checks MBIST_EXPECT=D=$(SCRATCH_MACRO)

# Run the netlist checks on the flow's scan-stitched netlist, each after a failed one, and time them
NETLIST_CHECK_NETLIST ?= $(FLOW_BUILD)/3_2_scan_stitch.v
NETLIST_CHECKS = check-mbist check-scan-shift check-reset-x check-readback

check-netlist: $(NETLIST_CHECK_NETLIST)
	@mkdir -p $(CHECKS_BUILD)/netlist
	@passed=0; failed=0; \
	for check in $(NETLIST_CHECKS); do \
	  log=$(CHECKS_BUILD)/netlist/$$check.log; start=$$(date +%s); \
	  echo "netlist: $$check on $(NETLIST_CHECK_NETLIST), log in $$log"; \
	  if $(MAKE) --no-print-directory -f Makefile $$check MBIST_NETLIST=$(NETLIST_CHECK_NETLIST) \
	    SCAN_NETLIST=$(NETLIST_CHECK_NETLIST) RESET_X_NETLIST=$(NETLIST_CHECK_NETLIST) \
	    READBACK_NETLIST=$(NETLIST_CHECK_NETLIST) > $$log 2>&1; then \
	    passed=$$((passed + 1)); verdict=PASS; \
	  else \
	    failed=$$((failed + 1)); verdict=FAIL; tail -n 20 $$log; \
	  fi; \
	  echo "netlist: $$check: $$verdict in $$(( $$(date +%s) - start )) s"; \
	done; \
	echo "netlist: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

include tools/checks.mk

endif

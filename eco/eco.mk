# Release 1.2: configuration read-back, an ECO on release 1.0's routed database

ECO_BUILD ?= $(BUILD_DIR)/eco
ECO_SOURCE ?= $(ECO_BUILD)/src
ECO_FLOW ?= $(ECO_BUILD)/flow
ECO_PATCH ?= eco/readback.patch
ECO_COPIED = rtl tb tests model design.json
ECO_COPIED_FILES := $(shell git ls-files $(ECO_COPIED) 2>/dev/null)

.PHONY: eco-source eco-synth

# Copy the frozen sources and apply the patch. The copy is made beside the last one and synchronized by content, so
# that a file which comes out the same keeps its date and the ECO's stages behind it stay built.
$(ECO_SOURCE)/design.json: $(ECO_PATCH) $(ECO_COPIED_FILES) eco/copy_design.py
	rm -rf $(ECO_SOURCE).new
	mkdir -p $(ECO_SOURCE).new $(ECO_SOURCE)
	cp -rp $(ECO_COPIED) $(ECO_SOURCE).new/
	patch -d $(ECO_SOURCE).new -p1 --forward --no-backup-if-mismatch --quiet < $(ECO_PATCH)
	$(PYTHON) eco/copy_design.py $(ECO_SOURCE).new $(ECO_SOURCE)
	rsync -r --checksum --delete $(ECO_SOURCE).new/ $(ECO_SOURCE)/
	rm -rf $(ECO_SOURCE).new

eco-source: $(ECO_SOURCE)/design.json

# Synthesize the patched copy with release 1.0's script and settings
ifneq ($(FLOW_BUILD),$(ECO_FLOW))
$(ECO_FLOW)/1_synth.v: $(ECO_SOURCE)/design.json tools/synth.tcl flow/settings.mk $(wildcard constraints/*.sdc)
	$(MAKE) --no-print-directory FLOW_BUILD=$(ECO_FLOW) RTL_LIST=$(ECO_SOURCE)/rtl.f $@
endif

eco-synth: $(ECO_FLOW)/1_synth.v

# The ECO's layout stages, which a sub-make that points FLOW_BUILD at the ECO's folder leaves to the flow's rules
ifneq ($(FLOW_BUILD),$(ECO_FLOW))

# ECO settings: the start, the gates beside which new gates hang, the units beside which new registers are placed,
# the fanout limit of the kit's cells, the clock buffer of the tree, and the distance around the ECO's cells in which
# fillers make room for repair (um)
ECO_START ?= $(BUILD_DIR)/flow/final.odb
ECO_GATE_TAPS ?= u_core.u_readback.u_snapshot_gate.u_cell=u_core.u_cfg.u_register_gate.u_cell \
  u_core.u_tap.u_request_gate.u_cell=u_core.u_tap.u_control_gate.u_cell
ECO_PLACE_ANCHORS ?= u_core.u_readback.*=u_core.u_cfg.* u_core.u_tap.*=u_core.u_tap.*
ECO_FANOUT_LIMIT ?= 8
ECO_REPAIR_ROOM ?= 6
ECO_CLOCK_BUFFER ?= sg13g2_buf_4

ECO_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
ECO_LIBERTY = $(ECO_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(ECO_KIT)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $(foreach macro,$(SRAM_MACROS),$(ECO_KIT)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)
ECO_HOOKS ?= tools/eco_hooks.tcl
ECO_ENV = FLOW_BUILD=$(ECO_FLOW) ECO_HOOKS=$(ECO_HOOKS) ECO_START=$(ECO_START) ECO_PATCH_LIST=$(ECO_FLOW)/e_0_patch.tcl \
  ECO_SCAN_CHAINS_START=$(BUILD_DIR)/flow/3_2_scan_chains.txt ECO_GATE_TAPS="$(ECO_GATE_TAPS)" \
  ECO_PLACE_ANCHORS="$(ECO_PLACE_ANCHORS)" ECO_FANOUT_LIMIT=$(ECO_FANOUT_LIMIT) ECO_REPAIR_ROOM=$(ECO_REPAIR_ROOM) ECO_CLOCK_BUFFER=$(ECO_CLOCK_BUFFER)

# Run one ECO stage script, with optional settings of its own: $(call eco_layout,SCRIPT,STAGE[,NAME=VALUE ...])
define eco_layout
	@mkdir -p $(ECO_FLOW)/logs
	@echo "eco: $(2)"
	set -o pipefail; $(ECO_ENV) $(3) $(LAYOUT_TOOL) -exit $(1) 2>&1 | tee $(ECO_FLOW)/logs/$(2).log
endef

.PHONY: eco-diff eco-edit

# Compare the new netlist with release 1.0's by register name
$(ECO_FLOW)/e_0_patch.json: $(BUILD_DIR)/flow/1_synth.v $(ECO_FLOW)/1_synth.v eco/netlist_diff.py scripts/gate_netlist.py
	@mkdir -p $(ECO_FLOW)/logs
	set -o pipefail; $(PYTHON) eco/netlist_diff.py $(BUILD_DIR)/flow/1_synth.v $(ECO_FLOW)/1_synth.v $@ \
	  --liberty $(ECO_LIBERTY) 2>&1 | tee $(ECO_FLOW)/logs/e_0_patch.log

eco-diff: $(ECO_FLOW)/e_0_patch.json

# Copy the cones into release 1.0's routed database, place, hang clocks, stitch scan, repair and route the edit
$(ECO_FLOW)/e_1_edit.odb: $(ECO_START) $(ECO_FLOW)/e_0_patch.json eco/readback_edit.tcl eco/readback_procs.tcl $(ECO_HOOKS) \
  $(FLOW_COMMON)
	$(call eco_layout,eco/readback_edit.tcl,e_1_edit)

eco-edit: $(ECO_FLOW)/e_1_edit.odb

# Repair the new logic on extracted wires in functional mode, then hold in scan shift and capture, where the new
# flops join the chains
ECO_REPAIR_COMMON = eco/readback_repair.tcl eco/readback_procs.tcl $(ECO_HOOKS) $(FLOW_COMMON)

$(ECO_FLOW)/e_2_func_repair.odb: $(ECO_FLOW)/e_1_edit.odb $(ECO_REPAIR_COMMON)
	$(call eco_layout,eco/readback_repair.tcl,e_2_func_repair,REPAIR_FROM=e_1_edit REPAIR_STAGE=e_2_func_repair \
	  REPAIR_SETUP=1 REPAIR_HOLD_MARGIN=$(HOLD_MARGIN))

$(ECO_FLOW)/e_3_shift_hold.odb: $(ECO_FLOW)/e_2_func_repair.odb $(ECO_REPAIR_COMMON)
	$(call eco_layout,eco/readback_repair.tcl,e_3_shift_hold,REPAIR_FROM=e_2_func_repair REPAIR_STAGE=e_3_shift_hold \
	  REPAIR_SETUP=0 REPAIR_HOLD_MARGIN=$(TEST_HOLD_MARGIN) FLOW_SDC=constraints/paut_chip.shift.sdc)

$(ECO_FLOW)/e_4_capture_hold.odb: $(ECO_FLOW)/e_3_shift_hold.odb $(ECO_REPAIR_COMMON)
	$(call eco_layout,eco/readback_repair.tcl,e_4_capture_hold,REPAIR_FROM=e_3_shift_hold REPAIR_STAGE=e_4_capture_hold \
	  REPAIR_SETUP=0 REPAIR_HOLD_MARGIN=$(TEST_HOLD_MARGIN) FLOW_SDC=constraints/paut_chip.capture.sdc)

# Check and write the ECO's final database, DEF and netlist
$(ECO_FLOW)/final.odb: $(ECO_FLOW)/e_4_capture_hold.odb eco/readback_final.tcl $(FLOW_COMMON)
	$(call eco_layout,eco/readback_final.tcl,e_9_final,FINAL_FROM=e_4_capture_hold)

# Merge and fill the ECO's GDS with the flow's scripts
$(ECO_FLOW)/paut_chip_merged.gds: $(ECO_FLOW)/final.odb flow/gds_merge.py
	set -o pipefail; $(KIT_KLAYOUT) $(KLAYOUT) -n sg13g2 -zz -r flow/gds_merge.py -rd def_file=$(ECO_FLOW)/final.def -rd output=$@ \
	  -rd sram_macros="$(SRAM_MACROS)" -rd bond_pad=$(BOND_PAD) -rd bond_exit=$(BOND_PAD_EXIT) -rd seal_ring=$(SEAL_RING) 2>&1 \
	  | grep -v "Box.destroy" | tee $(ECO_FLOW)/logs/e_10_gds_merge.log

$(ECO_FLOW)/paut_chip.gds: $(ECO_FLOW)/paut_chip_merged.gds flow/gds_fill.py
	set -o pipefail; $(KLAYOUT) -zz -r flow/gds_fill.py -rd input_file=$< -rd output=$@ 2>&1 | tee $(ECO_FLOW)/logs/e_11_gds_fill.log

.PHONY: eco-final eco-gds
eco-final: $(ECO_FLOW)/final.odb
eco-gds: $(ECO_FLOW)/paut_chip.gds $(ECO_FLOW)/frozen.toml

endif

# Write the ECO's hand-off views with the flow's rules, and read them back
ECO_HANDOFF_DIR ?= $(ECO_BUILD)/handoff

.PHONY: eco-handoff eco-equivalence
eco-handoff: $(ECO_FLOW)/final.odb $(ECO_FLOW)/paut_chip.gds
	$(MAKE) --no-print-directory FLOW_BUILD=$(ECO_FLOW) HANDOFF_DIR=$(ECO_HANDOFF_DIR) \
	  HANDOFF_CHECK_DIR=$(ECO_BUILD)/handoff_check -o $(ECO_FLOW)/final.odb -o $(ECO_FLOW)/paut_chip.gds handoff

# Prove the ECO's final netlist equal to the patched RTL in functional mode
eco-equivalence: $(ECO_FLOW)/final.odb
	$(MAKE) --no-print-directory FLOW_BUILD=$(ECO_FLOW) RTL_LIST=$(ECO_SOURCE)/rtl.f EQUIVALENCE_STAGE=final \
	  EQUIVALENCE_DIR=$(abspath $(realpath $(BUILD_DIR)))/eco/equivalence -o $(ECO_FLOW)/final.odb equivalence

# The sign-off command on the sources of the patched copy, as CI runs it
ECO_SIGNOFF_CONFIG ?= signoff/paut_chip_eco.toml

.PHONY: signoff-eco-function signoff-eco-run signoff-eco-release

signoff-eco-function: $(ECO_SOURCE)/design.json
	@mkdir -p $(BUILD_DIR)/ci
	signoff run $(ECO_SIGNOFF_CONFIG) --only lock,design,bench --out $(BUILD_DIR)/ci/eco_function

# The whole sign-off of the ECO's layout
signoff-eco-run: $(ECO_FLOW)/paut_chip.gds $(ECO_FLOW)/final.odb $(ECO_FLOW)/frozen.toml
	@mkdir -p $(BUILD_DIR)/signoff
	signoff run $(ECO_SIGNOFF_CONFIG) --out $(BUILD_DIR)/signoff/paut_chip_eco $(SIGNOFF_ARGS)

# Write the [frozen] table from the cells that the edit removed; make eco-frozen-table renews the committed copy
$(ECO_FLOW)/frozen.toml: $(ECO_FLOW)/e_1_edit.odb eco/frozen_table.py
	$(PYTHON) eco/frozen_table.py $(ECO_FLOW)/reports/eco_removed.txt $@ --start $(BUILD_DIR)/flow/final.def

.PHONY: eco-frozen-table
eco-frozen-table: $(ECO_FLOW)/frozen.toml
	cp $< signoff/paut_chip_eco.frozen.toml

# The release bars on the ECO: nothing may be open
signoff-eco-release: $(ECO_FLOW)/paut_chip.gds $(ECO_FLOW)/final.odb $(ECO_FLOW)/frozen.toml
	@mkdir -p $(BUILD_DIR)/signoff
	signoff run $(ECO_SIGNOFF_CONFIG) --release --out $(BUILD_DIR)/signoff/paut_chip_eco_release

# Check the new sinks' arrivals against the others' spread on the edit's placement estimates
.PHONY: eco-clock-placed
eco-clock-placed: $(ECO_FLOW)/e_1_edit.odb
	$(MAKE) --no-print-directory check-clock-tree CHECK_CLOCK_DEF=$(ECO_FLOW)/e_1_edit.def CHECK_CLOCK_SPEF= \
	  CHECK_CLOCK_REPORT_SINKS="u_core.u_readback.*"

# Draw the ECO's added cells and rerouted nets over release 1.0's layout
.PHONY: eco-image
eco-image: doc/images/eco_readback.png

doc/images/eco_readback.png: $(ECO_FLOW)/final.odb eco/eco_image.py
	QT_QPA_PLATFORM=offscreen $(PYTHON) eco/eco_image.py $(BUILD_DIR)/flow/final.def $(ECO_FLOW)/final.def --output $@

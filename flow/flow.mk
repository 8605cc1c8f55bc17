# Layout flow rules

include flow/settings.mk

BUILD_DIR ?= build
FLOW_BUILD ?= $(BUILD_DIR)/flow
PYTHON ?= python3

export PDK_ROOT ?= /opt/pdk
export FLOW_BUILD PYTHON FLOW_THREADS FLOW_SDC SRAM_MACROS DESIGN_TOP NUM_LINES SYNTH_EFFORT
export CORE_UTILIZATION SEAL_RING BOND_PAD PAD_DEPTH CORE_RING_SPACE PADS_PER_SIDE
export MACRO_HALO MACRO_SPACING EDGE_BAND DELAY_CHANNEL DELAY_COLUMN_GAP LAW_CHANNEL LINE_CHANNEL
export CORE_RING_WIDTH CORE_RING_GAP CORE_RING_OFFSET TOP_STRAP_WIDTH TOP_STRAP_PITCH MACRO_STRAP_WIDTH MACRO_STRAP_PITCH ROW_STRAP_WIDTH ROW_STRAP_ROWS
export PLACE_DENSITY MIN_ROUTING_LAYER MAX_ROUTING_LAYER SCAN_CHAINS SCAN_EXCLUDE SYNCHRONIZER_FIRST_STAGE
export SETUP_MARGIN HOLD_MARGIN SRAM_HOLD_MARGIN SLEW_MARGIN CAP_MARGIN MIN_CLOCK_LAYER MAX_CLOCK_LAYER ROUTING_LAYER_ADJUSTMENTS ANTENNA_DIODE ANTENNA_MARGIN FILL_CELLS EXTRACTION_RULES
export CLOCK_CLUSTER_SIZE CLOCK_TREE_SKEW CLOCK_BUFFERS CLOCK_SLEW_LIMIT LINK_CAPTURE_RISE LINK_CAPTURE_FALL LINK_DELAY_CELLS LINK_LEAF_BUFFER

FLOW_COMMON = flow/open.tcl flow/settings.mk $(LAYOUT_HOOKS) $(wildcard constraints/*.sdc)

.PHONY: synth floorplan global-place place clock-tree global-route route eco final gds handoff handoff-views handoff-check signoff-run signoff-rebuild signoff-layout check-floorplan placement-image layout-image units-image

synth: $(FLOW_BUILD)/1_synth.v

# Size the die, place pads and macros, cut the rows
$(FLOW_BUILD)/2_1_floorplan.odb: $(FLOW_BUILD)/1_synth.v flow/floorplan.tcl flow/pad_plan.py flow/macro_plan.py $(FLOW_COMMON)
	$(call run_layout,flow/floorplan.tcl,2_1_floorplan)

# Swap flops for scan flops
$(FLOW_BUILD)/2_2_scan_swap.odb: $(FLOW_BUILD)/2_1_floorplan.odb flow/scan_swap.tcl $(FLOW_COMMON)
	$(call run_layout,flow/scan_swap.tcl,2_2_scan_swap)

# Build the power grid
$(FLOW_BUILD)/2_3_power_grid.odb: $(FLOW_BUILD)/2_2_scan_swap.odb flow/power_grid.tcl $(FLOW_COMMON)
	$(call run_layout,flow/power_grid.tcl,2_3_power_grid)

# Spread the cells
$(FLOW_BUILD)/3_1_global_place.odb: $(FLOW_BUILD)/2_3_power_grid.odb flow/global_place.tcl $(FLOW_COMMON)
	$(call run_layout,flow/global_place.tcl,3_1_global_place)

# Stitch the scan chains by location
$(FLOW_BUILD)/3_2_scan_stitch.odb: $(FLOW_BUILD)/3_1_global_place.odb flow/scan_stitch.tcl flow/scan_chains.py $(FLOW_COMMON)
	$(call run_layout,flow/scan_stitch.tcl,3_2_scan_stitch)

# The stitched netlist, which the stage writes beside its database for the netlist checks
$(FLOW_BUILD)/3_2_scan_stitch.v: $(FLOW_BUILD)/3_2_scan_stitch.odb
	@test -f $@ || { echo "scan stitch: $@ was not written"; exit 1; }

# Place for timing and repair
$(FLOW_BUILD)/3_3_timing_place.odb: $(FLOW_BUILD)/3_2_scan_stitch.odb flow/timing_place.tcl $(FLOW_COMMON)
	$(call run_layout,flow/timing_place.tcl,3_3_timing_place)

# Legalize and report
$(FLOW_BUILD)/3_4_detail_place.odb: $(FLOW_BUILD)/3_3_timing_place.odb flow/detail_place.tcl $(FLOW_COMMON)
	$(call run_layout,flow/detail_place.tcl,3_4_detail_place)

# Build the clock trees
$(FLOW_BUILD)/4_1_clock_tree.odb: $(FLOW_BUILD)/3_4_detail_place.odb flow/clock_tree.tcl flow/clock_roots.tcl $(FLOW_COMMON)
	$(call run_layout,flow/clock_tree.tcl,4_1_clock_tree,CLOCK_STRUCTURE=$(CLOCK_STRUCTURE) CLOCK_ROOT_PORT=$(CLOCK_ROOT_PORT) \
	  CLOCK_TRUNK_DELAY="$(CLOCK_TRUNK_DELAY)" CLOCK_TRUNK_NORTHEAST="$(CLOCK_TRUNK_NORTHEAST)" \
	  CLOCK_TRUNK_STEP=$(CLOCK_TRUNK_STEP) CLOCK_TRUNK_BUFFER=$(CLOCK_TRUNK_BUFFER))

# Repair setup and hold in functional mode behind the trees
$(FLOW_BUILD)/4_2_clock_repair.odb: $(FLOW_BUILD)/4_1_clock_tree.odb flow/clock_repair.tcl $(FLOW_COMMON)
	$(call run_layout,flow/clock_repair.tcl,4_2_clock_repair,REPAIR_FROM=4_1_clock_tree REPAIR_STAGE=4_2_clock_repair REPAIR_SETUP=1 REPAIR_HOLD_MARGIN=$(HOLD_MARGIN))

# Repair hold in scan shift, where chains join registers on different branches
$(FLOW_BUILD)/4_3_shift_hold.odb: $(FLOW_BUILD)/4_2_clock_repair.odb flow/clock_repair.tcl $(FLOW_COMMON)
	$(call run_layout,flow/clock_repair.tcl,4_3_shift_hold,REPAIR_FROM=4_2_clock_repair REPAIR_STAGE=4_3_shift_hold REPAIR_SETUP=0 REPAIR_HOLD_MARGIN=$(TEST_HOLD_MARGIN) FLOW_SDC=constraints/paut_chip.shift.sdc)

# Repair hold in scan capture, where the link registers take the core clock
$(FLOW_BUILD)/4_4_capture_hold.odb: $(FLOW_BUILD)/4_3_shift_hold.odb flow/clock_repair.tcl $(FLOW_COMMON)
	$(call run_layout,flow/clock_repair.tcl,4_4_capture_hold,REPAIR_FROM=4_3_shift_hold REPAIR_STAGE=4_4_capture_hold REPAIR_SETUP=0 REPAIR_HOLD_MARGIN=$(TEST_HOLD_MARGIN) FLOW_SDC=constraints/paut_chip.capture.sdc)

# Route globally and repair antennas
$(FLOW_BUILD)/5_1_global_route.odb: $(FLOW_BUILD)/4_4_capture_hold.odb flow/global_route.tcl $(FLOW_COMMON)
	$(call run_layout,flow/global_route.tcl,5_1_global_route)

# Fill the rows and route in detail
$(FLOW_BUILD)/5_2_detail_route.odb: $(FLOW_BUILD)/5_1_global_route.odb flow/detail_route.tcl $(FLOW_COMMON)
	$(call run_layout,flow/detail_route.tcl,5_2_detail_route)

# Repair timing on the extracted routes, as a script on the routed database
$(FLOW_BUILD)/6_1_eco.odb: $(FLOW_BUILD)/5_2_detail_route.odb flow/eco.tcl $(FLOW_COMMON)
	$(call run_layout,flow/eco.tcl,6_1_eco)

# Check and write the final database, DEF and netlist
$(FLOW_BUILD)/final.odb: $(FLOW_BUILD)/6_1_eco.odb flow/final.tcl $(FLOW_COMMON)
	$(call run_layout,flow/final.tcl,6_2_final)

# Merge the layout with the kit's cells, pads and SRAMs, and add the bond pads and the seal ring
KLAYOUT ?= klayout
KIT_KLAYOUT = flow/kit_klayout.sh

$(FLOW_BUILD)/paut_chip_merged.gds: $(FLOW_BUILD)/final.odb flow/gds_merge.py flow/kit_klayout.sh
	set -o pipefail; $(KIT_KLAYOUT) $(KLAYOUT) -n sg13g2 -zz -r flow/gds_merge.py -rd def_file=$(FLOW_BUILD)/final.def -rd output=$@ \
	  -rd sram_macros="$(SRAM_MACROS)" -rd bond_pad=$(BOND_PAD) -rd bond_exit=$(BOND_PAD_EXIT) -rd seal_ring=$(SEAL_RING) 2>&1 | grep -v "Box.destroy" | tee $(FLOW_BUILD)/logs/7_1_gds_merge.log

# Fill active, poly and metals to the density rules, inside the seal ring
$(FLOW_BUILD)/paut_chip.gds: $(FLOW_BUILD)/paut_chip_merged.gds flow/gds_fill.py
	set -o pipefail; $(KLAYOUT) -zz -r flow/gds_fill.py -rd input_file=$< -rd output=$@ 2>&1 | tee $(FLOW_BUILD)/logs/7_2_gds_fill.log

gds: $(FLOW_BUILD)/paut_chip.gds

# Write the hand-off views: GDS, abstract, netlists, parasitics and a timing view per corner, constraints per mode
HANDOFF_DIR ?= $(BUILD_DIR)/handoff
HANDOFF_CORNERS = slow typ fast
HANDOFF_MODES = func shift capture mbist

$(HANDOFF_DIR)/paut_chip_logic.v $(HANDOFF_DIR)/paut_chip_physical.v $(HANDOFF_DIR)/paut_chip.lef &: $(FLOW_BUILD)/final.odb flow/handoff.tcl $(FLOW_COMMON)
	$(call run_layout,flow/handoff.tcl,8_1_handoff,HANDOFF_DIR=$(HANDOFF_DIR))

# Extract the typical parasitics from the final DEF, which final.odb stands for, with the extractor that sign-off uses
$(HANDOFF_DIR)/paut_chip_typ.spef: $(FLOW_BUILD)/final.odb flow/handoff_spef.tcl
	@mkdir -p $(HANDOFF_DIR) $(FLOW_BUILD)/logs
	set -o pipefail; ROUTED_DEF=$(FLOW_BUILD)/final.def SPEF=$@ openroad -no_splash -threads $(FLOW_THREADS) -exit flow/handoff_spef.tcl 2>&1 \
	  | tee $(FLOW_BUILD)/logs/8_1_handoff_spef.log

$(HANDOFF_DIR)/paut_chip_slow.spef $(HANDOFF_DIR)/paut_chip_fast.spef: $(HANDOFF_DIR)/paut_chip_%.spef: $(HANDOFF_DIR)/paut_chip_typ.spef flow/spef_corner.py
	$(PYTHON) flow/spef_corner.py $< $* $@

$(HANDOFF_DIR)/paut_chip_%.lib: $(HANDOFF_DIR)/paut_chip_%.spef flow/timing_view.tcl
	$(call run_layout,flow/timing_view.tcl,8_2_timing_view_$*,HANDOFF_DIR=$(HANDOFF_DIR) VIEW_CORNER=$*)

$(HANDOFF_DIR)/paut_chip.%.sdc: $(FLOW_BUILD)/final.odb constraints/paut_chip.%.sdc flow/mode_sdc.tcl $(FLOW_COMMON)
	@mkdir -p $(HANDOFF_DIR)
	$(call run_layout,flow/mode_sdc.tcl,8_3_sdc_$*,HANDOFF_DIR=$(HANDOFF_DIR) VIEW_MODE=$* FLOW_SDC=constraints/paut_chip.$*.sdc)

$(HANDOFF_DIR)/paut_chip.gds: $(FLOW_BUILD)/paut_chip.gds
	@mkdir -p $(HANDOFF_DIR)
	cp $< $@

HANDOFF_VIEWS = $(HANDOFF_DIR)/paut_chip.gds $(HANDOFF_DIR)/paut_chip.lef $(HANDOFF_DIR)/paut_chip_logic.v \
  $(HANDOFF_DIR)/paut_chip_physical.v \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/paut_chip_$(corner).spef $(HANDOFF_DIR)/paut_chip_$(corner).lib) \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/paut_chip.$(mode).sdc)

handoff-views: $(HANDOFF_VIEWS)

# Read every view back with the timer and KLayout, and stop on a missing file, a failed read, an unannotated net or
# an unconstrained endpoint. handoff-check alone reads what HANDOFF_DIR holds and builds nothing.
HANDOFF_CHECK_DIR ?= $(BUILD_DIR)/handoff_check
HANDOFF_READBACK = HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_CHECK_DIR=$(HANDOFF_CHECK_DIR) HANDOFF_CORNERS="$(HANDOFF_CORNERS)" \
  HANDOFF_MODES="$(HANDOFF_MODES)" KLAYOUT=$(KLAYOUT) scripts/handoff_check.sh

handoff: handoff-views
	$(HANDOFF_READBACK)

handoff-check:
	$(HANDOFF_READBACK)

# Sign-off of the layout: the whole run on what the flow has built, remaking what is stale
SIGNOFF_CONFIG ?= signoff/paut_chip.toml
SIGNOFF_OUT ?= $(BUILD_DIR)/signoff/paut_chip

# (SIGNOFF_ARGS=--record renews the recorded figures in runs/signoff.csv after a change that moves them.)
SIGNOFF_ARGS ?=

signoff-run: $(FLOW_BUILD)/paut_chip.gds $(FLOW_BUILD)/final.odb
	@mkdir -p $(dir $(SIGNOFF_OUT))
	signoff run $(SIGNOFF_CONFIG) -D flow=$(FLOW_BUILD) --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS)

# Rebuild the layout from nothing, as from a clean checkout, and run the whole sign-off
signoff-rebuild:
	rm -rf $(FLOW_BUILD)
	$(MAKE) signoff-run

# Judge timing, limits and clocks of a new layout in minutes, between whole runs
signoff-layout: $(FLOW_BUILD)/final.odb
	@mkdir -p $(BUILD_DIR)/signoff
	signoff run $(SIGNOFF_CONFIG) -D flow=$(FLOW_BUILD) --only slack,electrical,clocks --out $(BUILD_DIR)/signoff/layout

floorplan: $(FLOW_BUILD)/2_3_power_grid.odb
global-place: $(FLOW_BUILD)/3_1_global_place.odb
place: $(FLOW_BUILD)/3_4_detail_place.odb
clock-tree: $(FLOW_BUILD)/4_4_capture_hold.odb
global-route: $(FLOW_BUILD)/5_1_global_route.odb
route: $(FLOW_BUILD)/5_2_detail_route.odb
eco: $(FLOW_BUILD)/6_1_eco.odb
final: $(FLOW_BUILD)/final.odb

# Check the placed design against the floorplan and scan targets
check-floorplan: $(FLOW_BUILD)/3_4_detail_place.odb
	$(PYTHON) scripts/check_floorplan.py --floorplan $(FLOW_BUILD)/2_1_floorplan.def --placed $(FLOW_BUILD)/3_4_detail_place.def --settings flow/settings.mk

# Draw the placed layout
placement-image: doc/images/placement.png

doc/images/placement.png: $(FLOW_BUILD)/3_4_detail_place.odb flow/placement_image.tcl
	@mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen PLACED_DEF=$(FLOW_BUILD)/3_4_detail_place.def IMAGE=$@ openroad -exit flow/placement_image.tcl

# Draw the routed layout
layout-image: doc/images/layout.png

doc/images/layout.png: $(FLOW_BUILD)/final.odb flow/placement_image.tcl
	@mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen PLACED_DEF=$(FLOW_BUILD)/final.def IMAGE=$@ openroad -exit flow/placement_image.tcl

# Draw the routed layout's cells by unit
units-image: doc/images/placement_units.png

doc/images/placement_units.png: $(FLOW_BUILD)/final.odb flow/placement_units.py scripts/power_ratio.py scripts/gate_netlist.py
	@mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen $(PYTHON) flow/placement_units.py $(FLOW_BUILD)/final.def $(FLOW_BUILD)/final.v --output $@

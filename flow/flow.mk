# Layout flow rules

include flow/settings.mk

BUILD_DIR ?= build
FLOW_BUILD ?= $(BUILD_DIR)/flow
PYTHON ?= python3

export PDK_ROOT ?= /opt/pdk
export FLOW_BUILD PYTHON FLOW_THREADS FLOW_SDC SRAM_MACROS DESIGN_TOP NUM_LINES SYNTH_EFFORT
export CORE_UTILIZATION SEAL_RING BOND_PAD PAD_DEPTH CORE_RING_SPACE PADS_PER_SIDE
export MACRO_HALO MACRO_SPACING EDGE_BAND DELAY_CHANNEL DELAY_COLUMN_GAP LAW_CHANNEL LINE_CHANNEL
export CORE_RING_WIDTH CORE_RING_GAP CORE_RING_OFFSET TOP_STRAP_WIDTH TOP_STRAP_PITCH MACRO_STRAP_WIDTH MACRO_STRAP_PITCH
export PLACE_DENSITY MIN_ROUTING_LAYER MAX_ROUTING_LAYER SCAN_CHAINS SCAN_EXCLUDE SYNCHRONIZER_FIRST_STAGE

FLOW_COMMON = flow/open.tcl flow/settings.mk $(wildcard constraints/*.sdc)

.PHONY: synth floorplan global-place place check-floorplan placement-image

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

# Place for timing and repair
$(FLOW_BUILD)/3_3_timing_place.odb: $(FLOW_BUILD)/3_2_scan_stitch.odb flow/timing_place.tcl $(FLOW_COMMON)
	$(call run_layout,flow/timing_place.tcl,3_3_timing_place)

# Legalize and report
$(FLOW_BUILD)/3_4_detail_place.odb: $(FLOW_BUILD)/3_3_timing_place.odb flow/detail_place.tcl $(FLOW_COMMON)
	$(call run_layout,flow/detail_place.tcl,3_4_detail_place)

floorplan: $(FLOW_BUILD)/2_3_power_grid.odb
global-place: $(FLOW_BUILD)/3_1_global_place.odb
place: $(FLOW_BUILD)/3_4_detail_place.odb

# Check the placed design against the floorplan and scan targets
check-floorplan: $(FLOW_BUILD)/3_4_detail_place.odb
	$(PYTHON) scripts/check_floorplan.py --floorplan $(FLOW_BUILD)/2_1_floorplan.def --placed $(FLOW_BUILD)/3_4_detail_place.def --settings flow/settings.mk

# Draw the placed layout
placement-image: doc/images/placement.png

doc/images/placement.png: $(FLOW_BUILD)/3_4_detail_place.odb flow/placement_image.tcl
	@mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen PLACED_DEF=$(FLOW_BUILD)/3_4_detail_place.def IMAGE=$@ openroad -exit flow/placement_image.tcl

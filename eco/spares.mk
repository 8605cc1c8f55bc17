# Release 1.3: spare cells on release 1.2's routed database

SPARE_BUILD ?= $(BUILD_DIR)/spares
SPARE_FLOW ?= $(SPARE_BUILD)/flow
SPARE_START ?= $(ECO_FLOW)/final.odb

# The group's mix, from release 1.2's synthesized cells (doc/plan.rst), and its tie cell
SPARE_MIX ?= sg13g2_sdfrbpq_1 2 sg13g2_slgcp_1 1 sg13g2_nand2_1 3 sg13g2_nor2_1 3 sg13g2_inv_1 2 sg13g2_inv_4 1 \
  sg13g2_a21oi_1 2 sg13g2_a22oi_1 2 sg13g2_o21ai_1 1 sg13g2_mux2_1 1 sg13g2_xor2_1 1 sg13g2_xnor2_1 1 sg13g2_buf_4 1
SPARE_TIE ?= sg13g2_tielo
SPARE_TIE_PIN ?= L_LO

# Where groups go: the grid pitch, the control units' cells (NAME=PATTERN[,PATTERN]), the rows a group spans, how far
# a group may move from its point, the widest gap between SRAMs side by side that counts as a routing gap, and the
# room kept around the clock root's loads (um)
SPARE_PITCH ?= 200
SPARE_PLAN_REACH ?= 215
SPARE_UNITS ?= shot=u_core.u_shot.* config=u_core.u_cfg.*,u_core.u_readback.* tap=u_core.u_tap.* \
  mbist=u_core.u_mbist.* parser=u_core.u_link_rx.u_assembler.* packer=u_core.u_packer.* \
  tracker0=u_core.g_line[0].u_track.* tracker1=u_core.g_line[1].u_track.* \
  tracker2=u_core.g_line[2].u_track.* tracker3=u_core.g_line[3].u_track.*
SPARE_ROWS ?= 3
SPARE_SNAP_LIMIT ?= 40
SPARE_GAP_WIDTH ?= 200
SPARE_CLOCK_ROOT_ROOM ?= 50
SPARE_FANOUT_LIMIT ?= 8

# How the spare flops are clocked: tie (clock pin tied low) or gate (from the group's own spare gate, hung from a tree
# node within reach whose arrival puts the flops a margin inside the sinks' spread, in um and ns)
SPARE_FLOP_CLOCK ?= tie
SPARE_CLOCK_REACH ?= 150
SPARE_CLOCK_MARGIN ?= 0.05

SPARE_ENV = FLOW_BUILD=$(SPARE_FLOW) SPARE_START=$(SPARE_START) SPARE_MIX="$(SPARE_MIX)" SPARE_TIE=$(SPARE_TIE) \
  SPARE_TIE_PIN=$(SPARE_TIE_PIN) SPARE_PITCH=$(SPARE_PITCH) SPARE_PLAN_REACH=$(SPARE_PLAN_REACH) SPARE_UNITS="$(SPARE_UNITS)" SPARE_ROWS=$(SPARE_ROWS) \
  SPARE_SNAP_LIMIT=$(SPARE_SNAP_LIMIT) SPARE_GAP_WIDTH=$(SPARE_GAP_WIDTH) SPARE_CLOCK_ROOT_ROOM=$(SPARE_CLOCK_ROOT_ROOM) \
  SPARE_FANOUT_LIMIT=$(SPARE_FANOUT_LIMIT) CLOCK_ROOT_PORT=$(CLOCK_ROOT_PORT) SPARE_GROUP_LIMIT=$(SPARE_GROUP_LIMIT) \
  SPARE_FLOP_CLOCK=$(SPARE_FLOP_CLOCK) SPARE_CLOCK_REACH=$(SPARE_CLOCK_REACH) SPARE_CLOCK_MARGIN=$(SPARE_CLOCK_MARGIN)

# Run one stage script of the spares: $(call spare_layout,SCRIPT,STAGE[,NAME=VALUE ...])
define spare_layout
	@mkdir -p $(SPARE_FLOW)/logs
	@echo "spares: $(2)"
	set -o pipefail; $(SPARE_ENV) $(3) $(LAYOUT_TOOL) -exit $(1) 2>&1 | tee $(SPARE_FLOW)/logs/$(2).log
endef

# The layout stages, which a sub-make that points FLOW_BUILD at the spares' folder leaves to the flow's rules
ifneq ($(FLOW_BUILD),$(SPARE_FLOW))

.PHONY: spares-insert
$(SPARE_FLOW)/s_1_spares.odb: $(SPARE_START) eco/spares_insert.tcl eco/readback_procs.tcl $(FLOW_COMMON)
	$(call spare_layout,eco/spares_insert.tcl,s_1_spares)

spares-insert: $(SPARE_FLOW)/s_1_spares.odb

# Check and write the final database, DEF and netlist
$(SPARE_FLOW)/final.odb: $(SPARE_FLOW)/s_1_spares.odb eco/spares_final.tcl eco/spares_constraints.tcl scripts/tied_clocks.tcl \
  $(FLOW_COMMON)
	$(call spare_layout,eco/spares_final.tcl,s_9_final)

# Merge and fill the GDS with the flow's scripts
$(SPARE_FLOW)/paut_chip_merged.gds: $(SPARE_FLOW)/final.odb flow/gds_merge.py
	set -o pipefail; $(KIT_KLAYOUT) $(KLAYOUT) -n sg13g2 -zz -r flow/gds_merge.py -rd def_file=$(SPARE_FLOW)/final.def -rd output=$@ \
	  -rd sram_macros="$(SRAM_MACROS)" -rd bond_pad=$(BOND_PAD) -rd bond_exit=$(BOND_PAD_EXIT) -rd seal_ring=$(SEAL_RING) 2>&1 \
	  | grep -v "Box.destroy" | tee $(SPARE_FLOW)/logs/s_10_gds_merge.log

$(SPARE_FLOW)/paut_chip.gds: $(SPARE_FLOW)/paut_chip_merged.gds flow/gds_fill.py
	set -o pipefail; $(KLAYOUT) -zz -r flow/gds_fill.py -rd input_file=$< -rd output=$@ 2>&1 | tee $(SPARE_FLOW)/logs/s_11_gds_fill.log

.PHONY: spares-final spares-gds
spares-final: $(SPARE_FLOW)/final.odb
spares-gds: $(SPARE_FLOW)/paut_chip.gds

endif

# In the hand-off's sub-make, write the timing views and the modes' constraints with the spares' own reading of the
# constraints, in place of the flow's rules, whose reading stops at the spare flops' tie-held clock pins
ifeq ($(FLOW_BUILD),$(SPARE_FLOW))
SPARE_VIEW_COMMON = eco/spares_constraints.tcl scripts/tied_clocks.tcl $(FLOW_COMMON)

define spare_timing_view
$(HANDOFF_DIR)/paut_chip_$(1).lib: $(HANDOFF_DIR)/paut_chip_$(1).spef eco/spares_view.tcl $(SPARE_VIEW_COMMON)
	$$(call run_layout,eco/spares_view.tcl,8_2_timing_view_$(1),HANDOFF_DIR=$(HANDOFF_DIR) VIEW_CORNER=$(1))
endef

define spare_mode_sdc
$(HANDOFF_DIR)/paut_chip.$(1).sdc: $(FLOW_BUILD)/final.odb constraints/paut_chip.$(1).sdc eco/spares_mode_sdc.tcl \
  $(SPARE_VIEW_COMMON)
	mkdir -p $(HANDOFF_DIR)
	$$(call run_layout,eco/spares_mode_sdc.tcl,8_3_sdc_$(1),HANDOFF_DIR=$(HANDOFF_DIR) VIEW_MODE=$(1) \
	  FLOW_SDC=constraints/paut_chip.$(1).sdc)
endef

$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call spare_timing_view,$(corner))))
$(foreach mode,$(HANDOFF_MODES),$(eval $(call spare_mode_sdc,$(mode))))
endif

# The spare list, a hand-off view, and its check of the ties
SPARE_HANDOFF_DIR ?= $(SPARE_BUILD)/handoff
SPARE_LEFS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lef/sg13g2_io.lef \
  $(foreach macro,$(SRAM_MACROS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(macro).lef)
SPARE_TYPES = $(patsubst sg13g2_%,%,$(filter sg13g2_%,$(SPARE_MIX))) $(patsubst sg13g2_%,%,$(SPARE_TIE))
SPARE_REACH_LIMIT ?= 250
SPARE_PROBE_GROUP ?= 30

$(SPARE_HANDOFF_DIR)/paut_chip_spares.csv: $(SPARE_FLOW)/final.odb scripts/spare_list.py scripts/check_floorplan.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/spare_list.py $(SPARE_FLOW)/final.def --lef $(SPARE_LEFS) --fanout-limit $(SPARE_FANOUT_LIMIT) \
	  --output $@

.PHONY: spare-list check-spare-reach check-spare-probe spares-handoff spares-equivalence
spare-list: $(SPARE_HANDOFF_DIR)/paut_chip_spares.csv

# Check that each type of spare lies within reach of every logic cell
check-spare-reach: $(SPARE_FLOW)/final.odb
	$(PYTHON) scripts/spare_reach.py $(SPARE_FLOW)/final.def --lef $(SPARE_LEFS) --limit $(SPARE_REACH_LIMIT) \
	  --types $(SPARE_TYPES)

# See both spare checks fail: on the layout without one group, and with one spare input off its tie
check-spare-probe: $(SPARE_FLOW)/final.odb
	$(PYTHON) scripts/spare_probe.py $(SPARE_FLOW)/final.def --group $(SPARE_PROBE_GROUP) --work $(SPARE_BUILD)/probe \
	  --reach --lef $(SPARE_LEFS) --limit $(SPARE_REACH_LIMIT) --types $(SPARE_TYPES) \
	  --list --lef $(SPARE_LEFS) --fanout-limit $(SPARE_FANOUT_LIMIT)

# See the hand-off read-back fail where a tie cell holds the clock pin of a register outside the spares: a functional
# register clocked from a spare tie net, and a spare flop under another name, whose data pins are tied as well, so
# only the name tells it from a spare. Both copies of the views are written at run time.
TIED_CLOCK_REGISTER ?= u_core.u_shot.rx_active_q$$_DFFE_PN0P_
TIED_CLOCK_NET ?= spare_30_tie_4
TIED_CLOCK_SPARE ?= spare_30_sdfrbpq_1_2
TIED_CLOCK_NAME ?= tied_30_sdfrbpq_1_2
TIED_CLOCK_PROBE = $(BUILD_DIR)/checks/bad/handoff_tied
TIED_CLOCK_VIEWS ?= $(SPARE_HANDOFF_DIR)

.PHONY: check-tied-clock-probe
check-tied-clock-probe:
	$(PYTHON) tests/cases/checks/tied_clock_handoff.py $(TIED_CLOCK_VIEWS) $(TIED_CLOCK_PROBE)_register \
	  --move '$(TIED_CLOCK_REGISTER)' $(TIED_CLOCK_NET)
	$(PYTHON) tests/cases/checks/tied_clock_handoff.py $(TIED_CLOCK_VIEWS) $(TIED_CLOCK_PROBE)_spare \
	  --rename $(TIED_CLOCK_SPARE) $(TIED_CLOCK_NAME)
	@for case in register:'$(TIED_CLOCK_REGISTER)' spare:$(TIED_CLOCK_NAME); do \
	  views=$(TIED_CLOCK_PROBE)_$${case%%:*}; \
	  if $(MAKE) --no-print-directory handoff-check HANDOFF_DIR=$$views HANDOFF_CHECK_DIR=$${views}_check \
	    HANDOFF_CORNERS=slow HANDOFF_MODES=func; then \
	    echo "tied clock probe: FAIL: the read-back passed $${case#*:} with its clock pin on a tie net"; exit 1; fi; \
	  grep -qF "tie cells hold 1 register clock pins outside spare_*, such as $${case#*:}/CLK" \
	    $${views}_check/timing_slow_func.log \
	    || { echo "tied clock probe: FAIL: the read-back of $$views stopped for another reason"; exit 1; }; \
	done
	@echo 'tied clock probe: PASS: the read-back refused the tie-held clock pins of $(TIED_CLOCK_REGISTER) and' \
	  "$(TIED_CLOCK_NAME)"

# Write the hand-off views with the flow's rules and read them back, with the spare list beside them
spares-handoff: $(SPARE_FLOW)/final.odb $(SPARE_FLOW)/paut_chip.gds $(SPARE_HANDOFF_DIR)/paut_chip_spares.csv
	$(MAKE) --no-print-directory FLOW_BUILD=$(SPARE_FLOW) HANDOFF_DIR=$(SPARE_HANDOFF_DIR) \
	  HANDOFF_CHECK_DIR=$(SPARE_BUILD)/handoff_check -o $(SPARE_FLOW)/final.odb -o $(SPARE_FLOW)/paut_chip.gds handoff

# Prove the final netlist equal to release 1.2's patched RTL in functional mode, with release 1.2's synthesis stages as
# hints, since the netlist is release 1.2's
$(SPARE_FLOW)/1_synth_stages: $(ECO_FLOW)/1_synth.v
	rm -rf $@
	cp -r $(ECO_FLOW)/1_synth_stages $@

spares-equivalence: $(SPARE_FLOW)/final.odb $(SPARE_FLOW)/1_synth_stages
	$(MAKE) --no-print-directory FLOW_BUILD=$(SPARE_FLOW) RTL_LIST=$(ECO_SOURCE)/rtl.f EQUIVALENCE_STAGE=final \
	  EQUIVALENCE_DIR=$(abspath $(realpath $(BUILD_DIR)))/spares/equivalence -o $(SPARE_FLOW)/final.odb equivalence

# The sign-off command on release 1.3
SPARE_SIGNOFF_CONFIG ?= signoff/paut_chip_spares.toml

.PHONY: signoff-spares-run signoff-spares-release
signoff-spares-run: $(SPARE_FLOW)/paut_chip.gds $(SPARE_FLOW)/final.odb
	@mkdir -p $(BUILD_DIR)/signoff
	signoff run $(SPARE_SIGNOFF_CONFIG) --out $(BUILD_DIR)/signoff/paut_chip_spares $(SIGNOFF_ARGS)

signoff-spares-release: $(SPARE_FLOW)/paut_chip.gds $(SPARE_FLOW)/final.odb
	@mkdir -p $(BUILD_DIR)/signoff
	signoff run $(SPARE_SIGNOFF_CONFIG) --release --out $(BUILD_DIR)/signoff/paut_chip_spares_release

# Compare the rebuilt earlier releases with their recorded digests, and see the comparison fail on a moved cell
RELEASE_DIGESTS ?= runs/release_digests.csv

.PHONY: release-compare-1.0 release-compare-1.2 release-compare-1.3 release-compare-probe
release-compare-1.0: $(FLOW_BUILD)/final.odb $(FLOW_BUILD)/paut_chip.gds
	$(PYTHON) scripts/release_compare.py --record $(RELEASE_DIGESTS) --release 1.0 --def $(FLOW_BUILD)/final.def \
	  --gds $(FLOW_BUILD)/paut_chip.gds

release-compare-1.2: $(ECO_FLOW)/final.odb $(ECO_FLOW)/paut_chip.gds
	$(PYTHON) scripts/release_compare.py --record $(RELEASE_DIGESTS) --release 1.2 --def $(ECO_FLOW)/final.def \
	  --gds $(ECO_FLOW)/paut_chip.gds

release-compare-1.3: $(SPARE_FLOW)/final.odb $(SPARE_FLOW)/paut_chip.gds
	$(PYTHON) scripts/release_compare.py --record $(RELEASE_DIGESTS) --release 1.3 --def $(SPARE_FLOW)/final.def \
	  --gds $(SPARE_FLOW)/paut_chip.gds

release-compare-probe: $(ECO_FLOW)/final.odb $(ECO_FLOW)/paut_chip.gds
	$(PYTHON) scripts/release_compare_probe.py $(RELEASE_DIGESTS) 1.2 $(ECO_FLOW)/final.def $(ECO_FLOW)/paut_chip.gds \
	  $(BUILD_DIR)/release_probe

# Draw the spare groups and the rerouted nets over release 1.2's layout
.PHONY: spares-image
spares-image: doc/images/spare_cells.png

doc/images/spare_cells.png: $(SPARE_FLOW)/final.odb eco/spares_image.py eco/eco_image.py
	QT_QPA_PLATFORM=offscreen PYTHONPATH=eco $(PYTHON) eco/spares_image.py $(ECO_FLOW)/final.def $(SPARE_FLOW)/final.def \
	  --output $@

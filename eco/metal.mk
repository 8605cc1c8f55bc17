# Release 1.4: a metal-only revision on release 1.3's base layers

METAL_BUILD ?= $(BUILD_DIR)/metal
METAL_SOURCE ?= $(METAL_BUILD)/src
METAL_FLOW ?= $(METAL_BUILD)/flow
METAL_HANDOFF_DIR ?= $(METAL_BUILD)/handoff
METAL_PATCH ?= eco/idcode.patch
METAL_CHANGE ?= eco/idcode_change.json
METAL_START ?= $(SPARE_FLOW)/final.odb
METAL_START_DEF ?= $(SPARE_FLOW)/final.def
METAL_START_GDS ?= $(SPARE_FLOW)/paut_chip.gds
METAL_SPARES ?= $(SPARE_HANDOFF_DIR)/paut_chip_spares.csv
METAL_START_SPEF ?= $(SPARE_HANDOFF_DIR)/paut_chip_slow.spef
METAL_EDIT ?= $(METAL_FLOW)/m_0_edit.csv

# Where the mapping looks first for spares, and the most loads that a tapped net may carry (the cells' fanout limit)
METAL_PREFER ?= u_core.u_tap.*
METAL_PREFER_REACH ?= 250
METAL_LOAD_LIMIT ?= $(SPARE_FANOUT_LIMIT)

.PHONY: metal-source metal-synth

# Copy the frozen sources, and apply release 1.2's patch and then this release's. As for release 1.2, the copy is
# synchronized by content, so that a file which comes out the same keeps its date.
$(METAL_SOURCE)/design.json: $(ECO_PATCH) $(METAL_PATCH) $(ECO_COPIED_FILES) eco/copy_design.py
	rm -rf $(METAL_SOURCE).new
	mkdir -p $(METAL_SOURCE).new $(METAL_SOURCE)
	cp -rp $(ECO_COPIED) $(METAL_SOURCE).new/
	patch -d $(METAL_SOURCE).new -p1 --forward --no-backup-if-mismatch --quiet < $(ECO_PATCH)
	patch -d $(METAL_SOURCE).new -p1 --forward --no-backup-if-mismatch --quiet < $(METAL_PATCH)
	$(PYTHON) eco/copy_design.py $(METAL_SOURCE).new $(METAL_SOURCE)
	rsync -r --checksum --delete $(METAL_SOURCE).new/ $(METAL_SOURCE)/
	rm -rf $(METAL_SOURCE).new

metal-source: $(METAL_SOURCE)/design.json

# Synthesize the patched copy with release 1.0's script and settings, as the equivalence reference
ifneq ($(FLOW_BUILD),$(METAL_FLOW))
$(METAL_FLOW)/1_synth.v: $(METAL_SOURCE)/design.json tools/synth.tcl flow/settings.mk $(wildcard constraints/*.sdc)
	$(MAKE) --no-print-directory FLOW_BUILD=$(METAL_FLOW) RTL_LIST=$(METAL_SOURCE)/rtl.f $@
endif

metal-synth: $(METAL_FLOW)/1_synth.v

# The layout stages, which a sub-make that points FLOW_BUILD at the release's folder leaves to the flow's rules
ifneq ($(FLOW_BUILD),$(METAL_FLOW))

METAL_ENV = FLOW_BUILD=$(METAL_FLOW) METAL_START=$(METAL_START) METAL_EDIT=$(METAL_EDIT)

# Run one stage script: $(call metal_layout,SCRIPT,STAGE[,NAME=VALUE ...])
define metal_layout
	@mkdir -p $(METAL_FLOW)/logs
	@echo "metal: $(2)"
	set -o pipefail; $(METAL_ENV) $(3) $(LAYOUT_TOOL) -exit $(1) 2>&1 | tee $(METAL_FLOW)/logs/$(2).log
endef

.PHONY: metal-map metal-edit metal-route metal-final metal-gds metal-compare metal-clock

# Map the change onto the nearest free spares, and write the edit as pin connections
$(METAL_FLOW)/m_0_edit.csv: $(METAL_CHANGE) $(METAL_START) $(METAL_SPARES) eco/metal_map.py scripts/spare_list.py \
  scripts/check_floorplan.py
	@mkdir -p $(METAL_FLOW)/logs $(METAL_FLOW)/reports
	set -o pipefail; $(PYTHON) eco/metal_map.py --change $(METAL_CHANGE) --def $(METAL_START_DEF) --lef $(SPARE_LEFS) \
	  --spares $(METAL_SPARES) --prefer '$(METAL_PREFER)' --prefer-reach $(METAL_PREFER_REACH) \
	  --load-limit $(METAL_LOAD_LIMIT) --output $@ --report $(METAL_FLOW)/reports/m_0_map.rpt 2>&1 \
	  | tee $(METAL_FLOW)/logs/m_0_map.log

metal-map: $(METAL_FLOW)/m_0_edit.csv

# Move the spare pins onto their nets in release 1.3's database, and take the changed nets' wires off
$(METAL_FLOW)/m_1_edit.odb: $(METAL_START) $(METAL_EDIT) eco/metal_edit.tcl $(FLOW_COMMON)
	$(call metal_layout,eco/metal_edit.tcl,m_1_edit)

metal-edit: $(METAL_FLOW)/m_1_edit.odb

# Route the changed nets alone in a scratch session, every other net held, and splice their wiring into the edit
$(METAL_FLOW)/m_2_held.def: $(METAL_FLOW)/m_1_edit.odb eco/held_route.tcl $(FLOW_COMMON)
	$(call metal_layout,eco/held_route.tcl,m_2_held_route)

$(METAL_FLOW)/m_2_route.def: $(METAL_FLOW)/m_2_held.def eco/splice_def.py
	set -o pipefail; $(PYTHON) eco/splice_def.py splice --edit $(METAL_FLOW)/m_1_edit.def --routed $< \
	  --changed $(METAL_FLOW)/m_1_changed.txt --output $@ 2>&1 | tee $(METAL_FLOW)/logs/m_2_splice.log

metal-route: $(METAL_FLOW)/m_2_route.def

# Check and write the final database, DEF and netlist
$(METAL_FLOW)/final.odb: $(METAL_FLOW)/m_2_route.def eco/metal_final.tcl eco/spares_constraints.tcl scripts/tied_clocks.tcl \
  $(FLOW_COMMON)
	$(call metal_layout,eco/metal_final.tcl,m_9_final)

metal-final: $(METAL_FLOW)/final.odb

# Check that only the changed nets differ from release 1.3's DEF
$(METAL_FLOW)/m_9_compare.log: $(METAL_FLOW)/final.odb eco/splice_def.py
	$(PYTHON) eco/splice_def.py compare --start $(METAL_START_DEF) --final $(METAL_FLOW)/final.def \
	  --changed $(METAL_FLOW)/m_1_changed.txt > $@.new 2>&1; status=$$?; cat $@.new; \
	  if [ $$status -eq 0 ]; then mv $@.new $@; else exit $$status; fi

metal-compare: $(METAL_FLOW)/m_9_compare.log

# See the comparison fail on a copy of the final DEF with one held net moved by a track
.PHONY: metal-compare-probe
metal-compare-probe: $(METAL_FLOW)/m_9_compare.log
	@mkdir -p $(METAL_BUILD)/probe
	$(PYTHON) eco/splice_def.py probe --start $(METAL_START_DEF) --final $(METAL_FLOW)/final.def \
	  --changed $(METAL_FLOW)/m_1_changed.txt --output $(METAL_BUILD)/probe/moved_net.def

# Extract release 1.3's layout with the hand-off's rules, for the clock check's reference, without its hand-off views
ifneq ($(FLOW_BUILD),$(SPARE_FLOW))
$(SPARE_HANDOFF_DIR)/paut_chip_slow.spef: $(SPARE_FLOW)/final.odb
	$(MAKE) --no-print-directory FLOW_BUILD=$(SPARE_FLOW) HANDOFF_DIR=$(SPARE_HANDOFF_DIR) -o $(SPARE_FLOW)/final.odb $@
endif

# Check before the GDS that the clock tree reads the start's insertion and skew, on the hand-off's extraction
$(METAL_FLOW)/m_9_clock.log: $(METAL_FLOW)/final.odb $(METAL_HANDOFF_DIR)/paut_chip_slow.spef \
  $(METAL_START_SPEF) scripts/clock_tree.tcl
	set -o pipefail; $(MAKE) --no-print-directory check-clock-tree CHECK_CLOCK_DEF=$(METAL_START_DEF) \
	  CHECK_CLOCK_SPEF=$(METAL_START_SPEF) CHECK_CLOCK_APART_SINKS="spare_*" 2>&1 \
	  | tee $(METAL_FLOW)/logs/m_9_clock_base.log
	set -o pipefail; $(MAKE) --no-print-directory check-clock-tree CHECK_CLOCK_DEF=$(METAL_FLOW)/final.def \
	  CHECK_CLOCK_SPEF=$(METAL_HANDOFF_DIR)/paut_chip_slow.spef CHECK_CLOCK_APART_SINKS="spare_*" 2>&1 \
	  | tee $(METAL_FLOW)/logs/m_9_clock.log.new
	base=$$(grep -E "^clock tree: (PASS|FAIL): (insertion|skew)" $(METAL_FLOW)/logs/m_9_clock_base.log); \
	  new=$$(grep -E "^clock tree: (PASS|FAIL): (insertion|skew)" $(METAL_FLOW)/logs/m_9_clock.log.new); \
	  echo "release 1.3: $$base"; echo "release 1.4: $$new"; \
	  if [ -z "$$base" ] || [ "$$base" != "$$new" ]; then echo "metal clock: FAIL, the tree differs from release 1.3's"; \
	    exit 1; fi; \
	  echo "metal clock: PASS, insertion and skew equal to release 1.3's"
	mv $(METAL_FLOW)/logs/m_9_clock.log.new $@

metal-clock: $(METAL_FLOW)/m_9_clock.log

# Merge and fill the GDS with the flow's scripts, once the layout compares and the clock tree holds
$(METAL_FLOW)/paut_chip_merged.gds: $(METAL_FLOW)/final.odb $(METAL_FLOW)/m_9_compare.log $(METAL_FLOW)/m_9_clock.log \
  flow/gds_merge.py
	set -o pipefail; $(KIT_KLAYOUT) $(KLAYOUT) -n sg13g2 -zz -r flow/gds_merge.py -rd def_file=$(METAL_FLOW)/final.def -rd output=$@ \
	  -rd sram_macros="$(SRAM_MACROS)" -rd bond_pad=$(BOND_PAD) -rd bond_exit=$(BOND_PAD_EXIT) -rd seal_ring=$(SEAL_RING) 2>&1 \
	  | grep -v "Box.destroy" | tee $(METAL_FLOW)/logs/m_10_gds_merge.log

$(METAL_FLOW)/paut_chip.gds: $(METAL_FLOW)/paut_chip_merged.gds flow/gds_fill.py
	set -o pipefail; $(KLAYOUT) -zz -r flow/gds_fill.py -rd input_file=$< -rd output=$@ 2>&1 | tee $(METAL_FLOW)/logs/m_11_gds_fill.log

metal-gds: $(METAL_FLOW)/paut_chip.gds

endif

# In the hand-off's sub-make, write the timing views and the modes' constraints with the spares' reading of the
# constraints, as release 1.3 does
ifeq ($(FLOW_BUILD),$(METAL_FLOW))
METAL_VIEW_COMMON = eco/spares_constraints.tcl scripts/tied_clocks.tcl $(FLOW_COMMON)

define metal_timing_view
$(HANDOFF_DIR)/paut_chip_$(1).lib: $(HANDOFF_DIR)/paut_chip_$(1).spef eco/spares_view.tcl $(METAL_VIEW_COMMON)
	$$(call run_layout,eco/spares_view.tcl,8_2_timing_view_$(1),HANDOFF_DIR=$(HANDOFF_DIR) VIEW_CORNER=$(1))
endef

define metal_mode_sdc
$(HANDOFF_DIR)/paut_chip.$(1).sdc: $(FLOW_BUILD)/final.odb constraints/paut_chip.$(1).sdc eco/spares_mode_sdc.tcl \
  $(METAL_VIEW_COMMON)
	mkdir -p $(HANDOFF_DIR)
	$$(call run_layout,eco/spares_mode_sdc.tcl,8_3_sdc_$(1),HANDOFF_DIR=$(HANDOFF_DIR) VIEW_MODE=$(1) \
	  FLOW_SDC=constraints/paut_chip.$(1).sdc)
endef

$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call metal_timing_view,$(corner))))
$(foreach mode,$(HANDOFF_MODES),$(eval $(call metal_mode_sdc,$(mode))))
endif

# The hand-off views with the spare list, and the slow SPEF alone for the clock check before the GDS

ifneq ($(FLOW_BUILD),$(METAL_FLOW))
# The sub-make takes final.odb as given, so that the flow's own final stage stays out, and so the typical SPEF is
# removed here to be extracted again from a new final.odb
$(METAL_HANDOFF_DIR)/paut_chip_slow.spef: $(METAL_FLOW)/final.odb
	rm -f $(METAL_HANDOFF_DIR)/paut_chip_typ.spef
	$(MAKE) --no-print-directory FLOW_BUILD=$(METAL_FLOW) HANDOFF_DIR=$(METAL_HANDOFF_DIR) -o $(METAL_FLOW)/final.odb $@
endif

.PHONY: metal-handoff metal-equivalence
metal-handoff: $(METAL_FLOW)/final.odb $(METAL_FLOW)/paut_chip.gds $(METAL_HANDOFF_DIR)/paut_chip_spares.csv
	$(MAKE) --no-print-directory FLOW_BUILD=$(METAL_FLOW) HANDOFF_DIR=$(METAL_HANDOFF_DIR) \
	  HANDOFF_CHECK_DIR=$(METAL_BUILD)/handoff_check -o $(METAL_FLOW)/final.odb -o $(METAL_FLOW)/paut_chip.gds handoff

# Prove the final netlist equal to the patched RTL in functional mode, with the patched copy's synthesis stages as
# hints
metal-equivalence: $(METAL_FLOW)/final.odb $(METAL_FLOW)/1_synth.v
	$(MAKE) --no-print-directory FLOW_BUILD=$(METAL_FLOW) RTL_LIST=$(METAL_SOURCE)/rtl.f EQUIVALENCE_STAGE=final \
	  EQUIVALENCE_DIR=$(abspath $(realpath $(BUILD_DIR)))/metal/equivalence -o $(METAL_FLOW)/final.odb \
	  -o $(METAL_FLOW)/1_synth.v equivalence

# The sign-off command on release 1.4
METAL_SIGNOFF_CONFIG ?= signoff/paut_chip_metal.toml

.PHONY: signoff-metal-run signoff-metal-release
signoff-metal-run: $(METAL_FLOW)/paut_chip.gds $(METAL_FLOW)/final.odb $(METAL_FLOW)/1_synth.v
	@mkdir -p $(BUILD_DIR)/signoff
	signoff run $(METAL_SIGNOFF_CONFIG) --out $(BUILD_DIR)/signoff/paut_chip_metal $(SIGNOFF_ARGS)

signoff-metal-release: $(METAL_FLOW)/paut_chip.gds $(METAL_FLOW)/final.odb $(METAL_FLOW)/1_synth.v
	@mkdir -p $(BUILD_DIR)/signoff
	signoff run $(METAL_SIGNOFF_CONFIG) --release --out $(BUILD_DIR)/signoff/paut_chip_metal_release

# The release 1.4 configuration's lock, design and bench checks on the patched copy, as CI runs them
.PHONY: signoff-metal-function
signoff-metal-function: $(METAL_SOURCE)/design.json
	@mkdir -p $(BUILD_DIR)/ci
	signoff run $(METAL_SIGNOFF_CONFIG) --only lock,design,bench --out $(BUILD_DIR)/ci/metal_function

# Report the worst setup path of each group at slow in the hand-off views of releases 1.2, 1.3 and 1.4, and the load of
# the link input net whose coupling to release 1.3's spare wiring slowed the worst link_clk path
SETUP_PATH_NET ?= _00532_
SETUP_PATH_VIEWS = $(ECO_HANDOFF_DIR) $(SPARE_HANDOFF_DIR) $(METAL_HANDOFF_DIR)

.PHONY: setup-path-compare
setup-path-compare:
	@mkdir -p $(METAL_BUILD)/setup_path
	@for views in $(SETUP_PATH_VIEWS); do \
	  log=$(METAL_BUILD)/setup_path/$$(basename $$(dirname $$views)).log; \
	  HANDOFF_DIR=$$views CHECK_CORNER=slow CHECK_MODE=func SRAM_MACROS="$(SRAM_MACROS)" \
	    sta -no_splash -exit scripts/setup_path.tcl > $$log 2>&1 || { tail -5 $$log; exit 1; }; \
	  grep -q "slack (" $$log || { echo "setup path: ERROR: no path in $$log"; exit 1; }; \
	  echo "setup path: $$views"; \
	  grep -E "^Startpoint|^Endpoint|slack \(|u_pad_link_data_7/p2c" $$log | sed 's/^/  /'; \
	  $(PYTHON) scripts/spef_net.py $$views/paut_chip_slow.spef $(SETUP_PATH_NET) --top 3 || exit 1; \
	done

# Compare the power check's idle and partial-load ratios with release 1.3's, and see the comparison fail on a
# reference moved by 0.2 points
POWER_CHANGE_REFERENCE ?= slow:idle=9.9 slow:partial=49.8 typical:idle=9.4 typical:partial=49.6 fast:idle=9.1 \
  fast:partial=49.4
POWER_CHANGE_PROBE ?= slow:partial=49.6

.PHONY: check-power-change check-power-change-probe
check-power-change:
	$(PYTHON) scripts/power_change.py $(CHECKS_BUILD)/power/report/instances.csv --reference $(POWER_CHANGE_REFERENCE)

check-power-change-probe:
	@$(PYTHON) scripts/power_change.py $(CHECKS_BUILD)/power/report/instances.csv --reference $(POWER_CHANGE_PROBE) \
	  > $(CHECKS_BUILD)/power/change_probe.log; status=$$?; cat $(CHECKS_BUILD)/power/change_probe.log; \
	  if [ $$status -ne 1 ] || ! grep -q "^power change: FAIL: slow: partial" $(CHECKS_BUILD)/power/change_probe.log; then \
	    echo "power change probe: FAIL: a reference 0.2 points off was not refused"; exit 1; fi
	@echo "power change probe: PASS: a reference 0.2 points off fails"

# Compare a rebuilt release 1.4 with its recorded digests, for the next revision that starts from it
.PHONY: release-compare-1.4
release-compare-1.4: $(METAL_FLOW)/final.odb $(METAL_FLOW)/paut_chip.gds
	$(PYTHON) scripts/release_compare.py --record $(RELEASE_DIGESTS) --release 1.4 --def $(METAL_FLOW)/final.def \
	  --gds $(METAL_FLOW)/paut_chip.gds

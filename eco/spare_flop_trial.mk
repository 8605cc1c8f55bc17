# Spare flop trial on release 1.3's routed database

TRIAL_BUILD ?= $(BUILD_DIR)/trial
TRIAL_GATE_BUILD ?= $(BUILD_DIR)/trial_gate
TRIAL_REPORTS ?= $(TRIAL_BUILD)/reports
TRIAL_EDIT ?= eco/spare_flop_trial.csv
TRIAL_GATE_EDIT ?= eco/spare_flop_trial_gate.csv
TRIAL_START_DEF ?= $(SPARE_FLOW)/final.def
TRIAL_START_SPEF ?= $(SPARE_HANDOFF_DIR)/paut_chip_slow.spef

# Where the trial looks: the TAP's registers and how many gates lie between them and a core register, the spare groups
# within reach of those core registers, the tree nets within reach of a group's flop or gate (um), the cells' fanout
# limit, and the margin inside the sinks' spread for a gate's expected flop (ns), as in release 1.3's node search
TRIAL_TAP ?= u_core.u_tap.*
TRIAL_TAP_DEPTH ?= 4
TRIAL_NEAR ?= 100
TRIAL_REACH ?= $(SPARE_CLOCK_REACH)
TRIAL_LOAD_LIMIT ?= $(SPARE_FANOUT_LIMIT)
TRIAL_MARGIN ?= $(SPARE_CLOCK_MARGIN)
TRIAL_RESET_DRIVER ?= u_core.u_reset_sync_core.u_bypass

# Spares that the router found no access to, since a neighbour's wire covers the pin that the trial needs
TRIAL_EXCLUDE ?= spare_2_inv_1_1

TRIAL_VIEWS = CLOCK_PORT=$(CLOCK_ROOT_PORT) TRIAL_LEFS="$(CHECKS_LEFS)" TRIAL_SDC=$(FLOW_SDC)

# Choose the spares, the leaf, the node and the reset node on release 1.3's layout, and write both edit lists
$(TRIAL_EDIT) $(TRIAL_GATE_EDIT) &: $(TRIAL_START_DEF) $(TRIAL_START_SPEF) eco/spare_flop_trial.tcl
	@mkdir -p $(TRIAL_REPORTS)
	set -o pipefail; $(TRIAL_VIEWS) TRIAL_LIBERTY="$(CHECKS_SLOW_LIBERTY)" TRIAL_DEF=$(TRIAL_START_DEF) \
	  TRIAL_SPEF=$(TRIAL_START_SPEF) TRIAL_TAP='$(TRIAL_TAP)' TRIAL_TAP_DEPTH=$(TRIAL_TAP_DEPTH) TRIAL_NEAR=$(TRIAL_NEAR) \
	  TRIAL_REACH=$(TRIAL_REACH) TRIAL_LOAD_LIMIT=$(TRIAL_LOAD_LIMIT) TRIAL_MARGIN=$(TRIAL_MARGIN) \
	  TRIAL_RESET_DRIVER=$(TRIAL_RESET_DRIVER) TRIAL_EXCLUDE='$(TRIAL_EXCLUDE)' TRIAL_EDIT=$(TRIAL_EDIT) TRIAL_GATE_EDIT=$(TRIAL_GATE_EDIT) \
	  TRIAL_REPORT=$(TRIAL_REPORTS)/choice.tsv $(OPENROAD) -no_init -exit eco/spare_flop_trial.tcl 2>&1 \
	  | grep -v '^\[INFO' | tee $(TRIAL_REPORTS)/choice.log

.PHONY: spare-flop-trial-edit
spare-flop-trial-edit: $(TRIAL_EDIT) $(TRIAL_GATE_EDIT)

# Measure a layout on its own extraction, both corners in one session: $(call trial_measure,LABEL,DEF,SPEF_DIR,EDIT)
TRIAL_SKEW_LIMIT ?= $(CHECK_CLOCK_MAX_SKEW)
TRIAL_SINK_COUNT ?= 5370

define trial_measure
	@mkdir -p $(TRIAL_REPORTS)
	set -o pipefail; $(TRIAL_VIEWS) TRIAL_LIBERTY_SLOW="$(CHECKS_SLOW_LIBERTY)" TRIAL_LIBERTY_FAST="$(CHECKS_FAST_LIBERTY)" \
	  TRIAL_LABEL=$(1) TRIAL_DEF=$(2) TRIAL_SPEF_SLOW=$(3)/paut_chip_slow.spef TRIAL_SPEF_FAST=$(3)/paut_chip_fast.spef \
	  TRIAL_EDIT=$(4) TRIAL_SKEW_LIMIT=$(TRIAL_SKEW_LIMIT) TRIAL_LOAD_LIMIT=$(TRIAL_LOAD_LIMIT) \
	  TRIAL_SINK_COUNT=$(TRIAL_SINK_COUNT) TRIAL_TREE=$(TRIAL_REPORTS)/$(1)_tree.tsv \
	  TRIAL_SUMMARY=$(TRIAL_REPORTS)/$(1).tsv $(OPENROAD) -no_init -exit eco/spare_flop_trial_measure.tcl 2>&1 \
	  | grep -v '^\[INFO\|^\[WARNING ORD-2056\|^  sg13g2_\|^  RM_' | tee $(TRIAL_REPORTS)/$(1).log
endef

.PHONY: spare-flop-trial-before
spare-flop-trial-before: $(TRIAL_EDIT)
	$(call trial_measure,release_1.3,$(TRIAL_START_DEF),$(SPARE_HANDOFF_DIR),$(TRIAL_EDIT))

# Apply each edit list to release 1.3's database and route the changed nets with the release's metal-only stages, each
# way in a build of its own, without remaking release 1.3
TRIAL_THREADS ?= 4
TRIAL_METAL_STAGES = eco/metal_edit.tcl eco/held_route.tcl eco/splice_def.py eco/metal_final.tcl

$(TRIAL_BUILD)/flow/final.odb: $(TRIAL_EDIT) $(TRIAL_METAL_STAGES)
	$(MAKE) --no-print-directory FLOW_THREADS=$(TRIAL_THREADS) METAL_BUILD=$(TRIAL_BUILD) METAL_EDIT=$(TRIAL_EDIT) \
	  -o $(METAL_START) metal-final

$(TRIAL_GATE_BUILD)/flow/final.odb: $(TRIAL_GATE_EDIT) $(TRIAL_METAL_STAGES)
	$(MAKE) --no-print-directory FLOW_THREADS=$(TRIAL_THREADS) METAL_BUILD=$(TRIAL_GATE_BUILD) \
	  METAL_EDIT=$(TRIAL_GATE_EDIT) -o $(METAL_START) metal-final

.PHONY: spare-flop-trial-route
spare-flop-trial-route: $(TRIAL_BUILD)/flow/final.odb $(TRIAL_GATE_BUILD)/flow/final.odb

# Extract each way's final layout with the hand-off's rules: the typical extraction, the nets without wires, and the
# slow and fast corners scaled from it
define trial_spef
$(1)/handoff/paut_chip_slow.spef $(1)/handoff/paut_chip_fast.spef &: $(1)/flow/final.odb
	$$(MAKE) --no-print-directory FLOW_THREADS=$(TRIAL_THREADS) FLOW_BUILD=$(1)/flow HANDOFF_DIR=$(1)/handoff \
	  -o $(1)/flow/final.odb $(1)/handoff/paut_chip_slow.spef $(1)/handoff/paut_chip_fast.spef
endef
$(eval $(call trial_spef,$(TRIAL_BUILD)))
$(eval $(call trial_spef,$(TRIAL_GATE_BUILD)))

# Measure release 1.3 with each way's nets, and each way on its own extraction
$(TRIAL_REPORTS)/release_1.3.tsv: $(TRIAL_EDIT) eco/spare_flop_trial_measure.tcl
	$(call trial_measure,release_1.3,$(TRIAL_START_DEF),$(SPARE_HANDOFF_DIR),$(TRIAL_EDIT))

$(TRIAL_REPORTS)/release_1.3_gate.tsv: $(TRIAL_GATE_EDIT) eco/spare_flop_trial_measure.tcl
	$(call trial_measure,release_1.3_gate,$(TRIAL_START_DEF),$(SPARE_HANDOFF_DIR),$(TRIAL_GATE_EDIT))

$(TRIAL_REPORTS)/leaf.tsv: $(TRIAL_BUILD)/handoff/paut_chip_slow.spef eco/spare_flop_trial_measure.tcl
	$(call trial_measure,leaf,$(TRIAL_BUILD)/flow/final.def,$(TRIAL_BUILD)/handoff,$(TRIAL_EDIT))

$(TRIAL_REPORTS)/gate.tsv: $(TRIAL_GATE_BUILD)/handoff/paut_chip_slow.spef eco/spare_flop_trial_measure.tcl
	$(call trial_measure,gate,$(TRIAL_GATE_BUILD)/flow/final.def,$(TRIAL_GATE_BUILD)/handoff,$(TRIAL_GATE_EDIT))

TRIAL_MEASURES = $(addprefix $(TRIAL_REPORTS)/,release_1.3.tsv release_1.3_gate.tsv leaf.tsv gate.tsv)

.PHONY: spare-flop-trial-measure spare-flop-trial-measure-probe
spare-flop-trial-measure: $(TRIAL_MEASURES)

# See the skew verdict fail on the leaf way with a limit below its measured skew
spare-flop-trial-measure-probe: $(TRIAL_BUILD)/handoff/paut_chip_slow.spef
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -f eco/spare_flop_trial.mk \
	  TRIAL_REPORTS=$(TRIAL_REPORTS)/probe TRIAL_SKEW_LIMIT=0.4 $(TRIAL_REPORTS)/probe/leaf.tsv; then \
	  echo "trial measure probe: FAIL: a skew limit of 0.4 ns passed"; exit 1; fi
	@grep -q "trial measure: leaf: FAIL: skew with the flop" $(TRIAL_REPORTS)/probe/leaf.log \
	  || { echo "trial measure probe: FAIL: the run stopped before its verdict"; exit 1; }
	@echo "trial measure probe: PASS: the skew verdict fails at a limit of 0.4 ns"

# Simulate the final netlist from X: the flop held while the core reset is asserted, and toggling after its release
include tools/spare_flop_trial.mk
TRIAL_FLOP = $(shell awk -F, '$$2 == "D" && $$1 ~ /_sdfrbpq_/ {print $$1}' $(1))

define trial_bench
	@mkdir -p $(TRIAL_REPORTS)/sim
	@echo "trial bench: $(call TRIAL_FLOP,$(3)) in $(2), log in $(TRIAL_REPORTS)/sim/$(1).log"
	set -o pipefail; $(call trial_simulate,spare_flop_trial_tb,$(TRIAL_REPORTS)/sim/cache,\
	  TRIAL_FLOP=dut.$(call TRIAL_FLOP,$(3)),eco/spare_flop_trial_tb.sv $(2)) > $(TRIAL_REPORTS)/sim/$(1).log 2>&1; \
	  status=$$?; grep -v '^- ' $(TRIAL_REPORTS)/sim/$(1).log | tail -n 4; exit $$status
endef

.PHONY: spare-flop-trial-sim spare-flop-trial-sim-probe
spare-flop-trial-sim: $(TRIAL_BUILD)/flow/final.odb $(TRIAL_GATE_BUILD)/flow/final.odb
	$(call trial_bench,leaf,$(TRIAL_BUILD)/flow/final.v,$(TRIAL_EDIT))
	@grep -qx 'SPARE FLOP TRIAL PASS' $(TRIAL_REPORTS)/sim/leaf.log
	$(call trial_bench,gate,$(TRIAL_GATE_BUILD)/flow/final.v,$(TRIAL_GATE_EDIT))
	@grep -qx 'SPARE FLOP TRIAL PASS' $(TRIAL_REPORTS)/sim/gate.log

# See the bench fail on release 1.3's netlist, where the same flop's clock, reset and data are tied low
spare-flop-trial-sim-probe:
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -f eco/spare_flop_trial.mk \
	  trial-bench-release-1.3; then echo "trial bench probe: FAIL: the bench passed on release 1.3"; exit 1; fi
	@grep -qx 'SPARE FLOP TRIAL FAIL' $(TRIAL_REPORTS)/sim/release_1.3.log \
	  || { echo "trial bench probe: FAIL: the bench stopped before its verdict"; exit 1; }
	@echo "trial bench probe: PASS: the bench fails on release 1.3's tied flop"

.PHONY: trial-bench-release-1.3
trial-bench-release-1.3:
	$(call trial_bench,release_1.3,$(SPARE_FLOW)/final.v,$(TRIAL_EDIT))

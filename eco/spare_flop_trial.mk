# Spare flop trial on release 1.3's routed database

TRIAL_BUILD ?= $(BUILD_DIR)/trial
TRIAL_GATE_BUILD ?= $(BUILD_DIR)/trial_gate
TRIAL_REPORTS ?= $(TRIAL_BUILD)/reports
TRIAL_EDIT ?= eco/spare_flop_trial.csv
TRIAL_GATE_EDIT ?= eco/spare_flop_trial_gate.csv
TRIAL_START_DEF ?= $(SPARE_FLOW)/final.def
TRIAL_START_SPEF_DIR ?= $(SPARE_HANDOFF_DIR)
TRIAL_THREADS ?= 4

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

# Groups that the choice may take, all when empty, to place the flop elsewhere on the die
TRIAL_GROUPS ?=

# Spares whose output pin the router found no access to (DRT-0073), since a neighbour's wire covers it
TRIAL_EXCLUDE ?= spare_2_inv_1_1 spare_4_inv_1_2

TRIAL_VIEWS = CLOCK_PORT=$(CLOCK_ROOT_PORT) TRIAL_LEFS="$(CHECKS_LEFS)" TRIAL_SDC=$(FLOW_SDC)

# Choose the spares, the leaf, the node and the reset node on release 1.3's layout, and write both edit lists. The
# report in the build stands for the lists, whose dates follow their content.
TRIAL_CHOICE = $(TRIAL_REPORTS)/choice.tsv

$(TRIAL_CHOICE): $(TRIAL_START_DEF) $(TRIAL_START_SPEF_DIR)/paut_chip_slow.spef eco/spare_flop_trial.tcl \
  eco/spare_flop_trial.mk
	@mkdir -p $(TRIAL_REPORTS)
	set -o pipefail; $(TRIAL_VIEWS) TRIAL_LIBERTY="$(CHECKS_SLOW_LIBERTY)" TRIAL_DEF=$(TRIAL_START_DEF) \
	  TRIAL_SPEF=$(TRIAL_START_SPEF_DIR)/paut_chip_slow.spef TRIAL_TAP='$(TRIAL_TAP)' TRIAL_TAP_DEPTH=$(TRIAL_TAP_DEPTH) \
	  TRIAL_NEAR=$(TRIAL_NEAR) TRIAL_REACH=$(TRIAL_REACH) TRIAL_LOAD_LIMIT=$(TRIAL_LOAD_LIMIT) \
	  TRIAL_MARGIN=$(TRIAL_MARGIN) TRIAL_RESET_DRIVER=$(TRIAL_RESET_DRIVER) TRIAL_EXCLUDE='$(TRIAL_EXCLUDE)' \
	  TRIAL_GROUPS='$(TRIAL_GROUPS)' \
	  TRIAL_EDIT=$(TRIAL_EDIT) TRIAL_GATE_EDIT=$(TRIAL_GATE_EDIT) TRIAL_REPORT=$@.partial \
	  $(OPENROAD) -no_init -exit eco/spare_flop_trial.tcl 2>&1 | grep -v '^\[INFO' | tee $(TRIAL_REPORTS)/choice.log
	mv $@.partial $@

# Apply each edit list to release 1.3's database and route the changed nets with the release's metal-only stages, each
# way in a build of its own, without remaking release 1.3. Then check that only the changed nets differ.
TRIAL_METAL_STAGES = eco/metal_edit.tcl eco/held_route.tcl eco/splice_def.py eco/metal_final.tcl

define trial_route
$(1)/flow/final.odb: $(TRIAL_CHOICE) $(2) $(TRIAL_METAL_STAGES)
	$$(MAKE) --no-print-directory FLOW_THREADS=$(TRIAL_THREADS) METAL_BUILD=$(1) METAL_EDIT=$(2) -o $$(METAL_START) \
	  metal-final

$(1)/flow/m_9_compare.log: $(1)/flow/final.odb
	$$(MAKE) --no-print-directory METAL_BUILD=$(1) METAL_EDIT=$(2) -o $$(METAL_START) -o $(1)/flow/final.odb \
	  metal-compare
endef
$(eval $(call trial_route,$(TRIAL_BUILD),$(TRIAL_EDIT)))
$(eval $(call trial_route,$(TRIAL_GATE_BUILD),$(TRIAL_GATE_EDIT)))

# Extract each way's final layout with the hand-off's rules: the typical extraction, the nets without wires, and the
# slow and fast corners scaled from it
define trial_spef
$(1)/handoff/paut_chip_slow.spef $(1)/handoff/paut_chip_fast.spef &: $(1)/flow/final.odb
	$$(MAKE) --no-print-directory FLOW_THREADS=$(TRIAL_THREADS) FLOW_BUILD=$(1)/flow HANDOFF_DIR=$(1)/handoff \
	  -o $(1)/flow/final.odb $(1)/handoff/paut_chip_slow.spef $(1)/handoff/paut_chip_fast.spef
endef
$(eval $(call trial_spef,$(TRIAL_BUILD)))
$(eval $(call trial_spef,$(TRIAL_GATE_BUILD)))

# Measure a layout on its own extraction, both corners in one session, and fail if the flop must be clocked and is not:
# $(call trial_measure,LABEL,DEF,SPEF_FOLDER,EDIT,SKEW_LIMIT,CLOCKED[,LOAD_LIMIT])
TRIAL_SKEW_LIMIT ?= $(CHECK_CLOCK_MAX_SKEW)
TRIAL_INSERTION_LIMIT ?= $(CHECK_CLOCK_MAX_INSERTION)
TRIAL_SINK_COUNT ?= 5370

trial_measure = mkdir -p $(dir $(TRIAL_REPORTS)/$(1)) && set -o pipefail && $(TRIAL_VIEWS) \
  TRIAL_LIBERTY_SLOW="$(CHECKS_SLOW_LIBERTY)" TRIAL_LIBERTY_FAST="$(CHECKS_FAST_LIBERTY)" TRIAL_LABEL=$(1) \
  TRIAL_DEF=$(2) TRIAL_SPEF_SLOW=$(3)/paut_chip_slow.spef TRIAL_SPEF_FAST=$(3)/paut_chip_fast.spef TRIAL_EDIT=$(4) \
  TRIAL_SKEW_LIMIT=$(strip $(5)) TRIAL_INSERTION_LIMIT=$(TRIAL_INSERTION_LIMIT) TRIAL_CLOCKED=$(6) \
  TRIAL_LOAD_LIMIT=$(or $(7),$(TRIAL_LOAD_LIMIT)) TRIAL_SINK_COUNT=$(TRIAL_SINK_COUNT) \
  TRIAL_TREE=$(TRIAL_REPORTS)/$(1)_tree.tsv TRIAL_SINKS=$(TRIAL_REPORTS)/$(1)_sinks.tsv \
  TRIAL_SUMMARY=$(TRIAL_REPORTS)/$(1).tsv $(OPENROAD) -no_init -exit eco/spare_flop_trial_measure.tcl 2>&1 \
  | grep -v '^\[INFO\|^\[WARNING ORD-2056\|^  sg13g2_\|^  RM_' | tee $(TRIAL_REPORTS)/$(1).log

# Measure release 1.3 with each way's nets, and each way
$(TRIAL_REPORTS)/release_1.3.tsv: $(TRIAL_CHOICE) eco/spare_flop_trial_measure.tcl
	$(call trial_measure,release_1.3,$(TRIAL_START_DEF),$(TRIAL_START_SPEF_DIR),$(TRIAL_EDIT),$(TRIAL_SKEW_LIMIT),0)

$(TRIAL_REPORTS)/release_1.3_gate.tsv: $(TRIAL_CHOICE) eco/spare_flop_trial_measure.tcl
	$(call trial_measure,release_1.3_gate,$(TRIAL_START_DEF),$(TRIAL_START_SPEF_DIR),$(TRIAL_GATE_EDIT),$(TRIAL_SKEW_LIMIT),0)

$(TRIAL_REPORTS)/leaf.tsv: $(TRIAL_BUILD)/handoff/paut_chip_slow.spef eco/spare_flop_trial_measure.tcl
	$(call trial_measure,leaf,$(TRIAL_BUILD)/flow/final.def,$(TRIAL_BUILD)/handoff,$(TRIAL_EDIT),$(TRIAL_SKEW_LIMIT),1)

$(TRIAL_REPORTS)/gate.tsv: $(TRIAL_GATE_BUILD)/handoff/paut_chip_slow.spef eco/spare_flop_trial_measure.tcl
	$(call trial_measure,gate,$(TRIAL_GATE_BUILD)/flow/final.def,$(TRIAL_GATE_BUILD)/handoff,$(TRIAL_GATE_EDIT),$(TRIAL_SKEW_LIMIT),1)

TRIAL_MEASURES = $(addprefix $(TRIAL_REPORTS)/,release_1.3.tsv release_1.3_gate.tsv leaf.tsv gate.tsv)

# Say where on the die each way fits, from release 1.3's tree and the offsets that each way measured
$(TRIAL_REPORTS)/fit.txt: $(TRIAL_MEASURES) eco/spare_flop_trial_fit.py
	$(PYTHON) eco/spare_flop_trial_fit.py $(TRIAL_REPORTS)/release_1.3_tree.tsv \
	  --leaf $(TRIAL_REPORTS)/release_1.3.tsv $(TRIAL_REPORTS)/leaf.tsv \
	  --gate $(TRIAL_REPORTS)/release_1.3_gate.tsv $(TRIAL_REPORTS)/gate.tsv \
	  --sinks $(TRIAL_REPORTS)/release_1.3_sinks.tsv $(TRIAL_REPORTS)/leaf_sinks.tsv $(TRIAL_REPORTS)/gate_sinks.tsv \
	  --reach $(TRIAL_REACH) --load-limit $(TRIAL_LOAD_LIMIT) --output $@

# Simulate a netlist from X with the flop of an edit list: $(call trial_bench,LABEL,NETLIST,EDIT)
include tools/spare_flop_trial.mk
trial_flop = $(shell awk -F, '$$2 == "D" && $$1 ~ /_sdfrbpq_/ {print $$1}' $(1))
trial_bench = mkdir -p $(TRIAL_REPORTS)/sim && echo "trial bench: $(call trial_flop,$(3)) in $(2)" && \
  $(call trial_simulate,spare_flop_trial_tb,$(TRIAL_REPORTS)/sim/cache,\
  TRIAL_FLOP=dut.$(call trial_flop,$(3)),eco/spare_flop_trial_tb.sv $(2)) > $(TRIAL_REPORTS)/sim/$(1).log 2>&1; \
  status=$$?; grep -v '^- ' $(TRIAL_REPORTS)/sim/$(1).log | tail -n 3; test $$status -eq 0 \
  && grep -qx 'SPARE FLOP TRIAL PASS' $(TRIAL_REPORTS)/sim/$(1).log

.PHONY: spare-flop-trial spare-flop-trial-edit spare-flop-trial-route spare-flop-trial-measure spare-flop-trial-sim \
  spare-flop-trial-frozen spare-flop-trial-probe

spare-flop-trial-edit: $(TRIAL_CHOICE)

spare-flop-trial-route: $(TRIAL_BUILD)/flow/m_9_compare.log $(TRIAL_GATE_BUILD)/flow/m_9_compare.log

spare-flop-trial-measure: $(TRIAL_REPORTS)/fit.txt

# The flop held while the core reset is asserted, and toggling on every edge after its release, in each way's netlist
spare-flop-trial-sim: $(TRIAL_BUILD)/flow/final.odb $(TRIAL_GATE_BUILD)/flow/final.odb
	@$(call trial_bench,leaf,$(TRIAL_BUILD)/flow/final.v,$(TRIAL_EDIT))
	@$(call trial_bench,gate,$(TRIAL_GATE_BUILD)/flow/final.v,$(TRIAL_GATE_EDIT))

# The sign-off command's frozen check alone on each way's layout, each with its own configuration and folder
spare-flop-trial-frozen: $(TRIAL_BUILD)/flow/m_9_compare.log $(TRIAL_GATE_BUILD)/flow/m_9_compare.log
	@mkdir -p $(BUILD_DIR)/signoff_trial
	signoff run signoff/paut_chip_trial.toml --only frozen -v --out $(BUILD_DIR)/signoff_trial/leaf
	signoff run signoff/paut_chip_trial_gate.toml --only frozen -v --out $(BUILD_DIR)/signoff_trial/gate

spare-flop-trial: spare-flop-trial-route spare-flop-trial-measure spare-flop-trial-sim spare-flop-trial-frozen

# See the bench fail on release 1.3's netlist, where the same flop's clock, reset and data are tied low, and the
# measurement fail on the leaf way at a skew limit below its measured skew and at a load limit below the leaf's loads
spare-flop-trial-probe: $(TRIAL_CHOICE) $(TRIAL_BUILD)/handoff/paut_chip_slow.spef
	@if $(call trial_bench,release_1.3,$(SPARE_FLOW)/final.v,$(TRIAL_EDIT)); then \
	  echo "trial probe: FAIL: the bench passed on release 1.3"; exit 1; fi
	@grep -qx 'SPARE FLOP TRIAL FAIL' $(TRIAL_REPORTS)/sim/release_1.3.log \
	  || { echo "trial probe: FAIL: the bench stopped before its verdict"; exit 1; }
	@echo "trial probe: PASS: the bench fails on release 1.3's tied flop"
	@if $(call trial_measure,probe/leaf,$(TRIAL_BUILD)/flow/final.def,$(TRIAL_BUILD)/handoff,$(TRIAL_EDIT),0.4,1) \
	  | grep "FAIL\|PASS"; then echo "trial probe: FAIL: a skew limit of 0.4 ns passed"; exit 1; fi
	@grep -q "trial measure: probe/leaf: FAIL: skew with the flop" $(TRIAL_REPORTS)/probe/leaf.log \
	  || { echo "trial probe: FAIL: the measurement stopped before its verdict"; exit 1; }
	@echo "trial probe: PASS: the skew verdict fails at a limit of 0.4 ns"
	@if $(call trial_measure,probe/leaf_loads,$(TRIAL_BUILD)/flow/final.def,$(TRIAL_BUILD)/handoff,$(TRIAL_EDIT),\
	  $(TRIAL_SKEW_LIMIT),1,4) | grep "FAIL\|PASS"; then echo "trial probe: FAIL: a load limit of 4 passed"; exit 1; fi
	@grep -q "trial measure: probe/leaf_loads: FAIL: clknet_leaf_.* loads, over the limit of 4" \
	  $(TRIAL_REPORTS)/probe/leaf_loads.log || { echo "trial probe: FAIL: the measurement stopped before its verdict"; exit 1; }
	@echo "trial probe: PASS: the load verdict fails at a limit of 4"

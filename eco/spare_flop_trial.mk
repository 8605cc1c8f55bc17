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

TRIAL_VIEWS = CLOCK_PORT=$(CLOCK_ROOT_PORT) TRIAL_LEFS="$(CHECKS_LEFS)" TRIAL_SDC=$(FLOW_SDC)

# Choose the spares, the leaf, the node and the reset node on release 1.3's layout, and write both edit lists
$(TRIAL_EDIT) $(TRIAL_GATE_EDIT) &: $(TRIAL_START_DEF) $(TRIAL_START_SPEF) eco/spare_flop_trial.tcl
	@mkdir -p $(TRIAL_REPORTS)
	set -o pipefail; $(TRIAL_VIEWS) TRIAL_LIBERTY="$(CHECKS_SLOW_LIBERTY)" TRIAL_DEF=$(TRIAL_START_DEF) \
	  TRIAL_SPEF=$(TRIAL_START_SPEF) TRIAL_TAP='$(TRIAL_TAP)' TRIAL_TAP_DEPTH=$(TRIAL_TAP_DEPTH) TRIAL_NEAR=$(TRIAL_NEAR) \
	  TRIAL_REACH=$(TRIAL_REACH) TRIAL_LOAD_LIMIT=$(TRIAL_LOAD_LIMIT) TRIAL_MARGIN=$(TRIAL_MARGIN) \
	  TRIAL_RESET_DRIVER=$(TRIAL_RESET_DRIVER) TRIAL_EDIT=$(TRIAL_EDIT) TRIAL_GATE_EDIT=$(TRIAL_GATE_EDIT) \
	  TRIAL_REPORT=$(TRIAL_REPORTS)/choice.tsv $(OPENROAD) -no_init -exit eco/spare_flop_trial.tcl 2>&1 \
	  | grep -v '^\[INFO' | tee $(TRIAL_REPORTS)/choice.log

.PHONY: spare-flop-trial-edit
spare-flop-trial-edit: $(TRIAL_EDIT) $(TRIAL_GATE_EDIT)

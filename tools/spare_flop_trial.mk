# Spare flop trial bench in Poppy

# Run a netlist bench from X on at most TRIAL_THREADS threads: $(call trial_simulate,TOP,CACHE,DEFINES,FILES)
trial_simulate = $(CHECKS_SIM) --threads $(TRIAL_THREADS) --build-threads $(TRIAL_THREADS) --top $(1) --cache $(2) \
  $(addprefix -D,$(3)) $(4) $(CHECKS_SIM_KIT)

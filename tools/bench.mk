# Testbench runs in Verilator and the simulator

SHELL := /bin/bash

PDK_ROOT ?= /opt/pdk
BENCH_SIMULATOR ?= poppy
BENCH_BUILD ?= build/bench
BENCH_JOBS ?= $(shell nproc)
BENCH_PERIOD_NS ?= 8.7
BENCH_RUN_SECONDS ?= 600

# Runs, each selected by +test and +case
BENCH_RUNS ?= workload saturation partial idle laws packets delays link_phase reset drain jtag_mbist test_mode

# The cases of a run, as design.json lists them, else the case of the run's name
BENCH_CASES = python3 -c 'import json, sys; \
	runs = [run.split() for run in json.load(open("design.json"))["bench"]["plusargs"]]; \
	cases = [word[6:] for run in runs if "+test=" + sys.argv[1] in run for word in run if word.startswith("+case=")]; \
	print(cases[0] if cases else sys.argv[1])'

# The white-box bench, the same testbench with its checks inside the chip, as the sign-off configuration lists it
WHITE_BOX_SETTING = python3 -c 'import tomllib; \
	bench = tomllib.load(open("signoff/paut_chip.toml", "rb"))["extra_bench"][0]; print($(1))'
WHITE_BOX_TB_FILES = $(shell $(call WHITE_BOX_SETTING," ".join(bench["files"])))
WHITE_BOX_RUNS ?= $(shell $(call WHITE_BOX_SETTING," ".join(run.split()[0].split("=")[1] for run in bench["plusargs"])))

# Sources
BENCH_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
BENCH_TB_FILES = tb/paut_tb.sv
BENCH_SRAM_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
BENCH_KIT_FILES = \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(BENCH_SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(BENCH_SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	$(BENCH_SRAM_MODELS)/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
	$(BENCH_SRAM_MODELS)/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
	$(BENCH_SRAM_MODELS)/RM_IHPSG13_2P_256x16_c2_bm_bist.v
BENCH_SOURCES = $(BENCH_TB_FILES) $(BENCH_RTL_FILES) $(BENCH_KIT_FILES)

# Pads: the kit's models in the simulator. Verilator takes the bench's directional signal pads first and the
# kit's file as a library for the supply pads.
BENCH_KIT_PADS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/verilog/sg13g2_io.v
BENCH_PAD_MODELS = $(wildcard tb/models/*.v)

# Judge one run log: $(call bench_verdict,LOG,RUN,SECONDS)
# A run passes when the last line that the bench prints is BENCH PASS and nothing reports an error.
define bench_verdict
	if grep -v '^- ' $(1) | tail -n 1 | grep -qx 'BENCH PASS' && ! grep -q 'BENCH FAIL\|%Error\|^ERROR' $(1); then \
	  passed=$$((passed + 1)); verdict=PASS; \
	else \
	  failed=$$((failed + 1)); verdict=FAIL; \
	fi; \
	figures=$$(grep '^FIGURE' $(1) | cut -d' ' -f2- | paste -sd ',' -); \
	echo "$(2): $$verdict in $(3) s$${figures:+ ($$figures)}"
endef

.PHONY: bench-verilator bench-sim

# Build once in Verilator
$(BENCH_BUILD)/verilator/paut_tb: $(BENCH_SOURCES) $(BENCH_PAD_MODELS) design.json
	@mkdir -p $(BENCH_BUILD)/verilator
	@echo "verilator: building the bench, log in $(BENCH_BUILD)/verilator/build.log"
	@verilator --binary --timing -DFUNCTIONAL -Wno-fatal -Wno-lint -Wno-style -Wno-MODDUP -j $(BENCH_JOBS) \
	  --top-module paut_tb --Mdir $(BENCH_BUILD)/verilator/obj -o $(abspath $@) \
	  $(BENCH_SOURCES) $(BENCH_PAD_MODELS) -v $(BENCH_KIT_PADS) > $(BENCH_BUILD)/verilator/build.log 2>&1 \
	  || { tail -n 30 $(BENCH_BUILD)/verilator/build.log; exit 1; }

# Build the white-box bench, with the bench folder on the include path
# WHITE_BOX_RTL adds the checks that read RTL signals by name, which the sign-off command's mutant netlist lacks.
$(BENCH_BUILD)/verilator/paut_white_box_tb: $(WHITE_BOX_TB_FILES) tb/white_box_checks.svh $(BENCH_RTL_FILES) \
	$(BENCH_KIT_FILES) $(BENCH_PAD_MODELS) signoff/paut_chip.toml
	@mkdir -p $(BENCH_BUILD)/verilator
	@echo "verilator: building the white-box bench, log in $(BENCH_BUILD)/verilator/white_box_build.log"
	@verilator --binary --timing -DFUNCTIONAL -DWHITE_BOX -DWHITE_BOX_RTL -Itb -Wno-fatal -Wno-lint -Wno-style \
	  -Wno-MODDUP -j $(BENCH_JOBS) --top-module paut_tb --Mdir $(BENCH_BUILD)/verilator/white_box_obj -o $(abspath $@) \
	  $(WHITE_BOX_TB_FILES) $(BENCH_RTL_FILES) $(BENCH_KIT_FILES) $(BENCH_PAD_MODELS) -v $(BENCH_KIT_PADS) \
	  > $(BENCH_BUILD)/verilator/white_box_build.log 2>&1 \
	  || { tail -n 30 $(BENCH_BUILD)/verilator/white_box_build.log; exit 1; }

# Run every run of both benches in Verilator
bench-verilator: $(BENCH_BUILD)/verilator/paut_tb $(BENCH_BUILD)/verilator/paut_white_box_tb
	@passed=0; failed=0; \
	for run in $(BENCH_RUNS) $(addprefix white_box/,$(WHITE_BOX_RUNS)); do \
	  test=$${run#white_box/}; binary=paut_tb; cases=$$($(BENCH_CASES) $$test); \
	  if [ "$$run" != "$$test" ]; then binary=paut_white_box_tb; cases=$$test; fi; \
	  log=$(BENCH_BUILD)/verilator/$${run/\//_}.log; \
	  echo "$$run: running, log in $$log"; \
	  start=$$(date +%s.%N); \
	  timeout $(BENCH_RUN_SECONDS) $(BENCH_BUILD)/verilator/$$binary +test=$$test +case=$$cases \
	    +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	  seconds=$$(printf '%.1f' $$(echo "$$(date +%s.%N) - $$start" | bc)); \
	  $(call bench_verdict,$$log,$$run,$$seconds); \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Runs too long for the sign-off bench list, each in the simulator. Its compile takes seconds, where the Verilator
# build of the grown testbench took over an hour on a loaded machine.
BENCH_LONG_RUNS ?= output_backlog
BENCH_LONG_SECONDS ?= 1800

.PHONY: bench-long

bench-long: $(BENCH_SOURCES) design.json
	@mkdir -p $(BENCH_BUILD)/sim
	@passed=0; failed=0; \
	for run in $(BENCH_LONG_RUNS); do \
	  log=$(BENCH_BUILD)/sim/$$run.log; \
	  echo "$$run: running, log in $$log"; \
	  start=$$(date +%s.%N); \
	  timeout $(BENCH_LONG_SECONDS) $(BENCH_SIMULATOR) sim -DFUNCTIONAL --top paut_tb --cache $(BENCH_BUILD)/sim/cache \
	    $(BENCH_SOURCES) $(BENCH_KIT_PADS) +test=$$run +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	  seconds=$$(printf '%.1f' $$(echo "$$(date +%s.%N) - $$start" | bc)); \
	  grep -h 'us simulated' $$log | tail -n 1; \
	  $(call bench_verdict,$$log,$$run,$$seconds); \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Run every run in the simulator, which compiles each run from the kept work folder
bench-sim: $(BENCH_SOURCES) $(WHITE_BOX_TB_FILES) tb/white_box_checks.svh design.json
	@mkdir -p $(BENCH_BUILD)/sim
	@passed=0; failed=0; \
	for run in $(BENCH_RUNS) $(addprefix white_box/,$(WHITE_BOX_RUNS)); do \
	  test=$${run#white_box/}; sources="$(BENCH_SOURCES)"; cache=cache; cases=$$($(BENCH_CASES) $$test); \
	  if [ "$$run" != "$$test" ]; then \
	    sources="-DWHITE_BOX -DWHITE_BOX_RTL -Itb $(WHITE_BOX_TB_FILES) $(BENCH_RTL_FILES) $(BENCH_KIT_FILES)"; \
	    cache=white_box_cache; cases=$$test; \
	  fi; \
	  log=$(BENCH_BUILD)/sim/$${run/\//_}.log; \
	  echo "$$run: running, log in $$log"; \
	  start=$$(date +%s.%N); \
	  timeout $(BENCH_RUN_SECONDS) $(BENCH_SIMULATOR) sim -DFUNCTIONAL --top paut_tb \
	    --cache $(BENCH_BUILD)/sim/$$cache $$sources $(BENCH_KIT_PADS) +test=$$test +case=$$cases \
	    +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	  seconds=$$(printf '%.1f' $$(echo "$$(date +%s.%N) - $$start" | bc)); \
	  $(call bench_verdict,$$log,$$run,$$seconds); \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Run the white-box bench's mbist_macros in the simulator on the memory test's scratch RTL, whose delay memories are
# built of two-port 256x32 macros (SCRATCH_WRAPPER in place of rtl/sram_2p_512x32.sv). It is a scratch build, not a
# release. The simulator compiles it in seconds, where the Verilator build of the white-box bench takes about 40
# minutes.
SCRATCH_BENCH_SOURCES = -DWHITE_BOX -DWHITE_BOX_RTL -Itb $(WHITE_BOX_TB_FILES) $(SCRATCH_RTL_FILES) $(BENCH_KIT_FILES) \
	$(BENCH_SRAM_MODELS)/$(SCRATCH_MACRO).v $(BENCH_KIT_PADS)
BENCH_SIM_THREADS ?= 4

.PHONY: bench-mbist-scratch

bench-mbist-scratch:
	@mkdir -p $(SCRATCH_BUILD)/bench
	@passed=0; failed=0; log=$(SCRATCH_BUILD)/bench/white_box_mbist_macros.log; \
	echo "white_box/mbist_macros: running on the scratch RTL with $(SCRATCH_WRAPPER), log in $$log"; \
	start=$$(date +%s.%N); \
	timeout $(BENCH_RUN_SECONDS) $(BENCH_SIMULATOR) sim --threads $(BENCH_SIM_THREADS) \
	  --build-threads $(BENCH_SIM_THREADS) -DFUNCTIONAL --top paut_tb --cache $(SCRATCH_BUILD)/bench/cache \
	  $(SCRATCH_BENCH_SOURCES) +test=mbist_macros +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	seconds=$$(printf '%.1f' $$(echo "$$(date +%s.%N) - $$start" | bc)); \
	grep -E '^[DLCO][0-9]: [0-9]+ macro' $$log; \
	$(call bench_verdict,$$log,white_box/mbist_macros,$$seconds); \
	test $$failed -eq 0

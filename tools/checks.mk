# Netlist simulations of the design checks, in Poppy

SIMULATOR ?= poppy
CHECKS_SIM_SECONDS ?= 900

# The kit's cell, pad and SRAM models, timing off, so the netlist starts from X
CHECKS_SIM_KIT = $(CHECKS_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(CHECKS_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(CHECKS_KIT)/sg13g2_io/verilog/sg13g2_io.v \
	$(CHECKS_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(CHECKS_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	$(foreach macro,$(SRAM_MACROS),$(CHECKS_KIT)/sg13g2_sram/verilog/$(macro).v)
CHECKS_SIM_THREADS ?= 4
CHECKS_SIM = timeout $(CHECKS_SIM_SECONDS) $(SIMULATOR) sim --threads $(CHECKS_SIM_THREADS) \
	--build-threads $(CHECKS_SIM_THREADS) -DFUNCTIONAL -nospecify

.PHONY: check-scan-shift check-reset-x check-mbist check-readback

# Shift through every chain of the stitched netlist. The simulator looks for includes in its working folder first,
# so it runs beside the chain table.
check-scan-shift: $(CHECKS_BUILD)/scan/scan_chains.svh
	set -o pipefail; cd $(CHECKS_BUILD)/scan && \
	$(CHECKS_SIM) --top scan_shift_tb --cache cache -I . $(abspath $(CHECKS_TB)/netlist/scan_shift_tb.sv) \
	  $(abspath $(SCAN_NETLIST)) $(CHECKS_SIM_KIT) 2>&1 | tee scan_shift.log
	@grep -qx 'SCAN SHIFT PASS' $(CHECKS_BUILD)/scan/scan_shift.log

# Apply both resets to the synthesized netlist from X and watch the control outputs
check-reset-x:
	@mkdir -p $(CHECKS_BUILD)/reset_x
	set -o pipefail; $(CHECKS_SIM) --top reset_x_tb --cache $(CHECKS_BUILD)/reset_x/cache -I$(CHECKS_TB)/netlist \
	  $(CHECKS_TB)/netlist/reset_x_tb.sv $(RESET_X_NETLIST) $(RESET_X_MODELS) $(CHECKS_SIM_KIT) 2>&1 \
	  | tee $(CHECKS_BUILD)/reset_x/reset_x.log
	@grep -qx 'RESET X PASS' $(CHECKS_BUILD)/reset_x/reset_x.log

# Test all SRAMs through JTAG, then again with a stuck bit in each macro of the chosen SRAMs, which must be the only
# SRAM to fail. The SRAMs, their macro types and the stuck-bit model of each type are found in the netlist first.
# Every stuck-bit run goes ahead after a failed one, so that one failure hides no other.
check-mbist:
	@mkdir -p $(CHECKS_BUILD)/mbist
	@rm -rf $(CHECKS_BUILD)/mbist/faults
	$(PYTHON) scripts/mbist_faults.py $(MBIST_NETLIST) --kit $(CHECKS_KIT)/sg13g2_sram/verilog \
	  --models $(MBIST_MODEL_DIR) --srams $(MBIST_FAULT_SRAMS) $(if $(MBIST_EXPECT),--expect $(MBIST_EXPECT)) \
	  --output $(CHECKS_BUILD)/mbist/faults
	@set -o pipefail; start=$$(date +%s); \
	echo "mbist: all SRAMs good, log in $(CHECKS_BUILD)/mbist/good.log"; \
	$(CHECKS_SIM) --top mbist_tb --cache $(CHECKS_BUILD)/mbist/cache -I$(CHECKS_TB)/netlist $(CHECKS_TB)/netlist/mbist_tb.sv \
	  $(MBIST_NETLIST) $(MBIST_MODELS) $(CHECKS_SIM_KIT) > $(CHECKS_BUILD)/mbist/good.log 2>&1; \
	grep -v '^- ' $(CHECKS_BUILD)/mbist/good.log | grep -E '^(jtag: IDCODE|mbist: status|MBIST|ERROR)'; \
	echo "mbist: all SRAMs good: run took $$(( $$(date +%s) - start )) s"; \
	grep -qx 'MBIST PASS' $(CHECKS_BUILD)/mbist/good.log
	@failed=0; runs=0; \
	while read -r index model netlist instance; do \
	  runs=$$((runs + 1)); log=$${netlist%.v}.log; start=$$(date +%s); \
	  echo "mbist: stuck bit in $$instance (fail bit $$index, $$model), log in $$log"; \
	  $(CHECKS_SIM) --top mbist_tb --cache $(CHECKS_BUILD)/mbist/cache -I$(CHECKS_TB)/netlist $(CHECKS_TB)/netlist/mbist_tb.sv \
	    $$netlist $(MBIST_MODEL_DIR)/$$model.sv $(CHECKS_SIM_KIT) +expect_fail=$$index > $$log 2>&1 < /dev/null; \
	  grep -v '^- ' $$log | grep -E '^(mbist: status|MBIST|ERROR)'; \
	  echo "mbist: fail bit $$index: run took $$(( $$(date +%s) - start )) s"; \
	  grep -qx 'MBIST PASS' $$log || failed=$$((failed + 1)); \
	done < $(CHECKS_BUILD)/mbist/faults/runs.txt; \
	echo "mbist: $$failed of $$runs stuck-bit runs failed"; \
	test $$runs -gt 0 && test $$failed -eq 0

# Read IDCODE at the pins, send register packets and read every configuration register back through the TAP. An
# earlier release's netlist takes its patched testbench, which holds this bench from release 1.2 on.
check-readback:
	@mkdir -p $(CHECKS_BUILD)/readback
	@test -f $(CHECKS_TB)/netlist/readback_tb.sv || { echo "readback: ERROR: $(CHECKS_TB) has no read-back bench"; exit 1; }
	set -o pipefail; $(CHECKS_SIM) --top readback_tb --cache $(CHECKS_BUILD)/readback/cache -I$(CHECKS_TB)/netlist \
	  $(CHECKS_TB)/netlist/readback_tb.sv $(READBACK_NETLIST) $(CHECKS_SIM_KIT) 2>&1 \
	  | tee $(CHECKS_BUILD)/readback/readback.log | grep -v '^- '
	@grep -v '^- ' $(CHECKS_BUILD)/readback/readback.log | tail -n 1 | grep -qx 'READBACK PASS'

# Rerun a bench run on the netlist for its activity. The bench writes no files, so the simulator dumps the VCD, and
# the activity counts only if the run passes.
$(CHECKS_BUILD)/power/%.vcd: $(POWER_NETLIST) $(CHECKS_TB)/paut_tb.sv tests/cases/%/commands.hex
	@mkdir -p $(@D)
	set -o pipefail; $(CHECKS_SIM) --top paut_tb --cache $(CHECKS_BUILD)/power/cache $(CHECKS_TB)/paut_tb.sv $(POWER_NETLIST) \
	  $(CHECKS_SIM_KIT) -vcd $@.part +test=$* +case=$* 2>&1 | tee $(CHECKS_BUILD)/power/$*.log | grep -v '^window'
	@grep -v '^- ' $(CHECKS_BUILD)/power/$*.log | tail -n 1 | grep -qx 'BENCH PASS'
	@mv $@.part $@

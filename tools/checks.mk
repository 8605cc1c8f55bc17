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
CHECKS_SIM = timeout $(CHECKS_SIM_SECONDS) $(SIMULATOR) sim -DFUNCTIONAL -nospecify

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

# Test all SRAMs through JTAG, then again with a stuck bit in one SRAM of each type, which must be the only one to
# fail. Every stuck-bit run goes ahead after a failed one, so that one failure hides no other.
check-mbist:
	@mkdir -p $(CHECKS_BUILD)/mbist
	@test -n "$(MBIST_FAULTS)" || { echo "mbist: ERROR: MBIST_FAULTS lists no stuck-bit run"; exit 1; }
	@set -o pipefail; start=$$(date +%s); \
	echo "mbist: all SRAMs good, log in $(CHECKS_BUILD)/mbist/good.log"; \
	$(CHECKS_SIM) --top mbist_tb --cache $(CHECKS_BUILD)/mbist/cache -I$(CHECKS_TB)/netlist $(CHECKS_TB)/netlist/mbist_tb.sv \
	  $(MBIST_NETLIST) $(MBIST_MODELS) $(CHECKS_SIM_KIT) > $(CHECKS_BUILD)/mbist/good.log 2>&1; \
	grep -v '^- ' $(CHECKS_BUILD)/mbist/good.log | grep -E '^(mbist: status|MBIST|ERROR)'; \
	echo "mbist: all SRAMs good: run took $$(( $$(date +%s) - start )) s"; \
	grep -qx 'MBIST PASS' $(CHECKS_BUILD)/mbist/good.log
	@set -f; failed=0; \
	for fault in $(MBIST_FAULTS); do \
	  index=$${fault%%:*}; rest=$${fault#*:}; model=$${rest%%:*}; instance=$${rest#*:}; \
	  log=$(CHECKS_BUILD)/mbist/fault_$$index.log; start=$$(date +%s); \
	  echo "mbist: stuck bit in $$instance (fail bit $$index, $$model), log in $$log"; \
	  $(PYTHON) scripts/swap_model.py $(MBIST_NETLIST) "$$instance" $$model \
	    $(CHECKS_BUILD)/mbist/fault_$$index.v || { failed=$$((failed + 1)); continue; }; \
	  $(CHECKS_SIM) --top mbist_tb --cache $(CHECKS_BUILD)/mbist/cache -I$(CHECKS_TB)/netlist $(CHECKS_TB)/netlist/mbist_tb.sv \
	    $(CHECKS_BUILD)/mbist/fault_$$index.v $(CHECKS_TB)/netlist/$$model.sv $(CHECKS_SIM_KIT) +expect_fail=$$index \
	    > $$log 2>&1; \
	  grep -v '^- ' $$log | grep -E '^(mbist: status|MBIST|ERROR)'; \
	  echo "mbist: fail bit $$index: run took $$(( $$(date +%s) - start )) s"; \
	  grep -qx 'MBIST PASS' $$log || failed=$$((failed + 1)); \
	done; \
	echo "mbist: $$failed of $(words $(MBIST_FAULTS)) stuck-bit runs failed"; \
	test $$failed -eq 0

# Send register packets at the pins and read every configuration register back through the TAP, on a netlist of
# release 1.2, whose patched testbench holds this bench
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

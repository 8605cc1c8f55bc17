# Equivalence checking of layout netlists against the RTL

EQUIVALENCE_STAGE ?= 3_4_detail_place
EQUIVALENCE_DIR = $(abspath $(realpath $(BUILD_DIR)))/equivalence
KIT_REF = $(PDK_ROOT)/ihp-sg13g2/libs.ref
EQUIVALENCE_LIBS = \
  $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(KIT_REF)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $(foreach macro,$(SRAM_MACROS),$(KIT_REF)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)

.PHONY: equivalence

# Write the reference from the RTL, with signal pads as buffers on both sides so
# that the case values of test_mode and scan_en reach the logic behind the pads
$(EQUIVALENCE_DIR)/in/reference.v: $(RTL_LIST) $(shell cat $(RTL_LIST) 2>/dev/null) scripts/pads_as_buffers.py
	@mkdir -p $(EQUIVALENCE_DIR)/in
	$(SYNTHESIS_TOOL) ref --top $(DESIGN_TOP) $(addprefix --lib ,$(EQUIVALENCE_LIBS)) \
	  --findings $(EQUIVALENCE_DIR)/in/findings.txt -o $(EQUIVALENCE_DIR)/in/reference_pads.v $$(cat $(RTL_LIST)) \
	  > $(EQUIVALENCE_DIR)/reference.log 2>&1 || { tail -20 $(EQUIVALENCE_DIR)/reference.log; exit 1; }
	cp $(EQUIVALENCE_DIR)/in/reference_pads.v.boxes $(EQUIVALENCE_DIR)/in/reference.v.boxes
	$(PYTHON) scripts/pads_as_buffers.py $(EQUIVALENCE_DIR)/in/reference_pads.v $@

# Prove the netlist of the named layout stage equal to the RTL in functional mode
equivalence: $(EQUIVALENCE_DIR)/in/reference.v $(FLOW_BUILD)/$(EQUIVALENCE_STAGE).odb
	rm -rf $(EQUIVALENCE_DIR)/in/stages $(EQUIVALENCE_DIR)/report.json
	cp -r $(FLOW_BUILD)/1_synth_stages $(EQUIVALENCE_DIR)/in/stages
	$(PYTHON) scripts/pads_as_buffers.py $(FLOW_BUILD)/$(EQUIVALENCE_STAGE).v $(EQUIVALENCE_DIR)/in/netlist.v
	( echo "input_paths:"; \
	  echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
	  echo "  - ['in/netlist.v', 'in/reference.v.boxes']"; \
	  echo "verilog_design1_top: '$(DESIGN_TOP)'"; \
	  echo "verilog_design2_top: '$(DESIGN_TOP)'"; \
	  echo "liberty_files: [$$(printf "'%s', " $(EQUIVALENCE_LIBS) | sed 's/, $$//')]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk', 'link_clk', 'tck']"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0, test_mode: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(FLOW_THREADS)"; \
	  echo "budget_wall_s: 1800"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'equivalence.log'" ) > $(EQUIVALENCE_DIR)/job.yaml
	@echo "equivalence: $(EQUIVALENCE_STAGE) netlist against the RTL"
	cd $(EQUIVALENCE_DIR) && $(EQUIVALENCE_TOOL) --config job.yaml 2>&1 | tail -4; \
	  status=$${PIPESTATUS[0]}; \
	  if [ $$status -ne 0 ]; then echo "equivalence: FAIL (exit $$status)"; exit 1; fi
	@echo "equivalence: PASS"

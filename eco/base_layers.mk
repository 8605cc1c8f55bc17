# Release 1.4: the base layers against release 1.3's

METAL_XOR_DIR ?= $(METAL_BUILD)/base_layers
METAL_XOR_THREADS ?= 4

# Two cells of the kit's SRAM macros hold shapes on 235/4, which the kit's layer map does not name, so it is compared
# as a base layer
METAL_XOR_UNNAMED ?= 235/4

.PHONY: check-base-layers check-base-layers-probe

# XOR release 1.4's GDS with release 1.3's layer by layer, fail on any base layer that differs, and list the masks
# that change
check-base-layers: $(METAL_FLOW)/paut_chip.gds $(METAL_START_GDS) scripts/base_layer_xor.py
	@mkdir -p $(METAL_XOR_DIR)
	$(PYTHON) scripts/base_layer_xor.py $(METAL_FLOW)/paut_chip.gds $(METAL_START_GDS) \
	  --layer-map $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp --threads $(METAL_XOR_THREADS) \
	  --unnamed $(METAL_XOR_UNNAMED) --report $(METAL_XOR_DIR)/xor.txt --xor-output $(METAL_XOR_DIR)/xor.gds

# See the XOR fail on a copy of release 1.3's GDS with one active fill shape moved
check-base-layers-probe: $(METAL_START_GDS) scripts/base_layer_xor.py scripts/base_layer_xor_probe.py
	$(PYTHON) scripts/base_layer_xor_probe.py $(METAL_START_GDS) --work $(METAL_XOR_DIR)/probe --layer 1/22 -- \
	  --layer-map $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp --threads $(METAL_XOR_THREADS) \
	  --unnamed $(METAL_XOR_UNNAMED)

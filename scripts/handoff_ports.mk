# Hand-off nets without extracted wires

# Read after flow/flow.mk, whose hand-off folder, settings and KLayout set-up the rules below name
MAGIC ?= magic
BOND_PAD_BUILD ?= $(BUILD_DIR)/bond_pad
HANDOFF_NETS_LOG = $(FLOW_BUILD)/logs/8_1_handoff_nets.log
HANDOFF_NETS_LEFS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lef/sg13g2_io.lef \
	$(foreach macro,$(SRAM_MACROS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(macro).lef)

# Extract one bond pad with its bridge, drawn as the GDS merge draws them, with the kit's rules for Magic
$(BOND_PAD_BUILD)/bond_pad.spice: scripts/bond_pad.py scripts/bond_pad.tcl flow/gds_merge.py flow/settings.mk flow/kit_klayout.sh
	@mkdir -p $(@D)
	set -o pipefail; $(KIT_KLAYOUT) $(KLAYOUT) -n sg13g2 -zz -r scripts/bond_pad.py -rd bond_pad=$(BOND_PAD) \
	  -rd bond_exit=$(BOND_PAD_EXIT) -rd merge_script=flow/gds_merge.py -rd output=$(@D)/bond_pad.gds 2>&1 \
	  | grep -v "Box.destroy" | tee $(@D)/bond_pad.log
	cd $(@D) && $(MAGIC) -dnull -noconsole -rcfile $(PDK_ROOT)/ihp-sg13g2/libs.tech/magic/ihp-sg13g2.magicrc \
	  $(CURDIR)/scripts/bond_pad.tcl >> bond_pad.log 2>&1 && grep "^C" bond_pad.spice

# Add the port-to-pad and unloaded nets to the typical SPEF in place, before the slow and fast SPEF and the timing
# views are made from it. The log stands for the edit, so a new extraction, which is newer, is edited again.
$(HANDOFF_NETS_LOG): $(HANDOFF_DIR)/paut_chip_typ.spef $(BOND_PAD_BUILD)/bond_pad.spice scripts/spef_add_nets.py
	@mkdir -p $(@D)
	set -o pipefail; $(PYTHON) scripts/spef_add_nets.py $< --def $(FLOW_BUILD)/final.def \
	  $(addprefix --lef ,$(HANDOFF_NETS_LEFS)) --bond-pad $(BOND_PAD_BUILD)/bond_pad.spice | tee $@.partial
	mv $@.partial $@

$(HANDOFF_DIR)/paut_chip_slow.spef $(HANDOFF_DIR)/paut_chip_fast.spef $(HANDOFF_DIR)/paut_chip_typ.lib: $(HANDOFF_NETS_LOG)

handoff-views: $(HANDOFF_NETS_LOG)

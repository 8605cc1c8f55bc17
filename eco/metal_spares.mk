# Release 1.4: the spare list and reach of the metal-only revision

METAL_SPARE_LIST ?= $(METAL_HANDOFF_DIR)/paut_chip_spares.csv

# Probe group 30's buf_4, without which some cells have no buf_4 within reach
METAL_PROBE_GROUP ?= $(SPARE_PROBE_GROUP)
METAL_PROBE_TYPE ?= buf_4

.PHONY: metal-spare-list check-spare-reach-metal check-spare-probe-metal

# List the spares with the nets of the used ones, and check them against the edit and every other spare's ties
$(METAL_SPARE_LIST): $(METAL_FLOW)/final.odb scripts/spare_list.py scripts/check_floorplan.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/spare_list.py $(METAL_FLOW)/final.def --lef $(SPARE_LEFS) --fanout-limit $(SPARE_FANOUT_LIMIT) \
	  --edit $(METAL_EDIT) --output $@

metal-spare-list: $(METAL_SPARE_LIST)

# Check that each type of free spare lies within reach of every logic cell, beside release 1.3's reach
check-spare-reach-metal: $(METAL_FLOW)/final.odb $(METAL_START)
	$(PYTHON) scripts/spare_reach.py $(METAL_FLOW)/final.def --lef $(SPARE_LEFS) --limit $(SPARE_REACH_LIMIT) \
	  --types $(SPARE_TYPES) --free --before $(METAL_START_DEF)

# See both checks fail: without a group's free spares of one type, with a free spare's input moved off its tie, and
# with an edit that lists a spare the layout leaves tied
check-spare-probe-metal: $(METAL_FLOW)/final.odb
	$(PYTHON) scripts/spare_probe.py $(METAL_FLOW)/final.def --group $(METAL_PROBE_GROUP) --type $(METAL_PROBE_TYPE) \
	  --edit $(METAL_EDIT) --work $(METAL_BUILD)/spare_probe \
	  --reach --lef $(SPARE_LEFS) --limit $(SPARE_REACH_LIMIT) --types $(SPARE_TYPES) \
	  --list --lef $(SPARE_LEFS) --fanout-limit $(SPARE_FANOUT_LIMIT)

# Draw the used spares and the changed nets' wires over release 1.4's layout, with a detail around the change
.PHONY: metal-image
metal-image: doc/images/metal_revision.png

doc/images/metal_revision.png: $(METAL_FLOW)/final.odb $(METAL_START) eco/metal_image.py eco/eco_image.py \
  eco/spares_image.py scripts/spare_list.py
	QT_QPA_PLATFORM=offscreen PYTHONPATH=eco $(PYTHON) eco/metal_image.py $(METAL_START_DEF) $(METAL_FLOW)/final.def \
	  --edit $(METAL_EDIT) --output $@

# Timing-driven placement and repair

source flow/open.tcl
open_design 3_2_scan_stitch
read_constraints
set_wire_values
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Place again from the stitched places, weighting nets by timing
global_placement -timing_driven -incremental -density $::env(PLACE_DENSITY) -routability_driven

# Repair slew, load and fanout, which also buffers the scan enable
estimate_parasitics -placement
repair_design

# Repair setup
repair_timing -setup

global_connect
check_supply_pins
report_worst_slack -max
save_stage 3_3_timing_place

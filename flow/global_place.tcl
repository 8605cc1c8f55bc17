# Global placement

source flow/open.tcl
open_design 2_3_power_grid
read_constraints
set_wire_values

# Route signals from Metal2 up to the top metal
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Remove the buffers of synthesis, which were chosen before the cells had places
remove_buffers

# Spread the cells for wire length and routes, before the scan chains exist
global_placement -density $::env(PLACE_DENSITY) -routability_driven

check_supply_pins
report_design_area
save_stage 3_1_global_place

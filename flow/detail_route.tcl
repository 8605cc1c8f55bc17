# Detailed routing

set flow_corners {slow fast}
source flow/open.tcl
open_design 5_1_global_route
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set reports $build/reports
file mkdir $reports
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_CLOCK_LAYER)
read_guides $build/5_1_global_route.guide

# Fill the rows before routing, with plain filler cells only, because decap cells break the Metal1 spacing rule
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Route in detail
detailed_route -output_drc $reports/5_2_route_drc.rpt -verbose 1

# Check the wires
puts "route: [flow_route_violations] violations of the router's checker"
check_antennas -report_file $reports/5_2_antenna.rpt

check_supply_pins
save_stage 5_2_detail_route

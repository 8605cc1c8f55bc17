# Global routing and antenna repair

set flow_corners {slow fast}
source flow/open.tcl
open_design 4_4_capture_hold
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_wire_values
set reports $build/reports
file mkdir $reports

# Route signals from Metal2 up to the top metal, and the upper levels of the clock trees as a trunk on Metal4 and Metal5
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_CLOCK_LAYER)

# Keep free tracks on the crowded low layers, which pins reach from Metal1 and the SRAMs block up to Metal4
foreach {layer share} $::env(ROUTING_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $share
}

global_route -congestion_report_file $reports/5_1_congestion.rpt -verbose

# Repair antennas on the global routes with diodes
repair_antennas $::env(ANTENNA_DIODE) -ratio_margin $::env(ANTENNA_MARGIN)
global_connect
check_placement -verbose
write_guides $build/5_1_global_route.guide

# Report timing on the global routes
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 5 -digits 3 > $reports/5_1_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 > $reports/5_1_hold.rpt
puts [format "global route: setup WNS %.3f ns, TNS %.3f ns; hold WNS %.3f ns, TNS %.3f ns" \
  [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] [sta::total_negative_slack -min]]

check_supply_pins
save_stage 5_1_global_route

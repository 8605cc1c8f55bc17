# Timing repair behind the clock trees

set flow_corners {slow fast}
source flow/open.tcl
open_design $::env(REPAIR_FROM)

# Read the constraints again with the trees built, so port budgets count from the built clocks
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_wire_values
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
estimate_parasitics -placement
puts "repair: constraints $::env(FLOW_SDC)"

# Repair slew, load and fanout of the moved and new cells, keeping a margin for the routed wires
if {$::env(REPAIR_SETUP)} {
  repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
}

# Ask the SRAM inputs for more hold slack than the rest, since their hold times reach 1 ns at the slow corner and
# the extracted wires can take back some of the padding
set sram_clock_pins {}
foreach pin [get_pins -of_objects [get_cells *.u_macro]] {
  if {[string match *CLK [get_name $pin]]} {
    lappend sram_clock_pins $pin
  }
}
set_clock_uncertainty -hold [expr {0.05 + $::env(SRAM_HOLD_MARGIN)}] $sram_clock_pins

# Repair hold at both corners
repair_timing -hold -hold_margin $::env(REPAIR_HOLD_MARGIN)

# Restore the specification's hold uncertainty on the SRAMs for the reports
set_clock_uncertainty -hold 0.05 $sram_clock_pins

# Legalize and report
global_connect
detailed_placement
check_placement -verbose
estimate_parasitics -placement
set reports $build/reports
file mkdir $reports
set stage $::env(REPAIR_STAGE)
report_checks -path_delay max -group_path_count 5 -digits 3 > $reports/${stage}_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 > $reports/${stage}_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_limits.rpt
puts [format "repair: setup WNS %.3f ns, TNS %.3f ns; hold WNS %.3f ns, TNS %.3f ns" \
  [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] [sta::total_negative_slack -min]]
report_design_area

check_supply_pins
save_stage $stage

# Spare cells: final database and reports

set flow_corners {slow fast}
source flow/open.tcl
source eco/spares_constraints.tcl
read_db $build/s_1_spares.odb
set ::clock_tree_built 1
set reports $build/reports

# Read the constraints with the spare flops' clock pins counted apart
read_spare_constraints
set_propagated_clock [all_clocks]

# Check cells, wires and supplies once more
check_placement -verbose
puts "spares final: [flow_route_violations] violations of the router's checker"
check_antennas -report_file $reports/s_9_antenna.rpt
check_supply_pins
foreach net {VDD VSS} {
  check_power_grid -net $net -dont_require_terminals
}

# Report timing, limits and area on extracted wires
flow_extract $::env(EXTRACTION_RULES)
report_checks -path_delay max -group_path_count 10 -digits 3 -fields {slew cap fanout} > $reports/s_9_setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 3 > $reports/s_9_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/s_9_limits.rpt
puts [format "spares final: setup WNS %.3f ns, TNS %.3f ns; hold WNS %.3f ns, TNS %.3f ns" \
  [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] [sta::total_negative_slack -min]]
report_design_area

save_stage final

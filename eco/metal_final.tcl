# Metal-only edit: final database and reports

set flow_corners {slow fast}
source flow/open.tcl
source eco/spares_constraints.tcl
read_def $build/m_2_route.def
set ::clock_tree_built 1
set reports $build/reports
file mkdir $reports

# Read the constraints with the free spare flops' clock pins counted apart
read_spare_constraints
set_propagated_clock [all_clocks]

# Check cells, wires and supplies once more
check_placement -verbose
set violations [flow_route_violations]
puts "metal final: $violations violations of the router's checker"
if {$violations > 0} {
  flow_error "the routed edit has $violations violations of the router's checker"
}
check_antennas -report_file $reports/m_9_antenna.rpt
check_supply_pins
foreach net {VDD VSS} {
  check_power_grid -net $net -dont_require_terminals
}

# Report timing, limits and area on extracted wires
flow_extract $::env(EXTRACTION_RULES)
report_checks -path_delay max -group_path_count 10 -digits 3 -fields {slew cap fanout} > $reports/m_9_setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 3 > $reports/m_9_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/m_9_limits.rpt
puts [format "metal final: setup WNS %.3f ns, TNS %.3f ns; hold WNS %.3f ns, TNS %.3f ns" \
  [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] [sta::total_negative_slack -min]]
report_design_area

# Report the changed nets' paths
set file [open $build/m_1_changed.txt]
set changed [split [string trim [read $file]] \n]
close $file
foreach name $changed {
  set pins [get_pins -quiet -of_objects [get_nets -quiet [string map {[ \\[ ] \\]} $name]]]
  puts "metal final: $name, [llength $pins] pins"
}
report_checks -path_delay max -through [get_pins spare_*/Y] -digits 3 -fields {slew cap fanout} \
  > $reports/m_9_edit_setup.rpt
report_checks -path_delay min -through [get_pins spare_*/Y] -digits 3 > $reports/m_9_edit_hold.rpt

save_stage final

# Keep the spliced DEF as the final one. The DEF reader marks the pad supply pins IOVDD and IOVSS special, which
# release 1.3's database does not, so the DEF written here would differ from release 1.3's in those two pins.
file copy -force $build/m_2_route.def $build/final.def
puts "metal final: final.def is the spliced $build/m_2_route.def"

# Detailed placement and reports

source flow/open.tcl
open_design 3_3_timing_place
read_constraints
set_wire_values
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set reports $build/reports
file mkdir $reports

# Legalize the cells
detailed_placement
optimize_mirroring
check_placement -verbose

# Report setup at the slow corner with derates and uncertainty
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $reports/3_4_setup.rpt
report_tns -digits 3 > $reports/3_4_slack.rpt
report_wns -digits 3 >> $reports/3_4_slack.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/3_4_limits.rpt
report_design_area > $reports/3_4_area.rpt

# Judge setup against a twentieth of the core period
set wns [sta::worst_slack -max]
set limit [expr {-0.05 * [get_property [get_clocks clk] period]}]
puts [format "placement: setup WNS %.3f ns, TNS %.3f ns (aim: no worse than %.3f ns)" $wns [sta::total_negative_slack -max] $limit]
report_design_area

save_stage 3_4_detail_place

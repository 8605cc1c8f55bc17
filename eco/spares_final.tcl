# Spare cells: final database and reports

set flow_corners {slow fast}
source flow/open.tcl
source scripts/tied_clocks.tcl
read_db $build/s_1_spares.odb
set ::clock_tree_built 1
set reports $build/reports

# Read the constraints, and stop on a name that matches nothing
utl::teeStringBegin
read_sdc $::env(FLOW_SDC)
set text [utl::teeStringEnd]
set warnings [lsearch -all -inline -regexp [split $text "\n"] {\[(WARNING|ERROR) STA}]
if {[llength $warnings]} {
  flow_error "the constraints do not read clean:\n[join $warnings \n]"
}
set_propagated_clock [all_clocks]

# Check clocks, loops and endpoints as the flow does, with the spare flops' clock pins, which tie cells hold low,
# counted apart
lassign [split_unclocked_pins {^sg13g2_tie(lo|hi)$}] held unclocked
if {[llength $unclocked]} {
  flow_error "[llength $unclocked] register clock pins have no clock, such as [lrange $unclocked 0 9]"
}
set outside [lsearch -all -inline -not -glob [lmap name $held {string map {\\ {}} $name}] spare_*]
if {[llength $outside]} {
  flow_error "tie cells hold [llength $outside] clock pins outside the spares, such as [lrange $outside 0 9]"
}
puts "spares final: [llength $held] spare flop clock pins held low by tie cells"
utl::teeStringBegin
check_setup -verbose -multiple_clock -generated_clocks -loops
set text [string trim [utl::teeStringEnd]]
if {$text ne ""} {
  flow_error "the constraints leave gaps:\n$text"
}
set sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend sources [get_full_name $source]
  }
}
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints
set text [utl::teeStringEnd]
set open {}
foreach line [split $text "\n"] {
  set name [string trim $line]
  if {![string match "  *" $line] || $name in $sources} {
    continue
  }
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  if {$pin ne "" && [get_nets -quiet -of_objects $pin] in {"" NULL}} {
    continue
  }
  lappend open $name
}
if {[llength $open]} {
  flow_error "[llength $open] endpoints are unconstrained, such as [lrange $open 0 9]"
}
puts "spares final: $::env(FLOW_SDC) read clean"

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

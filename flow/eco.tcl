# Routed timing repair

set flow_corners {slow fast}
source flow/open.tcl
open_design 5_2_detail_route
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_CLOCK_LAYER)
set reports $build/reports
file mkdir $reports

# Report a stage's slack on extracted wires
proc report_slack {label} {
  puts [format "eco: %s: setup WNS %.3f ns, TNS %.3f ns; hold WNS %.3f ns, TNS %.3f ns" $label \
    [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] [sta::total_negative_slack -min]]
}

# Time the routed design as it stands
flow_extract $::env(EXTRACTION_RULES)
report_slack "routed"
report_checks -path_delay max -group_path_count 5 -digits 3 > $reports/6_1_before_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 > $reports/6_1_before_hold.rpt

# Size up each buffer of the core clock's tree whose output slew on the extracted wires is over the bound, by one
# size a round. The tree builder times its branches on estimated wires, and a branch that the router takes round an
# SRAM can come out half a nanosecond later than that estimate.
set clock_buffers $::env(CLOCK_BUFFERS)
for {set round 1} {$round <= 2} {incr round} {
  set slow_buffers {}
  foreach cell [get_cells -quiet clkbuf_*] {
    set inst [[ord::get_db_block] findInst [get_full_name $cell]]
    set size [lsearch -exact $clock_buffers [get_property $cell ref_name]]
    if {[$inst isDoNotTouch] || $size < 0 || $size == [llength $clock_buffers] - 1} {
      continue
    }
    set output [get_pins -of_objects $cell -filter "direction == output"]
    set clocks [lmap clock [get_property $output clocks] {get_name $clock}]
    if {$clocks eq "clk" && [get_property $output slew_max] > $::env(CLOCK_SLEW_LIMIT)} {
      lappend slow_buffers [list $cell [lindex $clock_buffers [expr {$size + 1}]]]
    }
  }
  puts "eco: round $round: [llength $slow_buffers] buffers of clk over [format %.3f $::env(CLOCK_SLEW_LIMIT)] ns of slew"
  if {[llength $slow_buffers] == 0} {
    break
  }
  flow_begin_edits
  foreach entry $slow_buffers {
    lassign $entry cell master
    puts "eco: [get_full_name $cell] [get_property $cell ref_name] to $master"
    replace_cell $cell $master
  }
  flow_route_edits $::env(EXTRACTION_RULES)
  report_slack "clock buffers sized, round $round"
}

# Ask the SRAM inputs for more hold slack than the rest, as in the repair behind the trees
set sram_clock_pins {}
foreach pin [get_pins -of_objects [get_cells *.u_macro]] {
  if {[string match *CLK [get_name $pin]]} {
    lappend sram_clock_pins $pin
  }
}
set_clock_uncertainty -hold [expr {0.05 + $::env(SRAM_HOLD_MARGIN)}] $sram_clock_pins

# Take the fillers out, repair on extracted wires with routing after each round, and fill again
remove_fillers
flow_routed_repair $::env(SETUP_MARGIN) $::env(HOLD_MARGIN) $::env(SLEW_MARGIN) $::env(CAP_MARGIN)
set_clock_uncertainty -hold 0.05 $sram_clock_pins
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Route what the fillers or repairs left open, and count what the router's checker still finds
detailed_route -output_drc $reports/6_1_route_drc.rpt -verbose 1
puts "eco: [flow_route_violations] violations of the router's checker"
check_antennas -report_file $reports/6_1_antenna.rpt

# Time the result
flow_extract $::env(EXTRACTION_RULES)
report_slack "after repair"
report_checks -path_delay max -group_path_count 5 -digits 3 > $reports/6_1_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 > $reports/6_1_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_1_limits.rpt

check_supply_pins
save_stage 6_1_eco

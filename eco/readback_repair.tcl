# Read-back ECO: repair on extracted wires

set flow_corners {slow fast}
source flow/open.tcl
source eco/readback_procs.tcl
source $::env(ECO_HOOKS)
read_db $build/$::env(REPAIR_FROM).odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set reports $build/reports
set stage $::env(REPAIR_STAGE)

# Tell the ECO's cells from the start cells
set eco_cells {}
set file [open $reports/$::env(REPAIR_FROM)_cells.txt]
foreach line [split [string trim [read $file]] "\n"] {
  dict set eco_cells [lindex $line 0] 1
}
close $file
set start_status {}
foreach inst [$block getInsts] {
  if {![dict exists $eco_cells [$inst getName]] && ![string match ECO_FILLER_* [$inst getName]]} {
    dict set start_status [$inst getName] [$inst getPlacementStatus]
  }
}
puts "eco repair: [dict size $eco_cells] cells of the ECO so far"

# Start an incremental global route with the flow's layers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_CLOCK_LAYER)
foreach {layer share} $::env(ROUTING_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $share
}
global_route -start_incremental

# Report a stage's slack
proc report_slack {label} {
  puts [format "eco repair: %s: setup WNS %.3f ns, TNS %.3f ns; hold WNS %.3f ns, TNS %.3f ns" $label \
    [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] [sta::total_negative_slack -min]]
}

# Time the routed design
flow_extract $::env(EXTRACTION_RULES)
report_slack "routed"
report_checks -path_delay min -group_path_count 5 -digits 3 > $reports/${stage}_before_hold.rpt

# Repair only on the ECO's cells and nets, with every start cell locked and kept as it is, and room cleared beside
# the ECO's cells
lock_start_cells
index_fillers
set removed_fillers {}
set room [expr {int($::env(ECO_REPAIR_ROOM) * [$block getDbUnitsPerMicron])}]
puts "eco repair: [clear_fillers_near [dict keys $eco_cells] $room] fillers taken out around the ECO's cells"
set_dont_touch [get_cells *]
set_dont_touch [get_nets *]
foreach name [dict keys $eco_cells] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    continue
  }
  unset_dont_touch [get_cells [$inst getName]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      unset_dont_touch [get_nets [$net getName]]
    }
  }
}
if {$::env(REPAIR_SETUP)} {
  flow_repair_timing_in_place -setup_margin $::env(SETUP_MARGIN) -hold_margin $::env(REPAIR_HOLD_MARGIN)
} else {
  flow_repair_timing_in_place -hold -hold_margin $::env(REPAIR_HOLD_MARGIN)
}
unset_dont_touch [get_cells *]
unset_dont_touch [get_nets *]

# Place the cells that the repair added, and route their nets again
set touched_nets {}
set added {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_status $name] || [dict exists $eco_cells $name] || [string match ECO_FILLER_* $name]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
      lappend touched_nets [[$iterm getNet] getName]
    }
  }
  lappend added $inst
}
puts "eco repair: [llength $added] cells added"
detailed_placement
unlock_start_cells
filler_placement -prefix ECO_FILLER_${stage}_ $::env(FILL_CELLS)
global_connect
check_placement -verbose
check_supply_pins

foreach name [lsort -unique $touched_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -output_drc $reports/${stage}_route_drc.rpt -verbose 1
puts "eco repair: [flow_route_violations] violations of the router's checker"
check_antennas -report_file $reports/${stage}_antenna.rpt

# Time the result
flow_extract $::env(EXTRACTION_RULES)
report_slack "after repair"
report_checks -path_delay max -group_path_count 5 -digits 3 > $reports/${stage}_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 > $reports/${stage}_hold.rpt

# List the ECO's cells for the next stage
set file [open $reports/${stage}_cells.txt w]
foreach name [dict keys $eco_cells] {
  puts $file $name
}
foreach inst $added {
  puts $file "[$inst getName] [[$inst getMaster] getName]"
}
close $file
save_stage $stage

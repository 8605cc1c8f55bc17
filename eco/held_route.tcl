# Metal-only edit: changed nets routed with every other net held

source flow/open.tcl
read_def $build/m_1_edit.def
set block [ord::get_db_block]
set reports $build/reports
file mkdir $reports

# Read the changed nets
set file [open $build/m_1_changed.txt]
set changed [split [string trim [read $file]] \n]
close $file
foreach name $changed {
  if {[$block findNet $name] eq "NULL"} {
    flow_error "the changed net $name is not in the edited layout"
  }
}

# Hold every other signal net: make it special, with its wire's shapes as special wires. The router then takes
# them as fixed shapes and routes none of them.
set shape [odb::new_dbShape]
set walk [odb::new_dbWireShapeItr]
set held {}
set shapes 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getName] in $changed} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set special [odb::dbSWire_create $net ROUTED]
    $walk begin $wire
    while {[$walk next $shape]} {
      if {[$shape isVia]} {
        lassign [$shape getViaXY] x y
        set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
        odb::dbSBox_create $special $via $x $y NONE
      } else {
        odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
      incr shapes
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  lappend held $net
}
puts "held route: [llength $held] nets held with $shapes shapes, [llength $changed] nets to route"

# Route the changed nets with the flow's layers and track shares
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_CLOCK_LAYER)
foreach {layer share} $::env(ROUTING_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $share
}
global_route -congestion_report_file $reports/m_2_congestion.rpt -verbose
detailed_route -output_drc $reports/m_2_route_drc.rpt -verbose 1

# Check the wires
puts "held route: [flow_route_violations] violations of the router's checker"
check_antennas -report_file $reports/m_2_antenna.rpt

# Write the changed nets' wiring. The held nets leave the file without wires, since the edited DEF keeps theirs and
# some of their shapes, odd in both directions, cannot be written as special wires.
foreach net $held {
  foreach special [$net getSWires] {
    odb::dbSWire_destroy $special
  }
  $net clearSpecial
}
write_def $build/m_2_held.def

# Floorplan

source flow/open.tcl
open_design ""
read_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sum the area of the cells and of the macros
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master isCore]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "floorplan: cells %.0f um2, macros %.0f um2" $cell_area $macro_area]

# Size a square core for the starting utilization, on whole rows and sites
set row_height 3.78
set site_width 0.48
set side [expr {sqrt(($cell_area + $macro_area) / ($::env(CORE_UTILIZATION) / 100.0))}]
set core_height [expr {ceil($side / $row_height) * $row_height}]
set core_width [expr {round($core_height / $site_width) * $site_width}]

# Write the pads for the pad plan
set inventory [open $build/2_1_pads.json w]
set entries {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isPad]} {
    continue
  }
  set port ""
  set iterm [$inst findITerm pad]
  if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
    foreach bterm [[$iterm getNet] getBTerms] {
      set port [$bterm getName]
    }
  }
  lappend entries "  {\"name\": [json_string [$inst getName]], \"master\": [json_string [[$inst getMaster] getName]], \"port\": [json_string $port]}"
}
puts $inventory "\{\"pads\": \[\n[join $entries ",\n"]\n\]\}"
close $inventory

# Plan the pad rows from the ring's inner corner, with spacers where two pads can't abut
set ring_depth [expr {$::env(SEAL_RING) + $::env(BOND_PAD) + $::env(PAD_DEPTH)}]
exec $::env(PYTHON) flow/pad_plan.py $build/2_1_pads.json $build/2_1_pads.tcl $build/2_1_pad_rows.json $ring_depth \
  >@stdout 2>@stderr
set row_length [exec $::env(PYTHON) -c {import json, sys; print(max(json.load(open(sys.argv[1]))["lengths"].values()))} \
  $build/2_1_pad_rows.json]

# Size the die for the core or for the longest pad row, whichever needs more
set die_for_core [expr {max($core_width, $core_height) + 2 * ($ring_depth + $::env(CORE_RING_SPACE))}]
set die_for_pads [expr {2 * $ring_depth + $row_length}]
set die [expr {ceil(max($die_for_core, $die_for_pads))}]

# Center the core on the track grid
set core_x [expr {round(($die - $core_width) / 2.0 / $site_width) * $site_width}]
set core_y [expr {round(($die - $core_height) / 2.0 / $row_height) * $row_height}]
puts [format "floorplan: die %.2f um, core %.2f x %.2f um at (%.2f, %.2f)" $die $core_width $core_height $core_x $core_y]

initialize_floorplan -site CoreSite -die_area [list 0 0 $die $die] \
  -core_area [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]

# Make tracks on the cells' grid up to Metal5, and at the layers' own pitch above
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2

# Connect the supply pins of cells, pads and SRAMs before the pads abut, so the pad ring joins these nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect

# Make the pad rows inside the seal ring and the bond pads
make_io_sites -horizontal_site sg13g2_ioSite -vertical_site sg13g2_ioSite -corner_site sg13g2_cornerSite \
  -offset [expr {$::env(SEAL_RING) + $::env(BOND_PAD)}]

# Place the pads from the pad plan
source $build/2_1_pads.tcl

# Close the ring with corners and fillers
place_corners sg13g2_Corner
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200
}
connect_by_abutment

# Put each port on its pad
place_io_terminals -allow_non_top_layer [get_pins */pad]
remove_io_rows

# Give each supply net a port on the opening of each of its pads, where the bond pad feeds it. The opening is the
# pad's TopMetal2 strip of 70 by 3 um on its outer edge, the same place as a signal pad's pad pin.
set supply_pads {sg13g2_IOPadVdd vdd sg13g2_IOPadVss vss sg13g2_IOPadIOVdd iovdd sg13g2_IOPadIOVss iovss}
set top_layer [[ord::get_db_tech] findLayer TopMetal2]
set die [$block getDieArea]
set inset [expr {5 * $dbu}]
set depth [expr {3 * $dbu}]
set supply_pins 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $supply_pads $master_name]} {
    continue
  }
  set net [[$inst findITerm [dict get $supply_pads $master_name]] getNet]
  set bterm [$block findBTerm [$net getName]]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net [$net getName]]
    $bterm setSigType [$net getSigType]
    $bterm setIoType INOUT
  }

  # Find the pad's outer edge as the one nearest the die's edge
  set box [$inst getBBox]
  set gaps [list \
    south [expr {[$box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$box yMax]}] \
    west [expr {[$box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$box xMax]}]]
  set side [lindex [lsort -integer -stride 2 -index 1 $gaps] 0]
  switch $side {
    south {set rect [list [expr {[$box xMin] + $inset}] [$box yMin] [expr {[$box xMax] - $inset}] [expr {[$box yMin] + $depth}]]}
    north {set rect [list [expr {[$box xMin] + $inset}] [expr {[$box yMax] - $depth}] [expr {[$box xMax] - $inset}] [$box yMax]]}
    west {set rect [list [$box xMin] [expr {[$box yMin] + $inset}] [expr {[$box xMin] + $depth}] [expr {[$box yMax] - $inset}]]}
    east {set rect [list [expr {[$box xMax] - $depth}] [expr {[$box yMin] + $inset}] [$box xMax] [expr {[$box yMax] - $inset}]]}
  }
  set pin [odb::dbBPin_create $bterm]
  odb::dbBox_create $pin $top_layer {*}$rect
  $pin setPlacementStatus FIRM
  incr supply_pins
}
puts "floorplan: $supply_pins supply pins on the pad openings"

# Write the macros for the macro plan
set core [$block getCoreArea]
set inventory [open $build/2_1_macros.json w]
set entries {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  lappend entries [format "  {\"name\": %s, \"master\": %s, \"width\": %.3f, \"height\": %.3f}" \
    [json_string [$inst getName]] [json_string [$master getName]] [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}
puts $inventory [format "\{\"core\": \[%.3f, %.3f, %.3f, %.3f\],\n\"macros\": \[\n%s\n\]\}" \
  [expr {double([$core xMin]) / $dbu}] [expr {double([$core yMin]) / $dbu}] \
  [expr {double([$core xMax]) / $dbu}] [expr {double([$core yMax]) / $dbu}] [join $entries ",\n"]]
close $inventory

# Place the macros from the macro plan
exec $::env(PYTHON) flow/macro_plan.py $build/2_1_macros.json $build/2_1_macros.tcl >@stdout 2>@stderr
source $build/2_1_macros.tcl

# Fix the macros where the plan put them, and stop on one that it left out
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    if {![$inst isPlaced]} {
      flow_error "macro [$inst getName] is not placed"
    }
    $inst setPlacementStatus FIRM
    lappend macros $inst
  }
}

# Stop on a macro that is turned, off the core, off the grid or too close to another
set grid [[ord::get_db_tech] getManufacturingGrid]
set spacing [expr {round($::env(MACRO_SPACING) * $dbu)}]
foreach inst $macros {
  set box [$inst getBBox]
  if {[$inst getOrient] ni {R0 MX}} {
    flow_error "macro [$inst getName] is in [$inst getOrient]; its pins need R0 or MX"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    flow_error "macro [$inst getName] leaves the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    flow_error "macro [$inst getName] is off the manufacturing grid"
  }
  foreach other $macros {
    if {$other eq $inst} {
      continue
    }
    set near [$other getBBox]
    set gap_x [expr {max([$near xMin] - [$box xMax], [$box xMin] - [$near xMax])}]
    set gap_y [expr {max([$near yMin] - [$box yMax], [$box yMin] - [$near yMax])}]
    if {max($gap_x, $gap_y) < $spacing} {
      flow_error "macros [$inst getName] and [$other getName] stand closer than $::env(MACRO_SPACING) um"
    }
  }
}
puts "macros: [llength $macros] placed legally"

# Keep rows out of the macro halos
cut_rows -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)

# Check the supply connections
global_connect
check_supply_pins

save_stage 2_1_floorplan

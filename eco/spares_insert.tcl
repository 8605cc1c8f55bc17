# Spare cells: groups placed on fillers and tied off

set flow_corners {slow fast}
source flow/open.tcl
source eco/readback_procs.tcl
read_db $::env(SPARE_START)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set reports $build/reports
file mkdir $reports
set fanout_limit $::env(SPARE_FANOUT_LIMIT)
set snap_limit [expr {int($::env(SPARE_SNAP_LIMIT) * $dbu)}]

# Keep each start cell's placement status and wiring, to lock them while the groups go in
set start_status {}
foreach inst [$block getInsts] {
  dict set start_status [$inst getName] [$inst getPlacementStatus]
}

# Read the group's mix, one master and count a line
set mix {}
foreach {master count} $::env(SPARE_MIX) {
  if {[$db findMaster $master] eq "NULL"} {
    flow_error "the spare mix names $master, which the kit lacks"
  }
  lappend mix $master $count
}

# Collect the logic cells, which the groups must reach
proc is_logic {inst} {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} {
    return 0
  }
  return [expr {![regexp {^sg13g2_(fill|decap|antenna|tie)} [$master getName]]}]
}
set logic {}
foreach inst [$block getInsts] {
  if {[is_logic $inst]} {
    lappend logic [center $inst]
  }
}
puts "spares: [llength $logic] logic cells to reach"

# Keep-outs: each SRAM with its halo, the gap between SRAMs side by side, and the clock root's area
set halo [expr {int($::env(MACRO_HALO) * $dbu)}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend macros [$inst getBBox]
  }
}
set keepouts {}
foreach box $macros {
  lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}] "SRAM halo"]
}
foreach left $macros {
  foreach right $macros {
    set gap [expr {[$right xMin] - [$left xMax]}]
    set bottom [expr {max([$left yMin], [$right yMin])}]
    set top [expr {min([$left yMax], [$right yMax])}]
    if {$gap > 0 && $gap <= [expr {int($::env(SPARE_GAP_WIDTH) * $dbu)}] && $top > $bottom} {
      lappend keepouts [list [$left xMax] $bottom [$right xMin] $top "routing gap"]
    }
  }
}
set port_net [[$block findBTerm $::env(CLOCK_ROOT_PORT)] getNet]
set root_net ""
foreach iterm [[[lindex [$port_net getITerms] 0] getInst] getITerms] {
  if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $port_net} {
    set root_net [$iterm getNet]
  }
}
if {$root_net eq ""} {
  flow_error "no pad drives the clock root behind $::env(CLOCK_ROOT_PORT)"
}
set root_room [expr {int($::env(SPARE_CLOCK_ROOT_ROOM) * $dbu)}]
foreach iterm [$root_net getITerms] {
  if {[$iterm isInputSignal]} {
    lassign [center [$iterm getInst]] x y
    lappend keepouts [list [expr {$x - $root_room}] [expr {$y - $root_room}] [expr {$x + $root_room}] \
      [expr {$y + $root_room}] "clock root"]
  }
}
puts "spares: [llength $keepouts] keep-out areas"

proc in_keepout {x y} {
  foreach area $::keepouts {
    lassign $area x_min y_min x_max y_max
    if {$x >= $x_min && $x <= $x_max && $y >= $y_min && $y <= $y_max} {
      return 1
    }
  }
  return 0
}

# Lay a checkerboard grid over the core, which reaches as far as its pitch in Manhattan distance. A node in a keep-out
# goes to the nearest logic cell outside the keep-outs, and a node with no logic within the reach is dropped.
set core [$block getCoreArea]
set pitch [expr {int($::env(SPARE_PITCH) * $dbu)}]
set reach [expr {int($::env(SPARE_PLAN_REACH) * $dbu)}]
set columns [expr {int(ceil(double([$core dx]) / $pitch))}]
set rows [expr {int(ceil(double([$core dy]) / $pitch))}]
set origin_x [expr {([$core xMin] + [$core xMax] - $columns * $pitch) / 2}]
set origin_y [expr {([$core yMin] + [$core yMax] - $rows * $pitch) / 2}]
set points {}
for {set column 0} {$column <= $columns} {incr column} {
  for {set row 0} {$row <= $rows} {incr row} {
    if {($column + $row) % 2} {
      continue
    }
    set node_x [expr {$origin_x + $column * $pitch}]
    set node_y [expr {$origin_y + $row * $pitch}]
    set nearest ""
    set reaches 0
    foreach cell $logic {
      lassign $cell x y
      set distance [expr {abs($x - $node_x) + abs($y - $node_y)}]
      if {$distance > $reach} {
        continue
      }
      set reaches 1
      if {![in_keepout $x $y] && ($nearest eq "" || $distance < [lindex $nearest 0])} {
        set nearest [list $distance $x $y]
      }
    }
    if {!$reaches || $nearest eq ""} {
      continue
    }
    if {[in_keepout $node_x $node_y] || $node_x < [$core xMin] || $node_x > [$core xMax] || $node_y < [$core yMin]
        || $node_y > [$core yMax]} {
      lappend points [list "grid $column,$row" [lindex $nearest 1] [lindex $nearest 2]]
    } else {
      lappend points [list "grid $column,$row" $node_x $node_y]
    }
  }
}
puts "spares: checkerboard grid at [expr {$pitch / $dbu}] um, [llength $points] nodes reach logic"

# Add a point at the center of each control unit's cells
foreach pair $::env(SPARE_UNITS) {
  lassign [split $pair =] unit patterns
  set sum_x 0
  set sum_y 0
  set count 0
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    foreach pattern [split $patterns ,] {
      if {[string match [string map {[ \\[ ] \\]} $pattern] $name] && [is_logic $inst]} {
        lassign [center $inst] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
        break
      }
    }
  }
  if {$count == 0} {
    flow_error "no logic cell matches $patterns for $unit"
  }
  lappend points [list "unit $unit" [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}
# Keep the grid points that the reach needs: starting from the control units' points, add the grid point that reaches
# the most logic not yet reached, until every logic cell is reached. The plan keeps the snap and a group's own spread
# out of the reach that the check allows.
set bin_size [expr {20 * $dbu}]
set bins {}
foreach cell $logic {
  lassign $cell x y
  dict set bins [list [expr {$x / $bin_size}] [expr {$y / $bin_size}]] 1
}
proc reached {x y} {
  set list {}
  dict for {key value} $::bins {
    lassign $key column row
    set bin_x [expr {$column * $::bin_size + $::bin_size / 2}]
    set bin_y [expr {$row * $::bin_size + $::bin_size / 2}]
    if {abs($bin_x - $x) + abs($bin_y - $y) <= $::reach} {
      lappend list $key
    }
  }
  return $list
}
set open $bins
set kept {}
set grid {}
foreach point $points {
  lassign $point label x y
  if {[string match "grid *" $label]} {
    lappend grid [list $point [reached $x $y]]
  } else {
    lappend kept $point
    foreach key [reached $x $y] {
      dict unset open $key
    }
  }
}
while {[dict size $open]} {
  set best ""
  set best_count 0
  foreach entry $grid {
    set count 0
    foreach key [lindex $entry 1] {
      if {[dict exists $open $key]} {
        incr count
      }
    }
    if {$count > $best_count} {
      set best $entry
      set best_count $count
    }
  }
  # Where no grid point reaches what is left, put a point near it, outside the keep-outs, where it reaches the most
  if {$best eq ""} {
    lassign [lindex [dict keys $open] 0] column row
    set x [expr {$column * $bin_size + $bin_size / 2}]
    set y [expr {$row * $bin_size + $bin_size / 2}]
    set steps [expr {$reach / $bin_size}]
    for {set step_x -$steps} {$step_x <= $steps} {incr step_x} {
      for {set step_y -$steps} {$step_y <= $steps} {incr step_y} {
        set point_x [expr {$x + $step_x * $bin_size}]
        set point_y [expr {$y + $step_y * $bin_size}]
        if {abs($step_x) + abs($step_y) > $steps || [in_keepout $point_x $point_y]
            || $point_x < [$core xMin] || $point_x > [$core xMax] || $point_y < [$core yMin] || $point_y > [$core yMax]} {
          continue
        }
        set keys [reached $point_x $point_y]
        set count 0
        foreach key $keys {
          if {[dict exists $open $key]} {
            incr count
          }
        }
        if {$count > $best_count} {
          set best [list [list "added $column,$row" $point_x $point_y] $keys]
          set best_count $count
        }
      }
    }
    if {$best eq ""} {
      flow_error "logic at ([expr {$x / $dbu}], [expr {$y / $dbu}]) um is beyond the reach of any point outside the keep-outs"
    }
  }
  lappend kept [lindex $best 0]
  foreach key [lindex $best 1] {
    dict unset open $key
  }
  set grid [lsearch -all -inline -not -exact $grid $best]
}
puts "spares: [llength $kept] of [llength $points] points needed for a reach of $::env(SPARE_PLAN_REACH) um"
set points $kept

if {[info exists ::env(SPARE_GROUP_LIMIT)] && $::env(SPARE_GROUP_LIMIT) ne ""} {
  set points [lrange $points 0 [expr {$::env(SPARE_GROUP_LIMIT) - 1}]]
}
puts "spares: [llength $points] groups"

# Find the free runs of each row, from its fillers
index_fillers
proc free_runs {row} {
  global fillers_by_row
  set runs {}
  set start ""
  foreach filler [concat [dict get $fillers_by_row $row] {{-1 -1 {}}}] {
    lassign $filler x_min x_max
    if {$start ne "" && $x_min == $end} {
      set end $x_max
      continue
    }
    if {$start ne ""} {
      lappend runs [list $start $end]
    }
    set start $x_min
    set end $x_max
  }
  return $runs
}

# Fit a group's cells into a few adjacent rows around a point, widest first, each as near to the point as its run
# allows, without touching the database. Returns the cost and a list of {index row left}, or nothing where a cell
# finds no room.
set site [[[lindex [$block getRows] 0] getSite] getWidth]
proc fit_group {widths rows x y} {
  global site
  set runs {}
  foreach row $rows {
    foreach run [free_runs $row] {
      lappend runs [list $row {*}$run]
    }
  }
  set index 0
  set order [lsort -integer -decreasing -index 1 [lmap width $widths {list [incr index] $width}]]
  set spots {}
  set cost 0
  foreach entry $order {
    lassign $entry index width
    set best ""
    set position 0
    foreach run $runs {
      lassign $run row start end
      if {$end - $start >= $width} {
        set left [expr {min(max($x - $width / 2, $start), $end - $width)}]
        set left [expr {$start + (($left - $start) / $site) * $site}]
        set distance [expr {abs($left + $width / 2 - $x) + abs($row + $::row_height / 2 - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $position $row $start $end $left]
        }
      }
      incr position
    }
    if {$best eq ""} {
      return ""
    }
    lassign $best distance position row start end left
    set cost [expr {max($cost, $distance)}]
    set pieces {}
    if {$left > $start} {
      lappend pieces [list $row $start $left]
    }
    if {$left + $width < $end} {
      lappend pieces [list $row [expr {$left + $width}] $end]
    }
    set runs [lreplace $runs $position $position {*}$pieces]
    lappend spots [list [expr {$index - 1}] $row $left]
  }
  return [list $cost [lsort -integer -index 0 $spots]]
}

# Take out the fillers under a cell placed at a spot, and place it there
proc place_at {inst row left} {
  global block fillers_by_row row_orient
  set width [[$inst getMaster] getWidth]
  set kept {}
  foreach filler [dict get $fillers_by_row $row] {
    lassign $filler x_min x_max name
    if {$x_min < $left + $width && $x_max > $left} {
      odb::dbInst_destroy [$block findInst $name]
    } else {
      lappend kept $filler
    }
  }
  dict set fillers_by_row $row $kept
  $inst setOrient [dict get $row_orient $row]
  $inst setLocation $left $row
  $inst setPlacementStatus PLACED
}

# Count the inputs that a group's ties take, and create enough tie cells for them within the fanout limit
proc tied_pins {cells} {
  set pins {}
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && !([string match *sdfrbp* [[$inst getMaster] getName]]
          && [[$iterm getMTerm] getName] eq "CLK" && $::env(SPARE_FLOP_CLOCK) eq "gate")} {
        lappend pins $iterm
      }
    }
  }
  return $pins
}

proc create_ties {group count} {
  global block db
  set ties {}
  for {set number 1} {$number <= $count} {incr number} {
    lappend ties [odb::dbInst_create $block [$db findMaster $::env(SPARE_TIE)] "spare_${group}_tielo_$number"]
  }
  return $ties
}

# Tie the placed group's inputs, each tie taking the pins nearest to it in order of place
proc tie_inputs {group pins ties} {
  global block fanout_limit
  set ordered {}
  foreach iterm $pins {
    lassign [center [$iterm getInst]] x y
    lappend ordered [list $x $y $iterm]
  }
  set ordered [lsort -integer -index 0 [lsort -integer -index 1 $ordered]]
  set ties [lsort -command {apply {{a b} {expr {[lindex [center $a] 0] - [lindex [center $b] 0]}}}} $ties]
  set first 0
  set number 0
  foreach tie $ties {
    incr number
    set net [odb::dbNet_create $block "spare_${group}_tie_$number"]
    [$tie findITerm $::env(SPARE_TIE_PIN)] connect $net
    foreach pin [lrange $ordered $first [expr {$first + $fanout_limit - 1}]] {
      [lindex $pin 2] connect $net
    }
    incr first $fanout_limit
  }
}

# Time the start on extracted wires, to choose where each group's spare gate hangs: the sinks' spread, a clock gate's
# own delay, and each node of the core clock's tree that has fanout to spare
set touched_nets {}
set node_loads {}
if {$::env(SPARE_FLOP_CLOCK) eq "gate"} {
  set ::clock_tree_built 1
  read_constraints
  set_propagated_clock [all_clocks]
  flow_extract $::env(EXTRACTION_RULES)
  set sink_arrivals {}
  foreach pin [all_registers -clock [get_clocks $::env(CLOCK_ROOT_PORT)] -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival]} {
      lappend sink_arrivals $arrival
    }
  }
  set sink_arrivals [lsort -real $sink_arrivals]
  set earliest [lindex $sink_arrivals 0]
  set latest [lindex $sink_arrivals end]
  set middle [lindex $sink_arrivals [expr {[llength $sink_arrivals] / 2}]]
  set gate_delays {}
  set nodes {}
  set queue [list [$root_net getName]]
  set visited {}
  while {[llength $queue]} {
    set net [$block findNet [lindex $queue 0]]
    set queue [lrange $queue 1 end]
    if {[dict exists $visited [$net getName]]} {
      continue
    }
    dict set visited [$net getName] 1
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      incr loads
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^sg13g2_(buf_|slgcp)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [[$output getNet] getName]
          }
        }
      }
      if {[string match *slgcp* $master]} {
        set in [get_property [get_pins "[$inst getName]/CLK"] arrival_max_rise]
        set out [get_property [get_pins "[$inst getName]/GCLK"] arrival_max_rise]
        if {[string is double -strict $in] && [string is double -strict $out]} {
          lappend gate_delays [expr {$out - $in}]
        }
      }
    }
    set driver [$net getFirstOutput]
    if {$net ne $root_net && $driver ne "NULL" && $loads < $fanout_limit && [$net getNonDefaultRule] eq "NULL"} {
      set arrival [get_property [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"] arrival_max_rise]
      if {[string is double -strict $arrival]} {
        lappend nodes [list $net {*}[center [$driver getInst]] $arrival $loads]
      }
    }
  }
  puts "spares: [llength $sink_arrivals] sink arrivals, [llength $gate_delays] gate delays, [dict size $visited] clock nets from [$root_net getName]"
  set gate_delays [lsort -real $gate_delays]
  set gate_delay [lindex $gate_delays [expr {[llength $gate_delays] / 2}]]
  puts [format "spares: sinks of %s from %.3f to %.3f ns, middle %.3f ns; a clock gate takes %.3f ns; %d nodes with fanout to spare" \
    $::env(CLOCK_ROOT_PORT) $earliest $latest $middle $gate_delay [llength $nodes]]
}

# Choose the node for a spare gate at a place: within reach, with fanout left, and where the gate's flops are expected
# nearest to the sinks' middle, at least a margin inside their spread
proc choose_clock_node {x y} {
  global nodes node_loads fanout_limit gate_delay earliest latest middle dbu
  set reach [expr {$::env(SPARE_CLOCK_REACH) * $dbu}]
  set margin $::env(SPARE_CLOCK_MARGIN)
  set best ""
  foreach node $nodes {
    lassign $node net node_x node_y arrival loads
    set extra [expr {[dict exists $node_loads [$net getName]] ? [dict get $node_loads [$net getName]] : 0}]
    set distance [expr {abs($node_x - $x) + abs($node_y - $y)}]
    set expected [expr {$arrival + $gate_delay}]
    if {$distance > $reach || $loads + $extra >= $fanout_limit || $expected < $earliest + $margin
        || $expected > $latest - $margin} {
      continue
    }
    set cost [expr {abs($expected - $middle)}]
    if {$best eq "" || $cost < [lindex $best 3]} {
      set best [list $net $distance $expected $cost]
    }
  }
  if {$best eq ""} {
    flow_error "no clock node within $::env(SPARE_CLOCK_REACH) um of ([expr {$x / $dbu}], [expr {$y / $dbu}]) um has fanout to spare and an arrival inside the spread"
  }
  return $best
}

# Start an incremental global route with the flow's layers, so only the tie nets are routed
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_CLOCK_LAYER)
foreach {layer share} $::env(ROUTING_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $share
}
global_route -start_incremental

# Fit a group around a point: try the rows near it a few adjacent rows at a time, and places along them, and keep
# the fit whose farthest cell is nearest, among those whose middle lies within the snap limit
proc fit_near {widths x y} {
  global filler_rows row_height snap_limit dbu
  set best ""
  set candidates {}
  foreach row $filler_rows {
    if {abs($row + $row_height / 2 - $y) <= $snap_limit} {
      lappend candidates $row
    }
  }
  set shift [expr {10 * $dbu}]
  foreach candidate $candidates {
    set first [lsearch -exact $filler_rows $candidate]
    set rows [lrange $filler_rows [expr {max(0, $first - 1)}] [expr {$first + $::env(SPARE_ROWS) - 2}]]
    if {[lindex $rows end] - [lindex $rows 0] > ($::env(SPARE_ROWS) - 1) * $row_height} {
      continue
    }
    foreach step {0 -1 1 -2 2 -3 3} {
      set fit [fit_group $widths $rows [expr {$x + $step * $shift}] $y]
      if {$fit eq ""} {
        continue
      }
      set x_min ""
      set farthest 0
      foreach spot [lindex $fit 1] {
        lassign $spot index row left
        set right [expr {$left + [lindex $widths $index]}]
        set top [expr {$row + $row_height}]
        if {$x_min eq ""} {
          lassign [list $left $row $right $top] x_min y_min x_max y_max
        }
        lassign [list [expr {min($x_min, $left)}] [expr {min($y_min, $row)}] [expr {max($x_max, $right)}] \
          [expr {max($y_max, $top)}]] x_min y_min x_max y_max
        set farthest [expr {max($farthest, abs(($left + $right) / 2 - $x) + abs($row + $row_height / 2 - $y))}]
      }
      set offset [expr {abs(($x_min + $x_max) / 2 - $x) + abs(($y_min + $y_max) / 2 - $y)}]
      if {$offset <= $snap_limit && ($best eq "" || $farthest < [lindex $best 0])} {
        set best [list $farthest [lindex $fit 1]]
      }
    }
  }
  return $best
}

# Create and place each group: its cells in the nearest rows with room within the snap limit, then its ties
set group 0
set list_file [open $reports/spare_groups.txt w]
set all_spares {}
foreach point $points {
  lassign $point label x y
  incr group
  set cells {}
  foreach {master count} $mix {
    set type [regsub {^sg13g2_} $master {}]
    for {set number 1} {$number <= $count} {incr number} {
      lappend cells [odb::dbInst_create $block [$db findMaster $master] "spare_${group}_${type}_$number"]
    }
  }
  set pins [tied_pins $cells]
  set ties [create_ties $group [expr {([llength $pins] + $fanout_limit - 1) / $fanout_limit}]]
  set members [concat $cells $ties]
  set widths [lmap inst $members {[$inst getMaster] getWidth}]

  # Fit the group near its point. A grid point without room there moves to the nearest logic outside the keep-outs
  # that has room, which becomes its point.
  set best [fit_near $widths $x $y]
  set moved 0
  if {$best eq "" && ![string match "unit *" $label]} {
    set tried {}
    foreach cell [lsort -integer -index 0 [lmap cell $logic {
      lassign $cell cell_x cell_y
      list [expr {abs($cell_x - $x) + abs($cell_y - $y)}] $cell_x $cell_y
    }]] {
      lassign $cell distance cell_x cell_y
      set key [list [expr {$cell_x / (20 * $dbu)}] [expr {$cell_y / (20 * $dbu)}]]
      if {[dict exists $tried $key] || [in_keepout $cell_x $cell_y]} {
        continue
      }
      dict set tried $key 1
      if {[dict size $tried] > 40} {
        break
      }
      set best [fit_near $widths $cell_x $cell_y]
      if {$best ne ""} {
        set moved $distance
        set x $cell_x
        set y $cell_y
        break
      }
    }
  }
  if {$best eq ""} {
    flow_error "group $group ($label) finds no room in $::env(SPARE_ROWS) adjacent rows within the snap limit"
  }

  # Place the group, and measure how far its middle lies from its point
  set x_min ""
  foreach spot [lindex $best 1] {
    lassign $spot index row left
    set inst [lindex $members $index]
    place_at $inst $row $left
    set box [$inst getBBox]
    if {$x_min eq ""} {
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x_min y_min x_max y_max
    }
    set x_min [expr {min($x_min, [$box xMin])}]
    set y_min [expr {min($y_min, [$box yMin])}]
    set x_max [expr {max($x_max, [$box xMax])}]
    set y_max [expr {max($y_max, [$box yMax])}]
  }
  set snap [expr {abs(($x_min + $x_max) / 2 - $x) + abs(($y_min + $y_max) / 2 - $y)}]
  if {$snap > $snap_limit} {
    flow_error "group $group ($label) lies [expr {$snap / double($dbu)}] um from its point"
  }
  puts $list_file [format "%d {%s} %.2f %.2f %.2f %.2f %d %d" $group $label [expr {$x / double($dbu)}] \
    [expr {$y / double($dbu)}] [expr {$moved / double($dbu)}] [expr {$snap / double($dbu)}] [llength $cells] [llength $ties]]
  puts [format "spares: group %d (%s) at (%.0f, %.0f) um, %.1f um from its point, %d cells and %d ties%s" $group \
    $label [expr {($x_min + $x_max) / 2.0 / $dbu}] [expr {($y_min + $y_max) / 2.0 / $dbu}] [expr {$snap / double($dbu)}] \
    [llength $cells] [llength $ties] [expr {$moved ? [format ", point moved %.0f um for room" [expr {$moved / double($dbu)}]] : ""}]]
  tie_inputs $group $pins $ties

  # Clock the group's flops from its own spare gate, whose clock pin hangs from the tree node chosen for it
  if {$::env(SPARE_FLOP_CLOCK) eq "gate"} {
    set gate [$block findInst "spare_${group}_slgcp_1_1"]
    set clock_net [odb::dbNet_create $block "spare_${group}_clock"]
    [$gate findITerm GCLK] connect $clock_net
    foreach inst $cells {
      if {[string match *sdfrbp* [[$inst getMaster] getName]]} {
        [$inst findITerm CLK] connect $clock_net
      }
    }
    set node [choose_clock_node {*}[center $gate]]
    [$gate findITerm CLK] connect [lindex $node 0]
    dict incr node_loads [[lindex $node 0] getName]
    lappend touched_nets [[lindex $node 0] getName]
    puts [format "spares: group %d gate hangs from %s, %.0f um away, its flops expected at %.3f ns" $group \
      [[lindex $node 0] getName] [expr {[lindex $node 1] / double($dbu)}] [lindex $node 2]]
  }
  lappend all_spares {*}$members
}
close $list_file
puts "spares: [llength $all_spares] cells in $group groups"

# Fill the gaps around the groups again, connect the supplies and check the placement
filler_placement -prefix SPARE_FILLER_ $::env(FILL_CELLS)
global_connect
check_placement -verbose
check_supply_pins

# Route the tie nets, and the clock nodes that the spare gates hang from
foreach name [lsort -unique $touched_nets] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -output_drc $reports/s_1_route_drc.rpt -verbose 1
puts "spares: [flow_route_violations] violations of the router's checker"
check_antennas -report_file $reports/s_1_antenna.rpt

save_stage s_1_spares

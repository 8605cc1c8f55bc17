# Root clock gates and the core clock trunk

# Take the location of a pin in microns
proc pin_location {iterm} {
  global dbu
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# Take the mean of a list of points
proc centroid {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

# Find the centroid of the cells and SRAMs of a unit, from patterns of instance names
proc unit_centroid {patterns} {
  global block dbu
  set points {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set box [$inst getBBox]
        lappend points [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
          [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
        break
      }
    }
  }
  if {![llength $points]} {
    flow_error "no instance matches $patterns"
  }
  return [centroid $points]
}

# Return the input pins on a net
proc net_loads {net} {
  lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}
}

# Return the output net of an instance, or NULL
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Tell whether an instance is a clock gate
proc is_clock_gate {inst} {
  get_property [get_cells [$inst getName]] is_clock_gate
}

# Collect the flop and SRAM clock pins behind a clock gate, through the gates behind it
proc gate_sinks {gate} {
  set sinks {}
  set queue [list [output_net $gate]]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [net_loads $net] {
      set inst [$iterm getInst]
      if {[is_clock_gate $inst]} {
        lappend queue [output_net $inst]
      } else {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

# Find the core clock's root net behind its pad, and the loads on it
set clock_pad [lindex [[[$block findBTerm $::env(CLOCK_ROOT_PORT)] getNet] getITerms] 0]
set pad_inst [$clock_pad getInst]
set root [output_net $pad_inst]
set root_loads [net_loads $root]
set root_gates [lmap iterm $root_loads {expr {[is_clock_gate [$iterm getInst]] ? [$iterm getInst] : [continue]}}]
puts "clock roots: [llength $root_loads] loads on the root net [$root getName] behind [$pad_inst getName],\
  [llength $root_gates] of them clock gates"

# Place each root gate at the centroid of its sinks, so its subtree starts at its middle
set moved 0.0
foreach gate $root_gates {
  set sinks [gate_sinks $gate]
  lassign [centroid [lmap iterm $sinks {pin_location $iterm}]] x y
  set box [$gate getBBox]
  set old_x [expr {double([$box xMin]) / $dbu}]
  set old_y [expr {double([$box yMin]) / $dbu}]
  set width [expr {double([$box dx]) / $dbu}]
  set height [expr {double([$box dy]) / $dbu}]
  set new_x [expr {$x - $width / 2.0}]
  set new_y [expr {$y - $height / 2.0}]
  place_inst -name [$gate getName] -location [list $new_x $new_y]
  set distance [expr {abs($new_x - $old_x) + abs($new_y - $old_y)}]
  set moved [expr {$moved + $distance}]
  puts [format "clock roots: %s to (%.0f, %.0f), %.0f um from placement, %d sinks" [$gate getName] $x $y $distance \
    [llength $sinks]]
}
puts [format "clock roots: %d root gates moved %.0f um on average" [llength $root_gates] \
  [expr {$moved / max(1, [llength $root_gates])}]]

set trunk_cells {}
if {$::env(CLOCK_STRUCTURE) eq "trunk"} {
  # Find the trunk's ends: the delay block and the northeast block, the nearer to the pad first
  set core [$block getCoreArea]
  set start [list [expr {double([$core xMin]) / $dbu}] [expr {double([$core yMin]) / $dbu}]]
  set ends {}
  foreach name {delay northeast} patterns [list $::env(CLOCK_TRUNK_DELAY) $::env(CLOCK_TRUNK_NORTHEAST)] {
    set point [unit_centroid $patterns]
    set distance [expr {abs([lindex $point 0] - [lindex $start 0]) + abs([lindex $point 1] - [lindex $start 1])}]
    lappend ends [list $distance $name $point]
    puts [format "clock trunk: %s block centroid at (%.0f, %.0f)" $name {*}$point]
  }
  set ends [lsort -real -index 0 $ends]

  # Lay out stations from the core corner beside the pad to each end in turn, at most one step apart
  set step $::env(CLOCK_TRUNK_STEP)
  set stations [list $start]
  set from $start
  foreach end $ends {
    set point [lindex $end 2]
    set length [expr {abs([lindex $point 0] - [lindex $from 0]) + abs([lindex $point 1] - [lindex $from 1])}]
    set count [expr {max(1, int(ceil($length / $step)))}]
    for {set index 1} {$index <= $count} {incr index} {
      set share [expr {double($index) / $count}]
      lappend stations [list [expr {[lindex $from 0] + $share * ([lindex $point 0] - [lindex $from 0])}] \
        [expr {[lindex $from 1] + $share * ([lindex $point 1] - [lindex $from 1])}]]
    }
    set from $point
  }

  # Give each root load to the nearest station
  set tap_loads [dict create]
  foreach iterm $root_loads {
    set location [pin_location $iterm]
    set best 0
    set best_distance 1e12
    set index 0
    foreach point $stations {
      set distance [expr {abs([lindex $point 0] - [lindex $location 0]) +
        abs([lindex $point 1] - [lindex $location 1])}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    dict lappend tap_loads $best $iterm
  }

  # Build the trunk from its far end back to the pad, one buffer a station, with a tap buffer beside it for the root
  # loads nearest to it. Every buffer is put on the root net ahead of the pins that it takes over, so the last one is
  # driven by the pad.
  set next_input {}
  for {set index [expr {[llength $stations] - 1}]} {$index >= 0} {incr index -1} {
    set location [lindex $stations $index]
    set loads $next_input
    if {[dict exists $tap_loads $index]} {
      set tap [insert_buffer -buffer_cell $::env(CLOCK_TRUNK_BUFFER) -load_pins [dict get $tap_loads $index] \
        -location $location -buffer_name clock_tap -net_name clock_tap]
      lappend trunk_cells $tap
      lappend loads [get_pins -of_objects $tap -filter "direction == input"]
      puts [format "clock trunk: tap %s at (%.0f, %.0f) drives %d root loads" [get_full_name $tap] {*}$location \
        [llength [dict get $tap_loads $index]]]
    }
    set buffer [insert_buffer -buffer_cell $::env(CLOCK_TRUNK_BUFFER) -load_pins $loads -location $location \
      -buffer_name clock_trunk -net_name clock_trunk]
    lappend trunk_cells $buffer
    set next_input [list [get_pins -of_objects $buffer -filter "direction == input"]]
  }
  puts "clock trunk: [llength $stations] trunk buffers of $::env(CLOCK_TRUNK_BUFFER) and their taps, root net\
    [$root getName] now drives [llength [net_loads $root]] load"

  # Route the trunk at double width and spacing
  create_ndr -name clock_trunk -width *2 -spacing *2
  foreach cell $trunk_cells {
    set output [get_pins -of_objects $cell -filter "direction == output"]
    assign_ndr -ndr clock_trunk -net [get_full_name [get_nets -of_objects $output]]
  }
}

# Legalize the gates and the trunk, and keep the trunk as built, so the tree builder balances the rest behind it
detailed_placement
foreach cell $trunk_cells {
  set_dont_touch $cell
}

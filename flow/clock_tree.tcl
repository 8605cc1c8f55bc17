# Clock trees

set flow_corners {slow fast}
source flow/open.tcl
open_design 3_4_detail_place
read_constraints
set_wire_values
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Take the latency of a clock pin at one corner, midway between early and late, from the edge of its clock
proc clock_latency {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 6 $pin}
  foreach line [split $text "\n"] {
    if {[regexp {^\((\S+) ([\^v])\) r (-?[0-9.]+):(-?[0-9.]+)} $line -> clock edge early late]} {
      set origin [expr {$edge eq "^" ? 0.0 : [get_property [get_clocks $clock] period] / 2.0}]
      return [expr {($early + $late) / 2.0 - $origin}]
    }
  }
  flow_error "no clock arrives at [get_full_name $pin] at the $corner corner"
}

# Sum the latencies of a group of pins at one corner as {mean lowest highest}
proc group_latency {pins corner} {
  set values [lmap pin $pins {clock_latency $pin $corner}]
  set values [lsort -real $values]
  return [list [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [lindex $values 0] [lindex $values end]]
}

# Find the timer's clock pins of registers whose names match a pattern
proc register_clock_pins {pattern} {
  set pins {}
  foreach pin [all_registers -clock_pins] {
    if {[string match $pattern [get_full_name $pin]]} {
      lappend pins $pin
    }
  }
  return $pins
}

# Report the spread of a clock's register and SRAM clock pins at the slow corner
proc report_spread {clock} {
  set period [get_property [get_clocks $clock] period]
  set values {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
      continue
    }
    if {$arrival > $period / 2.0} {
      set arrival [expr {$arrival - $period / 2.0}]
    }
    lappend values $arrival
  }
  set values [lsort -real $values]
  puts [format "clock tree: %s reaches %d register and SRAM clock pins from %.3f to %.3f ns at the slow corner" \
    $clock [llength $values] [lindex $values 0] [lindex $values end]]
}

# Build the trees, leaf clusters within the Liberty fanout limit, with a double-width rule at the root. The weakest
# buffers are left out, since on routed wires they made the link clock's leaves 0.45 ns later than estimated.
if {$::env(CLOCK_STRUCTURE) ne "tree"} {
  source flow/clock_roots.tcl
}
clock_tree_synthesis -sink_clustering_size $::env(CLOCK_CLUSTER_SIZE) -apply_ndr root_only -buf_list $::env(CLOCK_BUFFERS) \
  {*}[flow_clock_tree_options $::env(CLOCK_TREE_SKEW)]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
foreach clock {clk link_clk tck} {
  report_spread $clock
}

# Delay the rising-edge link capture registers to meet the falling-edge ones, which the pad passes later
set rising [register_clock_pins $::env(LINK_CAPTURE_RISE)]
set falling [register_clock_pins $::env(LINK_CAPTURE_FALL)]
if {![llength $rising] || ![llength $falling]} {
  flow_error "no link capture registers match $::env(LINK_CAPTURE_RISE) and $::env(LINK_CAPTURE_FALL)"
}

# Put one delay cell beside each leaf buffer that drives only rising capture registers, so the delay cell drives no
# long wire. Where a leaf also drives other registers, give the capture registers a leaf buffer of their own.
set rising_names [lmap pin $rising {get_full_name $pin}]
set delayed {}
set direct {}
set leaves {}
foreach net [lsort -unique [lmap pin $rising {get_full_name [get_nets -of_objects $pin]}]] {
  set loads [get_pins -of_objects [get_nets $net] -filter "direction == input"]
  set own [lmap pin $loads {expr {[get_full_name $pin] in $rising_names ? $pin : [continue]}}]
  set driver [get_pins -of_objects [get_nets $net] -filter "direction == output"]
  set ahead_of_leaf [expr {[llength $own] == [llength $loads] && [string match sg13g2_buf_* [get_property [$driver instance] ref_name]]}]
  if {$ahead_of_leaf} {
    set own [get_pins -of_objects [$driver instance] -filter "direction == input"]
  } else {
    set leaf [insert_buffer -buffer_cell $::env(LINK_LEAF_BUFFER) -load_pins $own -buffer_name link_leaf -net_name link_leaf]
    lappend leaves $leaf
    set own [get_pins -of_objects $leaf -filter "direction == input"]
  }
  set beside [[$block findInst [get_full_name [[lindex $own 0] instance]]] getLocation]
  set location [list [expr {double([lindex $beside 0]) / $dbu}] [expr {double([lindex $beside 1]) / $dbu}]]
  set cell [insert_buffer -buffer_cell [lindex $::env(LINK_DELAY_CELLS) 0] -load_pins $own -location $location \
    -buffer_name link_delay -net_name link_delay]
  lappend delayed $cell
  if {!$ahead_of_leaf} {
    lappend direct $cell
  }
}

# Measure the widest distance of a capture register from the mean of all of them, at either corner
proc capture_gap {pins corners} {
  set gap 0.0
  foreach corner $corners {
    set latencies [lmap pin $pins {clock_latency $pin $corner}]
    set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
    foreach latency $latencies {
      set gap [expr {max($gap, abs($latency - $mean))}]
    }
  }
  return $gap
}

# Judge each delay cell by the widest distance of a capture register from the group's mean at either corner
set capture [concat $rising $falling]
set best_cell ""
set best_gap 1e9
foreach master $::env(LINK_DELAY_CELLS) {
  foreach cell $delayed {
    replace_cell $cell $master
  }
  estimate_parasitics -placement
  set gap [capture_gap $capture $flow_corners]
  foreach corner $flow_corners {
    lassign [group_latency $rising $corner] rise_mean
    lassign [group_latency $falling $corner] fall_mean
    puts [format "clock tree: with %s at the %s corner, rising capture at %.3f ns, falling at %.3f ns" $master $corner $rise_mean $fall_mean]
  }
  puts [format "clock tree: with %s the capture registers lie within %.3f ns of their mean" $master $gap]
  if {$gap < $best_gap} {
    set best_gap $gap
    set best_cell $master
  }
}
foreach cell $delayed {
  replace_cell $cell $best_cell
}

# Choose again for each delay cell behind a shared leaf, which adds a level to the path
foreach cell $direct {
  set choice $best_cell
  foreach master $::env(LINK_DELAY_CELLS) {
    replace_cell $cell $master
    estimate_parasitics -placement
    set gap [capture_gap $capture $flow_corners]
    if {$gap < $best_gap} {
      set best_gap $gap
      set choice $master
    }
  }
  replace_cell $cell $choice
  puts [format "clock tree: %s of %s behind a shared leaf, capture registers within %.3f ns of their mean" \
    [get_full_name $cell] $choice $best_gap]
}
foreach cell [concat $delayed $leaves] {
  set_dont_touch $cell
}
puts [format "clock tree: %d link delay cells of %s, capture registers within %.3f ns of their mean" [llength $delayed] $best_cell $best_gap]

# Legalize the moved and new cells
global_connect
detailed_placement
check_placement -verbose
estimate_parasitics -placement
foreach clock {clk link_clk tck} {
  report_spread $clock
}
report_checks -to [get_ports rx_active] -path_delay max -digits 3

check_supply_pins
save_stage 4_1_clock_tree

# Core clock insertion and skew

set clock_port $::env(CLOCK_PORT)
set max_insertion $::env(CLOCK_MAX_INSERTION)
set max_skew $::env(CLOCK_MAX_SKEW)
set max_fanout $::env(CLOCK_MAX_FANOUT)

# Stop with a message that cannot be taken for a result
proc clock_error {message} {
  puts "clock tree: ERROR: $message"
  exit 2
}

# Read the technology, the cells, the pads and the SRAMs at the slow corner
foreach lef $::env(CLOCK_LEFS) {
  read_lef $lef
}
foreach liberty $::env(CLOCK_LIBERTY) {
  read_liberty $liberty
}
read_def $::env(CLOCK_DEF)
read_sdc $::env(CLOCK_SDC)
puts "clock tree: read $::env(CLOCK_DEF)"

# Take wire delays from extraction, or else from the placement
if {$::env(CLOCK_SPEF) ne ""} {
  read_spef $::env(CLOCK_SPEF)
  puts "clock tree: parasitics from $::env(CLOCK_SPEF)"
} else {
  set_wire_rc -signal -layers {Metal2 Metal3}
  set_wire_rc -clock -layers {Metal4 Metal5}
  estimate_parasitics -placement
  puts "clock tree: parasitics estimated from the placement"
}
set_propagated_clock [all_clocks]

# Walk the clock network from the port through pads, buffers, inverters, clock gates and muxes, noting each
# clock pin with the parity of the inverters in front of it
set block [ord::get_db_block]
set port [$block findBTerm $clock_port]
if {$port eq "NULL"} {
  clock_error "the design has no port $clock_port"
}
set queue [list [$port getNet] 0]
set visited {}
set sinks {}
set widest_net ""
set widest_count 0
set other_loads {}
while {[llength $queue]} {
  set net [lindex $queue 0]
  set inverted [lindex $queue 1]
  set queue [lrange $queue 2 end]
  if {[dict exists $visited [$net getName]]} {
    continue
  }
  dict set visited [$net getName] 1

  # Count the loads of this net, which a tree keeps small
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    incr loads
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
    set pin [get_pins -quiet $pin_name]
    set cell [get_cells -quiet [$inst getName]]
    if {$pin eq "" || $cell eq ""} {
      clock_error "the timer does not know $pin_name"
    }

    # Continue behind pads, buffers, inverters and muxes, and behind clock gates after noting their clock pin
    set through 0
    set flip 0
    if {[$master isPad]} {
      set through 1
    } elseif {[get_property $cell is_clock_gate]} {
      lappend sinks $pin $inverted gate
      set through 1
    } elseif {[$master isBlock]} {
      lappend sinks $pin $inverted sram
    } elseif {[get_property $pin is_register_clock]} {
      lappend sinks $pin $inverted flop
    } elseif {[get_property $cell is_buffer]} {
      set through 1
    } elseif {[get_property $cell is_inverter]} {
      set through 1
      set flip 1
    } elseif {[string match *mux* [$master getName]]} {
      set through 1
    } else {
      lappend other_loads $pin_name
    }
    if {$through} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet] [expr {$inverted ^ $flip}]
        }
      }
    }
  }
  if {$loads > $widest_count} {
    set widest_count $loads
    set widest_net [$net getName]
  }
}
puts "clock tree: [expr {[llength $sinks] / 3}] clock pins on [dict size $visited] nets"
if {[llength $other_loads]} {
  puts "clock tree: [llength $other_loads] data pins on clock nets, such as [lrange $other_loads 0 4]"
}

# Take the arrival of the clock's rising edge at each clock pin, as a fall behind an odd number of inverters
set latencies {}
set counts [dict create flop 0 gate 0 sram 0]
set skipped 0
foreach {pin inverted kind} $sinks {
  set clocks [get_property $pin clocks]
  if {[lsearch -exact [lmap clock $clocks {get_name $clock}] $clock_port] < 0} {
    incr skipped
    continue
  }
  set arrival [get_property $pin [expr {$inverted ? "arrival_max_fall" : "arrival_max_rise"}]]
  if {![string is double -strict $arrival]} {
    clock_error "no arrival of $clock_port at [get_full_name $pin]"
  }
  lappend latencies [list $arrival [get_full_name $pin] $kind]
  dict incr counts $kind
}
if {![llength $latencies]} {
  clock_error "no clock pin of $clock_port was found"
}
puts "clock tree: [dict get $counts flop] flops, [dict get $counts gate] clock gates and\
      [dict get $counts sram] SRAM clock pins of $clock_port"
puts "clock tree: $skipped pins left out, which $clock_port does not reach in this mode"

# Report the pad and the extremes
set pad_delay 0.0
foreach iterm [[$port getNet] getITerms] {
  if {[[$iterm getInst] getMaster] ne "NULL" && [[[$iterm getInst] getMaster] isPad]} {
    foreach output [[$iterm getInst] getITerms] {
      if {[$output isOutputSignal]} {
        set pad_pin [get_pins "[[$output getInst] getName]/[[$output getMTerm] getName]"]
        set pad_delay [get_property $pad_pin arrival_max_rise]
      }
    }
  }
}
# Judge skew over the sinks, the flop and SRAM clock pins. A clock gate's own pin is a node of the tree and leads
# its registers by the depth of its subtree, so the gates are reported apart.
set latencies [lsort -real -index 0 $latencies]

# Set apart the clock pins that a pattern names, such as spare cells', and count those that the tree does not reach
proc matches_apart {name} {
  if {![info exists ::env(CLOCK_APART_SINKS)]} {
    return 0
  }
  set name [string map {\\ {}} $name]
  foreach pattern $::env(CLOCK_APART_SINKS) {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}
if {[info exists ::env(CLOCK_APART_SINKS)] && $::env(CLOCK_APART_SINKS) ne ""} {
  set apart [lmap entry $latencies {expr {[matches_apart [lindex $entry 1]] ? $entry : [continue]}}]
  set latencies [lmap entry $latencies {expr {[matches_apart [lindex $entry 1]] ? [continue] : $entry}}]
  set on_tree {}
  foreach entry $apart {
    dict set on_tree [lindex $entry 1] 1
  }
  set off_tree 0
  foreach inst [$block getInsts] {
    if {![matches_apart [$inst getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set name "[$inst getName]/[[$iterm getMTerm] getName]"
      set pin [get_pins -quiet $name]
      if {$pin eq "" || !([get_property $pin is_register_clock] || ([get_property [get_cells [$inst getName]] is_clock_gate]
          && [get_property $pin direction] eq "input" && [get_property $pin is_clock]))} {
        continue
      }
      if {![dict exists $on_tree $name]} {
        incr off_tree
      }
    }
  }
  puts "clock tree: [llength $apart] clock pins of $::env(CLOCK_APART_SINKS) on the tree and $off_tree off it,\
        set apart from the figures below"
  foreach entry $apart {
    puts [format "clock tree: apart %.3f ns at %s (%s)" {*}$entry]
  }
}
set sink_latencies [lmap entry $latencies {expr {[lindex $entry 2] eq "gate" ? [continue] : $entry}}]
set gate_latencies [lmap entry $latencies {expr {[lindex $entry 2] eq "gate" ? $entry : [continue]}}]
if {![llength $sink_latencies]} {
  clock_error "no flop or SRAM clock pin of $clock_port was found"
}
set earliest [lindex $sink_latencies 0]
set latest [lindex $sink_latencies end]
set insertion [lindex $latest 0]
set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
puts [format "clock tree: latencies over %d flop and SRAM clock pins from the %s pin, %.3f ns of them in the pad" \
        [llength $sink_latencies] $clock_port $pad_delay]
puts [format "clock tree: earliest %.3f ns at %s (%s)" [lindex $earliest 0] [lindex $earliest 1] [lindex $earliest 2]]
puts [format "clock tree: latest   %.3f ns at %s (%s)" [lindex $latest 0] [lindex $latest 1] [lindex $latest 2]]
if {[llength $gate_latencies]} {
  puts [format "clock tree: %d clock gates from %.3f ns at %s to %.3f ns, not counted in the skew" \
          [llength $gate_latencies] [lindex $gate_latencies 0 0] [lindex $gate_latencies 0 1] \
          [lindex $gate_latencies end 0]]
}
puts "clock tree: widest clock net $widest_net drives $widest_count loads"

# Report the sinks that a pattern names, such as an ECO's new registers, beside the others' spread
if {[info exists ::env(CLOCK_REPORT_SINKS)] && $::env(CLOCK_REPORT_SINKS) ne ""} {
  set named {}
  set others {}
  foreach entry $sink_latencies {
    set name [string map {\\ {}} [lindex $entry 1]]
    if {[lsearch -exact [lmap pattern $::env(CLOCK_REPORT_SINKS) {string match $pattern $name}] 1] >= 0} {
      lappend named $entry
    } else {
      lappend others $entry
    }
  }
  if {![llength $named]} {
    clock_error "no sink matches $::env(CLOCK_REPORT_SINKS)"
  }
  puts [format "clock tree: %d sinks of %s from %.3f to %.3f ns; the other %d sinks from %.3f to %.3f ns" \
          [llength $named] $::env(CLOCK_REPORT_SINKS) [lindex $named 0 0] [lindex $named end 0] \
          [llength $others] [lindex $others 0 0] [lindex $others end 0]]
}

# Judge the tree, whose figures mean nothing while the clock nets are unbuffered
if {$widest_count > $max_fanout} {
  puts [format "clock tree: insertion %.3f ns and skew %.3f ns over unbuffered nets" $insertion $skew]
  puts "clock tree: FAIL: no clock tree, net $widest_net drives $widest_count loads directly\
        (a tree drives at most $max_fanout)"
  exit 1
}
set verdict 0
foreach {name value limit} [list insertion $insertion $max_insertion skew $skew $max_skew] {
  set result [expr {$value > $limit ? "FAIL" : "PASS"}]
  if {$result eq "FAIL"} {
    set verdict 1
  }
  puts [format "clock tree: %s: %s %.3f ns, limit %.2f ns" $result $name $value $limit]
}
exit $verdict

# Spare flop trial: spares and tree nets

set clock_port $::env(CLOCK_PORT)
set load_limit $::env(TRIAL_LOAD_LIMIT)
set margin $::env(TRIAL_MARGIN)

# Stop with a message that cannot be taken for a result
proc trial_error {message} {
  puts "spare flop trial: ERROR: $message"
  exit 2
}

# Read release 1.3's layout at the slow corner, with its hand-off parasitics
foreach lef $::env(TRIAL_LEFS) {
  read_lef $lef
}
foreach liberty $::env(TRIAL_LIBERTY) {
  read_liberty $liberty
}
read_def $::env(TRIAL_DEF)
read_sdc $::env(TRIAL_SDC)
read_spef $::env(TRIAL_SPEF)
set_propagated_clock [all_clocks]
sta::find_timing -full_update
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {$::env(TRIAL_REACH) * $dbu}]
set near [expr {$::env(TRIAL_NEAR) * $dbu}]

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc um {value} {
  return [format %.1f [expr {$value / double($::dbu)}]]
}

# Take a group's spares of the given types in order of name, skipping those that the router could not reach
proc spares_of {group types count} {
  set names {}
  foreach type $types {
    for {set number 1} {[llength $names] < $count} {incr number} {
      set name "spare_${group}_${type}_$number"
      if {[[ord::get_db_block] findInst $name] eq "NULL"} {
        break
      }
      if {$name ni $::env(TRIAL_EXCLUDE)} {
        lappend names $name
      }
    }
  }
  return [expr {[llength $names] == $count ? $names : ""}]
}

proc is_register {inst} {
  return [regexp {^sg13g2_s?df} [[$inst getMaster] getName]]
}

proc has_clock {inst} {
  set pin [get_pins -quiet "[$inst getName]/CLK"]
  if {$pin eq ""} {
    return 0
  }
  return [expr {[lsearch -exact [lmap clock [get_property $pin clocks] {get_name $clock}] $::clock_port] >= 0}]
}

# Manhattan distance from a cell to the nearest pin of a net, where a new branch would join it
proc net_distance {inst net} {
  lassign [center $inst] x y
  set best ""
  foreach iterm [$net getITerms] {
    lassign [center [$iterm getInst]] pin_x pin_y
    set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
    }
  }
  return $best
}

proc input_loads {net} {
  return [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]
}

# Find the TAP's core side: registers on the core clock whose data comes from a TAP register within a few gates
set core_side {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {![string match $::env(TRIAL_TAP) $name] || ![is_register $inst]} {
    continue
  }
  set frontier [list [[$inst findITerm Q] getNet]]
  for {set depth 0} {$depth < $::env(TRIAL_TAP_DEPTH)} {incr depth} {
    set next {}
    foreach net $frontier {
      if {$net eq "NULL"} {
        continue
      }
      foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        if {![$iterm isInputSignal] || [[$load getMaster] getType] ne "CORE"} {
          continue
        }
        if {[is_register $load]} {
          if {[has_clock $load]} {
            dict set core_side [$load getName] $load
          }
        } else {
          foreach output [$load getITerms] {
            if {[$output isOutputSignal]} {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set frontier $next
  }
}
if {![dict size $core_side]} {
  trial_error "no register on $clock_port takes data from $::env(TRIAL_TAP)"
}
puts "spare flop trial: [dict size $core_side] registers on $clock_port take data from $::env(TRIAL_TAP), such as\
      [lrange [dict keys $core_side] 0 2]"

# Walk the core clock's tree from the pad as the clock tree check does, noting for each net whether only buffers and
# inverters lie above it, and the arrival at each flop and SRAM clock pin that the core clock reaches
set port [$block findBTerm $clock_port]
set queue [list [$port getNet] pure 0]
set visited {}
set leaves {}
set nodes {}
set gate_delays {}
set sink_arrivals {}
while {[llength $queue]} {
  lassign $queue net above inverted
  set queue [lrange $queue 3 end]
  if {[dict exists $visited [$net getName]]} {
    continue
  }
  dict set visited [$net getName] 1
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    set cell [get_cells [$inst getName]]
    set next ""
    set flip 0
    if {[[$inst getMaster] isPad] || [get_property $cell is_buffer]} {
      set next $above
    } elseif {[get_property $cell is_inverter]} {
      set next $above
      set flip 1
    } elseif {[get_property $cell is_clock_gate]} {
      set next gated
      lappend gate_delays [expr {[get_property [get_pins "[$inst getName]/GCLK"] arrival_max_rise] \
        - [get_property $pin arrival_max_rise]}]
    } elseif {[string match *mux* [[$inst getMaster] getName]]} {
      set next muxed
    } elseif {([[$inst getMaster] isBlock] || [get_property $pin is_register_clock])
        && ![string match spare_* [$inst getName]]
        && [lsearch -exact [lmap clock [get_property $pin clocks] {get_name $clock}] $clock_port] >= 0} {
      lappend sinks [get_property $pin [expr {$inverted ? "arrival_max_fall" : "arrival_max_rise"}]]
    }
    if {$next ne ""} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet] $next [expr {$inverted ^ $flip}]
        }
      }
    }
  }
  lappend sink_arrivals {*}$sinks
  set driver [$net getFirstOutput]
  if {$above ne "pure" || $inverted || $driver eq "NULL" || [[[$driver getInst] getMaster] isPad]
      || [$net getNonDefaultRule] ne "NULL"} {
    continue
  }
  set loads [input_loads $net]
  set output [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
  if {[llength $sinks]} {
    set sinks [lsort -real $sinks]
    lappend leaves [list $net $loads [lindex $sinks 0] [lindex $sinks end]]
  } else {
    lappend nodes [list $net $loads [get_property $output arrival_max_rise]]
  }
}
set sink_arrivals [lsort -real $sink_arrivals]
set earliest [lindex $sink_arrivals 0]
set latest [lindex $sink_arrivals end]
set middle [lindex $sink_arrivals [expr {[llength $sink_arrivals] / 2}]]
set gate_delays [lsort -real $gate_delays]
set gate_delay [lindex $gate_delays [expr {[llength $gate_delays] / 2}]]
puts [format "spare flop trial: %d sinks of %s from %.3f to %.3f ns, middle %.3f ns; a clock gate takes %.3f ns (median of %d)" \
  [llength $sink_arrivals] $clock_port $earliest $latest $middle $gate_delay [llength $gate_delays]]
puts "spare flop trial: [llength $leaves] leaves and [llength $nodes] nodes have only buffers and inverters above them"

# Collect the spare groups near the TAP's core side, each by its flop's distance to the nearest such register
set groups {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_([0-9]+)_sdfrbpq_1_1$} [$inst getName]]} {
    continue
  }
  set group [lindex [split [$inst getName] _] 1]
  if {$::env(TRIAL_GROUPS) ne "" && $group ni $::env(TRIAL_GROUPS)} {
    continue
  }
  set flop [spares_of $group sdfrbpq_1 1]
  if {$flop eq ""} {
    continue
  }
  lassign [center [$block findInst $flop]] x y
  set nearest ""
  dict for {name register} $core_side {
    lassign [center $register] register_x register_y
    set distance [expr {abs($register_x - $x) + abs($register_y - $y)}]
    if {$nearest eq "" || $distance < [lindex $nearest 0]} {
      set nearest [list $distance $name]
    }
  }
  lappend groups [list $group {*}$nearest]
}
set groups [lsort -integer -index 1 $groups]
foreach entry $groups {
  lassign $entry group distance register
  if {$distance <= $near} {
    puts "spare flop trial: group $group lies [um $distance] um from $register"
  }
}

# Choose, for each group in order of nearness, the leaf within reach with room for one more load and the shortest new
# branch
proc leaf_for {flop} {
  global leaves load_limit reach
  set best ""
  foreach leaf $leaves {
    lassign $leaf net loads first last
    if {$loads + 1 > $load_limit} {
      continue
    }
    set distance [net_distance $flop $net]
    if {$distance <= $reach && ($best eq "" || $distance < [lindex $best 1])} {
      set best [list $net $distance $loads $first $last]
    }
  }
  return $best
}

# Choose a node as release 1.3's search did: within reach, with room for one more load, no leaf, and where the
# gate's flop is expected a margin inside the sinks' spread, nearest its middle
proc node_for {gate} {
  global nodes load_limit reach gate_delay earliest latest middle margin
  set best ""
  foreach node $nodes {
    lassign $node net loads arrival
    set expected [expr {$arrival + $gate_delay}]
    set distance [net_distance $gate $net]
    if {$loads + 1 > $load_limit || $distance > $reach || $expected < $earliest + $margin
        || $expected > $latest - $margin} {
      continue
    }
    set cost [expr {abs($expected - $middle)}]
    if {$best eq "" || $cost < [lindex $best 4]} {
      set best [list $net $distance $loads $expected $cost]
    }
  }
  return $best
}

# Choose the reset tree's node nearest the flop, with room for one more load
set reset_driver [$block findInst $::env(TRIAL_RESET_DRIVER)]
if {$reset_driver eq "NULL"} {
  trial_error "the layout has no $::env(TRIAL_RESET_DRIVER)"
}
set reset_nets {}
set queue [list [[$reset_driver findITerm X] getNet]]
set reset_pins 0
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {[dict exists $reset_nets [$net getName]]} {
    continue
  }
  dict set reset_nets [$net getName] $net
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
      lappend queue [[$inst findITerm X] getNet]
    } elseif {[[$iterm getMTerm] getName] eq "RESET_B"} {
      incr reset_pins
    }
  }
}
puts "spare flop trial: the core reset tree has [dict size $reset_nets] nets to $reset_pins reset pins"

proc reset_for {flop} {
  global reset_nets load_limit
  set best ""
  dict for {name net} $reset_nets {
    set loads [input_loads $net]
    if {$loads + 1 > $load_limit} {
      continue
    }
    set distance [net_distance $flop $net]
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list $net $distance $loads]
    }
  }
  return $best
}

# Take the nearest group near the TAP that has a leaf within reach for the first way, and the nearest that has a node
# within reach for the second, which is measured beside it
set inverters {inv_1 inv_4}
set leaf_choice ""
set node_choice ""
foreach entry $groups {
  lassign $entry group distance register
  set flop [$block findInst [spares_of $group sdfrbpq_1 1]]
  set gate [spares_of $group slgcp_1 1]
  set load [spares_of $group nand2_1 1]
  if {$flop eq "NULL" || $load eq ""} {
    continue
  }
  if {$leaf_choice eq "" && $distance <= $near && [spares_of $group $inverters 1] ne ""} {
    set leaf [leaf_for $flop]
    if {$leaf ne ""} {
      set leaf_choice [list $group $leaf $distance]
    }
  }
  if {$node_choice eq "" && $gate ne "" && [spares_of $group $inverters 2] ne ""} {
    set node [node_for [$block findInst $gate]]
    if {$node ne ""} {
      set node_choice [list $group $node $distance]
    }
  }
}
if {$node_choice eq ""} {
  trial_error "no spare gate has a node within [um $reach] um whose arrival puts its flop inside the spread"
}

# Write an edit list: the flop's clock and reset from the tree, Q through an inverter back to D and into one more spare
# input. For the second way the group's gate takes the tree node, and its enable comes from a tie through an inverter.
proc write_edit {path group clock_net reset_net way} {
  set flop [spares_of $group sdfrbpq_1 1]
  lassign [spares_of $group $::inverters [expr {$way eq "leaf" ? 1 : 2}]] toggle enable
  set load [spares_of $group nand2_1 1]
  set file [open $path w]
  puts $file "# Generated by eco/spare_flop_trial.tcl from $::env(TRIAL_DEF): the $way way"
  puts $file "instance,pin,net"
  if {$way eq "leaf"} {
    puts $file "$flop,CLK,$clock_net"
  } else {
    set gate [spares_of $group slgcp_1 1]
    puts $file "$gate,CLK,$clock_net"
    puts $file "$enable,Y,trial_gate_enable"
    puts $file "$gate,GATE,trial_gate_enable"
    puts $file "$gate,GCLK,trial_gated_clock"
    puts $file "$flop,CLK,trial_gated_clock"
  }
  puts $file "$flop,RESET_B,$reset_net"
  puts $file "$flop,Q,trial_flop_q"
  puts $file "$toggle,A,trial_flop_q"
  puts $file "$load,A,trial_flop_q"
  puts $file "$toggle,Y,trial_flop_d"
  puts $file "$flop,D,trial_flop_d"
  close $file
  puts "spare flop trial: wrote $path"
}

# Report and write each way
set report [open $::env(TRIAL_REPORT) w]
puts $report [format "sinks\t%d\t%.3f\t%.3f\t%.3f\t%.3f" [llength $sink_arrivals] $earliest $latest $middle $gate_delay]
if {$leaf_choice ne ""} {
  lassign $leaf_choice group leaf distance
  lassign $leaf net branch loads first last
  set flop [$block findInst [spares_of $group sdfrbpq_1 1]]
  lassign [reset_for $flop] reset_net reset_branch reset_loads
  puts [format "spare flop trial: leaf way: %s, %s um from the TAP's core side, on %s (%d loads,\
    sinks at %.3f to %.3f ns, %s um away); reset from %s (%d loads, %s um away)" [$flop getName] [um $distance] [$net getName] \
    $loads $first $last [um $branch] [$reset_net getName] $reset_loads [um $reset_branch]]
  puts $report [format "leaf\t%s\t%s\t%d\t%.3f\t%.3f\t%s\t%s\t%d\t%s" $group [$net getName] $loads $first $last \
    [um $branch] [$reset_net getName] $reset_loads [um $reset_branch]]
  write_edit $::env(TRIAL_EDIT) $group [$net getName] [$reset_net getName] leaf
} else {
  puts "spare flop trial: leaf way: no group within [um $near] um of the TAP's core side has a leaf within [um $reach] um"
  puts $report "leaf\tnone"
}
lassign $node_choice group node distance
lassign $node net branch loads expected
set flop [$block findInst [spares_of $group sdfrbpq_1 1]]
lassign [reset_for $flop] reset_net reset_branch reset_loads
puts [format "spare flop trial: gate way: %s, %s um from the TAP's core side, on %s (%d loads, %s um\
  away), its flop expected at %.3f ns; reset from %s (%d loads, %s um away)" [spares_of $group slgcp_1 1] [um $distance] \
  [$net getName] $loads \
  [um $branch] $expected [$reset_net getName] $reset_loads [um $reset_branch]]
puts $report [format "gate\t%s\t%s\t%d\t%.3f\t%s\t%s\t%d\t%s" $group [$net getName] $loads $expected [um $branch] \
  [$reset_net getName] $reset_loads [um $reset_branch]]
write_edit $::env(TRIAL_GATE_EDIT) $group [$net getName] [$reset_net getName] gate
close $report

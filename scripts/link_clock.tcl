# Link clock at the port registers

set clock_port $::env(LINK_CLOCK)
set window $::env(LINK_WINDOW)

# Stop with a message that cannot be taken for a result
proc link_error {message} {
  puts "link clock: ERROR: $message"
  exit 2
}

# Check the inputs
foreach file [concat $::env(LINK_LEFS) $::env(LINK_LIBERTY) $::env(LINK_DEF) $::env(LINK_SPEF) $::env(LINK_SDC)] {
  if {![file isfile $file] || [file size $file] == 0} {
    link_error "$file is missing or empty"
  }
}

# Read the layout, the corner's Liberty, the mode's constraints and the extraction
foreach lef $::env(LINK_LEFS) {
  read_lef $lef
}
foreach liberty $::env(LINK_LIBERTY) {
  read_liberty $liberty
}
read_def $::env(LINK_DEF)
read_sdc $::env(LINK_SDC)
read_spef $::env(LINK_SPEF)
set_propagated_clock [all_clocks]

# Time the design before the first query of a pin's arrival, which crashes this timer on a graph not yet built
sta::find_timing_cmd 1
puts "link clock: $::env(LINK_DEF) with $::env(LINK_SPEF) and $::env(LINK_SDC)"

set block [ord::get_db_block]
set port [$block findBTerm $clock_port]
if {$port eq "NULL"} {
  link_error "the design has no port $clock_port"
}
set half [expr {[get_property [get_clocks $clock_port] period] / 2.0}]

# Walk the clock network from the port through pads, buffers, delay cells, inverters, clock gates and muxes. Each
# clock pin keeps the parity of the inverters ahead of it and the cells that lead to it.
set queue [list [$port getNet] 0 {}]
set visited {}
set sinks {}
set pad ""
while {[llength $queue]} {
  lassign [lrange $queue 0 2] net inverted path
  set queue [lrange $queue 3 end]
  if {[dict exists $visited [$net getName]]} {
    continue
  }
  dict set visited [$net getName] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
    set cell [get_cells -quiet [$inst getName]]
    if {$pin eq "" || $cell eq ""} {
      link_error "the timer does not know [$inst getName]"
    }
    set flip 0
    if {[$master isPad]} {
      set pad $inst
    } elseif {[$master isBlock] || [get_property $pin is_register_clock]} {
      lappend sinks [list $pin $inverted $path]
      continue
    } elseif {[get_property $cell is_inverter]} {
      set flip 1
    } elseif {![get_property $cell is_buffer] && ![get_property $cell is_clock_gate]
        && ![regexp {mux|dlygate} [$master getName]]} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend queue [$output getNet] [expr {$inverted ^ $flip}] [concat $path [list $inst]]
      }
    }
  }
}
if {$pad eq ""} {
  link_error "no pad behind the port $clock_port"
}

# Take a pin's latency midway between its early and late arrival, from the active edge at the port. A sink behind
# an odd number of inverters is clocked by the falling edge, which the timer counts from half a period.
proc latency {pin edge inverted} {
  set late [get_property $pin arrival_max_$edge]
  set early [get_property $pin arrival_min_$edge]
  if {![string is double -strict $late] || ![string is double -strict $early]} {
    link_error "no arrival of $::clock_port at [get_full_name $pin]"
  }
  return [expr {($late + $early) / 2.0 - ($inverted ? $::half : 0.0)}]
}

# Time the pad's two edges at its core-side output
set pad_pin ""
foreach iterm [$pad getITerms] {
  if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne [$port getNet]} {
    set pad_pin [get_pins "[$pad getName]/[[$iterm getMTerm] getName]"]
  }
}
if {$pad_pin eq ""} {
  link_error "the pad [$pad getName] drives no net"
}
set pad_rise [latency $pad_pin rise 0]
set pad_fall [latency $pad_pin fall 1]
puts [format "link clock: the pad %s passes a rising edge in %.3f ns and a falling edge in %.3f ns, %.3f ns later" \
  [$pad getName] $pad_rise $pad_fall [expr {$pad_fall - $pad_rise}]]

# Sort the sinks into the two capture groups and the rest of the tree
proc matches {name patterns} {
  set name [string map {\\ {}} $name]
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}
set groups {rise {} fall {} other {}}
set records {}
foreach sink $sinks {
  lassign $sink pin inverted path
  set name [get_full_name $pin]
  if {[matches $name $::env(LINK_RISE)]} {
    set group rise
  } elseif {[matches $name $::env(LINK_FALL)]} {
    set group fall
  } else {
    set group other
  }
  if {($group eq "rise" && $inverted) || ($group eq "fall" && !$inverted)} {
    link_error "$name is in the $group group but is clocked by the other edge"
  }
  set value [latency $pin rise $inverted]

  # Note its delay cells and the cell that drives it
  set delays [lmap inst $path {expr {[string match *dlygate* [[$inst getMaster] getName]] ? [[$inst getMaster] getName] : [continue]}}]
  set driver [lindex $path end]
  dict lappend groups $group $value
  lappend records [list $name $group $value [$driver getName] [[$driver getMaster] getName] \
    [expr {[llength $delays] ? [join $delays +] : "none"}] [llength $path]]
}
foreach group {rise fall} {
  if {![llength [dict get $groups $group]]} {
    link_error "no clock pin of $clock_port matches the $group group"
  }
}

# Summarize each group
proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}
foreach {group label} {rise "rising-edge capture" fall "falling-edge capture" other "other sinks"} {
  set values [lsort -real [dict get $groups $group]]
  if {![llength $values]} {
    continue
  }
  puts [format "link clock: %-21s %4d pins, mean %.3f ns, from %.3f to %.3f ns" $label [llength $values] \
    [mean $values] [lindex $values 0] [lindex $values end]]
}
set port_values [concat [dict get $groups rise] [dict get $groups fall]]
set port_mean [mean $port_values]
set tree_mean [mean [concat $port_values [dict get $groups other]]]
puts [format "link clock: port registers' mean %.3f ns, mean of all %d sinks %.3f ns" $port_mean \
  [llength $records] $tree_mean]

# Give each branch that feeds port registers, with its delay cells and the spread of its registers
set branches {}
foreach record $records {
  lassign $record name group value driver master delays depth
  if {$group ne "other"} {
    dict lappend branches [list $group $driver $master $delays $depth] $value
  }
}
foreach key [lsort -index 0 [dict keys $branches]] {
  set values [lsort -real [dict get $branches $key]]
  lassign $key group driver master delays depth
  puts [format "link clock: branch %-4s %-22s %-14s delay cells %-22s %2d cells from the port, %2d pins, %.3f to %.3f ns" \
    $group $driver $master $delays $depth [llength $values] [lindex $values 0] [lindex $values end]]
}

# Trace the latest register of each capture group from the pad, with the latency at each cell's output. Each cell
# passes the edge that reaches the register, so the edge flips behind an inverter.
foreach group {rise fall} {
  set latest ""
  foreach record $records {
    if {[lindex $record 1] eq $group && ($latest eq "" || [lindex $record 2] > [lindex $latest 2])} {
      set latest $record
    }
  }
  foreach sink $sinks {
    if {[get_full_name [lindex $sink 0]] eq [lindex $latest 0]} {
      lassign $sink pin inverted path
    }
  }
  puts "link clock: path of [lindex $latest 0]"
  set flipped $inverted
  foreach inst $path {
    set output ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne [$port getNet]} {
        set output [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      }
    }
    if {[get_property [get_cells [$inst getName]] is_inverter]} {
      set flipped [expr {!$flipped}]
    }
    puts [format "link clock:   %-34s %-22s %.3f ns" [$inst getName] [[$inst getMaster] getName] \
      [latency $output [expr {$flipped ? "fall" : "rise"}] $inverted]]
  }
  puts [format "link clock:   %-34s %-22s %.3f ns" "clock pin" "" [lindex $latest 2]]
}

# Write every port register's latency
if {[info exists ::env(LINK_TABLE)] && $::env(LINK_TABLE) ne ""} {
  set table [open $::env(LINK_TABLE) w]
  puts $table "register,group,latency_ns,from_port_mean_ns,from_tree_mean_ns,driver,delay_cells"
  foreach record [lsort -index 0 -dictionary $records] {
    lassign $record name group value driver master delays depth
    if {$group ne "other"} {
      puts $table [format "%s,%s,%.4f,%+.4f,%+.4f,%s,%s" $name $group $value [expr {$value - $port_mean}] \
        [expr {$value - $tree_mean}] $driver $delays]
    }
  }
  close $table
  puts "link clock: wrote $::env(LINK_TABLE)"
}

# Judge the port registers against both means
set verdict 0
foreach {label reference} [list "the port registers' mean" $port_mean "the mean of all sinks" $tree_mean] {
  set worst ""
  set over 0
  foreach record $records {
    lassign $record name group value
    if {$group eq "other"} {
      continue
    }
    set distance [expr {abs($value - $reference)}]
    if {$distance > $window} {
      incr over
    }
    if {$worst eq "" || $distance > [lindex $worst 0]} {
      set worst [list $distance $name $value]
    }
  }
  set result [expr {$over ? "FAIL" : "PASS"}]
  if {$over} {
    set verdict 1
  }
  puts [format "link clock: %s: %.3f ns from %s (%.3f ns), %s at %.3f ns; %d of %d over %.3f ns" $result \
    [lindex $worst 0] $label $reference [lindex $worst 1] [lindex $worst 2] $over [llength $port_values] $window]
}
exit $verdict

# Spare flop trial: clock arrival, skew and timing

set clock_port $::env(CLOCK_PORT)
set skew_limit $::env(TRIAL_SKEW_LIMIT)
set insertion_limit $::env(TRIAL_INSERTION_LIMIT)
set load_limit $::env(TRIAL_LOAD_LIMIT)
set label $::env(TRIAL_LABEL)

# Stop with a message that cannot be taken for a result
proc trial_error {message} {
  puts "trial measure: ERROR: $message"
  exit 2
}

# Read the edit list: the flop, the gate if any, and the tree net and reset net that they take
set flop ""
set gate ""
set tapped ""
set reset ""
set file [open $::env(TRIAL_EDIT)]
while {[gets $file line] >= 0} {
  if {[string match "#*" $line] || $line eq "instance,pin,net"} {
    continue
  }
  lassign [split $line ,] instance pin net
  if {[string match *_sdfrbpq_* $instance] && $pin eq "CLK"} {
    set flop $instance
    if {![string match trial_* $net]} {
      set tapped $net
    }
  } elseif {[string match *_slgcp_* $instance] && $pin eq "CLK"} {
    set gate $instance
    set tapped $net
  } elseif {$pin eq "RESET_B"} {
    set reset $net
  }
}
close $file
if {$flop eq "" || $tapped eq "" || $reset eq ""} {
  trial_error "$::env(TRIAL_EDIT) names no flop clock, tree net or reset net"
}

# Read the layout with the slow and fast corners, each with its parasitics from the same extraction
define_corners slow fast
foreach lef $::env(TRIAL_LEFS) {
  read_lef $lef
}
foreach corner {slow fast} {
  foreach liberty $::env(TRIAL_LIBERTY_[string toupper $corner]) {
    read_liberty -corner $corner $liberty
  }
}
read_def $::env(TRIAL_DEF)
read_sdc $::env(TRIAL_SDC)
foreach corner {slow fast} {
  read_spef -corner $corner $::env(TRIAL_SPEF_[string toupper $corner])
}
set_propagated_clock [all_clocks]
sta::find_timing -full_update
puts "trial measure: $label: $::env(TRIAL_DEF), parasitics $::env(TRIAL_SPEF_SLOW) and $::env(TRIAL_SPEF_FAST)"
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Collect the sinks as the clock tree check does, spares apart. The late arrival over both corners is the slow
# corner's, and the early one the fast corner's.
set port [$block findBTerm $clock_port]
set queue [list [$port getNet] pure 0]
set visited {}
set sinks {}
set tree {}
while {[llength $queue]} {
  lassign $queue net above inverted
  set queue [lrange $queue 3 end]
  if {[dict exists $visited [$net getName]]} {
    continue
  }
  dict set visited [$net getName] 1
  set leaf_arrivals {}
  set places {}
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    lappend places [format %.1f:%.1f [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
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
    } elseif {[string match *mux* [[$inst getMaster] getName]]} {
      set next muxed
    } elseif {([[$inst getMaster] isBlock] || [get_property $pin is_register_clock])
        && ![string match spare_* [$inst getName]]
        && [lsearch -exact [lmap clock [get_property $pin clocks] {get_name $clock}] $clock_port] >= 0} {
      set arrival [get_property $pin [expr {$inverted ? "arrival_max_fall" : "arrival_max_rise"}]]
      if {![string is double -strict $arrival]} {
        trial_error "no arrival of $clock_port at [get_full_name $pin]"
      }
      lappend sinks [list $arrival [get_full_name $pin] [$net getName] \
        [get_property $pin [expr {$inverted ? "arrival_min_fall" : "arrival_min_rise"}]]]
      lappend leaf_arrivals $arrival
    }
    if {$next ne ""} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet] $next [expr {$inverted ^ $flip}]
        }
      }
    }
  }

  # Keep each net below the pad for the map of where each way fits
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [[[$driver getInst] getMaster] isPad]} {
    continue
  }
  set output [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
  set loads [expr {[llength [$net getITerms]] - 1}]
  set range {- -}
  if {[llength $leaf_arrivals]} {
    set leaf_arrivals [lsort -real $leaf_arrivals]
    set range [list [format %.4f [lindex $leaf_arrivals 0]] [format %.4f [lindex $leaf_arrivals end]]]
  }
  lappend tree [list [$net getName] [expr {[llength $leaf_arrivals] ? "leaf" : "node"}] $above $loads \
    [format %.4f [get_property $output arrival_max_rise]] {*}$range [join $places " "]]
}
if {[llength $sinks] != $::env(TRIAL_SINK_COUNT)} {
  trial_error "[llength $sinks] clock sinks of $clock_port, where release 1.3 has $::env(TRIAL_SINK_COUNT)"
}
set sinks [lsort -real -index 0 $sinks]
set earliest [lindex $sinks 0]
set latest [lindex $sinks end]
puts [format "trial measure: %s: %d sinks of %s from %.3f ns (%s) to %.3f ns (%s), skew %.3f ns" $label [llength $sinks] \
  $clock_port [lindex $earliest 0] [lindex $earliest 1] [lindex $latest 0] [lindex $latest 1] \
  [expr {[lindex $latest 0] - [lindex $earliest 0]}]]

# Write each sink's arrival, to compare layouts sink by sink
set table [open $::env(TRIAL_SINKS) w]
foreach entry $sinks {
  puts $table [format "%s\t%.4f\t%s" [lindex $entry 1] [lindex $entry 0] [lindex $entry 2]]
}
close $table

# Write the tree and the spare groups' flops and gates for the map
set table [open $::env(TRIAL_TREE) w]
puts $table "# net kind above loads driver_arrival sink_min sink_max places"
foreach entry $tree {
  puts $table [join $entry \t]
}
foreach inst [$block getInsts] {
  if {[regexp {^spare_([0-9]+)_(sdfrbpq_1_1|slgcp_1_1)$} [$inst getName]]} {
    lassign [$inst getLocation] x y
    puts $table [format "spare\t%s\t%.1f\t%.1f" [$inst getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
}
close $table

# Measure the tapped tree net: its loads and the slowest transition at them
proc net_figures {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    trial_error "the layout has no net $name"
  }
  set loads 0
  set slew 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    incr loads
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    foreach property {slew_max_rise slew_max_fall} {
      set value [get_property $pin $property]
      if {[string is double -strict $value]} {
        set slew [expr {max($slew, $value)}]
      }
    }
  }
  return [list $loads $slew]
}
set summary [open $::env(TRIAL_SUMMARY) w]
proc figure {name value} {
  puts $::summary "$name\t$value"
}
figure sinks [llength $sinks]
figure sink_earliest [format %.4f [lindex $earliest 0]]
figure sink_latest [format %.4f [lindex $latest 0]]
figure sink_skew [format %.4f [expr {[lindex $latest 0] - [lindex $earliest 0]}]]
lassign [net_figures $tapped] loads slew
figure tapped_net $tapped
figure tapped_loads $loads
figure tapped_transition [format %.4f $slew]
puts [format "trial measure: %s: %s has %d loads (limit %d), slowest transition %.3f ns" $label $tapped $loads \
  $load_limit $slew]
set verdict 0
if {$loads > $load_limit} {
  puts "trial measure: $label: FAIL: $tapped has $loads loads, over the limit of $load_limit"
  set verdict 1
}
lassign [net_figures $reset] loads slew
figure reset_net $reset
figure reset_loads $loads
figure reset_transition [format %.4f $slew]
puts [format "trial measure: %s: %s has %d loads (limit %d), slowest transition %.3f ns" $label $reset $loads \
  $load_limit $slew]
if {$loads > $load_limit} {
  puts "trial measure: $label: FAIL: $reset has $loads loads, over the limit of $load_limit"
  set verdict 1
}

# Take the tapped net's own arrival: the latest of the leaf's other sinks, or the node's driver for a gate
if {$gate eq ""} {
  set others [lmap entry $sinks {expr {[lindex $entry 2] eq $tapped ? [lindex $entry 0] : [continue]}}]
  if {![llength $others]} {
    trial_error "$tapped drives no sink of $clock_port"
  }
  set reference [tcl::mathfunc::max {*}$others]
  figure way leaf
  puts [format "trial measure: %s: the leaf's %d other sinks arrive from %.3f to %.3f ns" $label [llength $others] \
    [tcl::mathfunc::min {*}$others] $reference]
} else {
  set driver [[$block findNet $tapped] getFirstOutput]
  set reference [get_property [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"] arrival_max_rise]
  figure way gate
  puts [format "trial measure: %s: %s drives %s at %.3f ns" $label [[$driver getInst] getName] $tapped $reference]
}
figure tap_arrival [format %.4f $reference]

# Take the flop's clock arrival against the sinks, unless its clock pin is still held by a tie
set clock_pin [get_pins $flop/CLK]
set arrival [get_property $clock_pin arrival_max_rise]
if {[lsearch -exact [lmap clock [get_property $clock_pin clocks] {get_name $clock}] $clock_port] < 0} {
  if {$::env(TRIAL_CLOCKED)} {
    trial_error "$flop has no clock arrival of $clock_port"
  }
  puts "trial measure: $label: $flop has no clock arrival, its clock pin is held"
  figure flop_arrival none
} else {
  set first [expr {min($arrival, [lindex $earliest 0])}]
  set last [expr {max($arrival, [lindex $latest 0])}]
  set skew [expr {$last - $first}]
  set result [expr {$skew > $skew_limit ? "FAIL" : "PASS"}]
  if {$result eq "FAIL"} {
    set verdict 1
  }
  set insertion_result [expr {$arrival > $insertion_limit ? "FAIL" : "PASS"}]
  if {$insertion_result eq "FAIL"} {
    set verdict 1
  }
  figure flop_arrival [format %.4f $arrival]
  figure flop_transition [format %.4f [get_property $clock_pin slew_max_rise]]

  # Place the flop's early arrival at the fast corner among the sinks', where hold on a path into it is decided
  set early [lsort -real [lmap entry $sinks {lindex $entry 3}]]
  set fast_arrival [get_property $clock_pin arrival_min_rise]
  set later [llength [lmap value $early {expr {$value < $fast_arrival ? $value : [continue]}}]]
  figure flop_arrival_fast [format %.4f $fast_arrival]
  figure sink_earliest_fast [format %.4f [lindex $early 0]]
  figure sink_latest_fast [format %.4f [lindex $early end]]
  figure sinks_before_flop_fast $later
  puts [format "trial measure: %s: at the fast corner the flop is clocked at %.3f ns, the sinks from %.3f to %.3f ns,\
    %d of them before the flop" $label $fast_arrival [lindex $early 0] [lindex $early end] $later]
  figure skew_with_flop [format %.4f $skew]
  figure window_low [format %.4f [expr {[lindex $latest 0] - $skew_limit}]]
  figure window_high [format %.4f [expr {[lindex $earliest 0] + $skew_limit}]]
  puts [format "trial measure: %s: %s clocked at %.3f ns, sinks with it from %.3f to %.3f ns" $label $flop $arrival \
    $first $last]
  puts [format "trial measure: %s: %s: skew with the flop %.3f ns, limit %.2f ns" $label $result $skew $skew_limit]
  puts [format "trial measure: %s: %s: the flop's insertion %.3f ns, limit %.2f ns" $label $insertion_result $arrival \
    $insertion_limit]
  puts [format "trial measure: %s: the flop keeps the skew within the limit while it arrives from %.3f to %.3f ns" \
    $label [expr {[lindex $latest 0] - $skew_limit}] [expr {[lindex $earliest 0] + $skew_limit}]]

  if {$gate ne ""} {
    set taken [get_property [get_pins $gate/CLK] arrival_max_rise]
    set gated [get_property [get_pins $gate/GCLK] arrival_max_rise]
    figure gate_delay [format %.4f [expr {$gated - $taken}]]
    puts [format "trial measure: %s: %s takes the clock at %.3f ns and gives it at %.3f ns" $label $gate $taken $gated]
  }
  figure offset [format %.4f [expr {$arrival - $reference}]]
  puts [format "trial measure: %s: the flop arrives %+.3f ns from the tapped net" $label [expr {$arrival - $reference}]]

  # Time the toggle path at each corner, and the reset's recovery and removal at the flop
  foreach {corner kind delay} {slow setup max fast setup max slow hold min fast hold min} {
    set paths [find_timing_paths -from $clock_pin -to [get_pins $flop/D] -path_delay $delay -corner $corner]
    if {![llength $paths]} {
      trial_error "no $kind path from $flop/CLK to $flop/D at the $corner corner"
    }
    set slack [get_property [lindex $paths 0] slack]
    figure ${kind}_$corner [format %.4f $slack]
    set result [expr {$slack < 0 ? "FAIL" : "PASS"}]
    if {$result eq "FAIL"} {
      set verdict 1
    }
    puts [format "trial measure: %s: %s: toggle path %s slack at %s %.3f ns" $label $result $kind $corner $slack]
  }
  puts "trial measure: $label: the toggle path at the slow corner"
  report_checks -from $clock_pin -to [get_pins $flop/D] -path_delay max -corner slow -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3
  puts "trial measure: $label: the toggle path's hold at the fast corner"
  report_checks -from $clock_pin -to [get_pins $flop/D] -path_delay min -corner fast -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3
  foreach {corner kind delay} {slow recovery max fast removal min} {
    set paths [find_timing_paths -to [get_pins $flop/RESET_B] -path_delay $delay -corner $corner]
    if {[llength $paths]} {
      set slack [get_property [lindex $paths 0] slack]
      figure ${kind}_$corner [format %.4f $slack]
      set result [expr {$slack < 0 ? "FAIL" : "PASS"}]
      if {$result eq "FAIL"} {
        set verdict 1
      }
      puts [format "trial measure: %s: %s: reset %s slack at %s %.3f ns" $label $result $kind $corner $slack]
    } else {
      figure ${kind}_$corner none
      puts "trial measure: $label: no reset $kind path to $flop/RESET_B at the $corner corner"
    }
  }
}

# Time the registers that share the changed nets: the leaf's sinks, and the reset net's other loads
foreach {name what} [list $tapped clock $reset reset] {
  set pins {}
  foreach iterm [[$block findNet $name] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [$inst getName] ne $flop && [get_cells -quiet [$inst getName]] ne ""
        && [get_pins -quiet "[$inst getName]/D"] ne ""} {
      lappend pins [get_pins "[$inst getName]/[expr {$what eq "clock" ? "D" : "RESET_B"}]"]
    }
  }
  if {![llength $pins]} {
    continue
  }
  foreach {corner delay} {slow max fast min} {
    set paths [find_timing_paths -to $pins -path_delay $delay -corner $corner]
    set slack [expr {[llength $paths] ? [format %.4f [get_property [lindex $paths 0] slack]] : "none"}]
    figure neighbours_${what}_${delay}_$corner $slack
    set kind [dict get {clock {max setup min hold} reset {max recovery min removal}} $what $delay]
    set result [expr {$slack ne "none" && $slack < 0 ? "FAIL" : "PASS"}]
    if {$result eq "FAIL"} {
      set verdict 1
    }
    puts "trial measure: $label: $result: [llength $pins] other registers on $name, worst $kind slack at $corner\
      $slack ns"
  }
}
close $summary
exit $verdict

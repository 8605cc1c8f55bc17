# Crossbar wire length

set limit $::env(CROSSBAR_LIMIT)

# Stop with a message that cannot be taken for a result
proc crossbar_error {message} {
  puts "crossbar wire: ERROR: $message"
  exit 2
}

# Read the technology, the cells and the placed design
foreach file [concat $::env(CROSSBAR_LEFS) $::env(CROSSBAR_DEF)] {
  if {![file isfile $file] || [file size $file] == 0} {
    crossbar_error "$file is missing or empty"
  }
}
foreach lef $::env(CROSSBAR_LEFS) {
  read_lef $lef
}
read_def $::env(CROSSBAR_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "crossbar wire: $::env(CROSSBAR_DEF)"

# Sum the half-perimeter of a net and of the buffer trees behind it, whose repeaters belong to the same connection
proc tree_length {net} {
  set length 0
  set queue [list $net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      set box [[$iterm getInst] getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
      set master [[$iterm getInst] getMaster]
      if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|inv|dlygate)} [$master getName]]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set length [expr {$length + [lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
  }
  return $length
}

# Measure the nets that leave each group's registers: the frame into the crossbar, and the samples and their control
# from the crossbar to the lanes
set total 0.0
foreach {label pattern} $::env(CROSSBAR_GROUPS) {
  set length 0
  set nets 0
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {![string match $pattern $name] || ![regexp {dfrbp} [[$inst getMaster] getName]]} {
      continue
    }
    set output [$inst findITerm Q]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    set length [expr {$length + [tree_length [$output getNet]]}]
    incr nets
  }
  if {!$nets} {
    crossbar_error "no register matches $pattern ($label)"
  }
  set millimetres [expr {double($length) / $dbu / 1000.0}]
  set total [expr {$total + $millimetres}]
  puts [format "crossbar wire: %-28s %4d nets, %6.1f mm" $label $nets $millimetres]
}

# Judge the sum against the floorplan's estimate
set result [expr {$total > $limit ? "FAIL" : "PASS"}]
puts [format "crossbar wire: %s: %.1f mm of half-perimeter, limit %.1f mm" $result $total $limit]
exit [expr {$result eq "FAIL"}]

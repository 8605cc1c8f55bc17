# Read-back ECO: netlist edit

set flow_corners {slow fast}
source flow/open.tcl
source eco/readback_procs.tcl
source $::env(ECO_HOOKS)
read_db $::env(ECO_START)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set reports $build/reports
file mkdir $reports

# Read the patch that the netlist comparison wrote, one Tcl list a line
set patch_file [open $::env(ECO_PATCH_LIST)]
set patch_lines [split [string trim [read $patch_file]] "\n"]
close $patch_file

# Keep each start cell's placement status, to lock them while new cells are placed
set start_status {}
foreach inst [$block getInsts] {
  dict set start_status [$inst getName] [$inst getPlacementStatus]
}

# Find the scan enable behind its pad
set scan_en_net ""
foreach iterm [[[$block findBTerm scan_en] getNet] getITerms] {
  set p2c [[$iterm getInst] findITerm p2c]
  if {$p2c ne "NULL"} {
    set scan_en_net [$p2c getNet]
  }
}
if {$scan_en_net eq ""} {
  flow_error "no pad drives the scan enable"
}

# Start an incremental global route with the flow's layers, so that only the nets that the edit touches are routed
# again
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_CLOCK_LAYER)
foreach {layer share} $::env(ROUTING_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $share
}
global_route -start_incremental

# Map a reference of the patch to a database net
set created_nets {}
set touched_nets {}
set leaf_count 0
proc patch_net {reference} {
  global block created_nets touched_nets leaf_count
  lassign $reference kind name pin
  switch -- $kind {
    net {
      if {![dict exists $created_nets $name]} {
        dict set created_nets $name [odb::dbNet_create $block "eco_net_[dict size $created_nets]"]
      }
      return [dict get $created_nets $name]
    }
    leaf {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        flow_error "the patch reads from $name, which the database lacks"
      }
      set iterm [$inst findITerm $pin]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "eco_leaf_[incr leaf_count]"]
        $iterm connect $net
      }
      lappend touched_nets [$net getName]
      return $net
    }
    port {
      set net [[$block findBTerm $name] getNet]
      lappend touched_nets [$net getName]
      return $net
    }
    default {
      flow_error "the patch has a reference of unknown kind $kind"
    }
  }
}

# Create the new cells: added registers and gates under their names, cone cells as eco_cell_N
set new_insts {}
set clock_pins {}
set cone_count 0
set scan_flops {}
foreach line $patch_lines {
  lassign $line kind name master connections
  if {$kind ni {added cone}} {
    continue
  }
  set plain [string map {\\ {}} $name]
  if {$kind eq "added" && [regexp {^sg13g2_dfrbp(q?)_(\d)$} $master -> only_q drive]
      && ![string match $::env(SCAN_EXCLUDE) $plain]} {
    set master sg13g2_sdfrbp${only_q}_$drive
    lappend scan_flops $name
  }
  set inst_name [expr {$kind eq "added" ? $name : "eco_cell_[incr cone_count]"}]
  set inst [odb::dbInst_create $block [$db findMaster $master] $inst_name]
  if {$inst eq "NULL"} {
    flow_error "cannot create $inst_name ($master)"
  }
  lappend new_insts $inst
  foreach {pin reference} $connections {
    if {[lindex $reference 0] eq "clock"} {
      lappend clock_pins [list $inst $pin [lrange $reference 1 end]]
      continue
    }
    [$inst findITerm $pin] connect [patch_net $reference]
  }
  if {[$inst findITerm SCE] ne "NULL"} {
    [$inst findITerm SCE] connect $scan_en_net
  }
}
puts "eco edit: [llength $new_insts] cells created, $cone_count of them in copied cones, [llength $scan_flops] scan flops"

# Connect the changed pins of kept registers to their new cones
set changed 0
foreach line $patch_lines {
  lassign $line kind name pin reference
  if {$kind ne "changed"} {
    continue
  }
  set iterm [[$block findInst $name] findITerm $pin]
  set old_net [$iterm getNet]
  if {$old_net ne "NULL"} {
    lappend touched_nets [$old_net getName]
  }
  $iterm disconnect
  $iterm connect [patch_net $reference]
  incr changed
}
puts "eco edit: $changed pins of kept registers take new logic"

# Remove the cells that drive nothing any more, and the nets left without pins
proc drives_nothing {inst} {
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    incr outputs
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    if {[llength [$net getBTerms]]} {
      return 0
    }
    foreach load [$net getITerms] {
      if {[$load isInputSignal] && [[[$load getInst] getMaster] getName] ne $::env(ANTENNA_DIODE)} {
        return 0
      }
    }
  }
  return [expr {$outputs > 0}]
}

set removed {}
set sweep 1
while {$sweep} {
  set sweep 0
  foreach inst [$block getInsts] {
    if {![dict exists $start_status [$inst getName]] || [[$inst getMaster] getType] ne "CORE" || ![drives_nothing $inst]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        lappend touched_nets [$net getName]
      }
    }
    lappend removed "[$inst getName] [[$inst getMaster] getName]"
    odb::dbInst_destroy $inst
    set sweep 1
  }
}

# Take diodes off nets that keep no driver, then remove nets without pins
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(ANTENNA_DIODE)} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set driven [llength [$net getBTerms]]
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driven 1
      }
    }
    if {!$driven} {
      lappend removed "[$inst getName] [[$inst getMaster] getName]"
      odb::dbInst_destroy $inst
      break
    }
  }
}
set removed_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    incr removed_nets
  }
}
set file [open $reports/eco_removed.txt w]
puts $file [join $removed "\n"]
close $file
puts "eco edit: [llength $removed] cells removed as dead, $removed_nets nets without pins removed"

# Place each new cell at the center of the cells that it connects, over a few rounds for chains of new cells.
# Clock, scan enable and nets of many pins are left out, since they say nothing of where the logic belongs.
set new_names {}
foreach inst $new_insts {
  dict set new_names [$inst getName] 1
}
set core [$block getCoreArea]
foreach inst $new_insts {
  dict set position [$inst getName] [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
}

# Hold the new registers of each unit at the center of that unit's start cells, as the settings pair them
set anchored {}
foreach pair $::env(ECO_PLACE_ANCHORS) {
  lassign [split $pair =] pattern unit
  set sum_x 0
  set sum_y 0
  set count 0
  foreach inst [$block getInsts] {
    if {![dict exists $new_names [$inst getName]] && [string match $unit [string map {\\ {}} [$inst getName]]]} {
      lassign [center $inst] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
  }
  if {$count == 0} {
    flow_error "no start cell matches $unit"
  }
  foreach inst $new_insts {
    if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
      dict set position [$inst getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
      dict set anchored [$inst getName] 1
    }
  }
  puts "eco edit: new cells of $pattern placed at the center of $count cells of $unit"
}
for {set round 0} {$round < 20} {incr round} {
  foreach inst $new_insts {
    if {[dict exists $anchored [$inst getName]]} {
      continue
    }
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || $net eq $scan_en_net
          || [llength [$net getITerms]] > 24 || [[$iterm getMTerm] getName] in {CLK SCD}} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst} {
          continue
        }
        if {[dict exists $new_names [$other_inst getName]]} {
          lassign [dict get $position [$other_inst getName]] x y
        } else {
          lassign [center $other_inst] x y
        }
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
    }
    if {$count} {
      dict set position [$inst getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }
}

index_fillers
set removed_fillers {}
foreach inst $new_insts {
  lassign [dict get $position [$inst getName]] x y
  place_on_fillers $inst $x $y
}
puts "eco edit: [llength $removed_fillers] fillers removed where new cells go"


# Legalize the new cells with every start cell locked
lock_start_cells
detailed_placement
unlock_start_cells

# Take each new input from the nearest net of its signal's buffer tree that has spare fanout, rather than from the
# tree's root, which the patch names
proc tree_nets {net} {
  global new_names
  set nets [list $net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![regexp {^sg13g2_buf_} [[$inst getMaster] getName]]
        || [dict exists $new_names [$inst getName]]} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend nets {*}[tree_nets [$output getNet]]
      }
    }
  }
  return $nets
}

proc input_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

set rehung 0
set created_names {}
foreach net [dict values $created_nets] {
  dict set created_names [$net getName] 1
}
foreach inst $new_insts {
  lassign [center $inst] x y
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"
        || [dict exists $created_names [$net getName]] || [[$iterm getMTerm] getName] in {CLK SCD}} {
      continue
    }
    set best $net
    set best_distance -1
    foreach candidate [tree_nets $net] {
      set driver [$candidate getFirstOutput]
      if {$driver eq "NULL" || ($candidate ne $net && [input_count $candidate] >= $::env(ECO_FANOUT_LIMIT))} {
        continue
      }
      lassign [center [$driver getInst]] driver_x driver_y
      set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $candidate
        set best_distance $distance
      }
    }
    if {$best ne $net} {
      $iterm disconnect
      $iterm connect $best
      lappend touched_nets [$best getName]
      incr rehung
    }
  }
}
puts "eco edit: $rehung inputs taken from nearer nets of their buffer trees"

# Hang each clock pin from the tree: a new gate joins the net that feeds the gate that the settings pair it
# with, and a register the nearest leaf of its root's tree that has spare fanout
set gate_taps {}
foreach pair $::env(ECO_GATE_TAPS) {
  lassign [split $pair =] new_gate beside
  dict set gate_taps $new_gate $beside
}

proc clock_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Walk a clock net's buffers down to the nets that feed registers, stopping at clock gates. A net that feeds only
# gates is no leaf, since its registers lie a gate and a level of buffers further on.
proc clock_leaves {net} {
  set leaves {}
  set feeds_sinks 0
  foreach iterm [clock_loads $net] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_buf_} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend leaves {*}[clock_leaves [$output getNet]]
        }
      }
    } elseif {![string match *gcp* $master]} {
      set feeds_sinks 1
    }
  }
  if {$feeds_sinks} {
    lappend leaves $net
  }
  return $leaves
}

# List the nets of a clock tree that feed its buffers
proc clock_nodes {net} {
  set nodes {}
  set feeds_buffers 0
  foreach iterm [clock_loads $net] {
    set inst [$iterm getInst]
    if {[regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
      set feeds_buffers 1
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nodes {*}[clock_nodes [$output getNet]]
        }
      }
    }
  }
  if {$feeds_buffers} {
    lappend nodes $net
  }
  return $nodes
}

set clock_buffers 0
set tapped {}
foreach entry $clock_pins {
  lassign $entry inst pin reference
  set name [$inst getName]
  set plain [string map {\\ {}} $name]
  if {[dict exists $gate_taps $plain]} {
    set beside [$block findInst [dict get $gate_taps $plain]]
    if {$beside eq "NULL"} {
      flow_error "no gate [dict get $gate_taps $plain] to hang $plain beside"
    }
    set net [[$beside findITerm CLK] getNet]
  } elseif {[lindex $reference 0] eq "net"} {
    set net [patch_net $reference]
    [$inst findITerm $pin] connect $net
    continue
  } else {
    lassign [center $inst] x y
    set best ""
    set best_distance 0
    foreach leaf [clock_leaves [patch_net $reference]] {
      if {[llength [clock_loads $leaf]] >= $::env(ECO_FANOUT_LIMIT)} {
        continue
      }
      set driver [$leaf getFirstOutput]
      if {$driver eq "NULL"} {
        continue
      }
      lassign [center [$driver getInst]] driver_x driver_y
      set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
    # Where every leaf is full, add a leaf buffer beside the others on the nearest node with spare fanout
    if {$best eq ""} {
      foreach node [clock_nodes [patch_net $reference]] {
        set driver [$node getFirstOutput]
        if {$driver eq "NULL" || [llength [clock_loads $node]] >= $::env(ECO_FANOUT_LIMIT)} {
          continue
        }
        lassign [center [$driver getInst]] driver_x driver_y
        set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
          set best $node
          set best_distance $distance
        }
      }
      if {$best eq ""} {
        flow_error "no node under [lindex $reference 1] has spare fanout for $plain"
      }
      incr clock_buffers
      set buffer [odb::dbInst_create $block [$db findMaster $::env(ECO_CLOCK_BUFFER)] "eco_clkbuf_$clock_buffers"]
      [$buffer findITerm A] connect $best
      set leaf [odb::dbNet_create $block "eco_clknet_$clock_buffers"]
      [$buffer findITerm X] connect $leaf
      place_on_fillers $buffer $x $y
      lappend new_insts $buffer
      lappend touched_nets [$best getName]
      set best $leaf
    }
    set net $best
  }
  if {[llength [clock_loads $net]] >= $::env(ECO_FANOUT_LIMIT)} {
    flow_error "clock net [$net getName] has no spare fanout for $plain"
  }
  [$inst findITerm $pin] connect $net
  lappend touched_nets [$net getName]
  lappend tapped "$plain/$pin [$net getName]"
}
puts "eco edit: [llength $tapped] clock pins hung from the tree"
foreach line $tapped {
  puts "eco edit: clock $line"
}

# Buffer a new gate's clock where it drives more than the fanout limit: one buffer for each group of sinks,
# grouped by place along the longer side of their spread
foreach net [dict values $created_nets] {
  set loads [clock_loads $net]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [[$driver getMTerm] getName] ne "GCLK" || [llength $loads] <= $::env(ECO_FANOUT_LIMIT)} {
    continue
  }
  set sinks {}
  foreach load $loads {
    lassign [center [$load getInst]] x y
    lappend sinks [list $load $x $y]
  }
  set groups [expr {([llength $sinks] + $::env(ECO_FANOUT_LIMIT) - 1) / $::env(ECO_FANOUT_LIMIT)}]
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sinks [lsort -integer -index $axis $sinks]
  set size [expr {([llength $sinks] + $groups - 1) / $groups}]
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $sinks [expr {$group * $size}] [expr {$group * $size + $size - 1}]]
    incr clock_buffers
    set buffer [odb::dbInst_create $block [$db findMaster $::env(ECO_CLOCK_BUFFER)] "eco_clkbuf_$clock_buffers"]
    set leaf [odb::dbNet_create $block "eco_clknet_$clock_buffers"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $leaf
    set sum_x 0
    set sum_y 0
    foreach member $members {
      lassign $member load x y
      $load disconnect
      $load connect $leaf
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set x [expr {$sum_x / [llength $members]}]
    set y [expr {$sum_y / [llength $members]}]
    place_on_fillers $buffer $x $y
    lappend new_insts $buffer
  }
  puts "eco edit: [$net getName] drives [llength $loads] sinks through $groups buffers"
}

# Put the new scan flops on the nearest chain, after a flop that is not a synchronizer's first stage, keeping each
# synchronizer's two stages together
set chain_file [open $::env(ECO_SCAN_CHAINS_START)]
set chain_lines [split [string trim [read $chain_file]] "\n"]
close $chain_file

proc cell_distance {first second} {
  lassign [center $first] x1 y1
  lassign [center $second] x2 y2
  return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}

set remaining {}
foreach name $scan_flops {
  lappend remaining [$block findInst $name]
}
set order {}
if {[llength $remaining]} {
  # Choose the chain flop nearest to the new flops' center
  set sum_x 0
  set sum_y 0
  foreach inst $remaining {
    lassign [center $inst] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set center_x [expr {$sum_x / [llength $remaining]}]
  set center_y [expr {$sum_y / [llength $remaining]}]
  set after ""
  set after_distance 0
  foreach line $chain_lines {
    lassign $line word value
    if {$word ne "cell" || [string match $::env(SYNCHRONIZER_FIRST_STAGE) [string map {\\ {}} $value]]} {
      continue
    }
    set inst [$block findInst $value]
    lassign [center $inst] x y
    set distance [expr {abs($x - $center_x) + abs($y - $center_y)}]
    if {$after eq "" || $distance < $after_distance} {
      set after $value
      set after_distance $distance
    }
  }

  # Order the new flops by nearest neighbour from there
  set previous [$block findInst $after]
  while {[llength $remaining]} {
    set best ""
    foreach inst $remaining {
      if {[regexp {\.sync_q} [$inst getName]]} {
        continue
      }
      set distance [cell_distance $previous $inst]
      if {$best eq "" || $distance < $best_distance} {
        set best $inst
        set best_distance $distance
      }
    }
    lappend order $best
    set remaining [lsearch -all -inline -not -exact $remaining $best]
    if {[string match $::env(SYNCHRONIZER_FIRST_STAGE) [string map {\\ {}} [$best getName]]]} {
      set second [$block findInst [string map {meta_q sync_q} [$best getName]]]
      lappend order $second
      set remaining [lsearch -all -inline -not -exact $remaining $second]
      set best $second
    }
    set previous $best
  }

  # Splice them in between that flop and the next element of its chain
  set anchor [$block findInst $after]
  set anchor_q [[$anchor findITerm Q] getNet]
  set next_loads {}
  foreach iterm [$anchor_q getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD" || [string match *u_scan_out_mux* [[$iterm getInst] getName]]} {
      lappend next_loads $iterm
    }
  }
  if {[llength $next_loads] != 1} {
    flow_error "flop $after feeds [llength $next_loads] scan inputs, not one"
  }
  set next_load [lindex $next_loads 0]
  set previous_net $anchor_q
  foreach inst $order {
    [$inst findITerm SCD] connect $previous_net
    set q [$inst findITerm Q]
    if {[$q getNet] eq "NULL"} {
      $q connect [odb::dbNet_create $block "eco_scan_[$inst getId]"]
    }
    lappend touched_nets [$previous_net getName]
    set previous_net [$q getNet]
  }
  $next_load disconnect
  $next_load connect $previous_net
  lappend touched_nets [$previous_net getName] [$anchor_q getName]

  # Write the chains with the new flops in place
  set file [open $build/eco_scan_chains.txt w]
  foreach line $chain_lines {
    puts $file $line
    lassign $line word value
    if {$word eq "cell" && $value eq $after} {
      foreach inst $order {
        puts $file "cell [$inst getName]"
      }
    }
  }
  close $file
  puts "eco edit: [llength $order] scan flops spliced in after $after"
}

# Legalize the clock buffers, and keep the start cells locked through the repair
lock_start_cells
detailed_placement

# Repair limits and timing of the new logic on placement estimates, with every start cell kept as it is
read_constraints
set_propagated_clock [all_clocks]
set_wire_values
estimate_parasitics -placement
set room [expr {int($::env(ECO_REPAIR_ROOM) * $dbu)}]
set new_list {}
foreach inst $new_insts {
  lappend new_list [$inst getName]
}
puts "eco edit: [clear_fillers_near $new_list $room] fillers taken out around the new cells for the repair"
set_dont_touch [get_cells *]
set_dont_touch [get_nets *]
foreach inst $new_insts {
  unset_dont_touch [get_cells [$inst getName]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      unset_dont_touch [get_nets [$net getName]]
    }
  }
}
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
flow_repair_timing_in_place -setup_margin $::env(SETUP_MARGIN) -hold_margin $::env(HOLD_MARGIN)
unset_dont_touch [get_cells *]
unset_dont_touch [get_nets *]

# List the cells that the repair added, and legalize them
set repair_cells 0
foreach inst [$block getInsts] {
  if {![dict exists $start_status [$inst getName]] && ![dict exists $new_names [$inst getName]]
      && ![string match eco_clk* [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
        lappend touched_nets [[$iterm getNet] getName]
      }
    }
    lappend new_insts $inst
    incr repair_cells
  }
}
puts "eco edit: repair added $repair_cells cells"
detailed_placement
unlock_start_cells
report_checks -path_delay max -group_path_count 5 -digits 3 > $reports/e_1_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 > $reports/e_1_hold.rpt
puts [format "eco edit: on placement estimates, setup WNS %.3f ns, hold WNS %.3f ns" [sta::worst_slack -max] [sta::worst_slack -min]]

# Fill the gaps again, connect supplies and check the placement
filler_placement -prefix ECO_FILLER_ $::env(FILL_CELLS)
global_connect
check_placement -verbose
check_supply_pins

# Take the wires off every touched net, so the incremental route lays them again
set rewired 0
foreach name [lsort -unique $touched_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rewired
  }
}
puts "eco edit: wires taken off $rewired touched nets"

# Route the touched nets globally, then in detail
global_route -end_incremental
detailed_route -output_drc $reports/e_1_route_drc.rpt -verbose 1
puts "eco edit: [flow_route_violations] violations of the router's checker"
check_antennas -report_file $reports/e_1_antenna.rpt

# Write the lists that the sign-off configuration and the record use
set file [open $reports/eco_fillers_removed.txt w]
puts $file [join $removed_fillers "\n"]
close $file
set file [open $reports/e_1_edit_cells.txt w]
foreach inst [$block getInsts] {
  if {![dict exists $start_status [$inst getName]] && ![string match ECO_FILLER_* [$inst getName]]} {
    puts $file "[$inst getName] [[$inst getMaster] getName]"
  }
}
close $file

save_stage e_1_edit

# Scan stitching

source flow/open.tcl
open_design 3_1_global_place
read_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Locate an instance's center in microns
proc center {inst} {
  global dbu
  set box [$inst getBBox]
  return [format "\"x\": %.2f, \"y\": %.2f" [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Find the core-side pin of a port's pad
proc pad_core_iterm {port} {
  global block
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    set inst [$iterm getInst]
    foreach pin {p2c c2p} {
      set core [$inst findITerm $pin]
      if {$core ne "NULL"} {
        return $core
      }
    }
  }
  flow_error "port $port has no pad"
}

# Find the instance that drives a net
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# Mark the falling-edge flops, which lead their chains
set falling {}
foreach pin [all_registers -edge_triggered -fall_clock [all_clocks] -clock_pins] {
  lappend falling [get_full_name [$pin instance]]
}

# Write every scan flop with its place, its edge and, for a synchronizer's first stage, the flop it feeds
set entries {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} {
    continue
  }
  set name [$inst getName]
  set plain [string map {\\ {}} $name]
  set first_stage [string match $::env(SYNCHRONIZER_FIRST_STAGE) $plain]
  set next ""
  if {$first_stage} {
    foreach load [[[$inst findITerm Q] getNet] getITerms] {
      if {[[$load getMTerm] getName] eq "D"} {
        set next [[$load getInst] getName]
      }
    }
  }
  lappend entries "  {\"name\": [json_string $name], [center $inst], \"falling\": [expr {$plain in $falling}], \"first_stage\": $first_stage, \"next\": [json_string $next]}"
}

# Write the scan inputs, behind link_data pads, and the scan outputs, the test inputs of the muxes before out_data pads
set inputs {}
set outputs {}
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  set input [pad_core_iterm "link_data\[$chain\]"]
  lappend inputs "  {\"chain\": $chain, \"net\": [json_string [[$input getNet] getName]], [center [$input getInst]]}"
  set mux [driver_of [[pad_core_iterm "out_data\[$chain\]"] getNet]]
  if {$mux eq "NULL" || ![string match *u_scan_out_mux* [$mux getName]] || [$mux findITerm A1] eq "NULL"} {
    flow_error "out_data\[$chain\] is not driven by a scan output mux"
  }
  lappend outputs "  {\"chain\": $chain, \"inst\": [json_string [$mux getName]], [center $mux]}"
}
set file [open $build/3_2_scan_cells.json w]
puts $file "\{\"cells\": \[\n[join $entries ",\n"]\n\],\n\"inputs\": \[\n[join $inputs ",\n"]\n\],\n\"outputs\": \[\n[join $outputs ",\n"]\n\]\}"
close $file
puts "scan stitch: [llength $entries] scan flops, [llength $falling] on falling edges"

# Order the chains by place
exec $::env(PYTHON) flow/scan_chains.py $build/3_2_scan_cells.json $build/3_2_scan_chains.txt >@stdout 2>@stderr

# Stitch each chain from its scan input through SCD and Q to its output mux
set file [open $build/3_2_scan_chains.txt]
set lines [split [read $file] "\n"]
close $file
set ties {}
set new_nets 0
foreach line $lines {
  set word [lindex [split $line " "] 0]
  set value [string range $line [expr {[string length $word] + 1}] end]
  switch -- $word {
    in {
      set previous [$block findNet $value]
    }
    cell {
      set inst [$block findInst $value]
      [$inst findITerm SCD] connect $previous
      set q [$inst findITerm Q]
      if {[$q getNet] eq "NULL"} {
        $q connect [odb::dbNet_create $block "scan_q_[incr new_nets]"]
      }
      set previous [$q getNet]
    }
    out {
      set mux_input [[$block findInst $value] findITerm A1]
      lappend ties [$mux_input getNet]
      $mux_input disconnect
      $mux_input connect $previous
    }
  }
}

# Remove the tie cells that held the scan outputs low and now drive nothing
foreach net [lsort -unique $ties] {
  if {$net eq "NULL"} {
    continue
  }
  set tie [driver_of $net]
  if {[llength [$net getITerms]] == 1 && $tie ne "NULL"} {
    puts "scan stitch: removing [$tie getName], which drove only scan outputs"
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
  }
}

read_constraints
check_supply_pins
save_stage 3_2_scan_stitch

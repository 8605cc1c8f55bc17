# Scan flop swap

source flow/open.tcl
open_design 2_1_floorplan
read_constraints

set block [ord::get_db_block]
set db [ord::get_db]

# Find the scan enable behind its pad
set pad_net [[$block findBTerm scan_en] getNet]
set scan_en_net ""
foreach iterm [$pad_net getITerms] {
  set p2c [[$iterm getInst] findITerm p2c]
  if {$p2c ne "NULL"} {
    set scan_en_net [$p2c getNet]
  }
}
if {$scan_en_net eq ""} {
  flow_error "no pad drives the scan enable"
}
puts "scan swap: scan enable is net [$scan_en_net getName]"

# Swap each flop outside the excluded blocks for its scan twin, keeping its name and nets
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^sg13g2_dfrbp(q?)_(\d)$} $master_name -> only_q drive]} {
    continue
  }
  set name [$inst getName]
  if {[string match $::env(SCAN_EXCLUDE) $name]} {
    incr kept
    continue
  }
  set scan_master [$db findMaster sg13g2_sdfrbp${only_q}_$drive]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SCE] connect $scan_en_net
  incr swapped
}
if {$swapped == 0} {
  flow_error "no flop was swapped"
}
puts "scan swap: $swapped flops swapped, $kept left out by $::env(SCAN_EXCLUDE)"

# Connect the supplies of the new flops
global_connect
check_supply_pins

save_stage 2_2_scan_swap

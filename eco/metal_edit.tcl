# Metal-only edit: spare pins moved onto nets

source flow/open.tcl
read_db $::env(METAL_START)
set block [ord::get_db_block]
set reports $build/reports
file mkdir $reports

# Read the edit, one pin connection a row
set rows {}
set file [open $::env(METAL_EDIT)]
while {[gets $file line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq "" || $line eq "instance,pin,net"} {
    continue
  }
  set row [split [string trim $line] ,]
  if {[llength $row] != 3} {
    flow_error "$::env(METAL_EDIT): a row needs instance, pin and net: $line"
  }
  lappend rows $row
}
close $file
if {![llength $rows]} {
  flow_error "$::env(METAL_EDIT) holds no pin connection"
}

# Move each pin off its net onto the edit's net, creating the new nets
set changed {}
set cells [llength [$block getInsts]]
foreach row $rows {
  lassign $row name pin net_name
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    flow_error "the edit names $name, which the layout lacks"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    flow_error "$name has no pin $pin"
  }
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $net_name]
    puts "metal edit: new net $net_name"
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    lappend changed [$old getName]
    if {[$old isSpecial]} {
      flow_error "$name/$pin is on the special net [$old getName]"
    }
    $iterm disconnect
  }
  $iterm connect $net
  lappend changed $net_name
  puts "metal edit: $name/$pin from [expr {$old eq "NULL" ? "no net" : [$old getName]}] to $net_name"
}
if {[llength [$block getInsts]] != $cells} {
  flow_error "the edit changed the number of cells"
}

# Take the changed nets' wires off, so that only they are routed
set changed [lsort -unique $changed]
foreach name $changed {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK RESET}} {
    flow_error "the changed net $name is a [$net getSigType] net"
  }
  set terms [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  puts "metal edit: changed net $name, [$net getSigType], $terms pins"
}
set file [open $build/m_1_changed.txt w]
puts $file [join $changed \n]
close $file
puts "metal edit: [llength $rows] pin connections, [llength $changed] changed nets"

save_stage m_1_edit

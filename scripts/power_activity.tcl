# Power by instance from simulated activity

set output $::env(POWER_OUTPUT)
file mkdir $output

# Read the technology, the cells, the pads and the SRAMs
foreach lef $::env(POWER_LEFS) {
  read_lef $lef
}
foreach liberty $::env(POWER_LIBERTY) {
  read_liberty $liberty
}
read_def $::env(POWER_DEF)
read_sdc $::env(POWER_SDC)

# Take wire loads from extraction, or else from the placement
if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
  puts "power: parasitics from $::env(POWER_SPEF)"

  # Count the drivers of loaded nets that the extraction missed. Unused SRAM outputs drive nets without loads.
  with_output_to_variable listing { report_parasitic_annotation -report_unannotated }
  set missed 0
  foreach line [split $listing "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq ""} {
        continue
      }
    } else {
      set net [get_nets -quiet $name]
      if {$net eq ""} {
        incr missed
        continue
      }
    }
    if {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
      incr missed
    }
  }
  set parasitics [open $output/parasitics.txt w]
  puts $parasitics "nets [llength [get_nets *]]"
  puts $parasitics "unannotated $missed"
  close $parasitics
  puts "power: $missed loaded nets without parasitics"
} else {
  set_wire_rc -signal -layers {Metal2 Metal3}
  set_wire_rc -clock -layers {Metal4 Metal5}
  estimate_parasitics -placement
  puts "power: parasitics estimated from the placement"
}

# Annotate each run's activity and write the power of every instance
foreach {name vcd} $::env(POWER_RUNS) {
  puts "power: reading $vcd for run $name"
  read_vcd -scope $::env(POWER_SCOPE) $vcd
  report_activity_annotation > $output/$name.annotation
  report_power
  report_power -instances [get_cells *] -format json -digits 6 > $output/$name.json
  puts "power: wrote $output/$name.json"
}

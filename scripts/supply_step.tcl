# Core power of each activity slice

foreach lef $::env(POWER_LEFS) {
  read_lef $lef
}
foreach liberty $::env(POWER_LIBERTY) {
  read_liberty $liberty
}
read_def $::env(POWER_DEF)
read_sdc $::env(POWER_SDC)
read_spef $::env(POWER_SPEF)

# Report the total, the pads' part and the SRAMs' internal part of each slice
foreach {name vcd} $::env(POWER_RUNS) {
  read_vcd -scope $::env(POWER_SCOPE) $vcd
  set listing $::env(POWER_OUTPUT)/$name.power
  report_power > $listing
  set file [open $listing]
  set report [read $file]
  close $file
  set total ""
  set pads ""
  set macros ""
  foreach line [split $report "\n"] {
    if {[regexp {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $line -> value]} {
      set total $value
    }
    if {[regexp {^Pad\s+\S+\s+\S+\s+\S+\s+(\S+)} $line -> value]} {
      set pads $value
    }
    if {[regexp {^Macro\s+(\S+)} $line -> value]} {
      set macros $value
    }
  }
  if {$total eq "" || $pads eq "" || $macros eq ""} {
    puts "supply step: ERROR: no total, pad or SRAM power for $name in $listing"
    exit 1
  }
  # The SRAMs' internal power is printed apart, for the summary to replace by their counted transitions
  puts [format "slice %s core %.4f mW pads %.4f mW sram_internal %.4f mW" $name [expr {($total - $pads) * 1e3}] \
    [expr {$pads * 1e3}] [expr {$macros * 1e3}]]
}

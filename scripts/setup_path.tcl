# Worst setup path of a hand-off

set handoff $::env(HANDOFF_DIR)
set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

# Check the views
set netlist $handoff/paut_chip_logic.v
set spef $handoff/paut_chip_$corner.spef
set sdc $handoff/paut_chip.$mode.sdc
foreach file [list $netlist $spef $sdc] {
  if {![file isfile $file] || [file size $file] == 0} {
    puts "setup path: ERROR: $file is missing or empty"
    exit 1
  }
}

# Read the kit's Liberty of the corner, the netlist, its parasitics and the mode's constraints
set corner_views {
  slow {sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C slow_1p08V_125C}
  typ {sg13g2_stdcell_typ_1p20V_25C sg13g2_io_typ_1p2V_3p3V_25C typ_1p20V_25C}
  fast {sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C fast_1p32V_m55C}
}
lassign [dict get $corner_views $corner] cells pads sram
read_liberty $kit/sg13g2_stdcell/lib/$cells.lib
read_liberty $kit/sg13g2_io/lib/$pads.lib
foreach macro $::env(SRAM_MACROS) {
  read_liberty $kit/sg13g2_sram/lib/${macro}_$sram.lib
}
read_verilog $netlist
link_design paut_chip
read_spef $spef
read_sdc $sdc

# Report the worst path with each stage's load and transition
puts "setup path: $handoff, $corner $mode"
report_checks -path_delay max -group_path_count 1 -fields {capacitance slew fanout nets} -digits 4

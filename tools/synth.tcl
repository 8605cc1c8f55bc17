# Synthesis script

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set reports $::env(SYNTH_REPORTS)
file mkdir $reports
puts "synthesis: top $::env(DESIGN_TOP), NUM_LINES=$::env(NUM_LINES)"

# Pin the thread count so runs repeat
set_thread_count $::env(FLOW_THREADS)

# Read the slow corner: cells first for the units, then pads, then SRAMs
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach macro $::env(SRAM_MACROS) {
  read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

# Read the layers and cell sizes, so wires come from the process and not from a wire load model
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef

# Keep pads out of the logic, since their Liberty functions would otherwise serve as buffers
set_dont_use {sg13g2_IOPad* sg13g2_Corner sg13g2_Filler*}

# Leave scan flops to the layout, which swaps them in after the floorplan
set_dont_use {sg13g2_sdf*}

# Bar the cells that the layout does not take
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold}

# Tie constants with the kit's tie cells
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# Expect no buffers at the ports, which connect only to pads
set_layout_estimate -no_port_buffers

# Keep every register under its RTL name and polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_cells

# Read the RTL
set files {}
set list [open $::env(SYNTH_FILE_LIST)]
foreach line [split [read $list] "\n"] {
  if {[string trim $line] ne ""} {
    lappend files [string trim $line]
  }
}
close $list
puts "synthesis: [llength $files] RTL files"
set include_options {}
foreach folder $::env(SYNTH_INCLUDE_DIRS) {
  lappend include_options -include $folder
}
read_rtl -top $::env(DESIGN_TOP) -parameter NUM_LINES=$::env(NUM_LINES) {*}$include_options {*}$files

# Read the functional constraints
read_sdc $::env(SYNTH_SDC)

# Build the netlist, keeping the inner stages as hints for equivalence checking
synthesize -effort $::env(SYNTH_EFFORT) -stages $::env(SYNTH_STAGES)

# Report cells, area and slack
report_results > $reports/synth_results.txt
report_cell_usage -flat > $reports/synth_cells.txt
report_checks -path_count 20 > $reports/synth_paths.txt
report_results

# Write the netlist
write_netlist $::env(SYNTH_NETLIST)
puts "synthesis: wrote $::env(SYNTH_NETLIST)"

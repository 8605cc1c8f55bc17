# Hand-off views

set flow_corners slow
source flow/open.tcl
open_design final
set handoff $::env(HANDOFF_DIR)
file mkdir $handoff

# Write the abstract
write_abstract_lef -bloat_occupied_layers $handoff/paut_chip.lef

# Write the netlist of every placed cell with its supplies, for layout checks
write_verilog -include_pwr_gnd $handoff/paut_chip_physical.v

# Drop the physical cells by their LEF class (fill, decap, taps and the pad ring's corners and fillers) and write
# the netlist for timing and simulation. The antenna diodes stay, because they load routed nets that the SPEF names.
# Nothing is saved after this.
set dropped {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP PAD_SPACER}} {
    dict incr dropped [$master getName]
    odb::dbInst_destroy $inst
  }
}
write_verilog $handoff/paut_chip_logic.v
puts "handoff: wrote the abstract and the physical and logic netlists to $handoff, the logic one without [join [lmap {name count} $dropped {format "%d %s" $count $name}] {, }]"

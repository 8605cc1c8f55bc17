# Hand-off views

set flow_corners slow
source flow/open.tcl
open_design final
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set handoff $::env(HANDOFF_DIR)
file mkdir $handoff

# Write the abstract, the constraints and the netlist without filler cells
write_abstract_lef -bloat_occupied_layers $handoff/paut_chip.lef
write_sdc -map_hpins $handoff/paut_chip.sdc
write_verilog -remove_cells [get_lib_cells sg13g2_fill_*] $handoff/paut_chip.v

# Extract the routed wires with the kit's rules, as the typical corner's parasitics
flow_extract_for_spef $::env(EXTRACTION_RULES)
write_spef $handoff/paut_chip_typ.spef
puts "handoff: wrote the abstract, constraints, netlist and typical parasitics to $handoff"

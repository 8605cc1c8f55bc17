# Spare cells: constraints of one mode on the final netlist

set flow_corners slow
source flow/open.tcl
source eco/spares_constraints.tcl
open_design final
set ::clock_tree_built 1
read_spare_constraints
set_propagated_clock [all_clocks]

# Write the mode's constraints as the timer expands them, with every name flat
set mode $::env(VIEW_MODE)
write_sdc -map_hpins $::env(HANDOFF_DIR)/paut_chip.$mode.sdc
puts "handoff: wrote $::env(HANDOFF_DIR)/paut_chip.$mode.sdc from $::env(FLOW_SDC)"

# Spare cells: timing view of one corner

set flow_corners $::env(VIEW_CORNER)
source flow/open.tcl
source eco/spares_constraints.tcl
open_design final
set ::clock_tree_built 1
read_spare_constraints
set_propagated_clock [all_clocks]
set handoff $::env(HANDOFF_DIR)

# Time on this corner's parasitics alone, since a second corner in the session would lend it its clock-to-output
read_spef $handoff/paut_chip_$::env(VIEW_CORNER).spef
write_timing_model -library_name paut_chip_$::env(VIEW_CORNER) $handoff/paut_chip_$::env(VIEW_CORNER).lib
puts "handoff: wrote $handoff/paut_chip_$::env(VIEW_CORNER).lib"

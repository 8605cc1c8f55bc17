# ECO hooks for laypnr

# Repair timing without moving any cell or placing the die again, as an ECO on a locked layout needs
proc flow_repair_timing_in_place {args} {
  repair_timing {*}$args -skip_cell_moves -skip_placing_again
}

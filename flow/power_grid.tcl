# Power grid

source flow/open.tcl
open_design 2_2_scan_swap
read_constraints

# Name the core supply
set_voltage_domain -name CORE -power VDD -ground VSS

# Ring the core on the top metals and feed it from the core supply pads
define_pdn_grid -name core_grid -voltage_domains CORE
add_pdn_ring -grid core_grid -layers {TopMetal1 TopMetal2} -widths $::env(CORE_RING_WIDTH) \
  -spacings $::env(CORE_RING_GAP) -core_offsets $::env(CORE_RING_OFFSET) -connect_to_pads

# Run rails along the rows
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins -extend_to_core_ring

# Cross the core with straps on both top metals
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $::env(TOP_STRAP_WIDTH) -pitch $::env(TOP_STRAP_PITCH) \
  -offset [expr {$::env(TOP_STRAP_PITCH) / 4.0}] -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal2 -width $::env(TOP_STRAP_WIDTH) -pitch $::env(TOP_STRAP_PITCH) \
  -offset [expr {$::env(TOP_STRAP_PITCH) / 4.0}] -extend_to_core_ring

# Join the rails to the straps, and the straps to each other
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# Find the row height and which supply runs along the lower edge of the lowest row
set block [ord::get_db_block]
set lowest_row [lindex [$block getRows] 0]
foreach row [$block getRows] {
  if {[lindex [$row getOrigin] 1] < [lindex [$lowest_row getOrigin] 1]} {
    set lowest_row $row
  }
}
set row_height [ord::dbu_to_microns [[$lowest_row getSite] getHeight]]
set filler [[ord::get_db] findMaster [lindex $::env(FILL_CELLS) end]]
set power_pin [lindex [[lindex [[$filler findMTerm VDD] getMPins] 0] getGeometry] 0]
set power_at_bottom [expr {([$power_pin yMin] == 0) != ([$lowest_row getOrient] eq "MX")}]

# Lay Metal5 straps on the rails of every few rows and join them to TopMetal1. They form a grid of their own, built
# after the core grid, so that each rail keeps its stacks to TopMetal1 and these stacks join the strap above it.
# Inside the core grid a strap would stop the stacks, and the rails between SRAMs could no longer be repaired.
set strap_rows $::env(ROW_STRAP_ROWS)
if {$strap_rows % 4 != 2} {
  flow_error "ROW_STRAP_ROWS must be twice an odd number, so that VDD and VSS straps each land on their own rails"
}
set strap_pitch [expr {$strap_rows * $row_height}]
set strap_offset [ord::dbu_to_microns [expr {[lindex [$lowest_row getOrigin] 1] - [[$block getCoreArea] yMin]}]]
define_pdn_grid -name row_grid -voltage_domains CORE
add_pdn_stripe -grid row_grid -layer Metal5 -width $::env(ROW_STRAP_WIDTH) -pitch $strap_pitch \
  -spacing [expr {$strap_pitch / 2.0 - $::env(ROW_STRAP_WIDTH)}] -offset $strap_offset \
  -starts_with [expr {$power_at_bottom ? "POWER" : "GROUND"}]
add_pdn_connect -grid row_grid -layers {Metal5 TopMetal1}

# Cross each SRAM's Metal4 supply pins with Metal5 straps, and join those to the straps above
define_pdn_grid -name sram_grid -macro -cells $::env(SRAM_MACROS) -voltage_domains CORE
add_pdn_stripe -grid sram_grid -layer Metal5 -width $::env(MACRO_STRAP_WIDTH) -pitch $::env(MACRO_STRAP_PITCH) \
  -spacing [expr {$::env(MACRO_STRAP_PITCH) / 2.0 - $::env(MACRO_STRAP_WIDTH)}] -offset $::env(MACRO_STRAP_WIDTH)
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

pdngen

# Stop on a supply that does not reach every shape and pin; the pads feed it, so it has no terminals of its own
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -dont_require_terminals
}
check_supply_pins

save_stage 2_3_power_grid

# Placement picture

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

# Read the views and the placed layout
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_io/lef/sg13g2_io.lef
foreach macro $::env(SRAM_MACROS) {
  read_lef $kit/sg13g2_sram/lef/$macro.lef
}
read_def $::env(PLACED_DEF)

# Draw the whole die
save_image -width 800 $::env(IMAGE)
puts "image: wrote $::env(IMAGE)"

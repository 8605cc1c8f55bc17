# Typical parasitics for the hand-off

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

# Read the views and the routed layout
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_io/lef/sg13g2_io.lef
foreach macro $::env(SRAM_MACROS) {
  read_lef $kit/sg13g2_sram/lef/$macro.lef
}
read_def $::env(ROUTED_DEF)

# Extract with OpenRCX and the kit's rules, the extractor that sign-off times with
extract_parasitics -ext_model_file $::env(EXTRACTION_RULES)
write_spef $::env(SPEF)
puts "handoff: wrote the typical parasitics of $::env(ROUTED_DEF) to $::env(SPEF)"

# Hand-off abstract and physical netlist read-back

set handoff $::env(HANDOFF_DIR)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

# Stop with a message
proc fail {message} {
  puts "handoff check: FAIL layout views: $message"
  exit 1
}

foreach file [list $handoff/paut_chip_physical.v $handoff/paut_chip.lef] {
  if {![file isfile $file] || [file size $file] == 0} {
    fail "$file is missing or empty"
  }
}

# Read the kit's technology and cells
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_io/lef/sg13g2_io.lef
foreach macro $::env(SRAM_MACROS) {
  read_lef $kit/sg13g2_sram/lef/$macro.lef
}

# Link the physical netlist and count its cells
if {[catch {read_verilog $handoff/paut_chip_physical.v; link_design paut_chip} result]} {
  fail "the physical netlist does not link: $result"
}
set block [ord::get_db_block]
set cells [llength [$block getInsts]]
set fill 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
    incr fill
  }
}
set ports [lsort [lmap bterm [$block getBTerms] {$bterm getName}]]
if {$fill == 0} {
  fail "the physical netlist holds no fill cells"
}

# Read the abstract and compare its pins with the netlist's ports
if {[catch {read_lef $handoff/paut_chip.lef} result]} {
  fail "the abstract does not read: $result"
}
set master [[ord::get_db] findMaster paut_chip]
if {$master eq "NULL"} {
  fail "$handoff/paut_chip.lef has no macro paut_chip"
}
set pins [lsort [lmap mterm [$master getMTerms] {$mterm getName}]]
if {$pins ne $ports} {
  fail "the abstract's [llength $pins] pins differ from the physical netlist's [llength $ports] ports"
}
set width [ord::dbu_to_microns [$master getWidth]]
set height [ord::dbu_to_microns [$master getHeight]]
puts [format "handoff check: abstract paut_chip %.3f x %.3f um with %d pins, physical netlist of %d cells (%d fill) with the same %d ports" \
  $width $height [llength $pins] $cells $fill [llength $ports]]

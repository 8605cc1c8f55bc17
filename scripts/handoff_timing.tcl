# Hand-off timing read-back

set handoff $::env(HANDOFF_DIR)
set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

# Stop with a message
proc fail {message} {
  puts "handoff check: FAIL $::corner $::mode: $message"
  exit 1
}

# Run a read command, and stop if it fails or warns
proc read_view {args} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $args} result]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {$failed} {
    fail "[lindex $args 0] [lindex $args end] failed: $result"
  }
  set warnings [lsearch -all -inline -regexp [split $text "\n"] {^(Warning|Error)}]
  if {[llength $warnings]} {
    fail "[lindex $args 0] [lindex $args end] warns:\n[join [lrange $warnings 0 9] \n]"
  }
}

# Check that every view of this session is there
set netlist $handoff/paut_chip_logic.v
set spef $handoff/paut_chip_$corner.spef
set sdc $handoff/paut_chip.$mode.sdc
set chip_lib $handoff/paut_chip_$corner.lib
foreach file [list $netlist $spef $sdc $chip_lib] {
  if {![file isfile $file] || [file size $file] == 0} {
    fail "$file is missing or empty"
  }
}

# Read the kit's Liberty of this corner: cells, pads and SRAMs. HANDOFF_CELL_LIBERTY names another folder for the
# cells' views, such as the copy that the sign-off command reads.
set corner_views {
  slow {sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C slow_1p08V_125C}
  typ {sg13g2_stdcell_typ_1p20V_25C sg13g2_io_typ_1p2V_3p3V_25C typ_1p20V_25C}
  fast {sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C fast_1p32V_m55C}
}
lassign [dict get $corner_views $corner] cells pads sram
set cell_liberty $kit/sg13g2_stdcell/lib
if {[info exists ::env(HANDOFF_CELL_LIBERTY)] && $::env(HANDOFF_CELL_LIBERTY) ne ""} {
  set cell_liberty $::env(HANDOFF_CELL_LIBERTY)
}
read_liberty $cell_liberty/$cells.lib
read_liberty $kit/sg13g2_io/lib/$pads.lib
foreach macro $::env(SRAM_MACROS) {
  read_liberty $kit/sg13g2_sram/lib/${macro}_$sram.lib
}

# Read the netlist, the corner's parasitics and the mode's constraints
read_view read_verilog $netlist
read_view link_design paut_chip
read_view read_spef $spef
read_view read_sdc $sdc
puts "handoff check: read $netlist, $spef and $sdc, with the cells' Liberty from $cell_liberty"

# Check that every driver's net carries parasitics. The hand-off SPEF also lists the nets without wires (from a port
# to its pad, and the unused SRAM read-port outputs), so no net is excused.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set text [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
  fail "the parasitic annotation report has no counts of unannotated drivers:\n$text"
}
set names [lmap line [split $text "\n"] {expr {[string match " *" $line] ? [string trim $line] : [continue]}}]

# An output pin on no net, such as a spare cell's, has no net to annotate, and is counted apart
set open_outputs 0
set missing {}
foreach name $names {
  set pin [get_pins -quiet $name]
  if {$pin ne "" && [get_nets -quiet -of_objects $pin] in {"" NULL}} {
    incr open_outputs
  } else {
    lappend missing $name
  }
}
if {$unannotated > 0 && [llength $names] != $unannotated} {
  fail "the parasitic annotation report counts $unannotated unannotated drivers and lists [llength $names]"
}
if {[llength $missing]} {
  fail "[llength $missing] drivers have no parasitics, such as [lrange $missing 0 9]"
}
if {$partial > 0} {
  fail "$partial drivers have parasitics on part of their net only, such as [lrange $names 0 9]"
}

# Check the constraints as the flow does: no missing clock, loop or clash. A register clock pin that a tie cell holds
# at a constant has no clock by design only on a spare flop, so it is counted apart there and fails anywhere else.
# HANDOFF_HELD_CLOCKS lists the pins' globs, as the spares' own reading of the constraints takes them.
source scripts/tied_clocks.tcl
set tie_cells [expr {[info exists ::env(HANDOFF_TIE_CELLS)] ? $::env(HANDOFF_TIE_CELLS) : {^sg13g2_tie(lo|hi)$}}]
set held_clocks [expr {[info exists ::env(HANDOFF_HELD_CLOCKS)] ? $::env(HANDOFF_HELD_CLOCKS) : {spare_*}}]
lassign [split_unclocked_pins $tie_cells] held unclocked
if {[llength $unclocked]} {
  fail "[llength $unclocked] register clock pins have no clock, such as [lrange $unclocked 0 9]"
}
set outside {}
foreach name [lmap name $held {string map {\\ {}} $name}] {
  set matched 0
  foreach pattern $held_clocks {
    set matched [expr {$matched || [string match $pattern $name]}]
  }
  if {!$matched} {
    lappend outside $name
  }
}
if {[llength $outside]} {
  fail "tie cells hold [llength $outside] register clock pins outside $held_clocks, such as [join [lrange $outside 0 9] {, }]"
}
sta::redirect_string_begin
check_setup -verbose -multiple_clock -generated_clocks -loops
set text [string trim [sta::redirect_string_end]]
if {$text ne ""} {
  fail "the constraints leave gaps:\n$text"
}

# Allow as unconstrained endpoints only the ports of forwarded clocks, which are clock sources
set sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend sources [get_full_name $source]
  }
}
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set text [sta::redirect_string_end]
set accepted {}
set open {}
foreach line [split $text "\n"] {
  if {![string match "  *" $line]} {
    continue
  }
  set name [string trim $line]
  if {$name in $sources} {
    lappend accepted $name
  } else {
    lappend open $name
  }
}
if {[llength $open]} {
  fail "[llength $open] endpoints are unconstrained, such as [lrange $open 0 9]"
}

# Report the worst setup and hold slack, which must come from constrained paths
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
foreach {kind slack} [list setup $setup hold $hold] {
  if {![string is double -strict $slack] || abs($slack) > 1e6} {
    fail "no $kind path is timed (worst slack $slack)"
  }
}

# Read the chip's timing view of this corner and compare its pins, a bus by its bits, with the netlist's ports
read_view read_liberty $chip_lib
set model [get_lib_cells -quiet paut_chip_$corner/paut_chip]
if {$model eq ""} {
  fail "$chip_lib has no cell paut_chip"
}
set names [lmap pin [get_lib_pins -quiet paut_chip_$corner/paut_chip/*] {get_property $pin name}]
set pins [lsort [lmap name $names {expr {[lsearch -glob $names "$name\\\[*"] >= 0 ? [continue] : $name}}]]
set ports [lsort [lmap port [get_ports *] {get_property $port name}]]
if {$pins ne $ports} {
  fail "the pins of $chip_lib differ from the netlist's ports ([llength $pins] against [llength $ports])"
}

puts [format "handoff check: %s %s setup %+.3f ns, hold %+.3f ns, every driver on a net annotated (%d open outputs), %d unconstrained endpoints (%d forwarded clock ports allowed), %d register clock pins held by tie cells on %s, timing view with %d pins" \
  $corner $mode [expr {$setup * 1e9}] [expr {$hold * 1e9}] $open_outputs [llength $open] [llength $accepted] [llength $held] \
  $held_clocks [llength $pins]]

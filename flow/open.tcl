# Layout session setup

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set build $::env(FLOW_BUILD)

# Read the router's own commands, kept with the tools
source $::env(LAYOUT_HOOKS)

# Stop the flow with a message
proc flow_error {message} {
  puts "ERROR: $message"
  exit 1
}

# Quote a name for a JSON file
proc json_string {text} {
  return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

# Pin the thread count so runs repeat
set_thread_count $::env(FLOW_THREADS)

# Read the technology, the cells, the pads and the SRAMs
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_io/lef/sg13g2_io.lef
foreach macro $::env(SRAM_MACROS) {
  read_lef $kit/sg13g2_sram/lef/$macro.lef
}

# Name the Liberty files of each corner: cells, pads, and the suffix of the SRAM views
set corner_views {
  slow {sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C slow_1p08V_125C}
  typ {sg13g2_stdcell_typ_1p20V_25C sg13g2_io_typ_1p2V_3p3V_25C typ_1p20V_25C}
  fast {sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C fast_1p32V_m55C}
}

# Read the slow corner, and the fast one too where a stage sets flow_corners for hold
if {![info exists flow_corners]} {
  set flow_corners slow
}
if {[llength $flow_corners] > 1} {
  define_corners {*}$flow_corners
}
foreach corner $flow_corners {
  lassign [dict get $corner_views $corner] cells pads sram
  set option [expr {[llength $flow_corners] > 1 ? [list -corner $corner] : {}}]
  read_liberty {*}$option $kit/sg13g2_stdcell/lib/$cells.lib
  read_liberty {*}$option $kit/sg13g2_io/lib/$pads.lib
  foreach macro $::env(SRAM_MACROS) {
    read_liberty {*}$option $kit/sg13g2_sram/lib/${macro}_$sram.lib
  }
}

# Open the netlist, or the database of an earlier stage
proc open_design {previous} {
  global build
  if {$previous eq ""} {
    read_verilog $build/1_synth.v
    link_design $::env(DESIGN_TOP)
  } else {
    read_db $build/$previous.odb
  }
}

# Read the constraints, and stop on any name that matches nothing or any unconstrained endpoint
proc read_constraints {} {
  utl::teeStringBegin
  read_sdc $::env(FLOW_SDC)
  set text [utl::teeStringEnd]
  set warnings [lsearch -all -inline -regexp [split $text "\n"] {\[(WARNING|ERROR) STA}]
  if {[llength $warnings]} {
    flow_error "the constraints do not read clean:\n[join $warnings \n]"
  }

  # Check clocks, loops and endpoints
  utl::teeStringBegin
  check_setup -verbose -no_clock -multiple_clock -generated_clocks -loops
  set text [string trim [utl::teeStringEnd]]
  if {$text ne ""} {
    flow_error "the constraints leave gaps:\n$text"
  }

  # Allow the ports of forwarded clocks, which the timer lists as endpoints although they are clock sources,
  # and scan inputs that are not stitched yet, which no path reaches
  set sources {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend sources [get_full_name $source]
    }
  }
  utl::teeStringBegin
  check_setup -verbose -unconstrained_endpoints
  set text [utl::teeStringEnd]
  set open {}
  foreach line [split $text "\n"] {
    set name [string trim $line]
    if {![string match "  *" $line] || $name in $sources} {
      continue
    }
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {$pin ne "" && [get_nets -quiet -of_objects $pin] in {"" NULL}} {
      continue
    }
    lappend open $name
  }
  if {[llength $open]} {
    flow_error "[llength $open] endpoints are unconstrained, such as [lrange $open 0 9]"
  }
  puts "constraints: $::env(FLOW_SDC) read clean"
}

# Take wire values from the technology LEF, and let estimates follow the extraction rules that sign-off uses
proc set_wire_values {} {
  set_wire_rc -signal -layers {Metal2 Metal3}
  set_wire_rc -clock -layers {Metal4 Metal5}
  flow_estimate_like_extraction $::env(EXTRACTION_RULES)
}

# Stop unless every supply pin of every instance is on a supply net
proc check_supply_pins {} {
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open]} {
    flow_error "[llength $open] supply pins are not connected, such as [lrange $open 0 9]"
  }
  puts "supply: every supply pin is connected"
}

# Save the stage as database, DEF and netlist
proc save_stage {name} {
  global build
  write_db $build/$name.odb
  write_def $build/$name.def
  write_verilog $build/$name.v
  puts "saved: $build/$name.odb"
}

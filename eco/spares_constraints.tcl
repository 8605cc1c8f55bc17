# Spare cells: constraints with the spare flops' clock pins held low

source scripts/tied_clocks.tcl

# Read the constraints as the flow does, and stop on a name that matches nothing, a missing clock, a loop or an
# unconstrained endpoint. The spare flops' clock pins, which tie cells hold low, are counted apart from missing clocks.
proc read_spare_constraints {} {
  utl::teeStringBegin
  read_sdc $::env(FLOW_SDC)
  set text [utl::teeStringEnd]
  set warnings [lsearch -all -inline -regexp [split $text "\n"] {\[(WARNING|ERROR) STA}]
  if {[llength $warnings]} {
    flow_error "the constraints do not read clean:\n[join $warnings \n]"
  }

  # Check clocks, loops and clashes
  lassign [split_unclocked_pins {^sg13g2_tie(lo|hi)$}] held unclocked
  if {[llength $unclocked]} {
    flow_error "[llength $unclocked] register clock pins have no clock, such as [lrange $unclocked 0 9]"
  }
  set outside [lsearch -all -inline -not -glob [lmap name $held {string map {\\ {}} $name}] spare_*]
  if {[llength $outside]} {
    flow_error "tie cells hold [llength $outside] clock pins outside the spares, such as [lrange $outside 0 9]"
  }
  utl::teeStringBegin
  check_setup -verbose -multiple_clock -generated_clocks -loops
  set text [string trim [utl::teeStringEnd]]
  if {$text ne ""} {
    flow_error "the constraints leave gaps:\n$text"
  }

  # Allow as unconstrained endpoints only the ports of forwarded clocks, which are clock sources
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
    lappend open $name
  }
  if {[llength $open]} {
    flow_error "[llength $open] endpoints are unconstrained, such as [lrange $open 0 9]"
  }
  puts "constraints: $::env(FLOW_SDC) read clean, [llength $held] spare flop clock pins held low by tie cells"
}

# Register clock pins held by tie cells

# Split the timer's list of unclocked register pins into those that a tie cell holds at a constant, as a spare
# flop's is, and the rest. Returns {held other}.
proc split_unclocked_pins {tie_pattern} {
  sta::redirect_string_begin
  check_setup -verbose -no_clock
  set text [string trim [sta::redirect_string_end]]
  set held {}
  set other {}
  foreach line [split $text "\n"] {
    if {![string match "  *" $line]} {
      continue
    }
    set name [string trim $line]
    set pin [get_pins -quiet $name]
    set tied 0
    if {$pin ne ""} {
      set net [get_nets -quiet -of_objects $pin]
      if {$net ne ""} {
        set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $drivers] == 1
            && [regexp $tie_pattern [get_property [get_cells -of_objects $drivers] ref_name]]} {
          set tied 1
        }
      }
    }
    if {$tied} {
      lappend held $name
    } else {
      lappend other $name
    }
  }
  if {$text ne "" && [llength $held] + [llength $other] == 0} {
    lappend other $text
  }
  return [list $held $other]
}

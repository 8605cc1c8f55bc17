# Layout hooks for laypnr

# Let wire estimates follow the extraction rules, which laypnr reads once for both
proc flow_estimate_like_extraction {rules} {
  set_extraction_rules_file $rules
}

# Extract the routed wires for the timer. Each port's net joins its pad by pin shapes alone, with no wire, which the
# extraction counts as an open, so connection faults only warn.
proc flow_extract {rules} {
  extract_parasitics -for_timing -allow_connection_faults -ext_model_file $rules
}

# Bound the tree builder's skew, which it otherwise spends on data paths
proc flow_clock_tree_options {skew} {
  return [list -max_skew $skew]
}

# Count what the router's checker finds on the routed design, from the count that it prints
proc flow_route_violations {} {
  utl::teeStringBegin
  detailed_route -check_only
  set text [utl::teeStringEnd]
  if {![regexp {Number of violations = (\d+)} $text -> count]} {
    flow_error "the router's check printed no count of violations"
  }
  return $count
}

# Repair setup, hold and limits on extracted wires, routing and extracting again after each round. One round only,
# because a third round stopped laypnr 0.25.0 with an internal error (LPN-0009) in its buffer placement.
proc flow_routed_repair {setup_margin hold_margin slew_margin cap_margin} {
  repair_routed_timing -rounds 1 -setup_margin $setup_margin -hold_margin $hold_margin \
    -design_args [list -slew_margin $slew_margin -cap_margin $cap_margin]
}

# Open a session of edits on the routed design
proc flow_begin_edits {} {
  follow_edits
}

# Place the cells that the edits changed, route their nets again and extract
proc flow_route_edits {rules} {
  follow_edits -detailed -extract_args [list -allow_connection_faults -ext_model_file $rules]
  global_route -end_incremental
}

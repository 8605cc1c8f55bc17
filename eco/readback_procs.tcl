# Read-back ECO: shared procedures

# Locate an instance's center in database units
proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Keep the fillers of each row in order, with the row's orientation
proc index_fillers {} {
  global block row_height row_orient fillers_by_row filler_rows
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set row_orient {}
  foreach row [$block getRows] {
    dict set row_orient [[$row getBBox] yMin] [$row getOrient]
  }
  set fillers_by_row {}
  foreach inst [$block getInsts] {
    if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
      set box [$inst getBBox]
      dict lappend fillers_by_row [$box yMin] [list [$box xMin] [$box xMax] [$inst getName]]
    }
  }
  dict for {row fillers} $fillers_by_row {
    dict set fillers_by_row $row [lsort -integer -index 0 $fillers]
  }
  set filler_rows [lsort -integer [dict keys $fillers_by_row]]
}

# Place a cell in the run of fillers nearest to a point that is wide enough for it, and take those fillers out
proc place_on_fillers {inst x y} {
  global block fillers_by_row filler_rows row_height row_orient removed_fillers
  set width [[$inst getMaster] getWidth]
  set best ""
  foreach row $filler_rows {
    set row_cost [expr {abs($row + $row_height / 2 - $y)}]
    if {$best ne "" && $row_cost >= [lindex $best 0]} {
      continue
    }
    set run_start ""
    set run_end ""
    foreach filler [concat [dict get $fillers_by_row $row] {{-1 -1 {}}}] {
      lassign $filler x_min x_max
      if {$run_start ne "" && $x_min == $run_end} {
        set run_end $x_max
        continue
      }
      if {$run_start ne "" && $run_end - $run_start >= $width} {
        set left [expr {min(max($x - $width / 2, $run_start), $run_end - $width)}]
        set cost [expr {$row_cost + abs($left + $width / 2 - $x)}]
        if {$best eq "" || $cost < [lindex $best 0]} {
          set best [list $cost $row $left]
        }
      }
      set run_start $x_min
      set run_end $x_max
    }
  }
  if {$best eq ""} {
    flow_error "no run of fillers is wide enough for [$inst getName]"
  }
  lassign $best cost row left

  # Start at a filler's edge inside the run, and take out every filler under the cell
  set kept {}
  set start ""
  foreach filler [dict get $fillers_by_row $row] {
    lassign $filler x_min x_max name
    if {$start eq "" && $x_max > $left} {
      set start $x_min
    }
    if {$start ne "" && $x_min < $start + $width && $x_max > $start} {
      lappend removed_fillers $name
      odb::dbInst_destroy [$block findInst $name]
    } else {
      lappend kept $filler
    }
  }
  dict set fillers_by_row $row $kept
  $inst setOrient [dict get $row_orient $row]
  $inst setLocation $start $row
  $inst setPlacementStatus PLACED
}

# Lock every start cell, so that placement and repair move none of them, and give them their status back after
proc lock_start_cells {} {
  global block start_status
  foreach inst [$block getInsts] {
    if {[dict exists $start_status [$inst getName]] && [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      $inst setPlacementStatus FIRM
    }
  }
}

proc unlock_start_cells {} {
  global block start_status
  foreach inst [$block getInsts] {
    if {[dict exists $start_status [$inst getName]]} {
      $inst setPlacementStatus [dict get $start_status [$inst getName]]
    }
  }
}

# Take the fillers out around cells, so that repair finds room beside them; the rows are filled again after it
proc clear_fillers_near {names radius} {
  global block fillers_by_row removed_fillers
  set cleared 0
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    lassign [center $inst] x y
    dict for {row fillers} $fillers_by_row {
      if {$row > $y + $radius || $row < $y - $radius} {
        continue
      }
      set kept {}
      foreach filler $fillers {
        lassign $filler x_min x_max filler_name
        if {$x_max > $x - $radius && $x_min < $x + $radius} {
          lappend removed_fillers $filler_name
          odb::dbInst_destroy [$block findInst $filler_name]
          incr cleared
        } else {
          lappend kept $filler
        }
      }
      dict set fillers_by_row $row $kept
    }
  }
  return $cleared
}

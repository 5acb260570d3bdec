# Slice flow checks

# Stop on an unconstrained endpoint or another gap in the constraints
proc check_constraints {report_file} {
  check_setup -verbose > $report_file
  if {[file size $report_file] > 0} {
    error "the constraints leave gaps: $report_file"
  }
}

# Stop on a supply pin that no supply net reaches
proc check_supplies {} {
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        error "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      }
    }
  }
}

# Stop on a macro that is loose, leaves the die or overlaps another
proc check_macros {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [[$inst getBBox] getBox]
    if {![$inst isFixed] || ![$die contains $box]} {
      error "macro [$inst getName] is not fixed inside the die"
    }
    foreach other $boxes {
      if {[$box overlaps $other]} {
        error "macro [$inst getName] overlaps another"
      }
    }
    lappend boxes $box
  }
}

# Count the router's markers on the routed design, keeping them in a report
proc count_route_markers {report_file} {
  file delete $report_file
  drt::check_drc -output_file $report_file
  if {![file exists $report_file]} {
    error "the router wrote no marker report $report_file"
  }
  set handle [open $report_file]
  set count [regexp -all -line {^violation type:} [read $handle]]
  close $handle
  return $count
}

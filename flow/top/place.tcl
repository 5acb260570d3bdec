# lmu_top placement

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] isolation.tcl]

set step $::env(PLACE_STEP)
set input [dict get {global scan.odb detail stitch.odb} $step]

foreach lib $slow_libs {
  read_liberty $lib
}
read_liberty $slice_lib
read_db $out_dir/$input
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_dont_use [concat $dont_use_cells $hold_cells]
set_routing_layers -signal $signal_min_layer-$signal_max_layer

# Keep the sign-off derates, whatever the SDC sets
set_timing_derate -early [expr {1.0 - $setup_derate}]
set_timing_derate -late [expr {1.0 + $setup_derate}]

# Keep repair cells off the nets from slice outputs to their clamps, which would
# otherwise see a floating input while the slice rail is down
set clamp_nets 0
foreach slice [get_cells -filter "ref_name == $slice_master"] {
  foreach pin [get_pins -of_objects $slice -filter "direction == output"] {
    set_dont_touch [get_nets -of_objects $pin]
    incr clamp_nets
  }
}
puts "place: $clamp_nets slice output nets kept as synthesized"

set block [ord::get_db_block]
set dbu [$block getDefUnits]

switch $step {
  global {
    # Note what blocks each spine row for the clamps: taps, end caps and gaps between row pieces
    set site_dbu [[[lindex [$block getRows] 0] getSite] getWidth]
    set row_blocked {}
    set row_orient {}
    set row_pieces {}
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      dict lappend row_pieces [$row_box yMin] [list [$row_box xMin] [$row_box xMax]]
      dict set row_orient [$row_box yMin] [$row getOrient]
    }
    dict for {row_y pieces} $row_pieces {
      set edge -1
      foreach piece [lsort -integer -index 0 $pieces] {
        dict lappend row_blocked $row_y [list $edge [lindex $piece 0]]
        set edge [lindex $piece 1]
      }
      dict lappend row_blocked $row_y [list $edge [expr {[[$block getDieArea] xMax] + 1}]]
    }
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq $tap_master} {
        set box [$inst getBBox]
        dict lappend row_blocked [$box yMin] [list [$box xMin] [$box xMax]]
      }
    }

    # Place each clamp beside its slice pin, in the rows nearest the pin edge, and
    # fix it there so that the net from the pin stays a short stub
    set clamp_count 0
    set clamp_shift 0
    set clamp_depth [expr {round($clamp_strip * $dbu)}]
    foreach slice_inst [$block getInsts] {
      if {[[$slice_inst getMaster] getName] ne $slice_master} {
        continue
      }
      set slice_box [$slice_inst getBBox]
      set rows {}
      set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
      dict for {row_y orient} $row_orient {
        if {[$slice_inst getOrient] eq "R0"} {
          set distance [expr {[$slice_box yMin] - $row_y - $row_height}]
        } else {
          set distance [expr {$row_y - [$slice_box yMax]}]
        }
        if {$distance >= 0 && $distance < $clamp_depth} {
          lappend rows [list $distance $row_y $orient]
        }
      }
      set rows [lsort -integer -index 0 $rows]
      set next_free [lrepeat [llength $rows] 0]

      set placed_in_slice 0
      set clamps {}
      foreach iterm [$slice_inst getITerms] {
        if {![$iterm isOutputSignal]} {
          continue
        }
        foreach load [[$iterm getNet] getITerms] {
          if {[$load isInputSignal] && [$load getInst] ne $slice_inst} {
            set pin_box [$iterm getBBox]
            lappend clamps [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [$load getInst]]
          }
        }
      }

      foreach entry [lsort -integer -index 0 $clamps] {
        lassign $entry pin_x clamp
        set width [[$clamp getMaster] getWidth]
        set wanted [expr {(($pin_x - $width / 2) / $site_dbu) * $site_dbu}]
        # Take the rows in turn, so that the clamps spread over the strip's depth and leave
        # tracks for the wires along the slice edge; fall back to the nearest free place
        set best {}
        set turn [expr {[incr placed_in_slice] % [llength $rows]}]
        for {set step 0} {$step < [llength $rows]} {incr step} {
          set r [expr {($turn + $step) % [llength $rows]}]
          set row_y [lindex $rows $r 1]
          set x [expr {max($wanted, [lindex $next_free $r])}]
          set moved 1
          while {$moved} {
            set moved 0
            foreach span [dict get $row_blocked $row_y] {
              if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
                set x [lindex $span 1]
                set moved 1
              }
            }
          }
          if {$x - $wanted <= $clamp_reach * $dbu} {
            set best [list $r $x]
            break
          }
          if {$best eq "" || $x < [lindex $best 1]} {
            set best [list $r $x]
          }
        }
        lassign $best r x
        lset next_free $r [expr {$x + $width}]
        $clamp setOrient [lindex $rows $r 2]
        $clamp setLocation $x [lindex $rows $r 1]
        set clamp_box [$clamp getBBox]
        $clamp setLocation [expr {2 * $x - [$clamp_box xMin]}] [expr {2 * [lindex $rows $r 1] - [$clamp_box yMin]}]
        $clamp setPlacementStatus FIRM
        set clamp_shift [expr {max($clamp_shift, $x - $wanted)}]
        incr clamp_count
      }
    }
    puts [format "place: %d clamps fixed beside their slice pins, at most %.3f um along the edge from the pin" \
      $clamp_count [expr {double($clamp_shift) / $dbu}]]


    # Place globally, timing and routability driven
    global_placement -timing_driven -routability_driven -density $place_density
    estimate_parasitics -placement
    report_wns
    report_tns
    write_db $out_dir/global.odb
    puts "place: written $out_dir/global.odb"
  }

  detail {
    # Note the floorplan's region members, since repair adds its buffers to the
    # driver's group and legalizing would then pull them back into the region
    set region_members {}
    foreach group [$block getGroups] {
      foreach inst [$group getInsts] {
        dict set region_members [$inst getName] 1
      }
    }

    # Rebuild the isolation enable tree
    build_isolation_tree

    # Buffer the ports, then repair slew, capacitance and setup
    estimate_parasitics -placement
    buffer_ports
    repair_design
    repair_timing -setup

    # Release repair buffers from the regions before legalizing
    set released 0
    foreach group [$block getGroups] {
      foreach inst [$group getInsts] {
        if {![dict exists $region_members [$inst getName]]} {
          $group removeInst $inst
          incr released
        }
      }
    }
    puts "place: released $released repair cells from their regions"
    detailed_placement
    check_placement -verbose
    estimate_parasitics -placement

    # Report timing at the slow corner
    puts "place: timing at SS with [expr {round($setup_derate * 100)}] % derates"
    report_worst_slack -max
    report_wns
    report_tns
    report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded -fields {fanout cap slew} -digits 1
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    report_design_area

    # Estimate congestion
    global_route -congestion_report_file $out_dir/congestion.rpt -allow_congestion -verbose

    write_db $out_dir/placed.odb
    write_def $out_dir/placed.def
    puts "place: written $out_dir/placed.odb"
  }

  default {
    error "unknown placement step $step"
  }
}

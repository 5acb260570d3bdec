# lmu_top floorplan rules

# Each rule prints one line and adds to ::floorplan_top_failures when it fails.
# Source this file in a session that holds the placed top, or run it alone with
# TOP_RULES_DEF (and the LEF views that settings.tcl names) to get an exit code.

set ::floorplan_top_failures 0

proc floorplan_top_report {rule ok detail} {
  if {$ok} {
    puts "floorplan_top: PASS $rule: $detail"
  } else {
    puts "floorplan_top: FAIL $rule: $detail"
    incr ::floorplan_top_failures
  }
}

proc floorplan_top_rules {block max_channel max_layer} {
  set dbu [$block getDefUnits]
  set die [$block getDieArea]
  set die_x1 [$die xMax]
  set die_y1 [$die yMax]
  set centre_x [expr {$die_x1 / 2.0}]
  set centre_y [expr {$die_y1 / 2.0}]

  # Slices: north row in R0, south row in MX, pin edges facing the spine
  set north {}
  set south {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set entry [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getName] [$inst getOrient]]
    if {[$box yMin] > $centre_y} {
      lappend north $entry
      floorplan_top_report "orientation [$inst getName]" [expr {[$inst getOrient] eq "R0"}] "north row, [$inst getOrient], R0 expected"
    } else {
      lappend south $entry
      floorplan_top_report "orientation [$inst getName]" [expr {[$inst getOrient] eq "MX"}] "south row, [$inst getOrient], MX expected"
    }
  }
  floorplan_top_report "slice rows" [expr {[llength $north] > 0 && [llength $north] == [llength $south]}] \
    "[llength $north] north and [llength $south] south"

  # Clamps beside the slice output pins they read
  set farthest 0
  set unclamped 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set pin_box [$iterm getBBox]
      set loads 0
      foreach load [[$iterm getNet] getITerms] {
        if {[$load getInst] eq $inst} {
          continue
        }
        incr loads
        set load_box [[$load getInst] getBBox]
        set dx [expr {max(0, max([$load_box xMin] - [$pin_box xMax], [$pin_box xMin] - [$load_box xMax]))}]
        set dy [expr {max(0, max([$load_box yMin] - [$pin_box yMax], [$pin_box yMin] - [$load_box yMax]))}]
        set farthest [expr {max($farthest, $dx + $dy)}]
      }
      if {$loads != 1} {
        incr unclamped
      }
    }
  }
  floorplan_top_report "clamps beside pins" [expr {$unclamped == 0 && $farthest <= 6 * $dbu}] \
    [format "%d slice outputs without exactly one reader, farthest clamp %.3f um from its pin, at most 6 um" \
      $unclamped [expr {double($farthest) / $dbu}]]

  # Channels between slices and to the die edge
  set widest 0
  foreach row [list $north $south] {
    set row [lsort -integer -index 0 $row]
    set edge 0
    foreach entry $row {
      set widest [expr {max($widest, [lindex $entry 0] - $edge)}]
      set edge [lindex $entry 2]
    }
    set widest [expr {max($widest, $die_x1 - $edge)}]
  }
  foreach entry $north {
    set widest [expr {max($widest, $die_y1 - [lindex $entry 3])}]
  }
  foreach entry $south {
    set widest [expr {max($widest, [lindex $entry 1])}]
  }
  set widest_um [expr {double($widest) / $dbu}]
  floorplan_top_report "channels" [expr {$widest_um <= $max_channel + 1e-6}] \
    [format "widest %.3f um, at most %.3f um" $widest_um $max_channel]

  # Pin sides by interface
  set sides {
    {^(clk|rst_n|req_.*|rsp_.*|scan_.*)$} west
    {^(clk_csr|rst_csr_n|csr_.*|l2_.*)$} east
    {^nbr_in_.*$} north
    {^nbr_out_.*$} south
  }
  set tech [[ord::get_db] getTech]
  set max_level [[$tech findLayer $max_layer] getRoutingLevel]
  set wrong_side {}
  set high_pins {}
  set nbr_span {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    regsub -all {\\} $name {} name
    set expected ""
    foreach {pattern side} $sides {
      if {[regexp $pattern $name]} {
        set expected $side
        break
      }
    }
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
        set distances [dict create west $x east [expr {$die_x1 - $x}] south $y north [expr {$die_y1 - $y}]]
        set side west
        dict for {candidate distance} $distances {
          if {$distance < [dict get $distances $side]} {
            set side $candidate
          }
        }
        if {$expected eq "" || $side ne $expected} {
          lappend wrong_side "$name ($side)"
        }
        if {[[$box getTechLayer] getRoutingLevel] > $max_level} {
          lappend high_pins "$name ([[$box getTechLayer] getName])"
        }
        if {[string match nbr_* $name]} {
          lappend nbr_span [expr {abs($x - $centre_x) / $dbu}]
        }
      }
    }
  }
  floorplan_top_report "pin sides" [expr {[llength $wrong_side] == 0}] \
    "[llength $wrong_side] pins off their edge [lrange $wrong_side 0 4]"
  floorplan_top_report "pin layers" [expr {[llength $high_pins] == 0}] \
    "[llength $high_pins] pins above $max_layer [lrange $high_pins 0 4]"
  set nbr_reach [expr {[llength $nbr_span] ? [tcl::mathfunc::max {*}$nbr_span] : -1}]
  floorplan_top_report "neighbor bus at the centre" [expr {$nbr_reach >= 0 && $nbr_reach <= $max_channel + 40.0}] \
    [format "farthest neighbor pin %.3f um from the centre line" $nbr_reach]
}

# Run alone on a DEF
if {[info exists ::env(TOP_RULES_DEF)]} {
  source [file join [file dirname [info script]] .. flow top settings.tcl]
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  read_lef $slice_lef
  read_def $::env(TOP_RULES_DEF)
  floorplan_top_rules [ord::get_db_block] 12.0 $signal_max_layer
  floorplan_top_report "settings: signal layers" [expr {$signal_max_layer in {M2 M3 M4 M5 M6 M7}}] \
    "signals up to $signal_max_layer"
  floorplan_top_report "settings: channels" [expr {$channel_width <= 12.0 && $edge_channel <= 12.0}] \
    "channel $channel_width um, edge $edge_channel um"
  if {$::floorplan_top_failures > 0} {
    puts "floorplan_top: $::floorplan_top_failures rules failed"
    exit 1
  }
  puts "floorplan_top: all rules pass"
}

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

# Options of a derivative floorplan: slices_per_row (the count each row must hold), neighbor
# (centre, or channel for a crossing over the channel between two columns), routed (1 to hold
# every routed signal wire to the top signal layer) and members (1 to hold the neighbor stages and
# the column registers to their fences and zones by group membership).
proc floorplan_top_rules {block max_channel max_layer {options {}}} {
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
  if {[dict exists $options slices_per_row]} {
    set per_row [dict get $options slices_per_row]
    set columns_north [lsort -integer [lmap entry $north {lindex $entry 0}]]
    set columns_south [lsort -integer [lmap entry $south {lindex $entry 0}]]
    floorplan_top_report "slice rows" \
      [expr {[llength $north] == $per_row && [llength $south] == $per_row && $columns_north eq $columns_south}] \
      "[llength $north] north and [llength $south] south, $per_row in each row expected,\
 columns [expr {$columns_north eq $columns_south ? "aligned" : "not aligned"}]"
  } else {
    floorplan_top_report "slice rows" [expr {[llength $north] > 0 && [llength $north] == [llength $south]}] \
      "[llength $north] north and [llength $south] south"
  }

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
  if {[dict exists $options neighbor] && [dict get $options neighbor] eq "channel"} {
    floorplan_top_crossing $block $north $south $max_channel
  } else {
    set nbr_reach [expr {[llength $nbr_span] ? [tcl::mathfunc::max {*}$nbr_span] : -1}]
    floorplan_top_report "neighbor bus at the centre" [expr {$nbr_reach >= 0 && $nbr_reach <= $max_channel + 40.0}] \
      [format "farthest neighbor pin %.3f um from the centre line" $nbr_reach]
  }
  if {[dict exists $options routed] && [dict get $options routed]} {
    floorplan_top_wires $block $max_layer
  }
  if {[dict exists $options members] && [dict get $options members]} {
    floorplan_top_members $block
  }
}

# Group members: each neighbor stage register in its fence, and each register that drives a
# slice's access or grant pin through buffers in the zone of that slice's column
proc floorplan_top_members {block} {
  set group_of [dict create]
  foreach group [$block getGroups] {
    foreach inst [$group getInsts] {
      dict set group_of [$inst getName] [$group getName]
    }
  }
  set problems {}
  set checked 0
  foreach {fence direction} {nbr_stage_in nbr_in nbr_stage_out nbr_out} {
    set stages [floorplan_top_stage_registers $block $direction]
    if {[llength $stages] == 0} {
      lappend problems "no $direction stage registers"
    }
    set missing {}
    foreach inst $stages {
      incr checked
      set name [$inst getName]
      if {![dict exists $group_of $name] || [dict get $group_of $name] ne $fence} {
        lappend missing $name
      }
    }
    if {[llength $missing]} {
      lappend problems "[llength $missing] of [llength $stages] $direction stage registers outside $fence ([lrange $missing 0 1])"
    }
  }

  set per_column [dict create]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    if {![regexp $::slice_regex [$inst getName] -> index]} {
      lappend problems "slice [$inst getName] has no index"
      continue
    }
    set zone column_[expr {$index / 2}]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || ![regexp {^(acc_.*|rsp_grant)} [[$iterm getMTerm] getName]]} {
        continue
      }
      set driver [floorplan_top_driving_register [$iterm getNet]]
      if {$driver eq "NULL"} {
        continue
      }
      incr checked
      dict incr per_column $zone
      set name [$driver getName]
      if {![dict exists $group_of $name] || ![string match column_* [dict get $group_of $name]]} {
        lappend problems "$name drives [$inst getName]/[[$iterm getMTerm] getName] outside every column zone"
      }
    }
  }
  foreach group [$block getGroups] {
    set name [$group getName]
    if {[string match column_* $name] && ![dict exists $per_column $name]} {
      lappend problems "$name holds no register that drives its slices"
    }
  }
  if {[dict size $per_column] == 0} {
    lappend problems "no registers drive the slices' access or grant pins through buffers"
  }
  floorplan_top_report "fence and zone members" [expr {[llength $problems] == 0}] \
    "$checked registers checked, [dict size $per_column] column zones[expr {[llength $problems] ?\
 ": [join [lrange $problems 0 3] {, }][expr {[llength $problems] > 4 ? " and [expr {[llength $problems] - 4}] more" : ""}]" : ""}]"
}

# Register that drives a net through buffers and inverters, or NULL
proc floorplan_top_driving_register {net} {
  for {set steps 0} {$steps < 8 && $net ne "NULL"} {incr steps} {
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(DFF|SDF)} $master]} {
        return $inst
      }
      if {[regexp {^(BUF|HB|INV)} $master]} {
        foreach other [$inst getITerms] {
          if {[$other isInputSignal] && [$other getNet] ne "NULL"} {
            set next [$other getNet]
          }
        }
      }
    }
    set net $next
  }
  return "NULL"
}

# Neighbor bus over the channel between two columns, with its stage fences in the spine below it
proc floorplan_top_crossing {block north south max_channel} {
  set dbu [$block getDefUnits]
  set pins_x {}
  foreach bterm [$block getBTerms] {
    if {![string match nbr_* [$bterm getName]]} {
      continue
    }
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        lappend pins_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
      }
    }
  }
  set row [lsort -integer -index 0 $north]
  set channels {}
  for {set k 1} {$k < [llength $row]} {incr k} {
    lappend channels [expr {([lindex $row [expr {$k - 1}] 2] + [lindex $row $k 0]) / 2.0}]
  }
  if {[llength $pins_x] == 0 || [llength $channels] == 0} {
    floorplan_top_report "neighbor bus over a channel" 0 \
      "[llength $pins_x] neighbor pins and [llength $channels] channels between columns found"
    return
  }
  set band_x0 [tcl::mathfunc::min {*}$pins_x]
  set band_x1 [tcl::mathfunc::max {*}$pins_x]
  set band_centre [expr {($band_x0 + $band_x1) / 2.0}]
  set crossing [lindex $channels 0]
  foreach channel $channels {
    if {abs($channel - $band_centre) < abs($crossing - $band_centre)} {
      set crossing $channel
    }
  }
  set reach 0.0
  foreach x $pins_x {
    set reach [expr {max($reach, abs($x - $crossing) / $dbu)}]
  }
  floorplan_top_report "neighbor bus over a channel" [expr {$reach <= $max_channel + 40.0}] \
    [format "farthest neighbor pin %.3f um from the channel centre at x %.3f um, band %.3f to %.3f um" \
      $reach [expr {$crossing / $dbu}] [expr {$band_x0 / $dbu}] [expr {$band_x1 / $dbu}]]

  # Fences in the spine, each spanning the crossing's channel
  set spine_y0 [tcl::mathfunc::max {*}[lmap entry $south {lindex $entry 3}]]
  set spine_y1 [tcl::mathfunc::min {*}[lmap entry $north {lindex $entry 1}]]
  set problems {}
  set fences {}
  foreach name {nbr_stage_in nbr_stage_out} {
    set region [$block findRegion $name]
    if {$region eq "NULL"} {
      lappend problems "$name missing"
      continue
    }
    set boxes [$region getBoundaries]
    if {[llength $boxes] == 0} {
      lappend problems "$name has no box"
      continue
    }
    foreach box $boxes {
      lappend fences [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {[$box yMin] < $spine_y0 || [$box yMax] > $spine_y1} {
        lappend problems [format "%s outside the spine (y %.3f to %.3f um)" $name \
          [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
      }
      if {[$box xMin] > $crossing || [$box xMax] < $crossing} {
        lappend problems [format "%s from x %.3f to %.3f um misses the channel" $name \
          [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
      }
    }
  }
  floorplan_top_report "neighbor fences" [expr {[llength $problems] == 0}] \
    [format "spine from y %.3f to %.3f um, %d fence boxes%s" [expr {$spine_y0 / double($dbu)}] \
      [expr {$spine_y1 / double($dbu)}] [llength $fences] [expr {[llength $problems] ? ": [join $problems {, }]" : ""}]]

  # Stage registers: the first register behind each input pin and the last one before each output pin
  set stages [floorplan_top_stage_registers $block]
  if {[llength $fences] == 0} {
    return
  }
  set fence_x0 [tcl::mathfunc::min {*}[lmap fence $fences {lindex $fence 0}]]
  set fence_x1 [tcl::mathfunc::max {*}[lmap fence $fences {lindex $fence 2}]]
  set outside {}
  set fenced 0
  foreach inst $stages {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    if {$x < $fence_x0 || $x > $fence_x1 || $y < $spine_y0 || $y > $spine_y1} {
      lappend outside [$inst getName]
    }
    foreach fence $fences {
      lassign $fence x0 y0 x1 y1
      if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
        incr fenced
        break
      }
    }
  }
  floorplan_top_report "neighbor stages below the crossing" [expr {[llength $stages] > 0 && [llength $outside] == 0}] \
    "[llength $stages] stage registers, [llength $outside] outside the spine under the fences[expr {[llength $outside] ?\
 " ([lrange $outside 0 3])" : ""}], $fenced inside a fence box"
}

# Registers that the neighbor pins reach through buffers and inverters
proc floorplan_top_stage_registers {block {direction nbr}} {
  set found [dict create]
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![string match ${direction}_*data* $name] && ![string match ${direction}_*valid $name]} {
      continue
    }
    set net [$bterm getNet]
    set steps 0
    while {$net ne "NULL" && $steps < 8} {
      incr steps
      set next "NULL"
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set inward [expr {[string match nbr_in_* $name] ? [$iterm isInputSignal] : [$iterm isOutputSignal]}]
        if {!$inward} {
          continue
        }
        if {[regexp {^(BUF|HB|INV)} $master]} {
          foreach other [$inst getITerms] {
            set wanted [expr {[string match nbr_in_* $name] ? [$other isOutputSignal] : [$other isInputSignal]}]
            if {$wanted && [$other getNet] ne "NULL"} {
              set next [$other getNet]
            }
          }
        } elseif {[regexp {^(DFF|SDF)} $master]} {
          dict set found [$inst getName] $inst
        }
      }
      set net $next
    }
  }
  return [dict values $found]
}

# Routed signal wires up to the top signal layer
proc floorplan_top_wires {block max_layer} {
  set max_level [[[[ord::get_db] getTech] findLayer $max_layer] getRoutingLevel]
  set routed 0
  set high {}
  set decoder [odb::dbWireDecoder]
  set points [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT $odb::dbWireDecoder_RECT]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    incr routed
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$opcode in $points && [[$decoder getLayer] getRoutingLevel] > $max_level} {
        lappend high [$net getName]
        break
      }
    }
  }
  floorplan_top_report "routed signal layers" [expr {$routed > 0 && [llength $high] == 0}] \
    "$routed routed nets, [llength $high] with wires above $max_layer [lrange $high 0 4]"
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
  set rules_options {}
  foreach {key variable} {slices_per_row TOP_RULES_SLICES_PER_ROW neighbor TOP_RULES_NEIGHBOR routed TOP_RULES_ROUTED
      members TOP_RULES_MEMBERS} {
    if {[info exists ::env($variable)]} {
      dict set rules_options $key $::env($variable)
    }
  }
  floorplan_top_rules [ord::get_db_block] 12.0 $signal_max_layer $rules_options
  floorplan_top_report "settings: signal layers" [expr {$signal_max_layer in {M2 M3 M4 M5 M6 M7}}] \
    "signals up to $signal_max_layer"
  floorplan_top_report "settings: channels" [expr {$channel_width <= 12.0 && $edge_channel <= 12.0}] \
    "channel $channel_width um, edge $edge_channel um"
  if {[dict exists $rules_options slices_per_row]} {
    floorplan_top_report "settings: slices per row" [expr {$slices_per_row == [dict get $rules_options slices_per_row]}] \
      "$slices_per_row slices in each row"
  }
  if {$::floorplan_top_failures > 0} {
    puts "floorplan_top: $::floorplan_top_failures rules failed"
    exit 1
  }
  puts "floorplan_top: all rules pass"
}

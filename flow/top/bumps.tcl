# lmu_top bump sources

source [file join [file dirname [info script]] settings.tcl]

read_db $out_dir/pdn.odb
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set die_width  [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

# Collect the M9 straps of each rail as centre lines
set straps {}
foreach net_name {VDD VDD_SW VSS} {
  dict set straps $net_name {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
        continue
      }
      dict lappend straps $net_name [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
        [expr {double([$box yMin]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
    }
  }
  if {[llength [dict get $straps $net_name]] == 0} {
    error "no M9 straps on $net_name"
  }
}

# Find the rows of slices from their placed outlines
set slice_spans {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $slice_master} {
    set box [$inst getBBox]
    lappend slice_spans [list [expr {double([$box yMin]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
  }
}

# Centre the bump array on the die, every pad inside it
set columns [expr {int(floor(($die_width - $bump_pad_size) / $bump_pitch)) + 1}]
set rows    [expr {int(floor(($die_height - $bump_pad_size) / $bump_pitch)) + 1}]
set x0 [expr {($die_width - ($columns - 1) * $bump_pitch) / 2.0}]
set y0 [expr {($die_height - ($rows - 1) * $bump_pitch) / 2.0}]
puts [format "bumps: %d x %d array at %.1f um pitch, first bump at (%.3f %.3f)" $columns $rows $bump_pitch $x0 $y0]

# Switched bumps over slices, always-on bumps over the spine, ground in between
set sources [dict create VDD {} VDD_SW {} VSS {}]
set counts [dict create VDD 0 VDD_SW 0 VSS 0]
for {set row 0} {$row < $rows} {incr row} {
  set y [expr {$y0 + $row * $bump_pitch}]
  set over_slice 0
  foreach span $slice_spans {
    if {$y >= [lindex $span 0] && $y <= [lindex $span 1]} {
      set over_slice 1
    }
  }
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {$x0 + $column * $bump_pitch}]
    if {($row + $column) % 2 == 1} {
      set net_name VSS
    } elseif {$over_slice} {
      set net_name VDD_SW
    } else {
      set net_name VDD
    }

    # Feed every strap of the net under the pad, at three heights
    set fed 0
    foreach strap [dict get $straps $net_name] {
      lassign $strap strap_x strap_y0 strap_y1
      if {abs($strap_x - $x) > $bump_pad_size / 2.0} {
        continue
      }
      foreach dy [list [expr {-$bump_pad_size / 3.0}] 0.0 [expr {$bump_pad_size / 3.0}]] {
        set point_y [expr {$y + $dy}]
        if {$point_y >= $strap_y0 && $point_y <= $strap_y1} {
          dict lappend sources $net_name [format {["M9", %.3f, %.3f]} $strap_x $point_y]
          incr fed
        }
      }
    }
    if {$fed == 0} {
      error [format "bump %s at (%.3f %.3f) has no M9 strap of its net under the pad" $net_name $x $y]
    }
    dict incr counts $net_name
  }
}

# Write the sources for the sign-off configuration
set toml [open $out_dir/bumps.toml w]
puts $toml "# Bump feed points of lmu_top, written by flow/top/bumps.tcl from the power grid"
puts $toml "\[power\]"
foreach net_name {VDD VDD_SW VSS} {
  puts $toml "sources.$net_name = \[\n  [join [dict get $sources $net_name] ",\n  "]\n\]"
  puts "bumps: $net_name [dict get $counts $net_name] bumps, [llength [dict get $sources $net_name]] feed points"
}
close $toml
puts "bumps: written $out_dir/bumps.toml"

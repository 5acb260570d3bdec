# Slice floorplan

source [file join [file dirname [info script]] settings.tcl]

# Read views and netlist
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $sram_lef
foreach lib $libs(slow) {
  read_liberty $lib
}
read_liberty $sram_lib
read_verilog $netlist_file
link_design $design

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Sum cell and SRAM area, counting each flop at its scan twin's size
set cell_area 0.0
set cell_count 0
set scan_growth 0.0
set scan_count 0
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master getName] eq $sram_master} {
    lappend srams $inst
    continue
  }
  incr cell_count
  set cell_area [expr {$cell_area + $area}]
  if {![string match $scan_flop_pattern [$master getName]]} {
    continue
  }
  if {[string match $scan_exclude [$inst getName]]} {
    continue
  }
  set twin_name [string map $scan_swap [$master getName]]
  set twin [$db findMaster $twin_name]
  if {$twin eq "NULL"} {
    error "no scan twin $twin_name for [$inst getName]"
  }
  set twin_area [expr {double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu}]
  set scan_growth [expr {$scan_growth + $twin_area - $area}]
  incr scan_count
}
set sram_count [llength $srams]
if {$sram_count != $sram_columns * $sram_rows} {
  error "found $sram_count $sram_master instances, expected [expr {$sram_columns * $sram_rows}]"
}
set sram_master_db [$db findMaster $sram_master]
set sram_width [expr {double([$sram_master_db getWidth]) / $dbu}]
set sram_height [expr {double([$sram_master_db getHeight]) / $dbu}]
set sram_area [expr {$sram_count * $sram_width * $sram_height}]

# Size the core from the target utilization
set placed_area [expr {$cell_area + $scan_growth + $sram_area}]
set core_area [expr {$placed_area / $target_utilization}]
puts [format "Floorplan: %d cells, %.1f um2" $cell_count $cell_area]
puts [format "Floorplan: %d flops to scan flops, +%.1f um2" $scan_count $scan_growth]
puts [format "Floorplan: %d SRAMs x %.2f x %.2f um = %.1f um2" $sram_count $sram_width $sram_height $sram_area]
puts [format "Floorplan: core = (%.1f + %.1f + %.1f) / %.2f = %.1f um2" \
  $cell_area $scan_growth $sram_area $target_utilization $core_area]

set height [expr {sqrt($core_area * $core_aspect)}]
set stack_height [expr {$sram_rows * $sram_height + ($sram_rows - 1) * $sram_gap_y + $sram_halo_y}]
puts [format "Floorplan: height = sqrt(%.1f x %.2f) = %.2f um, SRAM stack %.2f um" \
  $core_area $core_aspect $height $stack_height]
if {$height < $stack_height + 4 * $row_height} {
  set height [expr {$stack_height + 4 * $row_height}]
  puts [format "Floorplan: height raised to %.2f um to hold the SRAM stack" $height]
}
set rows [expr {int(ceil($height / $row_height))}]
set height [expr {$rows * $row_height}]
set width [expr {$core_area / $height}]
set sites [expr {int(ceil($width / $site_width))}]
set width [expr {$sites * $site_width}]
puts [format "Floorplan: core %.3f x %.3f um (%d rows, %d sites), utilization %.1f%%" \
  $width $height $rows $sites [expr {100.0 * $placed_area / ($width * $height)}]]

# Create the die and rows
set die_width [expr {$width + 2 * $core_margin}]
set die_height [expr {$height + 2 * $core_margin}]
set core_llx $core_margin
set core_lly $core_margin
set core_urx [expr {$core_margin + $width}]
set core_ury [expr {$core_margin + $height}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_llx $core_lly $core_urx $core_ury]
puts [format "Floorplan: die %.3f x %.3f um" $die_width $die_height]
source $platform_dir/openRoad/make_tracks.tcl

# Place the SRAM columns with their pins on M4 tracks
# The SRAMs stand flush with the core's north, west and east edges because a row segment
# shorter than 14 um beside a macro gets no tap. The west column is mirrored so that its pin
# edge faces the logic in the middle, as the east column's does in R0.
set sram_names {}
foreach inst $srams {
  lappend sram_names [$inst getName]
}
set tech [$db getTech]
set pin_grid [$block findTrackGrid [$tech findLayer M4]]
set pin_ys [$pin_grid getGridY]
set pin_pitch [expr {double([lindex $pin_ys 1] - [lindex $pin_ys 0]) / $dbu}]
set stack_bottom [expr {$core_ury - $sram_rows * $sram_height - ($sram_rows - 1) * $sram_gap_y}]
set stack_bottom [expr {floor($stack_bottom / $pin_pitch) * $pin_pitch}]
set index 0
foreach name [lsort -dictionary $sram_names] {
  set inst [$block findInst $name]
  set column [expr {$index / $sram_rows}]
  set level [expr {$index % $sram_rows}]
  set y [expr {$stack_bottom + $level * ($sram_height + $sram_gap_y)}]
  if {$column == 0} {
    place_macro -macro_name $name -location [list $core_llx $y] -orientation MY
  } else {
    place_macro -macro_name $name -location [list [expr {$core_urx - $sram_width}] $y] -orientation R0
  }
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  if {[$box yMax] > round($core_ury * $dbu)} {
    error "[$inst getName] reaches above the core"
  }
  puts [format "Floorplan: %s at (%.3f, %.3f) %s" [$inst getName] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] [$inst getOrient]]
  incr index
}

# Cut rows around the SRAMs and insert taps
# The rows are cut before tapcell because its own cut also drops the full-width rows under the
# SRAM stack, which would shrink the core that a DEF reader sees.
cut_rows -halo_width_x $sram_halo_x -halo_width_y $sram_halo_y
tapcell -distance $tap_distance \
  -tapcell_master $tap_master \
  -endcap_master $tap_master \
  -halo_width_x 0 \
  -halo_width_y 0

# Collect the signal ports by bus name
set ports [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
    dict lappend ports $base [list $bit $name]
  } else {
    dict lappend ports $name [list 0 $name]
  }
}

# Expand the pin order into port bits
set ordered {}
foreach group $pin_order {
  if {[lindex $group 1] eq "lanes"} {
    lassign $group bus - first_lane last_lane
    set low [expr {$first_lane * $lane_bits}]
    set high [expr {($last_lane + 1) * $lane_bits - 1}]
    set names {}
    foreach entry [lsort -integer -index 0 [dict get $ports $bus]] {
      lassign $entry bit name
      if {$bit >= $low && $bit <= $high} {
        lappend names $name
      }
    }
    lappend ordered {*}$names
    continue
  }
  if {[lindex $group 1] eq "bits"} {
    set group [lindex $group 0]
  }
  foreach bus $group {
    if {![dict exists $ports $bus]} {
      error "pin order names $bus, which is no port of $design"
    }
    foreach entry [lsort -integer -index 0 [dict get $ports $bus]] {
      lappend ordered [lindex $entry 1]
    }
  }
}
set all_bits {}
dict for {bus entries} $ports {
  foreach entry $entries {
    lappend all_bits [lindex $entry 1]
  }
}
if {[llength [lsort -unique $ordered]] != [llength $ordered]} {
  error "pin order places a port twice"
}
if {[llength $ordered] != [llength $all_bits]} {
  set missing {}
  foreach name $all_bits {
    if {[lsearch -exact $ordered $name] < 0} {
      lappend missing $name
    }
  }
  error "pin order leaves out: [lrange $missing 0 20]"
}

# Place the pins on the south edge between the SRAM halos
# Pins alternate between the two layers, and each is moved to the next free track of its
# layer, so that neighbours on one layer keep at least one empty track between them.
set span_low [expr {$core_llx + $sram_width + $sram_halo_x}]
set span_high [expr {$core_urx - $sram_width - $sram_halo_x}]
set slot [expr {($span_high - $span_low) / [llength $ordered]}]
puts [format "Floorplan: %d pins from x %.2f to %.2f um, %.3f um apart" \
  [llength $ordered] $span_low $span_high $slot]
foreach layer_name $pin_layers {
  set grid [$block findTrackGrid [$tech findLayer $layer_name]]
  set xs [$grid getGridX]
  set origin($layer_name) [lindex $xs 0]
  set step($layer_name) [expr {[lindex $xs 1] - [lindex $xs 0]}]
  set last($layer_name) -1000000
}
suppress_message PPL 70
set index 0
foreach name $ordered {
  set layer_name [lindex $pin_layers [expr {$index % [llength $pin_layers]}]]
  set x [expr {round(($span_low + ($index + 0.5) * $slot) * $dbu)}]
  set track [expr {round(double($x - $origin($layer_name)) / $step($layer_name))}]
  set track [expr {max($track, $last($layer_name) + 2)}]
  set last($layer_name) $track
  set x [expr {double($origin($layer_name) + $track * $step($layer_name)) / $dbu}]
  if {$x > $span_high} {
    error "pin $name runs past the span at x $x"
  }
  place_pin -pin_name $name -layer $layer_name -location [list $x 0] -force_to_die_boundary
  incr index
}

# Save the floorplan
write_db $out_dir/1_floorplan.odb
write_def $out_dir/1_floorplan.def

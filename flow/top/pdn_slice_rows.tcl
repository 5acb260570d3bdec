# lmu_top straps on M8 and M9 over the spine and the slice rows

# Find the spine between the two slice rows, and the channels beside the columns
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die_right [expr {double([[$block getDieArea] xMax]) / $dbu}]
set die_top [expr {double([[$block getDieArea] yMax]) / $dbu}]
set spine_low 0.0
set spine_high $die_top
set columns {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $slice_master} {
    continue
  }
  set box [$inst getBBox]
  set low [expr {double([$box yMin]) / $dbu}]
  set high [expr {double([$box yMax]) / $dbu}]
  if {$low + $high < $die_top} {
    set spine_low [expr {max($spine_low, $high)}]
  } else {
    set spine_high [expr {min($spine_high, $low)}]
  }
  lappend columns [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]]
}
set channels {}
set edge 0.0
foreach column [lsort -unique -real -index 0 $columns] {
  lappend channels [list $edge [lindex $column 0]]
  set edge [lindex $column 1]
}
lappend channels [list $edge $die_right]

# M8 over the spine and over each slice row: VDD and VSS over the spine, where VDD_SW has no load,
# and VSS and VDD_SW over the rows, where VDD has none. Each net of a band gets a strap every
# slice_row_pitch, three halves of the released share, from edge to edge of the band.
set pair_width [expr {2 * $grid_strap_width + $grid_strap_spacing}]
foreach {band low high nets} [list "slice row" 0.0 $spine_low {VSS VDD_SW} spine $spine_low $spine_high {VDD VSS} \
    "slice row" $spine_high $die_top {VSS VDD_SW}] {
  set offset [expr {$low + $grid_strap_spacing}]
  set count [expr {int(floor(($high - $grid_strap_spacing - $pair_width - $offset) / $slice_row_pitch)) + 1}]
  add_pdn_stripe -grid top -layer M8 -width $grid_strap_width -spacing $grid_strap_spacing -pitch $slice_row_pitch \
    -offset $offset -number_of_straps $count -nets $nets
  puts [format "pdn: M8 over the %s from y %.3f to %.3f um, %d sets of %s" $band $low $high $count [join $nets " and "]]
}

# Shift the M9 lattice so that every channel holds a whole VSS and VDD_SW strap. These run the
# full height and join the slice rows' M8 to the spine, so that VSS and VDD_SW each stay one net
# in metal. Beside a slice a strap keeps the slice grid's halo and the wide-metal spacing, or
# the grid cuts it over the rows; the slices' own grids take M9 over the slices.
set slice_side_margin [expr {0.5 + 1.0 + 0.2}]
set die_side_margin 0.5
set best_offset ""
set best_room -1.0
for {set step 0} {$step < round($grid_strap_pitch / 0.08)} {incr step} {
  set offset [expr {$step * 0.08}]
  set room 1e9
  foreach channel $channels {
    lassign $channel low high
    set low [expr {$low + ($low == 0.0 ? $die_side_margin : $slice_side_margin) + $grid_strap_width / 2.0}]
    set high [expr {$high - ($high == $die_right ? $die_side_margin : $slice_side_margin) - $grid_strap_width / 2.0 \
      - $grid_strap_width - $grid_strap_spacing}]
    set index [expr {max(0, int(ceil(($low - $offset) / $grid_strap_pitch)))}]
    set centre [expr {$offset + $index * $grid_strap_pitch}]
    set room [expr {min($room, $centre - $low, $high - $centre)}]
  }
  if {$room >= 0 && $room > $best_room} {
    set best_room $room
    set best_offset $offset
  }
}
if {$best_offset eq ""} {
  error "no M9 offset puts a VSS and a VDD_SW strap into every channel"
}
add_pdn_stripe -grid top -layer M9 -width $grid_strap_width -spacing $grid_strap_spacing -pitch $grid_strap_pitch \
  -offset $best_offset -nets {VSS VDD_SW VDD}
puts [format "pdn: M9 lattice at offset %.3f um, VSS and VDD_SW in each of %d channels with %.3f um to spare" \
  $best_offset [llength $channels] $best_room]

# Keep the spine's straps on M5 to M7 out of the edge channels, which hold no rows. M7 stubs cut
# off there would make the grid tool join them with VDD straps on M8, which the rows' bands do not carry.
set edge_low [tcl::mathfunc::min {*}[lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $slice_master} continue
  expr {double([[$inst getBBox] yMin]) / $dbu}
}]]
set edge_high [tcl::mathfunc::max {*}[lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $slice_master} continue
  expr {double([[$inst getBBox] yMax]) / $dbu}
}]]
set pdn_edge_obstructions {}
foreach {low high} [list 0.0 [expr {$edge_low - 0.5}] [expr {$edge_high + 0.5}] $die_top] {
  foreach layer {M5 M6 M7} {
    lappend pdn_edge_obstructions [odb::dbObstruction_create $block [[[ord::get_db] getTech] findLayer $layer] \
      0 [expr {round($low * $dbu)}] [expr {round($die_right * $dbu)}] [expr {round($high * $dbu)}]]
  }
  puts [format "pdn: no straps on M5 to M7 in the edge channel from y %.3f to %.3f um" $low $high]
}

# Derivative top with the neighbor crossing over a slice column

source [file join [file dirname [info script]] .. .. flow top settings.tcl]
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $slice_lef
read_def $::env(TOP_RULES_GOOD_DEF)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# Shift every neighbor pin so that the band is centred over the slice column nearest the die centre
set pins_x {}
foreach bterm [$block getBTerms] {
  if {[string match nbr_* [$bterm getName]]} {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        lappend pins_x [$box xMin] [$box xMax]
      }
    }
  }
}
set die_centre [expr {[[$block getDieArea] xMax] / 2.0}]
set column_centre {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set centre [expr {([$box xMin] + [$box xMax]) / 2.0}]
    if {$column_centre eq {} || abs($centre - $die_centre) < abs($column_centre - $die_centre)} {
      set column_centre $centre
    }
  }
}
set shift [expr {round($column_centre - ([tcl::mathfunc::min {*}$pins_x] + [tcl::mathfunc::max {*}$pins_x]) / 2.0)}]
foreach bterm [$block getBTerms] {
  if {![string match nbr_* [$bterm getName]]} {
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [$box getTechLayer]
      set corners [list [expr {[$box xMin] + $shift}] [$box yMin] [expr {[$box xMax] + $shift}] [$box yMax]]
      odb::dbBox_destroy $box
      odb::dbBox_create $pin $layer {*}$corners
    }
  }
}
puts "bad case: neighbor pins shifted by [expr {$shift / 1000.0}] um, over a slice column"

# Lift the first stage's fence into the north slice row
set region [$block findRegion nbr_stage_in]
set box [lindex [$region getBoundaries] 0]
set corners [list [$box xMin] [expr {[$box yMin] + 60000}] [$box xMax] [expr {[$box yMax] + 60000}]]
odb::dbRegion_destroy $region
set region [odb::dbRegion_create $block nbr_stage_in]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region {*}$corners
puts "bad case: fence nbr_stage_in lifted by 60 um"

# Route one new signal on M8
set net [odb::dbNet_create $block bad_case_m8_net]
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath [$tech findLayer M8] ROUTED
$encoder addPoint 20000 20000
$encoder addPoint 60000 20000
$encoder end
puts "bad case: net bad_case_m8_net routed on M8"

# Put the neighbor valid input on M8
set pin [lindex [[$block findBTerm nbr_in_valid] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
odb::dbBox_destroy $box
odb::dbBox_create $pin [$tech findLayer M8] {*}$corners
puts "bad case: nbr_in_valid moved to M8"

# Move the first stage register of nbr_in_data[0] 100 um east, past its repeaters
set net [[$block findBTerm {nbr_in_data[0]}] getNet]
set stage {}
while {$stage eq {} && $net ne "NULL"} {
  set next "NULL"
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
      set stage $inst
    } elseif {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
      set next [[$inst findITerm Y] getNet]
    }
  }
  set net $next
}
lassign [$stage getLocation] x y
$stage setPlacementStatus PLACED
$stage setLocation [expr {$x + 100000}] $y
puts "bad case: [$stage getName] moved 100 um east"

# Take every register out of the second stage's fence and the middle column's zone, as the scan swap did
foreach name {nbr_stage_out column_1} {
  set group [$block findGroup $name]
  set removed 0
  foreach inst [$group getInsts] {
    if {[regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
      $group removeInst $inst
      incr removed
    }
  }
  puts "bad case: $removed registers taken out of $name"
}

# Move the easternmost south slice 15 um east, out of its column
set east {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getOrient] eq "MX"} {
    if {$east eq {} || [[$inst getBBox] xMin] > [[$east getBBox] xMin]} {
      set east $inst
    }
  }
}
lassign [$east getLocation] x y
$east setPlacementStatus PLACED
$east setLocation [expr {$x + 15000}] $y
puts "bad case: [$east getName] moved 15 um east"

write_def $::env(TOP_RULES_DEF)

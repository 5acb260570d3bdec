# Slice floorplan with each target broken once

source [file join [file dirname [info script]] .. .. flow slice settings.tcl]
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $sram_lef
read_def $::env(GOOD_DEF)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# Move acc_valid to the north edge on M7
set pin [lindex [[$block findBTerm acc_valid] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set die_top [[$block getDieArea] yMax]
set x1 [$box xMin]
set x2 [$box xMax]
set height [expr {[$box yMax] - [$box yMin]}]
odb::dbBox_destroy $box
odb::dbBox_create $pin [$tech findLayer M7] $x1 [expr {$die_top - $height}] $x2 $die_top
puts "Bad case: acc_valid moved to the north edge on M7"

# Turn the first west SRAM to R0 and pull one cell into its halo
set sram {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getOrient] eq "MY"} {
    set sram $inst
    break
  }
}
set old_box [$sram getBBox]
set old_x [$old_box xMin]
set old_y [$old_box yMin]
$sram setPlacementStatus PLACED
$sram setOrient R0
lassign [$sram getLocation] x y
set new_box [$sram getBBox]
$sram setLocation [expr {$x + $old_x - [$new_box xMin]}] [expr {$y + $old_y - [$new_box yMin]}]
$sram setPlacementStatus FIRM
puts "Bad case: [$sram getName] turned to R0"
set sram_box [$sram getBBox]
foreach inst [$block getInsts] {
  if {[string match INV* [[$inst getMaster] getName]]} {
    $inst setLocation [expr {[$sram_box xMax] + 270}] [expr {[$sram_box yMin] + 2700}]
    puts "Bad case: [$inst getName] moved into the halo"
    break
  }
}

# Cut scan chain 2 at its first flop
set net [[$block findBTerm {scan_in[2]}] getNet]
foreach iterm [$net getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
    set net [[$inst findITerm Y] getNet]
    break
  }
}
foreach iterm [$net getITerms] {
  if {[[$iterm getMTerm] getName] eq "SI"} {
    $iterm disconnect
    puts "Bad case: scan chain 2 cut at [[$iterm getInst] getName]"
    break
  }
}

# Drop the upper third of the rows, so that the core shrinks
set cut [expr {[[$block getDieArea] yMax] * 2 / 3}]
foreach row [$block getRows] {
  if {[[$row getBBox] yMin] > $cut} {
    odb::dbRow_destroy $row
  }
}
puts "Bad case: rows above [expr {$cut / 1000.0}] um removed"

write_def $::env(BAD_DEF)

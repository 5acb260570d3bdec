# Slice with a pin on its north edge

source [file join [file dirname [info script]] .. .. flow slice settings.tcl]
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $sram_lef
read_def $::env(GOOD_DEF)
set block [ord::get_db_block]

# Move acc_valid from the south edge to the north edge
set pin [lindex [[$block findBTerm acc_valid] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set die_top [[$block getDieArea] yMax]
set x1 [$box xMin]
set x2 [$box xMax]
set height [expr {[$box yMax] - [$box yMin]}]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer $x1 [expr {$die_top - $height}] $x2 $die_top
puts "Bad case: acc_valid moved to the north edge"

write_def $::env(BAD_DEF)

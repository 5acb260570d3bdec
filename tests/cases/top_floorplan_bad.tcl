# Top floorplan with a pin and a slice out of place

source [file join [file dirname [info script]] .. .. flow top settings.tcl]
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $slice_lef
read_def $::env(TOP_RULES_GOOD_DEF)
set block [ord::get_db_block]

# Move the first L2 request pin to the west edge
set bterm [$block findBTerm {l2_req_valid}]
set pin [lindex [$bterm getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set height [expr {[$box yMax] - [$box yMin]}]
set width [expr {[$box xMax] - [$box xMin]}]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer 0 [$box yMin] $width [expr {[$box yMin] + $height}]
puts "bad case: l2_req_valid moved to the west edge"

# Turn one south slice to R0, so its pins face the die edge
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getOrient] eq "MX"} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    puts "bad case: [$inst getName] turned to R0"
    break
  }
}

# Move one clamp 20 um away from its slice pin
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set iterm [lindex [lsearch -all -inline -not [lmap term [$inst getITerms] {expr {[$term isOutputSignal] ? $term : ""}}] {}] 0]
    foreach load [[$iterm getNet] getITerms] {
      if {[$load getInst] ne $inst} {
        set clamp [$load getInst]
        set location [$clamp getLocation]
        $clamp setPlacementStatus PLACED
        $clamp setLocation [expr {[lindex $location 0] + 20000}] [lindex $location 1]
        puts "bad case: [$clamp getName] moved 20 um from its pin"
      }
    }
    break
  }
}

write_def $::env(TOP_RULES_DEF)

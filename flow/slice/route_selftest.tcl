# Slice marker count on a broken layout

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] checks.tcl]

read_db $out_dir/final.odb
set report_dir $out_dir/reports
file mkdir $report_dir

# Move one routed flop two sites east without routing it again
set block [ord::get_db_block]
set moved ""
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set moved $inst
    break
  }
}
if {$moved eq ""} {
  error "no scan flop found to move"
}
lassign [$moved getLocation] x y
$moved setLocation [expr {$x + 2 * round($site_width * [$block getDefUnits])}] $y
puts "Bad case: moved [$moved getName] by two sites"

# The count must see the broken wiring
set markers [count_route_markers $report_dir/selftest_markers.rpt]
puts "Bad case: $markers markers"
if {$markers == 0} {
  error "the marker count passed a broken layout"
}

# Slice flow checks on a broken database

source [file join [file dirname [info script]] .. .. flow slice settings.tcl]
source [file join [file dirname [info script]] .. .. flow slice checks.tcl]
foreach lib $libs(slow) {
  read_liberty $lib
}
read_liberty $sram_lib
read_db $out_dir/placed.odb
read_sdc $::env(BAD_SDC)
set block [ord::get_db_block]

# Cut one supply pin and move one SRAM onto another
set victim {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend victim $inst
  }
}
lassign $victim first second
[$first findITerm VSS] disconnect
$second setPlacementStatus PLACED
$second setLocation {*}[$first getLocation]
$second setPlacementStatus FIRM
puts "Bad case: VSS of [$first getName] cut, [$second getName] moved onto it"

# Run each check and expect it to stop
set passed 0
foreach check [list [list check_constraints $out_dir/check_setup_bad.rpt] check_supplies check_macros] {
  if {[catch {{*}$check} message]} {
    puts "Bad case: [lindex $check 0] failed as it must: $message"
  } else {
    puts "Bad case: [lindex $check 0] passed a broken database"
    incr passed
  }
}
exit [expr {$passed > 0}]

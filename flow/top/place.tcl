# lmu_top placement

source [file join [file dirname [info script]] settings.tcl]

foreach lib $slow_libs {
  read_liberty $lib
}
read_liberty $slice_lib
read_db $out_dir/pdn.odb
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_min_layer-$signal_max_layer

# Keep the sign-off derates, whatever the SDC sets
set_timing_derate -early [expr {1.0 - $setup_derate}]
set_timing_derate -late [expr {1.0 + $setup_derate}]

# Keep repair cells off the nets from slice outputs to their clamps, which would
# otherwise see a floating input while the slice rail is down
set clamp_nets 0
foreach slice [get_cells -filter "ref_name == $slice_master"] {
  foreach pin [get_pins -of_objects $slice -filter "direction == output"] {
    set_dont_touch [get_nets -of_objects $pin]
    incr clamp_nets
  }
}
puts "place: $clamp_nets slice output nets kept as synthesized"

# Note the floorplan's region members, since repair adds its buffers to the
# driver's group and legalizing would then pull them back into the region
set block [ord::get_db_block]
set region_members {}
foreach group [$block getGroups] {
  foreach inst [$group getInsts] {
    dict set region_members [$inst getName] 1
  }
}

# Place globally, timing driven
global_placement -timing_driven -density $place_density
estimate_parasitics -placement
report_wns
report_tns

# Repair slew, capacitance and setup
repair_design
repair_timing -setup

# Release repair buffers from the regions before legalizing
set released 0
foreach group [$block getGroups] {
  foreach inst [$group getInsts] {
    if {![dict exists $region_members [$inst getName]]} {
      $group removeInst $inst
      incr released
    }
  }
}
puts "place: released $released repair cells from their regions"
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Report timing at the slow corner
puts "place: timing at SS with [expr {round($setup_derate * 100)}] % derates"
report_worst_slack -max
report_wns
report_tns
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded -fields {fanout cap slew} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

# Estimate congestion
global_route -congestion_report_file $out_dir/congestion.rpt -allow_congestion -verbose

write_db $out_dir/placed.odb
write_def $out_dir/placed.def
puts "place: written $out_dir/placed.odb"

# Slice timing ECO on the routed design

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] checks.tcl]
source [file join [file dirname [info script]] timing.tcl]

set ::clock_tree_built 1
load_timing $out_dir/7_route.odb
set_propagated_clock [all_clocks]
set report_dir $out_dir/reports
file mkdir $report_dir
set rules_file $platform_dir/rcx_patterns.rules

# Time the routed wires, from the sign-off parasitics when a run left them
proc load_parasitics {} {
  global rules_file
  set spef_dir [expr {[info exists ::env(SLICE_ECO_SPEF_DIR)] ? $::env(SLICE_ECO_SPEF_DIR) : ""}]
  if {$spef_dir ne "" && [file exists $spef_dir/SS.spef] && [file exists $spef_dir/FF.spef]} {
    foreach {scene corner} {func_slow SS shift_slow SS func_fast FF shift_fast FF} {
      read_spef -corner $scene $spef_dir/$corner.spef
    }
    puts "ECO: parasitics from $spef_dir"
  } else {
    extract_routed_parasitics
    puts "ECO: parasitics extracted with $rules_file"
  }
}

# Count what needs repair: setup below zero or hold below its margin in any scene, and slew,
# capacitance or fanout misses
proc count_misses {} {
  global hold_margin
  set misses 0
  foreach scene {func_slow func_fast shift_slow shift_fast} {
    foreach {side limit} [list max 0 min $hold_margin] {
      with_output_to_variable text {report_checks -path_delay $side -scenes $scene -format end \
        -group_count 100000 -slack_max [expr {$limit - 0.001}]}
      incr misses [regexp -all -line {^\S+.*\s-?[0-9.]+\s+\((VIOLATED|MET)\)$} $text]
    }
  }
  with_output_to_variable text {report_check_types -max_slew -max_capacitance -max_fanout -violators}
  incr misses [regexp -all -line {\(VIOLATED\)} $text]
  return $misses
}

load_parasitics
report_scenes eco_start
set misses [count_misses]
puts "ECO: $misses ends below their slack margins and limit misses on the routed design"

if {$misses == 0} {
  puts "ECO: nothing to repair, the routed design is saved unchanged"
} else {
  # Note each cell's master, so that only new and resized cells move in legalization
  remove_fillers
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }

  # Repair on the extracted wires
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin $setup_margin
  repair_timing -hold -hold_margin $hold_margin

  # Legalize the new and resized cells around the others
  set locked {}
  set added 0
  set resized 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} {
      incr added
    } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
      incr resized
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  puts "ECO: $added cells added and $resized resized, [llength $locked] held in place"

  # Route the touched nets again, then fill
  global_route -end_incremental
  detailed_route -output_drc $report_dir/eco_drc.rpt -bottom_routing_layer $min_routing_layer \
    -top_routing_layer $max_routing_layer -verbose 1
  filler_placement $fill_cells
  global_connect
  check_placement -verbose
  extract_routed_parasitics
  report_scenes eco_done
  puts "ECO: [count_misses] ends below their slack margins and limit misses left after the repair"
}

# Report the final design
report_clock_tree final
report_checks -path_delay max -scenes func_slow -group_count 10 -fields {slew cap fanout} -digits 1 \
  > $report_dir/final_setup.rpt
report_checks -path_delay min -scenes {func_fast shift_fast func_slow} -group_count 10 -fields {slew cap fanout} \
  -digits 1 > $report_dir/final_hold.rpt
report_design_area
check_supplies
check_macros

# Count the router's markers last, because the check drops the parasitics
puts "Route: [count_route_markers $report_dir/final_markers.rpt] markers on the final design"

# Save the final design
write_db $out_dir/final.odb
write_def $out_dir/final.def
write_verilog -remove_cells [concat $fill_cells [list $tap_master]] $out_dir/final.v

# Slice abstract and timing view

source [file join [file dirname [info script]] settings.tcl]

# Load one corner only, since a second corner leaks its delays into the view
set corner $::env(VIEW_CORNER)
foreach lib $libs($corner) {
  read_liberty $lib
}
read_liberty $sram_lib
read_db $out_dir/final.odb

# Time the routed clock tree, with port budgets from its mean arrival
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/view_$corner.spef
read_spef $out_dir/view_$corner.spef
report_clock_latency
puts "View: $corner worst setup [sta::format_time [sta::worst_slack_cmd max] 1] ps"

# Write the timing view
write_timing_model -library_name ${design}_$corner -cell_name $design $out_dir/${design}_$corner.lib
puts "View: wrote $out_dir/${design}_$corner.lib"

# Write the abstract once, from the slow session
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/$design.lef
  puts "View: wrote $out_dir/$design.lef"
}

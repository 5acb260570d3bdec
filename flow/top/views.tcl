# lmu_top timing view and parasitics

source [file join [file dirname [info script]] settings.tcl]

set corner $::env(VIEW_CORNER)
set view_lib $::env(VIEW_LIB)
set view_spef $::env(VIEW_SPEF)
set kit_corner [dict get {slow slow typical typ fast fast} $corner]
set sram_lib $platform_dir/lib/NLDM/fakeram7_128x64.lib

# Load one corner only, since a second corner leaks its delays into the view
foreach lib $libs($kit_corner) {
  read_liberty $lib
}
# The power recovery ECO may have swapped cells to RVT
set tag [dict get {slow SS typ TT fast FF} $kit_corner]
foreach file {AO_RVT_@_nldm_211120.lib.gz INVBUF_RVT_@_nldm_220122.lib.gz OA_RVT_@_nldm_211120.lib.gz
              SEQ_RVT_@_nldm_220123.lib SIMPLE_RVT_@_nldm_211120.lib.gz} {
  read_liberty $lib_dir/asap7sc7p5t_[string map [list @ $tag] $file]
}
read_liberty $slice_view_dir/lmu_slice_$corner.lib
read_liberty $sram_lib
read_db $out_dir/final.odb

# Time the routed clock trees, with port budgets from their mean arrival
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# Extract the routed wires and time on them
source $platform_dir/setRC.tcl
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $view_spef
read_spef $view_spef
puts "views: $corner parasitics in $view_spef"
puts "views: $corner worst setup [sta::format_time [sta::worst_slack_cmd max] 1] ps,\
  worst hold [sta::format_time [sta::worst_slack_cmd min] 1] ps"

# Write the timing view
write_timing_model -library_name ${top_module}_$corner -cell_name $top_module $view_lib
puts "views: $corner timing view in $view_lib"

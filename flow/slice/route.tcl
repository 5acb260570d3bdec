# Slice routing

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] checks.tcl]
source [file join [file dirname [info script]] timing.tcl]

set ::clock_tree_built 1
load_timing $out_dir/6_cts.odb
set_propagated_clock [all_clocks]
set report_dir $out_dir/reports
file mkdir $report_dir

# Route globally, stopping on any overflow
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
global_route -congestion_report_file $report_dir/route_congestion.rpt
estimate_parasitics -global_routing
report_scenes global_route

# Repair on the global routes, then update the routes of the cells that moved
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_scenes global_repaired
report_clock_tree global_repaired
check_placement -verbose

# Route in detail
detailed_route -output_drc $report_dir/route_drc.rpt -bottom_routing_layer $min_routing_layer \
  -top_routing_layer $max_routing_layer -verbose 1
puts "Route: [count_route_markers $report_dir/route_markers.rpt] markers after detailed routing"

# ASAP7 states no antenna rules, so the check reports and nothing is repaired
puts "Route: [check_antennas -report_file $report_dir/route_antenna.rpt] nets break antenna rules"

# Fill the rows and tie the fillers to the supplies
filler_placement $fill_cells
global_connect
check_placement -verbose
check_supplies
check_macros

# Save the routed design
write_db $out_dir/7_route.odb
write_def $out_dir/7_route.def
write_verilog -remove_cells [concat $fill_cells [list $tap_master]] $out_dir/7_route.v
report_design_area

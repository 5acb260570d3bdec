# lmu_top routing

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] timing.tcl]

set step $::env(ROUTE_STEP)
set input [dict get {global cts.odb detail grt.odb} $step]

load_corners
read_db $out_dir/$input
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]
set_layout_rules
puts "route: [keep_clamp_nets] slice output nets kept as synthesized"
if {$routing_adjustment > 0} {
  set_global_routing_layer_adjustment $signal_min_layer-$signal_max_layer $routing_adjustment
}

switch $step {
  global {
    set members [region_members]

    # Route globally and time on the routes
    global_route -congestion_report_file $out_dir/grt_congestion.rpt -verbose
    estimate_parasitics -global_routing
    report_corners grt

    report_checks -path_delay max -scenes slow -path_group clk -group_path_count 3 -fields {slew cap fanout} -digits 1

    # Repair timing on the routes, then route the changed nets again. repair_design stays out
    # here, because on global routes it buffers every net that runs over a slice.
    global_route -start_incremental
    repair_timing -setup -setup_margin $route_setup_margin
    repair_hold $route_hold_margin
    puts "route: released [release_repair_cells $members] repair cells from their regions"
    detailed_placement
    check_placement -verbose
    global_route -end_incremental -congestion_report_file $out_dir/grt_congestion_repaired.rpt
    estimate_parasitics -global_routing
    report_corners grt_repaired
    report_clock_skew
    report_clock_skew -hold
    report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew cap fanout} -digits 1
    report_checks -path_delay min -scenes fast -group_path_count 5 -digits 1
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    report_design_area

    write_db $out_dir/grt.odb
    puts "route: written $out_dir/grt.odb"
  }

  detail {
    # Route in detail, then fill every row gap
    detailed_route -output_drc $out_dir/route_drc.rpt -verbose 1
    filler_placement $filler_cells
    global_connect
    check_placement -verbose

    # Save, then time on extracted wires, which the timer sees once read back as SPEF
    write_db $out_dir/routed.odb
    write_def $out_dir/routed.def
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $out_dir/routed.spef
    read_spef $out_dir/routed.spef
    time_ports_on_wires
    report_corners routed
    report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew cap fanout} -digits 1
    report_checks -path_delay min -scenes fast -group_path_count 5 -digits 1
    report_design_area
    puts "route: written $out_dir/routed.odb"
  }

  default {
    error "unknown routing step $step"
  }
}

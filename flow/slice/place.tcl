# Slice placement

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] checks.tcl]

set step $::env(PLACE_STEP)
set input [dict get {global 3_scan.odb detail 5_stitch.odb} $step]

# Load the database with slow-corner timing
foreach lib $libs(slow) {
  read_liberty $lib
}
read_liberty $sram_lib
read_db $out_dir/$input
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set report_dir $out_dir/reports
file mkdir $report_dir

# Stop on gaps in the constraints, supplies or macros
check_constraints $report_dir/check_setup_$step.rpt
check_supplies
check_macros

switch $step {
  global {
    # Spread the cells with timing weights
    global_placement -timing_driven -density $place_density
    check_supplies
    write_db $out_dir/4_global.odb
  }

  detail {
    # Buffer the ports, then repair slew, capacitance and fanout
    estimate_parasitics -placement
    buffer_ports
    repair_design

    # Repair setup paths on the placement's wire estimate
    repair_timing -setup

    # Legalize
    detailed_placement
    optimize_mirroring
    check_placement -verbose

    # Report timing at the slow corner
    estimate_parasitics -placement
    report_checks -path_delay max -group_count 10 -fields {slew cap fanout} -digits 1 \
      > $report_dir/placed_setup.rpt
    report_checks -path_delay max -from [all_registers -clock_pins] -to [all_registers -data_pins] \
      -group_count 10 -fields {slew cap fanout} -digits 1 > $report_dir/placed_setup_internal.rpt
    report_checks -path_delay min -group_count 5 -digits 1 > $report_dir/placed_hold.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/placed_drv.rpt
    report_worst_slack -max
    report_worst_slack -min
    report_wns
    report_tns
    report_design_area
    report_checks -path_delay max -format end -group_count 20

    # Check the supplies and macros again after repair
    check_supplies
    check_macros
    foreach net [list $power_net $ground_net] {
      check_power_grid -net $net
    }

    # Save the placed design
    write_db $out_dir/placed.odb
    write_def $out_dir/placed.def
    write_verilog $out_dir/placed.v

    # Estimate congestion and wire timing from a global route, which is not saved
    set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
    set_routing_layers -clock $min_clock_layer-$max_routing_layer
    global_route -congestion_report_file $report_dir/placed_congestion.rpt
    estimate_parasitics -global_routing
    report_worst_slack -max
    report_tns
  }

  default {
    error "unknown placement step $step"
  }
}

# Slice clock tree

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] checks.tcl]
source [file join [file dirname [info script]] timing.tcl]

load_timing $out_dir/placed.odb
set report_dir $out_dir/reports
file mkdir $report_dir
check_supplies
check_macros

# Take the tree options that only this flow's layout tool knows
set tree_options {}
if {[info exists ::env(SLICE_TOOL_SETTINGS)]} {
  source $::env(SLICE_TOOL_SETTINGS)
}

# Build the tree
estimate_parasitics -placement
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer {*}$tree_options
set_propagated_clock [all_clocks]

# Legalize the tree's buffers before timing it
detailed_placement
estimate_parasitics -placement
report_clock_tree cts_built

# Read the constraints again, so that the port budgets count from the tree's mean arrival
set ::clock_tree_built 1
read_timing_modes
estimate_parasitics -placement
report_scenes cts_built

# Repair slew and capacitance, then setup, then hold at both corners and in both modes
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
optimize_mirroring
check_placement -verbose

# Report the repaired tree and timing
estimate_parasitics -placement
report_clock_tree cts_repaired
report_scenes cts_repaired
report_checks -path_delay max -scenes func_slow -group_count 10 -fields {slew cap fanout} -digits 1 \
  > $report_dir/cts_setup.rpt
report_checks -path_delay min -scenes {func_fast shift_fast} -group_count 10 -fields {slew cap fanout} -digits 1 \
  > $report_dir/cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/cts_drv.rpt
report_design_area

# Save the design with the tree
check_supplies
check_macros
write_db $out_dir/6_cts.odb
write_def $out_dir/6_cts.def

# lmu_top power grid

source [file join [file dirname [info script]] settings.tcl]

read_db $out_dir/floorplan.odb

# Connect supply pins: cells on VDD, slices on VDD_SW, one shared VSS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VDD_SW -inst_pattern {.*} -pin_pattern {^VDD_SW$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDD_SW

# Spine grid with the shared straps on M8 and M9
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width $spine_m5_width -spacing 0.072 -pitch $spine_m5_pitch -offset 0.3 -nets {VDD VSS}
add_pdn_stripe -grid top -layer M6 -width $spine_m6_width -spacing 0.096 -pitch $spine_m6_pitch -offset 0.5 -nets {VDD VSS}
add_pdn_stripe -grid top -layer M7 -width $stub_width -spacing $stub_spacing -pitch $stub_pitch -offset 1.0 -nets {VDD VSS}
if {[info exists slice_row_pitch]} {
  source [file join [file dirname [info script]] pdn_slice_rows.tcl]
} else {
  add_pdn_stripe -grid top -layer M8 -width $grid_strap_width -spacing $grid_strap_spacing -pitch $grid_strap_pitch \
    -offset 2.0 -nets {VDD VSS VDD_SW}
  add_pdn_stripe -grid top -layer M9 -width $grid_strap_width -spacing $grid_strap_spacing -pitch $grid_strap_pitch \
    -offset 2.0 -nets {VDD VSS VDD_SW}
}
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch $via67_cut_pitch
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch $via78_cut_pitch
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch $via89_cut_pitch

# Drop M7 stubs from M8 onto the supply pins of each slice
define_pdn_grid -name slices -macro -cells $slice_master -voltage_domains CORE -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid slices -layer M7 -width $stub_width -spacing $stub_spacing -pitch $stub_pitch -offset 1.0 \
  -nets {VDD_SW VSS}
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch $via67_cut_pitch
add_pdn_connect -grid slices -layers {M7 M8} -cut_pitch $via78_cut_pitch
if {[info exists slice_row_pitch]} {
  add_pdn_stripe -grid slices -layer M9 -width $grid_strap_width -spacing $grid_strap_spacing -pitch $slice_row_pitch \
    -offset $grid_strap_spacing -nets {VSS VDD_SW}
  add_pdn_connect -grid slices -layers {M8 M9} -cut_pitch $via89_cut_pitch
}

pdngen

# Lift the edge channels' blockages again, which only steered the grid
if {[info exists pdn_edge_obstructions]} {
  foreach obstruction $pdn_edge_obstructions {
    odb::dbObstruction_destroy $obstruction
  }
}

# Check every supply net
foreach net {VDD VDD_SW VSS} {
  check_power_grid -net $net
}

# Place the interface pins again with the straps in, so that no pin lands on a strap at the die edge
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set row_bottoms [lsort -integer [lmap row [$block getRows] {expr {[[$row getBBox] yMin]}}]]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set spine_bottom [expr {[lindex $row_bottoms 0] / double($dbu)}]
set spine_top [expr {([lindex $row_bottoms end] + $row_height) / double($dbu)}]
set spine_half [expr {($spine_bottom + $spine_top) / 2.0}]
set_io_pin_constraint -pin_names [get_ports $west_request] -region left:$spine_half-$spine_top
set_io_pin_constraint -pin_names [get_ports $west_return] -region left:$spine_bottom-$spine_half
set_io_pin_constraint -pin_names [get_ports $east_ports] -region right:$spine_bottom-$spine_top
place_pins -hor_layers $pin_hor_layers -ver_layers $pin_ver_layer -min_distance 1 -min_distance_in_tracks

write_db $out_dir/pdn.odb
write_def $out_dir/pdn.def
puts "pdn: written $out_dir/pdn.odb"

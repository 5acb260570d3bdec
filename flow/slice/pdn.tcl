# Slice power grid

source [file join [file dirname [info script]] settings.tcl]

read_db $out_dir/1_floorplan.odb

# Join every supply pin to the switched rail and the shared ground
add_global_connection -net $power_net -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net $ground_net -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power $power_net -ground $ground_net

# Build the core grid with its pins on M6
define_pdn_grid -name slice -voltage_domains CORE -pins M6
add_pdn_stripe -grid slice -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid slice -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid slice -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing \
  -pitch $m5_strap_pitch -offset $m5_strap_offset
add_pdn_stripe -grid slice -layer M6 -width $m6_strap_width -spacing $m6_strap_spacing \
  -pitch $m6_strap_pitch -offset $m6_strap_offset
add_pdn_connect -grid slice -layers {M1 M2}
add_pdn_connect -grid slice -layers {M2 M5}
add_pdn_connect -grid slice -layers {M5 M6}

# Drop the M5 straps onto the SRAMs' M4 supply bars
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_master \
  -halo [list $sram_halo_x $sram_halo_y $sram_halo_x $sram_halo_y]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# Check both supplies
foreach net [list $power_net $ground_net] {
  check_power_grid -net $net
}

write_db $out_dir/2_pdn.odb

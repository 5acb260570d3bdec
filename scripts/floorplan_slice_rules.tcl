# Slice floorplan targets

set platform_dir $::env(PLATFORM_DIR)
set lefs [list \
  $platform_dir/lef/asap7_tech_1x_201209.lef \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $platform_dir/lef/fakeram7_128x64.lef]

set settings_file flow/slice/settings.tcl
if {[info exists ::env(CHECK_SETTINGS)]} {
  set settings_file $::env(CHECK_SETTINGS)
}

set rules [subst -nocommands -nobackslashes {
  {utilization {target 0.53 tolerance 0.03}}
  {halo {master fakeram7_128x64 x 2.16 y 1.08}}
  {pins {sides {* south {M3 M5}}}}
  {orientation {master fakeram7_128x64 sides {west MY east R0}}}
  {chains {count 4 flops SDFH* plain DFFHQN* exempt *reset_sync* in scan_in out scan_out}}
  {layers {signal M6 supply M6}}
  {settings {file $settings_file values {
    target_utilization 0.53
    max_routing_layer M6
    pin_layers {M3 M5}
    scan_chains 4
    sram_halo_x 2.16
    sram_halo_y 1.08
    power_net VDD_SW
    ground_net VSS
  }}}
}]

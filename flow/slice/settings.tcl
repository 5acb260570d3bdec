# Slice layout settings

# inputs
set design lmu_slice
set platform_dir $::env(PLATFORM_DIR)
set netlist_file $::env(SLICE_NETLIST)
set sdc_file $::env(SLICE_SDC)
set shift_sdc_file [expr {[info exists ::env(SLICE_SHIFT_SDC)] ? $::env(SLICE_SHIFT_SDC) : "constraints/lmu_slice.shift.sdc"}]
set out_dir $::env(SLICE_OUT)

# kit views
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set sram_master fakeram7_128x64
set sram_lef $platform_dir/lef/$sram_master.lef
set sram_lib $platform_dir/lib/NLDM/$sram_master.lib
foreach {corner tag} {slow SS fast FF typical TT} {
  set libs($corner) {}
  foreach group {AO INVBUF OA SIMPLE} date {211120 220122 211120 211120} {
    foreach vt {LVT SLVT} {
      lappend libs($corner) $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_$date.lib.gz
    }
  }
  foreach vt {LVT SLVT} {
    lappend libs($corner) $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
}

# cells the optimizer must not pick
# SDF and ICG stay out of repair because scan flops and clock gates are placed on purpose.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* SDF* ICG* *_ASAP7_75t_SL}

# floorplan
set target_utilization 0.53
set core_aspect 0.70
set core_margin 1.08
set site asap7sc7p5t
set row_height 0.27
set site_width 0.054
set sram_columns 2
set sram_rows 4
set sram_halo_x 2.16
set sram_halo_y 1.08
# Stacked SRAMs stand apart, so that the wire into each one's lowest read pin keeps the M4
# wide-metal spacing of 72 nm to the obstruction of the SRAM below.
set sram_gap_y 0.192
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25
set min_routing_layer M2
set max_routing_layer M6
set pin_layers {M3 M5}

# Pin order along the south edge, west to east. Lanes 0 to 7 sit above the west SRAM column and
# lanes 8 to 15 above the east column, and the beat-wide write-back and fill buses feed both columns
# from the middle.
set pin_order {
  {acc_data lanes 0 7}
  {rsp_data lanes 0 7}
  {acc_valid acc_store acc_half acc_set acc_tag acc_id acc_lanes acc_credit}
  {rsp_valid rsp_id rsp_lanes rsp_grant}
  {clk rst_n flush_req bist_start flush_done bist_done bist_fail idle scan_en scan_in scan_out}
  {miss_valid miss_set miss_tag miss_half miss_grant}
  {wb_valid wb_beat wb_set wb_tag wb_half wb_grant}
  {wb_data bits}
  {fill_valid fill_beat}
  {fill_data bits}
  {rsp_data lanes 8 15}
  {acc_data lanes 8 15}
}
set lane_bits 32

# power grid
set power_net VDD_SW
set ground_net VSS
set rail_width 0.018
set rail_pitch 0.54
set m5_strap_width 0.12
set m5_strap_spacing 0.072
set m5_strap_pitch 5.4
set m5_strap_offset 0.300
set m6_strap_width 0.288
set m6_strap_spacing 0.096
set m6_strap_pitch 5.4
set m6_strap_offset 0.513

# scan
set scan_chains 4
set scan_flop_pattern {DFFHQNx*}
set scan_swap {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_exclude {*reset_sync*}

# placement
set place_density 0.62
set clock_wire_layer M5
set routing_adjustment 0.25
set min_clock_layer M4

# clock tree
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_max_skew 20
set clock_max_slew 45
# Sign-off read hold 4.5 ps below the router's own extraction at the fast corner, and the top's flat
# timing reads a few ps less again, so hold is repaired to 10 ps.
set hold_margin 10
set setup_margin 10

# routing
set fill_cells {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L}

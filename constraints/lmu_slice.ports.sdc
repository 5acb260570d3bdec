# Tolosa-LMU slice ports

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has only a typical view, so its arcs carry a 10% derate in place of the cells' 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_128x64]

# Loads of the clamps beside the pins
set_load 2 [all_outputs]

# The timing views are written with SDC_FOR_VIEWS set, because a driving cell on the clock pin would be counted into every arc of the view.
if {![info exists ::env(SDC_FOR_VIEWS)]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# Access, from the distribution register in the slice's column
set near_input 150
set access [get_ports {acc_valid acc_store acc_half acc_set* acc_tag* acc_id* acc_lanes* acc_data*}]
set_input_delay {*}$core -max $near_input $access
set_input_delay {*}$core -min 0 $access

# Every output leaves a register and passes a clamp on its way to the top
set output_budget 650
set_output_delay {*}$core -max $output_budget [all_outputs]
set_output_delay {*}$core -min 0 [all_outputs]

# Response grant, from the grant register in the slice's column
set_input_delay {*}$core -max $near_input [get_ports rsp_grant]
set_input_delay {*}$core -min 0 [get_ports rsp_grant]

# L2 grants and fill beats, from the L2 port at the east end of the spine
set far_input 500
set link [get_ports {miss_grant wb_grant fill_valid fill_beat fill_data*}]
set_input_delay {*}$core -max $far_input $link
set_input_delay {*}$core -min 0 $link

# Reset and controls, from the sequencer at the east end of the spine
set control [get_ports {rst_n flush_req bist_start}]
set_input_delay {*}$core -max $far_input $control
set_input_delay {*}$core -min 0 $control

# Scan inputs, from the top's pins on the west edge
set_input_delay {*}$core -max $far_input [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]

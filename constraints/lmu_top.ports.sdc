# Tolosa-LMU top ports

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Loads and drivers
set_load 5 [all_outputs]
if {![info exists ::env(SDC_FOR_VIEWS)]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set csr [at_mean_arrival clk_csr]

# Request
set request [get_ports -filter "direction == input" req_*]
set_input_delay {*}$core -max 330 $request
set_input_delay {*}$core -min 0 $request
set_output_delay {*}$core -max 330 [get_ports req_ready]
set_output_delay {*}$core -min 0 [get_ports req_ready]

# Return
set_output_delay {*}$core -max 380 [get_ports rsp_*]
set_output_delay {*}$core -min 0 [get_ports rsp_*]

# L2 link
set l2_in [get_ports -filter "direction == input" l2_*]
set l2_out [get_ports -filter "direction == output" l2_*]
set_input_delay {*}$core -max 510 $l2_in
set_input_delay {*}$core -min 0 $l2_in
set_output_delay {*}$core -max 510 $l2_out
set_output_delay {*}$core -min 0 $l2_out

# Neighbor pass-through
set_input_delay {*}$core -max 425 [get_ports nbr_in_*]
set_input_delay {*}$core -min 0 [get_ports nbr_in_*]
set_output_delay {*}$core -max 425 [get_ports nbr_out_*]
set_output_delay {*}$core -min 0 [get_ports nbr_out_*]

# Register port
set csr_in [get_ports -filter "direction == input" csr_*]
set csr_out [get_ports -filter "direction == output" csr_*]
set_input_delay {*}$csr -max 2500 $csr_in
set_input_delay {*}$csr -min 0 $csr_in
set_output_delay {*}$csr -max 2500 $csr_out
set_output_delay {*}$csr -min 0 $csr_out

# Scan pins carry no functional traffic and shift runs at 10 ns, so they keep a nominal 100 ps outside the unit in both modes. The last chain runs on clk_csr.
set last [expr {[llength [get_ports scan_in*]] - 1}]
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < $last} {incr chain} {
    lappend core_scan_in [get_ports "scan_in\[$chain\]"]
    lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -max 100 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 100 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$csr -max 100 [get_ports "scan_in\[$last\]"]
set_input_delay {*}$csr -min 0 [get_ports "scan_in\[$last\]"]
set_output_delay {*}$csr -max 100 [get_ports "scan_out\[$last\]"]
set_output_delay {*}$csr -min 0 [get_ports "scan_out\[$last\]"]

# rst_n and rst_csr_n are asynchronous and reach only the clear pins of their reset synchronizers.
# Bound them to one core period so that assertion reaches every synchronizer flop within a cycle, and check no hold because release is taken again on the clock.
set_max_delay -ignore_clock_latency 943 -from [get_ports {rst_n rst_csr_n}]
set_false_path -hold -from [get_ports {rst_n rst_csr_n}]

# Signals between clk and clk_csr enter two-flop synchronizers or are held by the request and acknowledge handshake until the other side has taken them.
# Bound every crossing to one core period so that a held word has settled before its qualifier is synchronized, and check no hold because the two clocks have no phase relation.
set_max_delay -ignore_clock_latency 943 -from [get_clocks clk] -to [get_clocks clk_csr]
set_max_delay -ignore_clock_latency 943 -from [get_clocks clk_csr] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks clk_csr]
set_false_path -hold -from [get_clocks clk_csr] -to [get_clocks clk]

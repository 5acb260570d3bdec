# Slice settings off their targets

set target_utilization 0.60
set max_routing_layer M7
set pin_layers {M3 M5}
set scan_chains 4
set sram_halo_x 2.16
set sram_halo_y 1.08
set power_net VDD
set ground_net VSS

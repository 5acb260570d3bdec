rtl/lmu_pkg.sv
rtl/lmu_clock_gate.sv
rtl/lmu_csr.sv
rtl/lmu_distribute.sv
rtl/lmu_iso_clamp.sv
rtl/lmu_issue.sv
rtl/lmu_l2_port.sv
rtl/lmu_nbr_pipe.sv
rtl/lmu_request.sv
rtl/lmu_reset_sync.sv
rtl/lmu_return.sv
rtl/lmu_round_robin.sv
rtl/lmu_sequencer.sv
rtl/lmu_slice.sv
rtl/lmu_slice_bist.sv
rtl/lmu_slice_datapath.sv
rtl/lmu_slice_lookup.sv
rtl/lmu_slice_miss.sv
rtl/lmu_slice_queue.sv
rtl/lmu_slice_response.sv
rtl/lmu_slice_tags.sv
rtl/lmu_sram.sv
rtl/lmu_sync.sv
rtl/lmu_top.sv
tb/models/AND2x2_ASAP7_75t_L.sv
tb/models/AO21x2_ASAP7_75t_L.sv
tb/models/ICGx1_ASAP7_75t_L.sv
tb/models/fakeram7_128x64.sv
tb/lmu_ref_pkg.sv
tb/lmu_tb.sv

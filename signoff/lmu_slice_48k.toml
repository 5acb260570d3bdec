include = "signoff/lmu_slice_48k.limits.toml"
design = "designs/lmu_slice_48k.json"

[files]
synth = "build/48k/synth/lmu_slice/synth.v"
def = "build/48k/flow_slice/final.def"
gds = "build/48k/flow_slice/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/lmu_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lmu_slice.shift.sdc"]

[[timing.port]]
name = "*"
input_ns = [0.0, 0.15]
output_ns = [0.0, 0.65]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 2

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.5]

[[timing.port]]
name = "fill_*"
input_ns = [0.0, 0.5]

[[timing.port]]
name = "miss_grant"
input_ns = [0.0, 0.5]

[[timing.port]]
name = "wb_grant"
input_ns = [0.0, 0.5]

[[timing.port]]
name = "flush_req"
input_ns = [0.0, 0.5]

[[timing.port]]
name = "bist_start"
input_ns = [0.0, 0.5]

[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 0.5]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "The chains are stitched after placement, and the RTL ties each scan_out low."

[power]
workload = "test=storm"
from_ns = "storm_start_ns"
to_ns = "storm_end_ns"

# Store waves over dirty victims on one slice, and the storm's turns, with the slice's turn checked
[[extra_bench]]
top = "store_waves_tb"
files = ["build/48k/rtl/lmu_pkg.sv", "build/48k/rtl/lmu_csr.sv", "build/48k/rtl/lmu_distribute.sv", "build/48k/rtl/lmu_iso_clamp.sv", "build/48k/rtl/lmu_issue.sv", "build/48k/rtl/lmu_l2_port.sv", "build/48k/rtl/lmu_nbr_pipe.sv", "build/48k/rtl/lmu_request.sv", "build/48k/rtl/lmu_reset_sync.sv", "build/48k/rtl/lmu_return.sv", "build/48k/rtl/lmu_round_robin.sv", "build/48k/rtl/lmu_sequencer.sv", "build/48k/rtl/lmu_sync.sv", "build/48k/rtl/lmu_top.sv", "tb/lmu_ref_pkg.sv", "tests/store_waves_tb.sv"]
plusargs = ["+test=turn", "+test=storm_turns"]


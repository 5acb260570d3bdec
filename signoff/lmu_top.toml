include = "signoff/lmu_top.limits.toml"
design = "designs/lmu_top.json"

[files]
synth = "build/synth/lmu_top/synth.v"
def = "build/flow_top/final.def"
gds = "build/flow_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/lmu_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lmu_top.shift.sdc"]

[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 0.33]

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 0.38]

[[timing.port]]
name = "req_*"
modes = ["shift"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.330]

[[timing.port]]
name = "rsp_*"
modes = ["shift"]
output_ns = [0.0, 0.380]

[[timing.port]]
name = "l2_*"
modes = ["shift"]
input_ns = [0.0, 0.510]
output_ns = [0.0, 0.510]

[[timing.port]]
name = "nbr_*"
modes = ["shift"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]

[[timing.port]]
name = "csr_*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[macro]]
name = "lmu_slice"
lef = "build/flow_slice/lmu_slice.lef"
gds = "build/flow_slice/final.gds"
lib = { slow = "build/flow_slice/lmu_slice_slow.lib", typical = "build/flow_slice/lmu_slice_typical.lib", fast = "build/flow_slice/lmu_slice_fast.lib" }

[[crossing]]
scheme = "reset"
from = ["rst_n", "rst_csr_n"]
reason = "Each reset pin enters a two-flop reset synchronizer in its own clock domain."

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "The chains are stitched after placement, and the RTL ties each top chain's scan_out low."

[power]


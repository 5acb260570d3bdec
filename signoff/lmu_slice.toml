include = "signoff/lmu_slice.limits.toml"
design = "designs/lmu_slice.json"

[files]
synth = "build/synth/lmu_slice/synth.v"
def = "build/flow_slice/final.def"
gds = "build/flow_slice/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/lmu_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lmu_slice.shift.sdc"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "The chains are stitched after placement, and the RTL ties each scan_out low."

[power]


include = ["signoff/lmu_top.limits.toml", "signoff/lmu_top.bumps.toml"]
design = "designs/lmu_top.json"

[vars]
slice_views = "build/flow_slice"

[files]
synth = "build/synth/lmu_top/synth.v"
def = "build/flow_top_eco/final.def"
gds = "build/flow_top_eco/final.gds"

[frozen]
start = "build/flow_top/final.def"
keep = ["logic", "pins", "outline", "clock_tree"]
reason = "The power recovery ECO may only swap, resize or remove repair cells of the signed-off routed top and route its signal nets again; its function, pins, outline and clock tree stay those of the routed top."

[[mode]]
name = "func"
sdc = ["constraints/lmu_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lmu_top.shift.sdc"]

[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 0.1]

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 0.1]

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
lef = "$slice_views/lmu_slice.lef"
gds = "build/flow_slice/final.gds"
lib = { slow = "$slice_views/lmu_slice_slow.lib", typical = "$slice_views/lmu_slice_typ.lib", fast = "$slice_views/lmu_slice_fast.lib" }

[[crossing]]
scheme = "reset"
from = ["rst_n", "rst_csr_n"]
reason = "Each reset pin enters a two-flop reset synchronizer in its own clock domain."

[[crossing]]
scheme = "reset"
from = ["u_core_reset.rst_out_n", "u_csr_reset.rst_out_n"]
reason = "Each synchronized reset also gates its own domain's crossing levels ahead of the other domain's two-flop synchronizers, so that a reset's assertion takes them all to their reset values at once. It reaches nothing else in the other domain."

[[crossing]]
scheme = "synchroniser"
from = ["u_sequencer.core_active*", "u_sequencer.command_done*", "u_sequencer.command_illegal*", "u_sequencer.state_code*", "u_sequencer.core_reset_flag*", "u_sequencer.bist_fail_record*", "u_sequencer.bist_completed*"]
gated_by = ["u_core_reset.rst_out_n*"]
reason = "Levels of the sequencer that the register port reads through two-flop synchronizers. Each is held until the other side has answered, and a gate on the synchronized core reset takes them all to their reset values at its assertion, so that no set is read half cleared."

[[crossing]]
scheme = "synchroniser"
from = ["u_csr.command_request*", "u_csr.command_code*", "u_csr.reset_seen*"]
gated_by = ["u_csr_reset.rst_out_n*"]
reason = "Levels of the register port that the sequencer reads through two-flop synchronizers. The command code is set before the request rises and held until it falls, and a gate on the synchronized register reset drops the request at its assertion, before the code flops can clear."

[[allow]]
what = "unread_input"
names = ["csr_wdata"]
reason = "The register map defines write data in COMMAND[1:0] alone; csr_wdata[31:2] are reserved and ignored."

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "The chains are stitched after placement, and the RTL ties each top chain's end low at the gate that holds its scan_out low outside shift."

# Storm activity over the measured window; the bump feed points come from signoff/lmu_top.bumps.toml
[power]
workload = "test=storm"
from_ns = "storm_start_ns"
to_ns = "storm_end_ns"

# The power goals of the unit: at most 144.97 mW in the storm (a tenth of the top's own 36.3 mW
# recovered against the 148.612 mW of release 1.0's routed top), never above that 148.612 mW, and
# the top's leakage at TT at most half of release 1.0's 0.3897 mW.
[[goal]]
figure = "power_mw"
max = 144.97

[[goal]]
figure = "power_saved_mw"
value = "148.612 - power_mw"
min = 0

[[goal]]
figure = "leakage_power_mw"
max = 0.1948

# Isolation hazards, planted only for a release run
[[fault]]
name = "buffer_before_clamp"
build = "python3 tests/faults/buffer_before_clamp.py build/flow_top_eco/final.v"
needs = ["build/flow_top_eco/final.v"]
command = "make -s check-isolation NETLIST=build/flow_top_eco/final.v"
says = "reaches fault_buffer/A (BUFx2_ASAP7_75t_L), not a clamp"
release = true

[[fault]]
patch = "tests/faults/open_clamp.patch"
command = "make -s power-cycle || { grep -m 1 'clamp outputs not all zero' build/sims/power_cycle/rtl.log; exit 1; }"
says = "clamp outputs not all zero while the slices are off"
release = true

# Tolosa-LMU

Tolosa-LMU is the stack and spill local-memory unit of a GPU shader core: a
write-back cache of the core's lane-interleaved private memory in front of L2.
An always-on top (`lmu_top`) holds the request path with its address generator,
the return mux, a credit-based L2 port, the register port with the power
sequencer, and a neighbor's pass-through bus. Eight hardened slices
(`lmu_slice`, each with eight 128x64 SRAMs) sit on an externally switched rail
behind isolation clamps in the top. The design is built in ASAP7 for a 943 ps
core clock.

![Routed top of release 1.3: eight slices in two rows around the spine, the neighbor bus crossing at the centre](doc/images/top_routed.png)

The specification is [doc/plan.rst](doc/plan.rst), the port and register
interface [doc/interface.rst](doc/interface.rst), the review table
[doc/design_review.rst](doc/design_review.rst) and the integration notes
[doc/integration.rst](doc/integration.rst).

## Status

Release 1.3's layouts and sign-off runs come from commit 673bab6. It mends two reset faults of the always-on top in
both units: an `rst_n` pulse between two clock edges left a return beat and an L2
request beat at the next edge, and a register reset at the edge that raises a
command's request could power the unit down. It also holds every `scan_out` low
outside shift, so that every output but `nbr_out_data` is known after reset and
while off, on the RTL and the netlists. Both tops were laid out again from the
changed RTL and **signed off with the release bars**: `SIGNOFF PASS lmu_top`
(T25) and `SIGNOFF PASS lmu_top_48k` (DT8), after sign-off runs that wrote the
record (T24, DT7) and the final checks of both units (F11, DF3). The slices are
unchanged: their rebuilt files equal release 1.0's (`make slice-checksums`) and
release 1.2's, and their sign-off passes on the changed top RTL (S16, DS7). See
[runs/release_1_3.rst](runs/release_1_3.rst).

The power recovery ECO of release 1.1 did not close its route on the new
eight-slice top (42 routing faults left, run E12), so release 1.3's eight-slice
top is the routed top without it, and the ECO's power goals are open (see the
targets below). The ECO's scripts stay in the tree outside `make signoff` and CI
(`make signoff-eco`), and build release 1.1's ECO'd top at commit f938a0e, where
`make eco-checksums` and `make base-checksums` compare it and release 1.0's top
with their records. Releases 1.0 (f5f17c7), 1.1 (b1e312c) and 1.2 (f938a0e)
stay signed off on their own layouts. The pending list is empty.

### The eight-slice unit (release 1.3)

The top was laid out from the changed RTL through the layout flow (T23) and
signed off twice: `SIGNOFF PASS lmu_top: 29 passed` with `--record` (T24), then
`SIGNOFF PASS lmu_top: 31 passed` with the release bars (T25). `make final-checks` (F11) ran every project
check on the final netlists; its flat timing failed first on a fault of the
script (an output pin with no net), which was mended, and passed when run again.
`make handoff` wrote 45 files with every view check passing (H4). The slice is
release 1.0's (S16). Against release 1.1's ECO'd top the storm power is back
above release 1.0's, because the power recovery ECO is not on this top.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS (setup) | 943 ps, 28 ps uncertainty, 5% OCV | slice +24.6 ps; top +30.2 ps; flat across the hierarchy +29.3 ps | S16, T24, F11 |
| Hold at FF | met | slice +11.4 ps; top +10.1 ps; flat +10.1 ps | S16, T24, F11 |
| Scan shift timing | 10 ns | shift setup at SS: top +615.1 ps | T24 |
| Port budgets | request 330, return 380, L2 510, pass-through 425, register port 2,500 ps | met (sign-off slack and port skew pass; port skew at SS 14.0 ps) | T24 |
| SLVT share | at most 25% of cells | 3.44% of the unit (slice 0%, top 9,331 of 60,237 cells) | F11 |
| Slice utilization, layers | 53%, M1 to M6 | core sized for 53%, 55.5% placed; signals and grid on M1 to M6 | S16 |
| Top channels, layers | at most 12 um; signals up to M7 | 10.0 um; signals up to M7, grid on M8 and M9 | F11, T24 |
| Static IR per rail | 3% at 1.25 x storm power (2.4% at storm power), 0.6% slice and 1.8% top | slice 0.33% VDD_SW, 0.31% VSS; top VDD 1.10%, VDD_SW 1.57%, VSS 1.63% (estimates) | S16, T24 |
| Storm power, release 1.1's ECO goal | unit at most 144.97 mW | 149.59 mW, **not met** (release 1.1: 144.74 mW, release 1.0: 148.61 mW) | T24 |
| Top leakage, release 1.1's ECO goal | at most 0.1948 mW at TT | 0.406 mW, **not met** (release 1.1: 0.072 mW) | T24 |
| Load-hit latency | at most 8 cycles | 7 | T24 |
| Peak bandwidth | 64 bytes per cycle (goal at least 63.5) | 64.00 | T24 |
| Cells | about 219,000 | 182,391 logic cells at synthesis (slice 19,349 x 8, top 27,599); 270,925 placed cells | T24, F11 |
| Isolation audit | no net from a slice reaches any cell before its clamp | 6,712 pins, 6,712 clamps, 0 violations, 0 cells before a clamp | F11 |
| Power-cycle simulation | outputs known while off, workload finishes | routed netlists, slice state lost while off: 3 off windows, 10,095 checks while off and 81,797 while on, `scan_out` included, 0 unknown | F11 |
| Memory BIST | passes on the final netlist | gate-level `test=bist` passes in sign-off at both levels | S16, T24 |
| Scan shift | every chain | all 41 chains, 256 bits each, 0 wrong | F11 |
| Four-state reset | no control output unknown after reset | routed netlists, `scan_out` included: 1,738 checks, 0 unknown | F11 |
| Die area | slice at most 11,900 um2, top at most 161,500 um2 | slice 11,812.9 um2; top 160,744 um2 (566.46 x 283.77 um) | S16, T24 |
| Mutants caught | sign-off's bars | slice all; top 93.3% and 95.0% of control (three survivors, see below) | S16, T24 |
| Hand-off views | true of the layout | 45 files, every view check passing at SS, TT and FF | H4 |
| Release faults | caught | a buffer between a slice output and its clamp (isolation audit) and a clamp held open (power-cycle simulation), 2 of 2 caught | T25 |

The IR figures are estimates. Sign-off takes SRAM power from the kit's
Liberty, which charges 2.85 mW per SRAM access, against the requirements' 2.0 mW,
so the drop is overstated.

These items remain open for the eight-slice unit:

- The power recovery ECO did not close its route on release 1.3's top (E12), so
  the storm power and leakage goals of release 1.1's ECO are not met (above). Its
  scripts stay in the tree; at commit f938a0e they build release 1.1's ECO'd top.
- Three mutant survivors at the top: a clamp enable and the power-off step's
  slice reset, which the power-cycle simulation catches outside the mutant check
  (see [runs/mutants.rst](runs/mutants.rst)), and `scan_en` stuck at 1 at a top
  chain's scan output gate, which is equivalent on the RTL.
- DRC is judged on sampled windows: T24 drew 331 of the top's 1,653, with no
  judged marker.
- The scan swap rebuilds every flop outside its group, so the top's neighbor
  fences keep only their clock gates and its column zones lose their registers.
  The stages stay below the crossing by placement alone, which the floorplan rule
  checks (the derivative's swap keeps the groups).
- The UPF names the isolation enable `isolation_pass`, a net of the RTL that
  synthesis renames, so the routed netlists of both units have no net of that
  name. The clamps' enable is the tree that `u_isolation_gate` drives.
- Power by state and the drop at the measured storm were not run on release
  1.3's top; the figures below are release 1.0's and 1.1's.
- The slice's layout flow reads its port constraints once, on ideal arrivals, as
  the top's did before release 1.3; the slice's sign-off hold is +11.4 ps.

### Releases 1.1 and 1.0 of the eight-slice unit

Release 1.1 (commit b1e312c, runs S15, T21, T22, F10, H3, P3, see
[runs/release_1_1.rst](runs/release_1_1.rst)) kept release 1.0's slice and
replaced the top with a power recovery ECO of its routed database (E11), which
brought the unit's storm power to 144.74 mW and the top's leakage at TT to 0.072
mW. Release 1.0 is commit f5f17c7 (runs S11 and T14, see
[runs/release_1_0.rst](runs/release_1_0.rst)). Their final files are kept in
`runs/release_1_0.sha256`, `runs/release_1_1.sha256` and their date-free GDS
digests, which `make base-checksums` and `make eco-checksums` compare at commit
f938a0e.

#### Power by state

At TT on the routed netlists with their parasitics (runs P1 on release 1.0 and
P3 on release 1.1, `make power-states`), in mW. The SRAM share rests on the
kit's Liberty, so the VDD_SW figures are estimates. The integration notes give
the states by class and the leakage at SS and FF.

| State | VDD 1.0 | VDD 1.1 | VDD_SW (both) | Unit 1.0 | Unit 1.1 |
|---|---|---|---|---|---|
| RUN storm | 37.98 | 33.85 | 121.43 | 159.41 | 155.28 |
| RUN idle | 4.03 | 3.61 | 73.44 | 77.48 | 77.06 |
| SLICES_OFF | 4.32 | 3.87 | 0 | 4.32 | 3.87 |
| Neighbor stream | 10.99 | 9.89 | 73.44 | 84.43 | 83.33 |
| Neighbor stream in the storm | 45.01 | 40.17 | 121.46 | 166.47 | 161.63 |
| Leakage at SS (no activity) | 2.691 | 0.580 | 10.612 | 13.303 | 11.192 |

Sign-off's storm figure (148.61 mW for 1.0, 144.74 mW for 1.1) is lower,
because it counts slice 0 eight times while the storm's stores fall on slices
1, 4 and 6, and its top reads 4 to 5% under these runs (see
[runs/power_states.rst](runs/power_states.rst)).

## The 48 KB derivative

The derivative is the same unit with six slices, 48 KB in 48 SRAMs at the same
peak, signed off as `lmu_slice_48k` and `lmu_top_48k` beside the released unit,
which it leaves as released. Its RTL is the released RTL with the patches in
`derivative/rtl/` (six slices, and a write-back read-ahead in the slice that
lifts the storm from 63.10 to 64.00 bytes per cycle), and its testbench the
released one with the patch in `derivative/tb/`, since the released directed run
never ends with six slices. Its RTL is frozen at commit f804945. The specification
gives its sizes in the chapter on the derivative of [doc/plan.rst](doc/plan.rst),
and the integration notes its ports, views and power model.

![Routed derivative top of release 1.3: six slices in two rows of three, the neighbor bus crossing over the channel east of the middle column, its two fences and the three column zones in the spine](doc/images/top_48k_routed.png)

Release 1.3 lays out the derivative's top again from the changed RTL, in the
repository's own build, emptied, on 2026-12-23 and 24 (see
[runs/release_1_3.rst](runs/release_1_3.rst)). The slice's layout is release
1.2's, rebuilt with the same figures:

| Figure | lmu_slice_48k | lmu_top_48k | Run |
|---|---|---|---|
| Verdict | SIGNOFF PASS, 29 checks (release run 29 in release 1.2, same layout) | SIGNOFF PASS, 29 checks; release run 31, both release faults caught | DS7, DS6, DT7, DT8 |
| Die | 130.032 x 92.070 um, 11,972 um2 (limit at most 12,050) | 430.272 x 284.850 um, 122,563 um2 (limit at most 123,300) | DS7, DT7 |
| Utilization | 55.4% placed, core sized at 53% | cell area 8,651 um2 on the spine's 34,039 um2 (25.4%) | DS7, DT7 |
| Cells at synthesis, final | 19,764; 25,885 | 24,932; 78,598 (release 1.2: 25,116; 47,751) | DS7, DT7, DF3 |
| Setup at SS / hold at FF | +21.3 / +6.4 ps | +24.1 / +8.1 ps; flat +18.1 / +8.1 ps (release 1.2: +66.8 / +4.4 ps) | DS7, DT7, DF3 |
| Storm power at TT | 17.48 mW | 141.25 mW for the unit (release 1.2: 136.88 mW) | DS7, DT7 |
| Static drop at sign-off's basis (estimates) | VDD_SW 0.29%, VSS 0.31% | VDD 1.34%, VDD_SW 1.20%, VSS 1.50%; both levels 1.34%, 1.49%, 1.81% | DS7, DT7, DF3 |
| VDD_SW at the measured storm (estimate) | 0.30% | release 1.2's layout: 1.15 to 1.17%; both levels 1.47% (not run on release 1.3's) | DI2 |
| Storm, load hit | 64.00 bytes per cycle, 7 cycles | 64.00 bytes per cycle, 7 cycles | DS7, DT7 |
| Mutants caught | all | 90.0% of all, 95.0% of control (four survivors, see below) | DS7, DT7 |
| DRC windows | release 1.2's three draws: 67 of 140, no judged marker | 256 of 1,276 in DT7's draw, no judged marker (release 1.2's three draws: 410) | DS7, DT7, DD1 to DD4 |

`make final-checks-48k` (DF3) passed every project check on the final
netlists: isolation audit of 5,058 clamps with 0 cells before a clamp,
power-cycle and four-state reset simulations with `scan_out` checked, scan shift
through all 33 chains, SLVT share (4.43% of the unit), floorplan rules of both
levels with fence and zone membership on the placed and the final top, flat
timing, the sum of both levels' drops and gate-level BIST at both levels. `make
handoff-48k` wrote 64 files with every view check passing at SS, TT and FF (DH3).
Power by state (DP2) and the drop at the measured storm (DI2) were not run on
release 1.3's layout.

Release 1.2 changed the top's layout in two places. The scan swap now puts each
rebuilt flop back into its neighbor fence or column zone (1,026 stage registers
inside a fence box, none before), and the spine's straps on M5 to M7 stay out of
the edge channels, where their VDD stubs had made the grid tool draw four VDD
pieces on M8 that the grid does not call for (7 of the first pass's 256 DRC
windows held them, with no marker). The fences cost about 8% of wire and 2.2% of
the unit's storm power, and moved the worst hold path to the neighbor inputs.

Open for the derivative:

- DRC is judged on sampled windows: the slice's 67 of 140 over release 1.2's three
  draws, and 256 of the top's 1,276 in DT7's default draw, no judged marker.
- The derivative top's final cells grew from 47,751 to 78,598 and its storm power
  from 136.88 to 141.25 mW, with setup at SS down from +66.8 to +24.1 ps. Setup
  repair at global route inserted 28,597 buffers on paths from the L2 port's
  fill registers, whose gated clock branch arrives about 110 ps after the mean, to
  the west slices. The cause of the change from release 1.2 was not found.
- The stride weakness of the address map (finding R24): a storm at a stride of
  2^7 lines measured 32.98 bytes per cycle on 2 of the 6 slices and 32 of the 96
  sets, against 63.02 at one line (run B4, see
  [runs/derivative_stride.rst](runs/derivative_stride.rst)). The map is the
  specification's and stays.
- Four mutant survivors at the top: a clamp enable and the power-off step's slice
  reset (caught by the power-cycle simulation outside the mutant check), bit 3 of
  the return arbiter's last grant (the round-robin order is free at the ports),
  and `scan_en` stuck at 1 at a top chain's scan output gate, which is equivalent
  on the RTL.
- The testbench copy carries one patch (see above).
- The UPF's isolation enable, as for the released unit. The hand-off rewrites the
  released UPF for six slices, and its UPF check runs on the netlist of the RTL copy.
- The integration notes' mean port-register arrival of the derivative is DT4's.
- IR figures are estimates.

CI runs the derivative's RTL copy, its lock, design and bench groups at both
levels, its synthesis, early sign-off of both levels on the synthesized
netlists, the isolation audit, reset check, power-cycle simulations and the
stride bench. It leaves out the derivative's coverage, mutants, layouts and
sign-off's layout checks, which `make signoff-48k` runs.

## Use

The test command is `make ci`, which CI runs through `.ci/run`. It judges the
RTL and the testbench of both levels with the sign-off command (lock, design,
bench, mutants, coverage) and the derivative's (lock, design, bench, and the
early checks of both its levels),
synthesizes both levels of both units, places the slice through global
placement, proves the placed slice equal to its RTL, runs the early constraint
checks of both levels, holds the placed slice to its floorplan and scan targets,
and runs the project's own checks with their bad-input cases. It ends with a
line `N passed, N failed`.

| Command | What it does |
|---|---|
| `make bench`, `make bench-verilator` | testbench runs in the four-state simulator, or in Verilator |
| `make model` | model checking of the L2 link and slice pipeline protocols (outside CI) |
| `make synth` | synthesis of both levels |
| `make slice-final`, `make top-gds` | each level from synthesis to GDS and views, stage by stage |
| `make signoff` | both levels rebuilt to GDS and signed off (slice first), the rebuilt slice compared with release 1.0's, then `make final-checks` |
| `make signoff-eco` | the power recovery ECO of the routed top, its sign-off and final checks (closes at commit f938a0e, not on release 1.3's top) |
| `make top-routed-picture`, `make top-48k-routed-picture` | the pictures of the routed tops above |
| `make power-states` | power by power state on the routed netlists, with the top's static drop (`POWER_TOP_DIR=build/flow_top_eco` for the ECO'd top) |
| `make view-checks` | the abstract and timing views of both levels held to their routed layouts at every corner, with bad-input cases |
| `make final-checks` | flat timing, isolation audit, SLVT share, reset check, power-cycle and scan shift simulations, floorplan rules, on the final netlists |
| `make handoff` | views of both levels for chip integration, with their manifest |
| `make eco-checksums` | the rebuilt ECO'd top against release 1.1's files |
| `make ir-estimates` | static drop of the storm as measured against sign-off's basis (run I1) |
| `make signoff-48k` | the 48 KB derivative rebuilt to GDS at both levels, signed off, then `make final-checks-48k` |
| `make bench-48k`, `make bench-store-waves-48k`, `make bench-stride-48k` | the derivative's testbench runs, its store-wave bench and its stride bench |
| `make release-48k` | release runs of both derivative levels, after `make signoff-48k` |
| `make handoff-48k` | the derivative's views for chip integration in `build/48k/handoff`, with their manifest |
| `make power-states-48k`, `make power-table-48k`, `make ir-estimates-48k` | the derivative's power by state, its table, and its drop at the measured storm |

`make handoff` writes the views for chip integration into `build/handoff`: GDS,
LEF, Liberty and SPEF per corner, netlists with and without supply pins, SDC and
UPF of both levels, the isolation audit and the result summaries, listed with
their commands and checksums in `build/handoff/MANIFEST.rst`. The
[integration notes](doc/integration.rst) describe each view.

## Needed tools

The sign-off command `signoff` judges every level; only its SIGNOFF PASS counts
as signed off. The implementation tools, their versions and which step each one
runs are listed in [tools/README.rst](tools/README.rst). The flow also uses
OpenROAD, Yosys, Verilator and KLayout, the ASAP7 kit under `$FLOW_HOME`, and
rumur for the protocol models.

# Tolosa-LMU

Tolosa-LMU is the stack and spill local-memory unit of a GPU shader core: a
write-back cache of the core's lane-interleaved private memory in front of L2.
An always-on top (`lmu_top`) holds the request path with its address generator,
the return mux, a credit-based L2 port, the register port with the power
sequencer, and a neighbor's pass-through bus. Eight hardened slices
(`lmu_slice`, each with eight 128x64 SRAMs) sit on an externally switched rail
behind isolation clamps in the top. The design is built in ASAP7 for a 943 ps
core clock.

![Routed top of release 1.1, after the power recovery ECO: eight slices in two rows around the spine, the neighbor bus crossing at the centre](doc/images/top_eco_routed.png)

The specification is [doc/plan.rst](doc/plan.rst), the port and register
interface [doc/interface.rst](doc/interface.rst), the review table
[doc/design_review.rst](doc/design_review.rst) and the integration notes
[doc/integration.rst](doc/integration.rst).

## Status

Release 1.2 is commit f938a0e. It releases the **48 KB derivative** with six
slices, **signed off at both levels with the release bars**: `SIGNOFF PASS
lmu_slice_48k` (DS6) and `SIGNOFF PASS lmu_top_48k` (DT6), after one clean
`make signoff-48k` (DS5, DT5, and `final-checks-48k: failed: none`, DF2). The
eight-slice unit stays at release 1.1, commit b1e312c, signed off with the
release bars as `SIGNOFF PASS lmu_slice` (S15) and `SIGNOFF PASS lmu_top_eco`
(T22), and the release 1.2 build rebuilt it byte for byte (C6). Release 1.0
(commit f5f17c7, runs S11 and T14, see [runs/release_1_0.rst](runs/release_1_0.rst))
stays signed off. The pending list is empty. The derivative is described in its
own section below, and its release in [runs/release_1_2.rst](runs/release_1_2.rst).
Later commits add records and documents, the hand-off and power records of the
release build, and change no input of the layouts.

### The eight-slice unit (release 1.1)

Release 1.1 keeps release 1.0's slice and replaces the top with a power
recovery ECO of its routed database (E11): 8,364 SLVT cells swapped to LVT,
buffers sized down in three rounds (17,246 cells end on another size), 38,087
LVT cells swapped to RVT in slack bands, the nets it touched routed again, and
7 repeaters for pins that routing left over the slew limit. Logic, pins,
outline and clock tree are release 1.0's. All of it was built in one build
linked to an empty folder (see [runs/release_1_1.rst](runs/release_1_1.rst)),
on 2026-12-22:

- At commit a251120, `make slice-final top-gds` rebuilt both levels (C4), and
  `make base-checksums` found their netlists and DEFs byte-identical to release
  1.0's and their layouts equal to its date-free digests. The slice's release
  run passed (S15), and so did the base top's sign-off (T20), with release
  1.0's figures. `make top-eco-gds` then built the ECO (E11).
- At commit b1e312c, which only empties the pending list, `make signoff-eco
  SIGNOFF_ARGS=--record` ended `SIGNOFF PASS lmu_top_eco: 30 passed` (T21) and
  `final-checks: failed: none` (F10, flat timing +13.2 ps at SS and +8.2 ps at
  FF). The release run of the ECO'd top passed 32 checks, both release faults
  caught (T22). `make handoff` wrote the views from the ECO'd top with every
  view check passing (H3), and `make power-states` gave the table below (P3).
- The unit's storm power is 144.74 mW against the goal of at most 144.97 mW
  (release 1.0: 148.61 mW): the top's own power fell from 36.28 to 32.41 mW,
  and its leakage at TT from 0.390 to 0.072 mW against at most 0.195 mW. The
  ECO cost setup slack at SS (+47.2 to +10.9 ps) and 1.7 ps of hold at FF.

Release 1.1's final top (the ECO's netlist, DEF and date-free layout digest)
is kept in `runs/release_1_1.sha256` and `runs/release_1_1.gds.sha256`, and
`make signoff` compares a rebuild with it (`make eco-checksums`). After the
derivative's changes to shared scripts, a clean clone of commit fbda689 rebuilt
release 1.0's and release 1.1's final files byte for byte, with both comparisons
passing (run C5, see [runs/derivative_freeze.rst](runs/derivative_freeze.rst)).

The steps of `make signoff` were run one by one rather than as the one target,
so that the release runs and the hand-off could run beside them. Later commits
add records and documents and change no input of the layouts. Figures come
from the runs named in the tables, and [runs/README.rst](runs/README.rst) lists
every run with its commit. The chip team needs the kit's RVT views beside the
LVT and SLVT ones to read the top (see the integration notes).

These items remain open:

- Sign-off's mutant check counts three survivors at the top (29 of 30 mutants
  caught, and 18 of 20 in control logic). The testbench stays at the unit's ports
  and so cannot switch the slice rail off, and an extra bench cannot reach the
  slices in the flat design that the mutant check builds (run M3). The
  power-cycle simulation kills the open clamp and the missing power-up reset on
  the RTL and the netlists, and asserts the invariant behind the third. See
  [runs/mutants.rst](runs/mutants.rst).
- The IR figures are estimates, because the kit's SRAM Liberty charges 2.85 mW
  per access against the requirements' 2.0 mW. With the neighbor bus streaming
  during a storm, which the requirements' storm leaves out, the top's drop is
  estimated at 1.61% on VDD and 1.64% on VSS, within its 1.8% share at storm
  power (run P3; release 1.0: 2.13% and 2.10%, over it). Sign-off's basis
  charges every slice with slice 0's 14.04 mW (112.33 mW in all), while the
  storm as measured draws 121.43 mW on VDD_SW. At that power the top's VDD_SW
  drop is estimated at 1.70% to 1.84%, at or over its 1.8% share, and a slice
  that stores at 0.40% on VDD_SW and 0.37% on VSS, so VDD_SW through both levels
  is about 2.23% of the 2.4% (run I1, `make ir-estimates`, see
  [runs/ir_estimates.rst](runs/ir_estimates.rst)).
- DRC is judged on sampled windows: release 1.0's run and two further seeds drew
  553 of the top's 1,653 windows (33.5%), with no judged marker. On the ECO'd
  top, T21's default draw and two further seeds (D4, D5) drew 557 windows
  (33.7%), with no judged marker.
- The ECO removed no buffer, and left the slice as it is (see
  [runs/eco_power.rst](runs/eco_power.rst)).
- The scan swap rebuilds every flop outside its group, so the top's neighbor
  fences keep only their clock gates and its column zones lose their registers.
  The stages stay below the crossing by placement alone, which the floorplan
  rule checks. The derivative's top is fixed (release 1.2); the released top
  stays as released.
- The UPF names the isolation enable `isolation_pass`, a net of the RTL that
  synthesis renames, so the routed netlists of both units have no net of that
  name. The clamps' enable is the tree that `u_isolation_gate` drives.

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

#### Targets

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS (setup) | 943 ps, 28 ps uncertainty, 5% OCV | slice +24.6 ps; top +10.9 ps (release 1.0: +47.2 ps); flat across the hierarchy +13.2 ps (release 1.0: +47.0 ps) | S15, T21, F10 |
| Hold at FF | met | slice +11.4 ps; top +8.1 ps (release 1.0: +9.8 ps); flat +8.2 ps | S15, T21, F10 |
| Register clock, scan shift | 5 ns, 10 ns | shift setup at SS: slice +9.08 ns, ECO'd top +407.1 ps (base top +637.1 ps, T20); register clock paths timed in every corner | S15, T21 |
| Port budgets | request 330, return 380, L2 510, pass-through 425, register port 2,500 ps | met at both levels (sign-off slack and port skew pass; top port skew 11.9 ps) | T21 |
| SLVT share | at most 25% of cells | 0.31% of the unit (slice 0%, top 834 of 58,104 cells; release 1.0: 3.36%) | `make check-vt-unit` in F10 |
| Slice utilization | 53% | core sized for 53%; 55.5% placed, 58.8% routed | S15 |
| Slice layers | M1 to M6 | signals and grid on M1 to M6 | S15 |
| Top channels | at most 12 um | 10.0 um between slices and at the edges | `make top-rules` in F10 |
| Top signal layers | up to M7, M8 and M9 shared by both rails | signals up to M7, grid on M8 and M9 | T21 |
| Static IR per rail | 3% at 1.25 x storm power (2.4% at storm power), 0.6% slice and 1.8% top | slice 0.33% on VDD_SW, 0.31% on VSS; top VDD 1.00%, VDD_SW 1.57%, VSS 1.62%; VDD_SW through both levels 1.90% and VSS 1.93% of the 2.4%, all at sign-off's basis (estimates, see below) | S15, T21 |
| Storm power, ECO goal | unit at most 144.97 mW (a tenth of the top's own power recovered), never above release 1.0's 148.61 mW | 144.74 mW, met; the top's own 32.41 mW against 36.28 mW | T21 |
| Top leakage, ECO goal | at most 0.1948 mW at TT (half of release 1.0's) | 0.072 mW; 0.580 mW at SS against release 1.0's 2.69 mW | T21, P3 |
| Load-hit latency | at most 8 cycles | 7 | `test=load_hit` in S15 and T21 |
| Peak bandwidth | 64 bytes per cycle (goal at least 63.5) | 64.00 | `test=storm` in S15 and T21 |
| Cells | about 219,000 | 182,411 logic cells at synthesis (slice 19,349 x 8, top 27,619); 268,792 placed cells with buffers, tree and hold cells | T21, `make check-vt-unit` in F10 |
| Isolation audit | no net from a slice reaches any cell before its clamp | routed top: 6,712 pins, 6,712 clamps, 0 violations, 0 cells before a clamp | `make check-isolation` in F10 |
| Power-cycle simulation | outputs known while off, workload finishes | routed netlists with the slice state lost while off: 3 off windows, 10,095 checks while off, 0 unknown, 6,712 clamps watched, BENCH PASS | `make power-cycle-netlist` in F10 |
| Memory BIST | passes on the final netlist | gate-level runs of `test=bist` pass in sign-off at both levels, on the synthesized and the final netlists | S15, T21 |
| Scan shift | every chain | all 41 chains of the routed netlists, 256 bits each, 0 wrong | `make scan-shift` in F10 |
| Four-state reset | no control output unknown after reset | routed netlists: 1,452 checks, 0 unknown | `make reset-xcheck-netlist` in F10 |
| Die area | slice at most 11,900 um2, top at most 161,500 um2 | slice 11,812.9 um2 (129.06 x 91.53 um); top 160,744.4 um2 (566.46 x 283.77 um) | S15, T21 |
| Mutants caught | sign-off's bars | slice 30 of 30 and 20 of 20; top 29 of 30 and 18 of 20 (three survivors, see above) | S15, T21 |
| Hand-off views | true of the layout | top abstract equal to the ECO's routed DEF (3,141 signal pins); top and slice timing views within 5 ps of one-corner timing of the routed levels at SS, TT and FF (worst difference 3.95 ps, top setup at FF) | H3 |
| Release faults | caught | a buffer between a slice output and its clamp (isolation audit) and a clamp held open (power-cycle simulation), both caught on the ECO's netlist | T22 |

The IR figures are estimates. Sign-off takes SRAM power from the kit's
Liberty, which charges 2.85 mW per SRAM access, against the requirements' 2.0 mW,
so the drop is overstated. The storm window of `test=storm` gives the activity.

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

![Routed derivative top of release 1.2: six slices in two rows of three, the neighbor bus crossing over the channel east of the middle column, its two fences and the three column zones in the spine](doc/images/top_48k_routed.png)

A clean clone of commit f938a0e, in a folder where sign-off's lock check finds
the locked files, built it from an empty build on 2026-12-23 with `make
signoff-48k SIGNOFF_ARGS=--record` and then `make release-48k` (see
[runs/release_1_2.rst](runs/release_1_2.rst)):

| Figure | lmu_slice_48k | lmu_top_48k | Run |
|---|---|---|---|
| Verdict | SIGNOFF PASS, 28 checks; release run 29 | SIGNOFF PASS, 29 checks; release run 31, both release faults caught | DS5, DS6, DT5, DT6 |
| Die | 130.032 x 92.070 um, 11,972 um2 (limit at most 12,050) | 430.272 x 284.850 um, 122,563 um2 (limit at most 123,300) | DS5, DT5 |
| Utilization | 55.4% placed, core sized at 53% | cells on 19.8% of the spine's rows | DS5, DT5 |
| Cells at synthesis, final | 19,764; 25,885 | 25,116; 47,751 | DS5, DT5, DF2 |
| Setup at SS / hold at FF | +21.3 / +6.4 ps | +66.8 / +4.4 ps; flat +65.9 / +4.3 ps | DS5, DT5, DF2 |
| Storm power at TT | 17.48 mW | 136.88 mW for the unit (136.14 mW by state) | DT5, DP2 |
| Static drop at sign-off's basis (estimates) | VDD_SW 0.29%, VSS 0.31% | VDD 1.24%, VDD_SW 1.20%, VSS 1.50%; both levels 1.24%, 1.49%, 1.81% | DS5, DT5, DF2 |
| VDD_SW at the measured storm (estimate) | 0.30% | 1.15 to 1.17%; both levels 1.47% | DI2 |
| Storm, load hit | 64.00 bytes per cycle, 7 cycles | 64.00 bytes per cycle, 7 cycles | DS5, DT5 |
| Mutants caught | all | 96.7% of all, 90.0% of control (the released top's three survivors) | DS5, DT5 |
| DRC windows over three draws | 67 of 140, no judged marker | 410 of 1,276, no judged marker | DS5, DT5, DD1 to DD4 |

`make final-checks-48k` (DF2) passed every project check on the final
netlists: isolation audit of 5,058 clamps with 0 cells before a clamp,
power-cycle and four-state reset simulations, scan shift through all 33 chains,
SLVT share (2.79% of the unit), floorplan rules of both levels with fence and
zone membership on the placed and the final top, flat timing, the sum of both
levels' drops and gate-level BIST at both levels. `make handoff-48k` wrote 64
files with every view check passing at SS, TT and FF (DH2).

Release 1.2 changed the top's layout in two places. The scan swap now puts each
rebuilt flop back into its neighbor fence or column zone (1,026 stage registers
inside a fence box, none before), and the spine's straps on M5 to M7 stay out of
the edge channels, where their VDD stubs had made the grid tool draw four VDD
pieces on M8 that the grid does not call for (7 of the first pass's 256 DRC
windows held them, with no marker). The fences cost about 8% of wire and 2.2% of
the unit's storm power, and moved the worst hold path to the neighbor inputs.

Open for the derivative:

- DRC is judged on sampled windows (47.9% of the slice's, 32.1% of the top's).
- The stride weakness of the address map (finding R24): a storm at a stride of
  2^7 lines measured 32.98 bytes per cycle on 2 of the 6 slices and 32 of the 96
  sets, against 63.02 at one line (run B4, see
  [runs/derivative_stride.rst](runs/derivative_stride.rst)). The map is the
  specification's and stays.
- The top's three mutant survivors are the released top's.
- The testbench copy carries one patch (see above).
- The hold slack at the neighbor inputs is +4.4 ps (DT4: +10.0 ps).
- The UPF's isolation enable, as for the released unit. The hand-off rewrites the
  released UPF for six slices, and its UPF check runs on the netlist of the RTL copy.
- The integration notes' clock insertion and scan chain figures of the
  derivative are DT3's, before the fence fix.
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
| `make signoff` | both levels rebuilt to GDS and signed off (slice first), the rebuilt files compared with release 1.0's, then the top's power recovery ECO, its sign-off and `make final-checks` on its netlist |
| `make signoff-eco` | the ECO part of `make signoff` alone |
| `make top-eco-routed-picture` | the picture of the ECO'd top above |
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

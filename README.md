# Tolosa-LMU

Tolosa-LMU is the stack and spill local-memory unit of a GPU shader core: a
write-back cache of the core's lane-interleaved private memory in front of L2.
An always-on top (`lmu_top`) holds the request path with its address generator,
the return mux, a credit-based L2 port, the register port with the power
sequencer, and a neighbor's pass-through bus. Eight hardened slices
(`lmu_slice`, each with eight 128x64 SRAMs) sit on an externally switched rail
behind isolation clamps in the top. The design is built in ASAP7 for a 943 ps
core clock.

![Routed top: eight slices in two rows around the spine, the neighbor bus crossing at the centre](doc/images/top_routed.png)

The specification is [doc/plan.rst](doc/plan.rst), the port and register
interface [doc/interface.rst](doc/interface.rst), the review table
[doc/design_review.rst](doc/design_review.rst) and the integration notes
[doc/integration.rst](doc/integration.rst).

## Status

Release 1.1 is commit b998aed, and it is **not signed off**. Release 1.0
(commit f5f17c7) stays the release in which both levels are signed off (runs
S11 and T14, see [runs/release_1_0.rst](runs/release_1_0.rst)).

Release 1.1 keeps release 1.0's slice and replaces the top with a power
recovery ECO of its routed database: 8,481 SLVT cells swapped to LVT of the
same footprint, with no wire changed. All of it was made in one fresh clone
(see [runs/release_1_1.rst](runs/release_1_1.rst)):

- `make signoff` at commit 7e1704f from an empty build (run C3, 1 h 56 min)
  rebuilt both levels and ended SIGNOFF PASS for `lmu_slice` (S12) and
  `lmu_top` (T15), with every final check passing. Its netlists and DEFs are
  byte-identical to release 1.0's, and its layouts equal them apart from their
  dates (`make base-checksums`).
- At the release commit, which adds the ECO to `make signoff`, the base rebuilt
  nothing, and the ECO part ran (`make signoff-eco`). The ECO'd top ended
  `SIGNOFF OPEN lmu_top_eco: 29 passed; open: goals` (T16). Its unit power is
  147.72 mW against the goal of 144.97 mW, which swaps alone cannot reach, and
  its leakage 0.133 mW against at most 0.195 mW.
- The final checks on the ECO's netlists (F7) passed but for flat timing, which
  reads -11.1 ps of setup at SS on one path from the core reset through slice
  6's scan output clamp to `scan_out[25]`. The top's own sign-off passes it.
- `signoff run --release` passed for the slice (S13). For the ECO'd top it
  failed on the open power goal alone, which the release bars refuse, and
  caught both release faults on the ECO's netlist (T17).
- `make handoff` wrote the views from the ECO'd top and release 1.0's slice
  (H2).

Since the release, the ECO keeps the repeaters into the scan outputs out of
its swaps (E6 at commit 1b9b4db). Its sign-off is again OPEN on the power goal
alone (T18, 147.73 mW), and every final check passes, flat timing at +13.0 ps
(F8). No release run or hand-off has used E6, and only the power goal stands in
`signoff/pending`. Figures come from the
runs named in the table, and [runs/README.rst](runs/README.rst) lists every run
with its commit.

Three further attempts (E7 to E9, see
[runs/eco_power.rst](runs/eco_power.rst)) sized the top's buffers down and
swapped cells with slack to RVT. A power trial on E8 read 144.73 mW for the
unit, within the goal, but the routed databases of E7 to E9 missed the 5 ps
setup margin or left pins over the slew limit, so none was signed off. `make
signoff` now builds E10, which adds a stage that mends those pins on the routed
database. E10 ended with setup +6.6 ps at SS and hold +10.1 ps at FF on the
layout tool's extraction and no new pin over a limit; its sign-off had not
ended when these figures were written, so the power goal stays pending.

These items also remain open:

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
  estimated at 1.99% on VDD and 1.97% on VSS, over its 1.8% share (run P2).
- DRC is judged on sampled windows: release 1.0's run and two further seeds drew
  553 of the top's 1,653 windows (33.5%), with no judged marker.

### Power by state

At TT on the routed netlists with their parasitics (runs P1 on release 1.0 and
P2 on release 1.1, `make power-states`), in mW. The SRAM share rests on the
kit's Liberty, so the VDD_SW figures are estimates. The integration notes give
the states by class and the leakage at SS and FF.

| State | VDD 1.0 | VDD 1.1 | VDD_SW (both) | Unit 1.0 | Unit 1.1 |
|---|---|---|---|---|---|
| RUN storm | 37.98 | 37.10 | 121.43 | 159.41 | 158.53 |
| RUN idle | 4.03 | 3.72 | 73.44 | 77.48 | 77.16 |
| SLICES_OFF | 4.32 | 4.00 | 0 | 4.32 | 4.00 |
| Neighbor stream | 10.99 | 10.61 | 73.44 | 84.43 | 84.05 |
| Neighbor stream in the storm | 45.01 | 44.06 | 121.46 | 166.47 | 165.52 |
| Leakage at SS (no activity) | 2.691 | 1.202 | 10.612 | 13.303 | 11.814 |

Sign-off's storm figure (148.61 mW for 1.0, 147.72 mW for 1.1) is lower,
because it counts slice 0 eight times while the storm's stores fall on slices
1, 4 and 6.

### Targets

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS (setup) | 943 ps, 28 ps uncertainty, 5% OCV | slice +24.6 ps; top +12.3 ps (release 1.0: +47.2 ps); flat across the hierarchy -11.1 ps on one path, missed (release 1.0: +47.0 ps) | S13, T16, F7 |
| Hold at FF | met | slice +11.4 ps; top +9.8 ps; flat +9.8 ps | S13, T16, F7 |
| Register clock, scan shift | 5 ns, 10 ns | shift setup: slice +9.08 ns, top +637.1 ps at SS; register clock paths timed in every corner | S13, T16 |
| Port budgets | request 330, return 380, L2 510, pass-through 425, register port 2,500 ps | met at both levels (sign-off slack and port skew pass; top port skew 12.5 ps) | T16 |
| SLVT share | at most 25% of cells | 0.21% of the unit (slice 0%, top 557 of 58,097 cells; release 1.0: 3.36%) | `make check-vt-unit` in F7 |
| Slice utilization | 53% | core sized for 53%; 55.5% placed, 58.8% routed | S13 |
| Slice layers | M1 to M6 | signals and grid on M1 to M6 | S13 |
| Top channels | at most 12 um | 10.0 um between slices and at the edges | `make top-rules` in F7 |
| Top signal layers | up to M7, M8 and M9 shared by both rails | signals up to M7, grid on M8 and M9 | T16 |
| Static IR per rail | 3% at 1.25 x storm power (2.4% at storm power), 0.6% slice and 1.8% top | slice 0.33%; top VDD 1.04%, VDD_SW 1.57%, VSS 1.63%; VDD_SW through both levels 1.90% and VSS 1.94% of the 2.4% (estimates, see below) | S13, T16 |
| Storm power, ECO goal | unit at most 144.97 mW (a tenth of the top's own power recovered), never above release 1.0's 148.61 mW | 147.72 mW, missed (pending) | T16 |
| Top leakage, ECO goal | at most 0.1948 mW at TT (half of release 1.0's) | 0.133 mW; 1.20 mW at SS against release 1.0's 2.69 mW | T16, P2 |
| Load-hit latency | at most 8 cycles | 7 | `test=load_hit` in S13 and T16 |
| Peak bandwidth | 64 bytes per cycle (goal at least 63.5) | 64.00 | `test=storm` in S13 and T16 |
| Cells | about 219,000 | 182,411 logic cells at synthesis (slice 19,349 x 8, top 27,619); 268,785 placed cells with buffers, tree and hold cells | T16, `make check-vt-unit` in F7 |
| Isolation audit | no net from a slice reaches any cell before its clamp | routed top: 6,712 pins, 6,712 clamps, 0 violations, 0 cells before a clamp | `make check-isolation` in F7 |
| Power-cycle simulation | outputs known while off, workload finishes | routed netlists with the slice state lost while off: 3 off windows, 10,095 checks while off, 0 unknown, 6,712 clamps watched, BENCH PASS | `make power-cycle-netlist` in F7 |
| Memory BIST | passes on the final netlist | gate-level runs of `test=bist` pass in sign-off at both levels, on the synthesized and the final netlists | S13, T16 |
| Scan shift | every chain | all 41 chains of the routed netlists, 256 bits each, 0 wrong | `make scan-shift` in F7 |
| Four-state reset | no control output unknown after reset | routed netlists: 1,452 checks, 0 unknown | `make reset-xcheck-netlist` in F7 |
| Die area | slice at most 11,900 um2, top at most 161,500 um2 | slice 11,812.9 um2 (129.06 x 91.53 um); top 160,744.4 um2 (566.46 x 283.77 um) | S13, T16 |
| Mutants caught | sign-off's bars | slice 30 of 30 and 20 of 20; top 29 of 30 and 18 of 20 (three survivors, see above) | S13, T16 |
| Hand-off views | true of the layout | top abstract equal to the ECO's routed DEF (3,141 signal pins); top and slice timing views within 5 ps of one-corner timing of the routed levels at SS, TT and FF (worst difference 3.95 ps, top setup at FF) | H2 |
| Release faults | caught | a buffer between a slice output and its clamp (isolation audit) and a clamp held open (power-cycle simulation), both caught on the ECO's netlist | T17 |

The IR figures are estimates. Sign-off takes SRAM power from the kit's
Liberty, which charges 2.85 mW per SRAM access, against the requirements' 2.0 mW,
so the drop is overstated. The storm window of `test=storm` gives the activity.

## Use

The test command is `make ci`, which CI runs through `.ci/run`. It judges the
RTL and the testbench of both levels with the sign-off command (lock, design,
bench, mutants, coverage), synthesizes both levels, places the slice through
global placement, proves the placed slice equal to its RTL, runs the early
constraint checks of both levels, holds the placed slice to its floorplan and
scan targets, and runs the project's own checks with their bad-input cases. It
ends with a line `N passed, N failed`.

| Command | What it does |
|---|---|
| `make bench`, `make bench-verilator` | testbench runs in the four-state simulator, or in Verilator |
| `make model` | model checking of the L2 link and slice pipeline protocols (outside CI) |
| `make synth` | synthesis of both levels |
| `make slice-final`, `make top-gds` | each level from synthesis to GDS and views, stage by stage |
| `make signoff` | both levels rebuilt to GDS and signed off (slice first), the rebuilt files compared with release 1.0's, then the top's power recovery ECO, its sign-off and `make final-checks` on its netlist |
| `make signoff-eco` | the ECO part of `make signoff` alone |
| `make power-states` | power by power state on the routed netlists, with the top's static drop (`POWER_TOP_DIR=build/flow_top_eco` for the ECO'd top) |
| `make view-checks` | the abstract and timing views of both levels held to their routed layouts at every corner, with bad-input cases |
| `make final-checks` | flat timing, isolation audit, SLVT share, reset check, power-cycle and scan shift simulations, floorplan rules, on the final netlists |
| `make handoff` | views of both levels for chip integration, with their manifest |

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

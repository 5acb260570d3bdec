# Tolosa-LMU

Tolosa-LMU is the stack and spill local-memory unit of a GPU shader core: a
write-back cache of the core's lane-interleaved private memory in front of L2.
An always-on top (`lmu_top`) holds the request path with its address generator,
the return mux, a credit-based L2 port, the register port with the power
sequencer, and a neighbor's pass-through bus. Eight hardened slices
(`lmu_slice`, each with eight 128x64 SRAMs) sit on an externally switched rail
behind isolation clamps in the top. The design is built in ASAP7 for a 943 ps
core clock.

![Routed top of release 1.4, after the power recovery ECO: eight slices in two rows around the spine, the neighbor bus crossing at the centre](doc/images/top_eco_routed.png)

The specification is [doc/plan.rst](doc/plan.rst), the port and register
interface [doc/interface.rst](doc/interface.rst), the review table
[doc/design_review.rst](doc/design_review.rst) and the integration notes
[doc/integration.rst](doc/integration.rst).

## Status

Release 1.4 hands off the eight-slice unit with the power recovery ECO on release
1.3's routed top, and the 48 KB derivative of release 1.3. The eight-slice top's
layout and sign-off runs come from commit 7f28799: the ECO's scripts (run E18) on
the routed top of commit 673bab6 (T23). The slices and the derivative are release
1.3's layouts of commit 673bab6. The figures below name their runs; the records
are in [runs/release_1_4.rst](runs/release_1_4.rst) and
[runs/release_1_3.rst](runs/release_1_3.rst).

Both units are **signed off with the release bars**: `SIGNOFF PASS lmu_top_eco`
(T27) and `SIGNOFF PASS lmu_top_48k` (DT8), each after a sign-off run that wrote
the record (T26, DT7) and the final checks on its final netlists (F12, DF3). The
eight-slice top's sign-off holds the unit's three power goals and meets them:
storm power 144.66 mW (at most 144.97 mW, and no higher than release 1.0's
148.612 mW) and top leakage at TT 0.044 mW (at most 0.1948 mW). The pending list
is empty.

### The eight-slice unit

The top is release 1.3's routed top (T23) after the power recovery ECO (E18),
which swaps cells to slower threshold flavors, sizes buffers down and routes every
signal net again, and then swaps more cells on the extracted route where 15 ps of
setup remain. Sign-off's frozen check finds its logic, pins, outline and clock tree
unchanged against T23, with 50,793 cells resized, 420 added and 54,594 nets routed
again (T26). The slice is release 1.0's (S16).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS (setup) | 943 ps, 28 ps uncertainty, 5% OCV | slice +24.6 ps; top +7.1 ps; flat across the hierarchy +7.1 ps | S16, T26, F12 |
| Hold at FF | met | slice +11.4 ps; top +12.6 ps; flat +11.6 ps | S16, T26, F12 |
| Scan shift timing | 10 ns | shift setup at SS: top +482.6 ps | T26 |
| Port budgets | request 330, return 380, L2 510, pass-through 425, register port 2,500 ps | met (sign-off slack and port skew pass; port skew at SS 13.4 ps) | T26 |
| SLVT share | at most 25% of cells | 0.08% of the unit (slice 0%, top 221 of 60,657 cells) | F12 |
| Slice utilization, layers | 53%, M1 to M6 | core sized for 53%, 55.5% placed; signals and grid on M1 to M6 | S16 |
| Top channels, layers | at most 12 um; signals up to M7 | 10.0 um; signals up to M7, grid on M8 and M9 | F12, T26 |
| Static IR per rail | 3% at 1.25 x storm power (2.4% at storm power), 0.6% slice and 1.8% top | slice 0.33% VDD_SW, 0.31% VSS; top VDD 1.04%, VDD_SW 1.57%, VSS 1.62% (estimates); VDD_SW at the measured storm 2.23% through both levels | S16, T26, I2 |
| Storm power of the unit | at most 144.97 mW, and at most release 1.0's 148.612 mW | 144.66 mW (3.95 mW under release 1.0's) | T26 |
| Top leakage at TT | at most 0.1948 mW | 0.044 mW | T26 |
| Load-hit latency | at most 8 cycles | 7 | T26 |
| Peak bandwidth | 64 bytes per cycle (goal at least 63.5) | 64.00 | T26 |
| Cells | about 219,000 | 182,391 logic cells at synthesis (slice 19,349 x 8, top 27,599); 271,345 placed cells | T26, F12 |
| Isolation audit | no net from a slice reaches any cell before its clamp | 6,712 pins, 6,712 clamps, 0 violations, 0 cells before a clamp | F12 |
| Power-cycle simulation | outputs known while off, workload finishes | final netlists, slice state lost while off: 3 off windows, 10,095 checks while off and 81,797 while on, `scan_out` included, 0 unknown | F12 |
| Memory BIST | passes on the final netlist | gate-level `test=bist` passes in sign-off at both levels | S16, T26 |
| Scan shift | every chain | all 41 chains, 256 bits each, 0 wrong | F12 |
| Four-state reset | no control output unknown after reset | final netlists, `scan_out` included: 1,738 checks, 0 unknown | F12 |
| Die area | slice at most 11,900 um2, top at most 161,500 um2 | slice 11,812.9 um2; top 160,744 um2 (566.46 x 283.77 um) | S16, T26 |
| Mutants caught | sign-off's bars | slice all; top 93.3% and 95.0% of control (three survivors, see below) | S16, T26 |
| Hand-off views | true of the layout | 45 files, every view check passing at SS, TT and FF | H5 |
| Release faults | caught | a buffer between a slice output and its clamp (isolation audit) and a clamp held open (power-cycle simulation), 2 of 2 caught | T27 |

The IR figures are estimates. Sign-off takes SRAM power from the kit's
Liberty, which charges 2.85 mW per SRAM access, against the requirements' 2.0 mW,
so the drop is overstated.

These items remain open for the eight-slice unit:

- Three mutant survivors at the top: a clamp enable and the power-off step's slice
  reset, which the power-cycle simulation catches outside the mutant check
  (see [runs/mutants.rst](runs/mutants.rst)), and `scan_en` stuck at 1 at a top
  chain's scan output gate, which is equivalent on the RTL.
- DRC is judged on sampled windows: T26 drew 331 of the top's 1,653, with no
  judged marker.
- The flow's timing reads the top's setup more optimistically than sign-off does,
  with the same extraction rules: a path through the isolation tree 13.1 ps faster
  in E17, and the worst setup +14.3 ps in E18 against sign-off's +7.1 ps (T26). The
  ECO's threshold stage keeps 15 ps of setup for that reason; the cause of the
  difference was not found.
- The scan swap rebuilds every flop outside its group, so the top's neighbor
  fences keep only their clock gates and its column zones lose their registers.
  The stages stay below the crossing by placement alone, which the floorplan rule
  checks (the derivative's swap keeps the groups).
- The UPF names the isolation enable `isolation_pass`, a net of the RTL that
  synthesis renames, so the final netlists of both units have no net of that
  name. The clamps' enable is the tree that `u_isolation_gate` drives.
- The slice's layout flow reads its port constraints once, on ideal arrivals; the
  slice's sign-off hold is +11.4 ps.

#### Power by state

At TT on the final netlists with their parasitics (run P4, `make power-states`),
in mW. The SRAM share rests on the kit's Liberty, so the VDD_SW figures are
estimates. [doc/power_states.rst](doc/power_states.rst) splits each rail by class,
and the integration notes give the leakage at SS and FF.

| State | VDD | VDD_SW | Unit |
|---|---|---|---|
| RUN storm | 33.74 | 121.43 | 155.17 |
| RUN idle | 3.49 | 73.44 | 76.93 |
| SLICES_OFF | 3.75 | 0 | 3.75 |
| Neighbor stream | 10.12 | 73.44 | 83.56 |
| Neighbor stream in the storm | 40.45 | 121.46 | 161.90 |
| Leakage at SS (no activity) | 0.379 | 10.612 | 10.991 |

Sign-off's storm figure (144.66 mW, T26) is lower, because it counts slice 0
eight times while the storm's stores fall on slices 1, 4 and 6, and its top
reads 4.4% under this run.

### Earlier releases

Releases 1.0 (commit f5f17c7), 1.1 (b1e312c), 1.2 (f938a0e) and 1.3 (3df9f07)
stay signed off on their own layouts; their records are in `runs/`. `make
base-checksums` and `make eco-checksums` compare a rebuild with release 1.0's and
1.1's final files, and run at commit f938a0e, where the ECO's scripts build
release 1.1's top.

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

The derivative's layouts are those of release 1.3, commit 673bab6 (see
[runs/release_1_3.rst](runs/release_1_3.rst)): its slice's layout is release
1.2's, and its top was laid out from release 1.3's RTL.

| Figure | lmu_slice_48k | lmu_top_48k | Run |
|---|---|---|---|
| Verdict | SIGNOFF PASS, 29 checks (release run 29 in release 1.2, same layout) | SIGNOFF PASS, 29 checks; release run 31, both release faults caught | DS7, DS6, DT7, DT8 |
| Die | 130.032 x 92.070 um, 11,972 um2 (limit at most 12,050) | 430.272 x 284.850 um, 122,563 um2 (limit at most 123,300) | DS7, DT7 |
| Utilization | 55.4% placed, core sized at 53% | cell area 8,651 um2 on the spine's 34,039 um2 (25.4%) | DS7, DT7 |
| Cells at synthesis, final | 19,764; 25,885 | 24,932; 78,598 | DS7, DT7, DF3 |
| Setup at SS / hold at FF | +21.3 / +6.4 ps | +24.1 / +8.1 ps; flat +18.1 / +8.1 ps | DS7, DT7, DF3 |
| Storm power at TT | 17.48 mW | 141.25 mW for the unit at sign-off; 140.54 mW in power by state | DS7, DT7, DP3 |
| Static drop at sign-off's basis (estimates) | VDD_SW 0.29%, VSS 0.31% | VDD 1.34%, VDD_SW 1.20%, VSS 1.50%; both levels 1.34%, 1.49%, 1.81% | DS7, DT7, DF3 |
| VDD_SW at the measured storm (estimate) | 0.30% | 1.15 to 1.17%; both levels 1.47% | DI3 |
| Storm, load hit | 64.00 bytes per cycle, 7 cycles | 64.00 bytes per cycle, 7 cycles | DS7, DT7 |
| Mutants caught | all | 90.0% of all, 95.0% of control (four survivors, see below) | DS7, DT7 |
| DRC windows | 67 of 140 in three draws of the same layout, no judged marker | 256 of 1,276 in DT7's draw, no judged marker | DS7, DT7, DD1 to DD4 |

`make final-checks-48k` (DF3) passed every project check on the final
netlists: isolation audit of 5,058 clamps with 0 cells before a clamp,
power-cycle and four-state reset simulations with `scan_out` checked, scan shift
through all 33 chains, SLVT share (4.43% of the unit), floorplan rules of both
levels with fence and zone membership on the placed and the final top, flat
timing, the sum of both levels' drops and gate-level BIST at both levels. `make
handoff-48k` wrote 64 files with every view check passing at SS, TT and FF (DH3).
Power by state (DP3, `make power-states-48k`, in
[doc/power_states_48k.rst](doc/power_states_48k.rst)) and the drop at the measured
storm (DI3, `make ir-estimates-48k`) ran on these layouts. The derivative's scan
swap keeps each rebuilt stage register in its neighbor fence or column zone, and
the spine's straps on M5 to M7 stay out of the edge channels.

Open for the derivative:

- DRC is judged on sampled windows: the slice's 67 of 140 over release 1.2's three
  draws, and 256 of the top's 1,276 in DT7's default draw, no judged marker.
- The derivative top holds 78,598 cells where release 1.2's held 47,751, and its
  storm power is 141.25 mW against release 1.2's 136.88 mW, with setup at SS
  +24.1 ps against +66.8 ps. Setup repair at global route inserted 28,597 buffers on
  paths from the L2 port's fill registers, whose gated clock branch arrives about
  110 ps after the mean, to the west slices. The cause was not found.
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
| `make signoff` | both levels rebuilt to GDS and signed off (slice first), the rebuilt slice compared with release 1.0's, then `make signoff-eco` |
| `make signoff-eco` | the power recovery ECO of the routed top to GDS, its sign-off as `lmu_top_eco` and `make final-checks` on its final netlists |
| `make top-eco-routed-picture`, `make top-48k-routed-picture` | the pictures of the handed-off tops above |
| `make power-states`, `make power-table` | power by power state on the final netlists, with the top's static drop, and its table |
| `make clock-latency` | clock insertion delay of the handed-off top at SS, TT and FF |
| `make view-checks` | the abstract and timing views of both levels held to their routed layouts at every corner, with bad-input cases |
| `make final-checks` | flat timing, isolation audit, SLVT share, reset check, power-cycle and scan shift simulations, floorplan rules, on the final netlists |
| `make handoff` | views of both levels for chip integration, with their manifest |
| `make ir-estimates` | static drop of the storm as measured against sign-off's basis, after `make power-states` |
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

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

Release 1.0 is commit f5f17c7, and both levels are signed off. It was made in
one fresh clone (see [runs/release_1_0.rst](runs/release_1_0.rst)). The clean
run C2 (`make signoff` at commit 237bced, 2 h 40 min) rebuilt both levels from
the RTL and ended SIGNOFF PASS for `lmu_slice` (run S10) and `lmu_top` (run
T12), with every final check passing. At the release commit, which changes no
input of the layout, `signoff run --release` then passed at both levels (runs
S11 and T14, the top after the slice), the final checks passed again (F5) and
`make handoff` wrote and checked the views for chip integration (H1). Both
release faults, a buffer before a clamp and a clamp held open, were caught. A
first top run with the release bars (T13) started in the same second as the
slice's and failed `levels` for want of a slice run, which T14 then had. The
pending list is empty, and the RTL is frozen at commit 1a3f689. Figures come
from the release runs S11, T14 and F5 at commit f5f17c7 unless the table names
another run, and [runs/README.rst](runs/README.rst) lists every run with its
commit.

These items remain open, and none of them fails sign-off:

- Sign-off's mutant check counts three survivors at the top (29 of 30 mutants
  caught, and 18 of 20 in control logic). The testbench stays at the unit's ports
  and so cannot switch the slice rail off, and an extra bench cannot reach the
  slices in the flat design that the mutant check builds (run M3). The
  power-cycle simulation kills the open clamp and the missing power-up reset on
  the RTL and the netlists, and asserts the invariant behind the third. See
  [runs/mutants.rst](runs/mutants.rst).
- The IR figures are estimates, because the kit's SRAM Liberty charges 2.85 mW
  per access against the requirements' 2.0 mW.
- DRC is judged on sampled windows: the release run and two further seeds drew
  553 of the top's 1,653 windows (33.5%), with no judged marker.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS (setup) | 943 ps, 28 ps uncertainty, 5% OCV | slice +24.6 ps; top +47.2 ps; flat across the hierarchy +47.0 ps | S11, T14, F5 |
| Hold at FF | met | slice +11.4 ps; top +9.8 ps; flat +9.8 ps | S11, T14, F5 |
| Register clock, scan shift | 5 ns, 10 ns | shift setup: slice +9.08 ns, top +637.1 ps at SS; register clock paths timed in every corner | S11, T14 |
| Port budgets | request 330, return 380, L2 510, pass-through 425, register port 2,500 ps | met at both levels (sign-off slack and port skew pass; top port skew 12.5 ps) | T14 |
| SLVT share | at most 25% of cells | 3.36% of the unit (slice 0%, top 9,038 of 58,097 cells) | `make check-vt-unit` in F5 |
| Slice utilization | 53% | core sized for 53%; 55.5% placed, 58.8% routed | S11 |
| Slice layers | M1 to M6 | signals and grid on M1 to M6 | S11 |
| Top channels | at most 12 um | 10.0 um between slices and at the edges | `make top-rules` in F5 |
| Top signal layers | up to M7, M8 and M9 shared by both rails | signals up to M7, grid on M8 and M9 | T14 |
| Static IR per rail | 3% at 1.25 x storm power (2.4% at storm power), 0.6% slice and 1.8% top | slice 0.33%; top VDD 1.05%, VDD_SW 1.57%, VSS 1.63%; VDD_SW through both levels 1.90% and VSS 1.94% of the 2.4% (estimates, see below) | S11, T14 |
| Load-hit latency | at most 8 cycles | 7 | `test=load_hit` in S11 and T14 |
| Peak bandwidth | 64 bytes per cycle (goal at least 63.5) | 64.00 | `test=storm` in S11 and T14 |
| Cells | about 219,000 | 182,411 logic cells at synthesis (slice 19,349 x 8, top 27,619); 268,785 placed cells with buffers, tree and hold cells | T14, `make check-vt-unit` in F5 |
| Isolation audit | no net from a slice reaches any cell before its clamp | routed top: 6,712 pins, 6,712 clamps, 0 violations, 0 cells before a clamp | `make check-isolation` in F5 |
| Power-cycle simulation | outputs known while off, workload finishes | routed netlists with the slice state lost while off: 3 off windows, 10,095 checks while off, 0 unknown, 6,712 clamps watched, BENCH PASS | `make power-cycle-netlist` in F5 |
| Memory BIST | passes on the final netlist | gate-level runs of `test=bist` pass in sign-off at both levels, on the synthesized and the final netlists | S11, T14 |
| Scan shift | every chain | all 41 chains of the routed netlists, 256 bits each, 0 wrong | `make scan-shift` in F5 |
| Four-state reset | no control output unknown after reset | routed netlists: 1,452 checks, 0 unknown | `make reset-xcheck-netlist` in F5 |
| Die area | slice at most 11,900 um2, top at most 161,500 um2 | slice 11,812.9 um2 (129.06 x 91.53 um); top 160,744.4 um2 (566.46 x 283.77 um) | S11, T14 |
| Mutants caught | sign-off's bars | slice 30 of 30 and 20 of 20; top 29 of 30 and 18 of 20 (three survivors, see above) | S11, T14 |
| Hand-off views | true of the layout | top abstract equal to the routed DEF (3,141 signal pins); top and slice timing views within 5 ps of one-corner timing of the routed levels at SS, TT and FF (worst difference 3.95 ps, top setup at FF) | V2 in H1 |
| Release faults | caught | a buffer between a slice output and its clamp (isolation audit) and a clamp held open (power-cycle simulation), both caught | T14 |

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
| `make signoff` | both levels rebuilt to GDS, signed off (slice first), then `make final-checks` |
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

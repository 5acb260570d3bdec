# Tolosa-LMU

Tolosa-LMU is the stack and spill local-memory unit of a GPU shader core: a
write-back cache of the core's lane-interleaved private memory in front of L2.
An always-on top (`lmu_top`) holds the request path with its address generator,
the return mux, a credit-based L2 port, the register port with the power
sequencer, and a neighbor's pass-through bus. Eight hardened slices
(`lmu_slice`, each with eight 128x64 SRAMs) sit on an externally switched rail
behind isolation clamps in the top. The design is built in ASAP7 for a 943 ps
core clock.

![Placed top: eight slices in two rows around the spine](doc/images/top_placed.png)

The specification is [doc/plan.rst](doc/plan.rst), the port and register
interface [doc/interface.rst](doc/interface.rst), the review table
[doc/design_review.rst](doc/design_review.rst) and the integration notes
[doc/integration.rst](doc/integration.rst).

## Status

The design is **not signed off**. Both levels are synthesized, placed on their
designed floorplans and held to their constraints; clock trees, routing, GDS
and the full sign-off are open. The figures below come from commit c89477f and
the runs named in the table; [runs/README.rst](runs/README.rst) lists every
deciding run.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS (setup) | 943 ps, 28 ps uncertainty, 5% OCV | slice placed WNS +32.7 ps; top placed WNS -71.0 ps before the scan-pin budget fix, worst register endpoint -1.5 ps | S3 (36571c7), T5 (6a2812c) |
| Hold at FF | met | not run | |
| Register clock, scan shift | 5 ns, 10 ns | constrained, early checks pass; not timed with parasitics | `make ci` |
| Port budgets | request 330, return 380, L2 510, pass-through 425, register port 2,500 ps | constrained, early checks pass | `make ci` |
| SLVT share | at most 25% of cells | synthesis 0% at both levels; placed top 17.9% | first synthesis, T5 |
| Slice utilization | 53% | core sized for 53%, 55.3% after placement | S3 |
| Slice layers | M1 to M6 | not routed | |
| Top channels | at most 12 um | 10.04 um between slices, 10.26 um at the edges | T5 |
| Top signal layers | up to M7 | not routed | |
| Static IR per rail | 3% at 1.25 x storm power | not run | |
| Load-hit latency | at most 8 cycles | 7 | `test=load_hit` |
| Peak bandwidth | 64 bytes per cycle (goal at least 60) | 64.00 | `test=storm` |
| Cells | about 219,000 | 182,416 logic cells at first synthesis (slice 19,349 x 8, top 27,624) | first synthesis |
| Isolation audit | no net from a slice reaches any cell before its clamp | 6,712 pins, 6,712 clamps, 0 violations on the synthesized top; routed netlist not run | `make check-isolation` |
| Power-cycle simulation | outputs known while off, workload finishes | on the RTL; routed netlists not run | `make power-cycle` |
| Memory BIST | passes on the final netlist | passes on the RTL (`test=bist`); final netlist not run | |
| Four-state reset | no control output unknown after reset | passes on the RTL and the synthesized netlists | `make reset-xcheck` |

Open items with their figures stand in [signoff/pending](signoff/pending).

## Use

The test command is `make ci`, which CI runs through `.ci/run`. It judges the
RTL and the testbench of both levels with the sign-off command (lock, design,
bench, mutants), synthesizes both levels, places the slice, proves the placed
slice equal to its RTL, runs the early constraint checks of both levels, holds
the placed slice to its floorplan and scan targets, and runs the project's own
checks with their bad-input cases. It ends with a line `N passed, N failed`.

| Command | What it does |
|---|---|
| `make bench` | testbench runs in the four-state simulator |
| `make bench-verilator` | testbench runs in Verilator |
| `make model` | model checking of the L2 link and slice pipeline protocols (outside CI) |
| `make synth` | synthesis of both levels |
| `make slice-place`, `make top-place` | floorplan, power grid, scan and placement of each level |
| `make signoff-early` | constraint and tap checks of both levels |
| `make signoff` | full sign-off of the slice, then the top |

## Needed tools

The sign-off command `signoff` judges every level; only its SIGNOFF PASS counts
as signed off. The implementation tools, their versions and which step each one
runs are listed in [tools/README.rst](tools/README.rst). The flow also uses
OpenROAD, Yosys, Verilator and KLayout, the ASAP7 kit under `$FLOW_HOME`, and
rumur for the protocol models.

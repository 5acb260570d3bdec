Release 1.2: the 48 KB derivative
=================================

Release 1.2 makes the 48 KB derivative (``lmu_slice_48k`` and ``lmu_top_48k``) a
release for chip integration. Its RTL stays frozen at commit f804945. The top's
layout changes in two places that the first pass's record left open, the
neighbor fences and the power grid in the edge channels, and the slice stays as
it was in DS3. The released unit (releases 1.0 and 1.1) is rebuilt beside it and
still matches its checksums.

The release commit is f938a0e. A clean clone of it, in a folder where
``signoff lock`` finds the locked files (lock judged and passed), built the
derivative from an empty build on 2026-12-23 with ``make signoff-48k
SIGNOFF_ARGS=--record`` as one target and then ``make release-48k``, and, beside
them, rebuilt the released unit with ``make slice-final top-gds`` and ``make
top-eco-gds`` and compared it with ``make base-checksums`` and ``make
eco-checksums``.

Fences and column zones
-----------------------

The top's floorplan puts the first and the last neighbor stage into two fences
under the bus's crossing, and the registers that drive each slice pair's access
and grant pins into a zone in the middle of their column. The scan swap rebuilds
every flop as its scan twin under the same name, and a rebuilt instance belongs
to no group. After the swap the fences held only their clock gates and the
zones nothing, in both the released and the derivative top, so placement kept
the stages below the crossing without a fence. The first pass's final layout
(DT3) had all 1,026 stage registers under the crossing and none inside a fence
box.

The swap now notes each flop's group and puts its twin back into it, when the
settings ask for it (``scan_keep_groups``, set for the derivative alone, since
the released top stays as released). The derivative's floorplan rule gained a
membership test: every stage register reached from ``nbr_in_*`` must belong to
``nbr_stage_in``, every one that reaches ``nbr_out_*`` to ``nbr_stage_out``, and
every register that drives a slice's ``acc_*`` or ``rsp_grant`` pin through
buffers to a column zone, with no zone empty. It runs on the placed layout
(``make top-members-placed-48k``) and, with the other rules, on the final one
(``make top-rules-48k``), and both are steps of ``make final-checks-48k``. On
the first pass's layouts it failed::

   floorplan_top: PASS neighbor stages below the crossing: 1026 stage registers, 0 outside the spine under the fences, 0 inside a fence box
   floorplan_top: FAIL fence and zone members: 4366 registers checked, 3 column zones: 513 of 513 nbr_in stage
     registers outside nbr_stage_in (...), 513 of 513 nbr_out stage registers outside nbr_stage_out (...),
     u_distribute.g_column\[0\].data\[0\]$_DFF_P_ drives g_slice\[0\].u_slice/acc_data[0] outside every column zone, ... and 3338 more

The bad case of the rule's self-test (``make floorplan-selftest-48k``) takes
every register out of ``nbr_stage_out`` and ``column_1``, and the rule fails on
it. On the release build the swap reports each group full, and the rule passes
on both layouts::

   scan: group nbr_stage_in holds 514 cells, 513 scan flops
   scan: group nbr_stage_out holds 514 cells, 513 scan flops
   scan: group column_0 holds 559 cells, 559 scan flops
   floorplan_top: PASS neighbor stages below the crossing: 1026 stage registers, 0 outside the spine under the fences, 1026 inside a fence box
   floorplan_top: PASS fence and zone members: 4368 registers checked, 3 column zones

.. list-table:: The derivative top before and after the fix
   :header-rows: 1

   * - Figure
     - First pass (DT3, DT4)
     - Release 1.2 (DT5)
   * - Stage registers inside a fence box
     - 0 of 1,026
     - 1,026 of 1,026
   * - Worst setup after placement, ideal clocks
     - +101.1 ps
     - +61.8 ps
   * - Global route wire length
     - 1,820,158 um
     - 1,996,520 um
   * - Setup at SS, hold at FF (sign-off)
     - +59.1 ps, +10.0 ps
     - +66.8 ps, +4.4 ps
   * - Wire length (sign-off)
     - 1,681,610 um
     - 1,811,630 um
   * - Storm power of the unit (sign-off)
     - 133.95 mW
     - 136.88 mW

The fenced stages pull their nets into two 72 um boxes, so the wires grow by
about 8% and the unit's storm power by 2.2%. The router's first pass started
from 53,104 violations instead of 33,815 and ended clean. The worst hold path
at FF is now ``nbr_in_data[341]`` into its stage register, which stands next to
its pin inside the fence (+4.4 ps in DT5, +4.3 ps in flat timing).

Power grid in the edge channels
-------------------------------

The spine's grid draws straps on M5, M6 and M7 over the whole core, and the
slices cut them off in the north and south edge channels, which hold no rows.
Over the slice rows M8 carries only VSS and VDD_SW, so the VDD stubs on M7 left
in the edge channels had no VDD strap above them, and the grid tool joined them
with VDD pieces on M8 of its own (``PDN-0178`` named a channel it could not join).
The first pass's grid had four such pieces: two 1.6 um wide at y = 278.756 um
and two 0.05 um wide at y = 0.116 um, with 72 VDD stubs on M7 wholly inside the
edge channels. The grid now puts blockages on M5 to M7 over both edge channels
while the grid tool runs, and removes them after it. The release layout has no
VDD on M8 outside the spine and no VDD stub inside an edge channel, and the
grid tool warns of no channel.

Of DT4's 256 sampled DRC windows, 7 held parts of the stray pieces (windows 221,
230, 231, 233 and 239 among them), with no judged marker. None of the 768
windows drawn on the release layout (DT5 and seeds 2 and 3) holds a shape on
M8 at those heights.

The committed bump feed points of the derivative were found to be the first
pass's (DT1, M9 lattice offset 2.64 um), 0.08 um west of the frozen grid's
strap centres. They still lay on the 1.6 um straps, so DT4's drop stands, and
``make top-bumps-48k`` now wrote them from the release grid.

.. list-table:: Static drop of the top's grid before placement, % of 0.7 V (17.7 mW a slice, 33.85 mW over the spine's taps)
   :header-rows: 1

   * - Grid
     - Solver
     - VDD
     - VDD_SW
     - VSS
   * - Frozen floorplan, first pass's grid
     - open (sign-off's)
     - 1.032
     - 1.214
     - 1.521
   * - Release grid (G2)
     - open (sign-off's)
     - 1.051
     - 1.214
     - 1.521
   * - Release grid (G2)
     - layout tool
     - 1.054
     - 0.974
     - 1.019

The VDD stubs in the edge channels had carried a little of the spine's current
around the rows' ends, so VDD reads 0.02% more. VDD_SW and VSS do not change.

Release faults
--------------

The derivative top's configuration now lists the released top's release faults:
``tests/faults/buffer_before_clamp.py`` on ``build/48k/flow_top/final.v``, judged
by ``make check-isolation-48k``, and ``tests/faults/open_clamp.patch`` on the RTL,
judged by ``make power-cycle-48k``. Each was first seen caught by hand on the
frozen build::

   check_isolation: cells before a clamp 1 (on 1 nets)
     VIOLATION g_slice[3].u_slice/rsp_data[296]: net _07039_ reaches fault_buffer/A (BUFx2_ASAP7_75t_L), not a clamp
   power_cycle: 2914.228 ns: slice 0: clamp outputs not all zero while the slices are off

DRC with further seeds
----------------------

Sign-off judges DRC on sampled windows. Both derivative levels were also run
with ``--only drc --seed 2`` and ``--seed 3`` (runs DD1 to DD4) on layouts whose
date-free digests equal the release build's (slice
``018abc37...``, top ``874a705e...``), and ``scripts/drc_windows.py`` counted
the windows that the runs drew together.

.. list-table::
   :header-rows: 1

   * - Level
     - Draw
     - Windows
     - New windows
     - Judged markers
     - Markers not judged (rules)
   * - slice
     - default (DS5)
     - 36 of 140
     - 36
     - 0
     - 17,286 (10)
   * - slice
     - seed 2 (DD1)
     - 36
     - 19
     - 0
     - 16,133 (10)
   * - slice
     - seed 3 (DD2)
     - 36
     - 12
     - 0
     - 17,219 (10)
   * - top
     - default (DT5)
     - 256 of 1,276
     - 256
     - 0
     - 248,619 (16)
   * - top
     - seed 2 (DD3)
     - 256
     - 92
     - 0
     - 254,751 (16)
   * - top
     - seed 3 (DD4)
     - 256
     - 62
     - 0
     - 242,699 (16)

Together the three draws covered 67 of the slice's 140 windows (47.9%) and 410
of the top's 1,276 (32.1%). The markers not judged lie in the rules that stock
blocks break too, as sign-off reports them.

Sign-off and final checks (DS5, DT5, DF2)
-----------------------------------------

``make signoff-48k SIGNOFF_ARGS=--record`` ended with every step passing::

   SIGNOFF PASS lmu_slice_48k: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS lmu_top_48k: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   final-checks-48k: failed: none
   signoff-48k: failed steps: none

.. list-table::
   :header-rows: 1

   * - Figure
     - lmu_slice_48k (DS5)
     - lmu_top_48k (DT5)
   * - Die
     - 130.032 x 92.070 um, 11,972 um² (at most 12,050)
     - 430.272 x 284.850 um, 122,563 um² (at most 123,300)
   * - Utilization
     - 55.4% placed (core sized at 53.0%)
     - standard cells on 6,733 of the spine's 34,039 um² (19.8%)
   * - Cells at synthesis (sign-off's count)
     - 19,764
     - 25,116
   * - Cells in the final netlist (SLVT share check's count)
     - 25,885
     - 47,751
   * - Setup at SS, hold at FF
     - +21.3 ps, +6.4 ps
     - +66.8 ps, +4.4 ps
   * - Storm power at TT
     - 17.48 mW
     - 136.88 mW for the unit
   * - Static drop (estimates)
     - VDD_SW 0.29%, VSS 0.31%
     - VDD 1.24%, VDD_SW 1.20%, VSS 1.50%
   * - Storm, load hit
     - 64.00 bytes per cycle, 7 cycles
     - 64.00 bytes per cycle, 7 cycles
   * - Mutants caught
     - all and control: 100%
     - all 96.7%, control 90.0% (the released top's three survivors)
   * - Coverage (lines, branches)
     - 98.1%, 98.3%
     - 99.1%, 99.1%

The slice's layout and figures equal DS3's and DS4's. ``make final-checks-48k``
(DF2) passed every step on the final netlists:

* Flat timing of the top with six linked slices: setup +65.9 ps at SS
  (``req_offset[147]`` into ``u_request.ready_q``), hold +4.3 ps at FF
  (``nbr_in_data[341]`` into its stage register), shift setup at SS +712.2 ps.
* Isolation audit: 5,058 slice output pins, 5,058 clamps, 0 cells before a clamp.
* SLVT share: 2.79% of the unit's 203,061 cells (top 11.88%, slice none).
* Four-state reset: 1,452 checks, 0 unknown. Power cycle of the routed netlists:
  10,020 checks while off, 0 unknown, all 5,058 clamp gates checked.
* Scan shift: all 33 chains, 256 bits each, 0 wrong (slice chains 1,265 and
  1,266 flops, the top's eight ``clk`` chains 824 to 829, its ``clk_csr`` chain 70).
* Floorplan rules of both levels, with the membership test on the placed and the
  final top.
* Drop through both levels: VDD 1.24%, VDD_SW 1.49%, VSS 1.81%, each within 2.4%.
* Gate-level BIST at both levels on the final netlists, from the sign-off
  reports of the very DEFs handed off.

Release runs (DS6, DT6)
-----------------------

``make release-48k`` ran both release runs after ``make signoff-48k`` in the same
build, the slice's into the folder that the top's levels check reads::

   SIGNOFF PASS lmu_slice_48k: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS lmu_top_48k: 31 passed; not applicable: frozen, antenna, rebuilt
   PASS  faults       2 of 2 items passed, 38 s
   release-48k: failed: none

Both release faults of the top were planted and caught. The lock, the outline goals
of the limits and the comparison with the records of DS5 and DT5 passed at both
levels, with the figures of DS5 and DT5.

Power and hand-off (DP2, DI2, DH2)
----------------------------------

After the release runs, ``make power-table-48k ir-estimates-48k`` ran on the
release build (record in ``derivative_power.rst``, table in the integration
notes): the storm draws 136.14 mW (sign-off 136.88 mW), 33.41 mW of it on VDD and
102.73 mW on VDD_SW. At that measured power the top's VDD_SW drop is estimated at
1.15% to 1.17% (sign-off's basis 1.20%), and VDD_SW through both levels at 1.47%
of 2.4%. The layout tool's solve of the top in the storm reads 1.50% on VDD and
1.33% on VSS, and with the neighbor stream 1.77% and 1.71%, within the top's
1.8% share. All of these are estimates.

``make handoff-48k`` then wrote 64 files into ``build/48k/handoff`` with its
manifest (129 files with the command records), every view check passing at SS,
TT and FF, isolation audit, power cycle, UPF checks and the result summary
passing. The clone's tree then held the records of these runs, so the manifest
names commit de5f980 as a modified tree. The top's views, one corner per session,
read setup and hold of 54.1 and 4.7 ps at SS, 177.9 and 6.8 ps at TT, and 217.1
and 3.9 ps at FF.

Released unit (C6)
------------------

In the same clone and build, ``make slice-final top-gds`` rebuilt release 1.0's
levels and ``make top-eco-gds`` release 1.1's top::

   build/flow_slice/final.v: OK
   build/flow_slice/final.def: OK
   build/flow_top/final.v: OK
   build/flow_top/final.def: OK
   gds_digest: build/flow_slice/final.gds: OK (4871073 records)
   gds_digest: build/flow_top/final.gds: OK (21444547 records)
   build/flow_top_eco/final.v: OK
   build/flow_top_eco/final.def: OK
   gds_digest: build/flow_top_eco/final.gds: OK (23745009 records)

The scan swap's and the grid's new code runs for the derivative alone, and the
released files are byte for byte as released.

What stays open
---------------

* DRC is judged on sampled windows: 47.9% of the slice's and 32.1% of the top's
  windows over three draws, with no judged marker.
* The stride weakness of the address map (finding R24): a storm at a stride of
  2^7 lines measured 32.98 bytes per cycle on 2 of 6 slices and 32 of 96 sets,
  against 63.02 at one line (run B4, ``derivative_stride.rst``). The map is the
  specification's and stays.
* The top's three mutant survivors are the released top's.
* The derivative's testbench is the released one with one patch, since the
  released directed run never ends with six slices.
* The hold margin at the neighbor inputs fell from +10.0 to +4.4 ps, since the
  fenced first stage now sits next to its pins.
* The UPF of both units names the isolation enable ``isolation_pass``, which
  synthesis renames, so the routed netlists have no net of that name. The
  derivative's UPF in its hand-off is the released file rewritten for six slices
  by the hand-off target, and its UPF check runs on the netlist of the RTL copy.
* The released top keeps empty fences and column zones after the scan swap,
  since it stays as released.
* The integration notes' clock insertion and scan chain figures of the derivative
  come from DT3, before the fence fix, and were not read again from the release
  build.
* IR figures are estimates (the kit's SRAM Liberty), and the stride bench runs in
  CI but not in sign-off, since it reads the slices' ports inside the unit.

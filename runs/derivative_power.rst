Derivative: power by state and the storm's drop (DP1, DI1)
==========================================================

Run DP1 gave the 48 KB unit's power in each power state on its routed
databases, and run DI1 the static drop of its switched rail at the storm's
measured power, with ``make power-table-48k ir-estimates-48k`` on 2026-12-23.
The top came from ``build/48k/flow_top/final.odb``, ``final.v`` and
``final.spef`` of DT3, the slice from ``build/48k/flow_slice/final.odb`` and
``final.v`` with ``view_typical.spef`` of DS3, and the comparison from
sign-off's reports of DT4 and DS4, whose recorded digests of both final DEFs
match the files measured. The targets run the released power steps with the
derivative's folders, its bump feed points (``signoff/lmu_top_48k.bumps.toml``)
and six slice scopes.

Five runs of the derivative's testbench copy, with the package of its RTL copy,
simulated both routed netlists. The released wrapper names the scopes of
slices 6 and 7, which do not exist with six slices, so it is copied without
their dumps. The three runs that carry the states exist in the testbench copy
and passed with six slices::

   storm: POWER WINDOW storm 837428 1561476 767
   storm: POWER BENCH WINDOW 837.0 1561.0
   idle: POWER WINDOW idle 257812 483900 239
   slices_off: POWER WINDOW slices_off 2951988 3221972 286
   storm top: power: top annotated 163309 of 163309 pins (100.00%)
   storm slices: power: slice0 annotated 106509 of 106509 pins (100.00%)
   power-states: sign-off's per-instance figures matched 50784 of 50784 top cells

Every run printed ``BENCH PASS`` and ``POWER STATES PASS``, and every scope
annotated all of its pins. The storm's window equals sign-off's (837.0 to
1561.0 ns). The power steps took 182 s and the two grid solves of DI1 about
15 s more, with four threads a job and two jobs side by side. The script
writes the full tables into the document "Power by state of the 48 KB unit".

Power by state (DP1)
--------------------

Figures are at TT in mW. VDD is the top's own cells and VDD_SW the sum of the
six slices. SRAM power rests on the kit's SRAM Liberty (2.85 mW per access
against the requirements' 2.0 mW), so the VDD_SW figures are estimates.

.. list-table::
   :header-rows: 1

   * - State
     - Window (ns)
     - VDD
     - VDD_SW
     - Unit
     - Unit, release 1.1 (P3)
   * - RUN storm
     - 837.4 to 1561.5
     - 30.33
     - 102.73
     - 133.07
     - 155.28
   * - RUN idle
     - 257.8 to 483.9
     - 3.43
     - 56.10
     - 59.52
     - 77.06
   * - SLICES_OFF
     - 2952.0 to 3222.0
     - 3.72
     - 0
     - 3.72
     - 3.87
   * - Neighbor stream alone
     - 257.8 to 483.9
     - 9.95
     - 56.10
     - 66.05
     - 83.33
   * - Neighbor stream in the storm
     - 837.4 to 1561.5
     - 36.81
     - 102.72
     - 139.54
     - 161.63

An idle slice draws 9.35 mW, so turning the slices off saves 55.8 mW of the
59.5 mW that an idle unit draws. The neighbor stream adds 6.5 mW to VDD, idle
or in the storm. Leakage with no activity read is 9.82 mW at SS, 6.62 at TT and
6.44 at FF for the unit, of which the top's is 1.87, 0.25 and 0.15. The
derivative's top has no power recovery ECO, which cut the released top's
leakage at SS from 2.69 to 0.58 mW.

The storm reads 133.1 mW against sign-off's 134.0 mW (-0.7%), and the top
30.3 mW against 29.1 mW (+4.3%), of which 0.9 mW lies on buffers. The storm's
pattern of period 8 over ``wave mod 6`` gives slices 0, 2 and 4 two store waves
in every 24 and slices 1, 3 and 5 one. The first three draw 17.54 to 17.65 mW
and the others 16.61 to 16.69 mW. Sign-off counts slice 0, a storing slice,
six times (104.87 mW), so its basis lies 2.1 mW above the measured 102.73 mW on
VDD_SW, where the released unit's basis lay 9.1 mW below.

The top's grid analysis, fed at the bump points with each slice's own power
returned through VSS, reads these drops (shares of 0.7 V, estimates)::

   storm: grid: VDD worst at clkbuf_0_clk (1.5120 181.1700), 8.50 mV
   storm: grid: VSS worst at clkbuf_leaf_24__11739_ (52.0560 164.7000), 6.87 mV
   storm_neighbor: grid: VDD worst at output21807 (282.8520 103.4100), 11.39 mV
   storm_neighbor: grid: VSS worst at output21807 (282.8520 103.1400), 11.12 mV

.. list-table::
   :header-rows: 1

   * - State
     - VDD
     - VSS
     - Worst place (um)
   * - Sign-off, storm (DT4)
     - 1.16%
     - 1.50%
     - VDD at ``clkbuf_0_clk``
   * - RUN storm
     - 1.21%
     - 0.98%
     - west end of the spine
   * - Neighbor stream in the storm
     - 1.63%
     - 1.59%
     - ``nbr_out_data[103]``'s output buffer (283, 103)

VDD agrees with sign-off at the same cell. VSS reads about a third lower than
sign-off, and the released top's VSS read lower too (P3). With the neighbor
stream both nets stay within the top's 1.8% share at storm power. The storm as
sign-off defines it has no neighbor traffic, so sign-off does not see this case.

Drop of the switched rail at the measured power (DI1)
-----------------------------------------------------

The estimates follow run I1. The top's VDD_SW grid is solved twice, every
slice at sign-off's 17.48 mW and each at its own measured power, and sign-off's
figures are scaled by current and by the ratio of the two solves. The solve
reads 0.96% at sign-off's basis against sign-off's 1.20%, and puts the worst
point on slice 1 (75.1, 57.2) where sign-off puts it on slice 0 (75.1, 227.7),
so its figures are used only as a ratio. ::

   ir-estimates: sign-off charges 6 slices x 17.48 mW = 104.87 mW on VDD_SW
   ir-estimates: the storm as measured draws 102.73 mW on VDD_SW, 17.65 mW in g_slice[0].u_slice, a slice that stores
   ir-estimates: top VDD_SW at sign-off's basis 1.20%
   ir-estimates: top VDD_SW at the measured power, scaled 1.17%
   ir-estimates: own solve of the top's VDD_SW, every slice at sign-off's power 0.96%, each at its measured power 0.92%
   ir-estimates: top VDD_SW at the measured power, sign-off's figure times the solves' ratio 1.15%
   ir-estimates: slice VDD_SW at sign-off's basis 0.29%, in a slice that stores, scaled 0.30%
   ir-estimates: slice VSS at sign-off's basis 0.31%, in a slice that stores, scaled 0.31%
   ir-estimates: VDD_SW through both levels, larger top figure plus the storing slice 1.47% (limit 2.4%)

.. list-table::
   :header-rows: 1

   * - Figure (estimates)
     - Sign-off's basis (DT4, DS4)
     - Storm as measured (DI1)
   * - Top, VDD_SW
     - 1.20%
     - 1.17% scaled by current, 1.15% by the solves' ratio
   * - Slice that stores, VDD_SW / VSS
     - 0.29% / 0.31% (slice 0, which stores)
     - 0.30% / 0.31%
   * - VDD_SW through both levels
     - 1.49%
     - 1.47%

Because sign-off's slice 0 already stores, its basis covers the storm as
measured, and VDD_SW through both levels stays at 1.47% against the 2.4% that
the requirements' 3% at 1.25 times storm power gives (2.23% for the released
unit in I1). These figures rest on the kit's SRAM Liberty and overstate the
drop.

Checks of the targets
---------------------

Both targets redo their steps only when the content of an input changes: the
final files of both levels, the slice views and parasitics, the bump feed
points, sign-off's reports, the RTL and testbench copies and the scripts. Both
scripts refuse a sign-off report that read another final DEF than the one now
built. ``make power-states-selftest-48k`` gave each of them such a report, and
asked the wrapper copy for nine slices. The released self-tests were not
repeated, because the derivative takes the same path through the power session
and the estimates' report reader. ::

   power-states: FAIL sign-off's build/48k/power_states/selftest/other_layout/report.json read another build/48k/flow_top/final.def than the one now built
   ir-estimates: FAIL sign-off's build/48k/power_states/selftest/other_layout/report.json read another build/48k/flow_top/final.def than the one now built
   power-states-48k: the wrapper copy dumps 8 slices, 9 expected

Not checked
-----------

- These are the figures of DT3's top. The top will be laid out again with its
  fences and grid, and ``make power-table-48k ir-estimates-48k`` must then run
  after the top's new sign-off, since until then both scripts stop on the old
  report.
- Dynamic power at SS and FF. Leakage alone was taken there.
- The slices' own grids were not solved. Their drop is sign-off's figure for
  slice 0 scaled by power, and the top's VSS is not estimated at the measured
  power.
- The nets that the slices drive into the top are charged to neither rail.
- During SLICES_OFF the slices' netlists run in reset, and VDD_SW is taken as
  zero.
- The idle and neighbor windows are short (239 cycles), and SLICES_OFF is 286
  cycles.

Release build (DP2, DI2)
------------------------

The same targets ran again on the release 1.2 build (commit f938a0e, after the
fence and grid fix of the top), against the sign-off reports of DS5 and DT5. The
storm drew 136.14 mW (sign-off 136.88 mW): 33.41 mW on VDD and 102.73 mW on
VDD_SW. Idle drew 59.85 mW, the slices off 4.07 mW, the neighbor stream alone
66.39 mW and in the storm 142.61 mW. Leakage with no activity read is 9.805 mW at
SS, 6.617 at TT and 6.434 at FF. The layout tool's solve of the top in the storm
reads 1.50% on VDD and 1.33% on VSS (sign-off 1.24% and 1.50%), and with the
neighbor stream 1.77% and 1.71%. The VDD_SW estimates equal DI1's, since the
slices did not change: 1.20% at sign-off's basis, 1.15% to 1.17% at the measured
power, 1.47% through both levels. ``doc/power_states_48k.rst`` holds DP2's table.

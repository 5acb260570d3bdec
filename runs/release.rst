Release sign-off run
====================

Run C1 is the release command as it stands. A fresh clone of commit 2b77453 was
made, its ``build/`` was linked to an empty folder, and ``make signoff`` ran once,
end to end and without ``--record``. The layout steps ran at the Makefile's pinned
thread count (4) and each sign-off with ``-j 8``. It rebuilt both levels from the
RTL to GDS and views (``make slice-final``, ``make top-gds``), signed off the slice
(run S9) and then the top (run T11), and ran ``make final-checks`` on the final
netlists (flat timing F3 and the project's own checks). It started at
13:45:31 and ended at 16:09:52 (2 h 24 min 21 s of wall-clock time).

Recorded figures
----------------

Before C1, whole runs with ``--record`` wrote ``runs/signoff.csv``. Their layouts
came from ``make slice-final`` and ``make top-gds`` in the working checkout, at
the same thread count.

- S8 (commit 1ed02d4, 18 min 28 s): SIGNOFF PASS. Its 16 figures equal those of S7.
- T10 (commit 6cc542d, 1 h 13 min): every check passed except ``levels`` and
  ``record``, and each of those failed only because nothing failed under its
  pending row any more. It wrote 17 figures, among them the four of the
  exceptions check that an ``--only`` run cannot write (``timed_endpoints``
  45,140, ``exceptions`` 8, ``excepted_endpoints`` 92, ``max_delays_ns`` 0.943).
  The two rows were then removed, which empties the pending list.

Commits 1ed02d4 to 2b77453 change no input of the layout. The netlists and DEFs
that C1 built are byte-identical to those of S8 and T10, so C1 compares its
figures with the recorded ones as a check of repeatability.

Summary lines
-------------

::

   SIGNOFF PASS lmu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   figures: bench_bytes_per_cycle=64 bench_storm_start_ns=1078.6 bench_storm_end_ns=1802.7
     bench_load_hit_cycles=7 synth_cells=19358 die_area_um2=11813 core_area_um2=11341
     cell_area_um2=3745.1 wire_length_um=2.0973e+05 power_mw=14.042 period_ns=0.943
     setup_slack_ns=0.02456 hold_slack_ns=0.011422 timed_endpoints=22502 exceptions=2
     excepted_endpoints=0
   PASS  record       18 of 18 items passed, 0 s

   SIGNOFF PASS lmu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   figures: bench_bytes_per_cycle=64 bench_storm_start_ns=1078.6 bench_storm_end_ns=1802.7
     bench_load_hit_cycles=7 synth_cells=27630 die_area_um2=1.6074e+05 core_area_um2=44813
     cell_area_um2=8264.4 wire_length_um=2.2546e+06 power_mw=148.61 period_ns=0.943
     setup_slack_ns=0.047197 hold_slack_ns=0.009847 timed_endpoints=45140 exceptions=8
     excepted_endpoints=92 max_delays_ns=0.943
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s

   signoff: failed steps: none

The figures lines are folded here. The slice run took 21 min and the top run
1 h 13 min, of which DRC took 72 min, alongside the other checks.

Timing
------

Worst slack of sign-off in ps, with 5% derates and 28 ps setup uncertainty.

.. list-table::
   :header-rows: 1

   * - Level
     - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - slice
     - func
     - +24.6
     - +112.1
     - +149.3
     - +29.6
     - +18.1
     - +11.4
   * - slice
     - shift
     - +9,081.6
     - +9,169.1
     - +9,206.3
     - +29.6
     - +18.1
     - +11.4
   * - top
     - func
     - +47.2
     - +194.9
     - +237.3
     - +16.7
     - +15.6
     - +9.8
   * - top
     - shift
     - +637.1
     - +726.6
     - +774.2
     - +16.7
     - +15.6
     - +9.8

Flat timing across both levels (F3, ``make flat-timing`` in the final checks):
setup +47.0 ps at SS, +159.3 at TT and +209.2 at FF in func mode, and hold +17.8,
+15.6 and +9.8 ps (SS, TT, FF), on 99,426 endpoints with none negative. The
crossings between the top and the slices have at least +47.0 ps of setup (L2
fill data into the SRAMs, SS) and +22.0 ps of hold (scan inputs, FF). This run
reads sign-off's own netlists and parasitics, so its figures differ from F2,
which read the layout flow's.

Power grid and area
-------------------

.. list-table::
   :header-rows: 1

   * - Rail
     - Slice (limit 0.6%)
     - Top (limit 1.8%)
     - Through both levels
   * - VDD
     - not on the slice
     - 1.05%
     - 1.05%
   * - VDD_SW
     - 0.33%
     - 1.57%
     - 1.90%
   * - VSS
     - 0.31%
     - 1.63%
     - 1.94%

The drop is static, at storm power, with the bumps of ``signoff/lmu_top.bumps.toml``
as the top's sources. The slice's drop on VDD_SW adds to the top's at each slice,
so the sum is its upper bound against the 2.4% that the specification allows at
storm power. Sign-off takes SRAM power from the kit's Liberty (2.85 mW per access,
against the specification's 2.0 mW), so the figures overstate the drop.

.. list-table::
   :header-rows: 1

   * - Level
     - Die (um)
     - Die area (um2)
     - Goal (um2)
   * - slice
     - 129.06 x 91.53
     - 11,812.9
     - at most 11,900
   * - top
     - 566.46 x 283.77
     - 160,744.4
     - at most 161,500

Fixes
-----

No layout fix was needed. The two items that the last top run (T8) had left
open were closed by running the levels in order and recording the figures.

.. list-table::
   :header-rows: 1

   * - Item
     - Before (T8, commit 1a3f689)
     - After (C1)
   * - ``levels``
     - failed: the slice's passing run predated the top RTL change that its bench reads
     - passes: the slice's run S9 precedes the top's run T11 on the same GDS and RTL
   * - ``record``
     - open: 13 of the top's 17 figures recorded, the exceptions check's missing
     - passes: all 17 recorded (T10), and C1 lies within 2% of them
   * - pending list
     - 2 rows
     - empty

C1 also showed one order fault in the Makefile. The top's stage stamps took
the slice views of a later stage by inheritance, so a stamp made for
``make top-gds`` differed from one made for ``make top-rules``. In C1 the
floorplan rules of the final checks therefore rebuilt the top from the grid to
placement (about a minute) before checking it. The placed DEF and database that
they checked are byte-identical to those that fed the clock tree, so the result
stands. The views are now private to each stage's stamp (commit 14171bc).

.. list-table::
   :header-rows: 1

   * - Sequence on C1's build
     - Before (2b77453)
     - After (14171bc)
   * - ``make top-gds``, then ``make top-rules``
     - 5 stages stamped as changed, top placed again
     - no stage changed, rules checked in 4 s
   * - stamps for ``top-gds`` again after ``top-rules``
     - stamps differ again
     - no stage changed

The change to the stamps' content makes an existing build of the top run again
from the clock tree once. C1 was not repeated after this fix.

Final checks
------------

Every step of ``make final-checks`` passed on the netlists and layouts that C1 built:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Flat timing (F3)
     - PASS in both modes at SS, TT and FF (figures above)
   * - Isolation audit (``make check-isolation`` on the routed top)
     - 6,712 slice output pins, 6,712 clamps, 0 violations
   * - SLVT share (``make check-vt-unit``)
     - 9,038 of 268,785 cells, 3.36% (top 15.56%, slice 0%)
   * - Four-state reset (``make reset-xcheck-netlist``)
     - 1,452 output checks, 0 unknown
   * - Power-cycle simulation (``make power-cycle-netlist``, routed netlists)
     - 3 windows off, 2 with the slice state scrambled, 10,095 output checks
       while off and 81,797 while on, 0 unknown, 0 failures, 6,712 clamp gates
       watched
   * - Scan shift (``make scan-shift``)
     - 4 slice chains and 41 top chains, 256 bits each, 0 wrong
   * - Floorplan rules of both levels
     - slice 7 rules, 0 failed; top, all rules pass

The routed netlists are the first to run the power-cycle simulation with the
slice state lost while off (see Mutant survivors of the top).

Not checked
-----------

- DRC runs the deck on a sample of windows (36 of the slice's 130 and 331 of the
  top's 1,653 in this run). Markers in rules that the kit's own blocks break are
  counted and not judged.
- The inside of the SRAMs is a black box to DRC and LVS, and ASAP7 has no LVS deck,
  so LVS traces metal and vias to the cells' pins.
- Power comes from a run without cell delays, so glitch power is left out.
- Sign-off does not judge UPF, the supply of each cell, or behaviour with VDD_SW
  off. The isolation audit and the power-cycle simulation stand in for them.
- Sign-off still counts three of the top's mutants as survivors (see Mutant
  survivors of the top).

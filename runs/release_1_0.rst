Release 1.0
===========

Release 1.0 is commit f5f17c7. It was made in one fresh clone, with ``build/``
linked to an empty folder, in the order that a release takes:

#. Clean run C2: ``make signoff`` from the clone at commit 237bced, which holds the
   Makefile fix that C1 called for. It rebuilt both levels from the RTL to GDS
   and views at the pinned thread count (4), signed off the slice (run S10) and
   then the top (run T12), each with ``-j 8``, and ran the final checks (F4).
#. The clone was brought to the release commit f5f17c7 (``git pull
   --ff-only``). Commits 237bced to f5f17c7 add the hand-off target, the view
   checks, the two release faults and the records, and change no input of the
   layout: ``make slice-final top-gds`` then rebuilt nothing.
#. ``signoff run --release`` on each level (runs S11 and T13, the slice with
   ``-j 4`` beside the top with ``-j 8``), and the final checks again (F5),
   because the isolation audit's script changed after 237bced. T13 failed, as
   told below, and the top's release sign-off was run again after the slice's
   (T14).
#. ``make handoff`` (H1), which also runs the view checks (V2).

Beside these, the top's DRC ran on the release GDS with two further seeds (D2
and D3, ``--only drc --seed 2`` and ``--seed 3``, ``-j 3`` each).

Clean run C2
------------

C2 started at 17:29:39 and ended at 20:09:23 (2 h 39 min 44 s of wall-clock
time). The slice layout took 4 min, the slice's sign-off 21 min, the top layout
47 min and the top's sign-off 1 h 25 min, of which DRC took 83 min beside the
two DRC seeds. The final checks took 3 min.

::

   SIGNOFF PASS lmu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS lmu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   final-checks: failed: none
   signoff: failed steps: none

Its netlists and DEFs are byte-identical to those of C1 and of the working
build, and every figure of both sign-off reports equals C1's. The final checks'
floorplan rules ran on the top as built: no stage of the top was stamped as
changed after ``make top-gds``, so the order fault that C1 showed is gone.

Release sign-off
----------------

S11 ran from 20:10:25 to 20:58:31 and T13 from 20:10:25 to 21:35:10, side by
side. T13 failed ``levels`` and ``record`` and passed everything else, the two
release faults included:

::

   SIGNOFF PASS lmu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults   (S11)
   FAIL  levels       0 of 1 items passed, 0 s
           fail lmu_slice: no run of its own has judged this GDS; see 'signoff help levels'
   PASS  faults       2 of 2 items passed, 102 s
           pass open_clamp: the command exited with 1 and printed 'clamp outputs not all zero while the slices are off'
           pass buffer_before_clamp: the command exited with 2 and printed 'reaches fault_buffer/A (BUFx2_ASAP7_75t_L), not a clamp'
   FAIL  record       18 of 19 items passed, 0 s
           fail power_mw: 36.279, recorded as 148.61 (within 2.97)
   SIGNOFF FAIL lmu_top (not signed off): 29 passed; failed: levels, record; not applicable: frozen, antenna, rebuilt   (T13)

The slice's run empties ``build/signoff/lmu_slice`` when it starts, and the two
runs started in the same second. The top evidently read the slice's folder as it
stood then, empty, and so found no slice run to judge its GDS by. S11's report, written 37 minutes before T13 ended, names the same GDS as
C2's. Without the slice's run the top also counts no slice power, and its
36.3 mW is 148.6 mW less the eight slices' 14.04 mW each. The top was therefore
signed off again after S11 (T14, ``-j 14``), as the levels of a release must be:
the slice first, then the top.

T14 ran from 21:35:22 to 22:25:49 (50 min), with a CI run beside it for its first
35 minutes:

::

   PASS  drc          3 of 3 items passed, 2922 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       2 of 2 items passed, 89 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS lmu_top: 31 passed; not applicable: frozen, antenna, rebuilt

Both release faults were caught again in T14, and the record check passed with
all 19 figures within 2% of ``runs/signoff.csv``.

Timing of the release runs, worst slack in ps with 5% derates and 28 ps setup
uncertainty. Every figure equals C1's and C2's.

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
   * - slice (S11)
     - func
     - +24.6
     - +112.1
     - +149.3
     - +29.6
     - +18.1
     - +11.4
   * - slice (S11)
     - shift
     - +9,081.6
     - +9,169.1
     - +9,206.3
     - +29.6
     - +18.1
     - +11.4
   * - top (T14)
     - func
     - +47.2
     - +194.9
     - +237.3
     - +16.7
     - +15.6
     - +9.8
   * - top (T14)
     - shift
     - +637.1
     - +726.6
     - +774.2
     - +16.7
     - +15.6
     - +9.8

IR at storm power (static, estimates with the kit's SRAM power): slice VDD_SW
0.33% (limit 0.6%); top VDD 1.05%, VDD_SW 1.57% and VSS 1.63% (limit 1.8%);
VDD_SW 1.90% and VSS 1.94% through both levels, against the 2.4% allowed at storm
power. Die areas: slice 11,812.9 um2 (goal at most 11,900), top 160,744.4 um2 (goal
at most 161,500). Mutants: slice 30 of 30 and 20 of 20, top 29 of 30 and 18 of 20,
with the three survivors of mutants.rst.

Final checks at the release commit
----------------------------------

F5 ran ``make final-checks`` in the clone at f5f17c7, from 20:40:20 to 20:46:50,
beside the release sign-off runs. Its flat timing read the parasitics that those
runs had written by then, which come from the same layout as C2's.

::

   flat: PASS func mode at SS
   check_isolation: slice output pins 6712
   check_isolation: clamps found 6712
   check_isolation: violations 0
   check_isolation: cells before a clamp 0 (on 0 nets)
   unit                   268785    259747       0    9038      0    3.36
   reset_xcheck: 1452 output checks, 0 unknown
   power_cycle: 3 windows off, 2 scrambled, 10095 output checks while off, 81797 while on, 0 unknown, 0 failures
   scan_shift: chain 0: 256 bits checked, 0 wrong     (and so on, 4 slice and 41 top chains)
   floorplan_top: all rules pass
   final-checks: failed: none

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Flat timing, func mode
     - setup +47.0 / +159.3 / +209.2 ps and hold +17.8 / +15.6 / +9.8 ps (SS / TT / FF)
       on 99,426 endpoints, none negative. Crossings at least +47.0 ps of setup (L2
       fill data into the SRAMs) and +22.0 ps of hold at FF
   * - Flat timing, shift mode
     - setup +637.2 / +726.6 / +774.2 ps, hold as in func mode
   * - Isolation audit of the routed top
     - 6,712 slice output pins, 6,712 clamps, 0 violations, 0 cells before a clamp
   * - SLVT share
     - 3.36% of the unit (9,038 of 268,785 cells, all in the top)
   * - Four-state reset on the routed netlists
     - 1,452 output checks, 0 unknown
   * - Power-cycle simulation on the routed netlists
     - 3 windows off, 10,095 output checks while off, 0 unknown, 6,712 clamp
       outputs watched, BENCH PASS and POWER CYCLE PASS
   * - Scan shift
     - 4 slice chains and 41 top chains, 256 bits each, 0 wrong
   * - Floorplan rules
     - both levels pass

Hand-off
--------

``make handoff`` ran in the clone at f5f17c7. The views, netlists, parasitics,
reports and view checks (V2) were built from 20:47:41 to 20:57:27, beside the
release sign-off runs. The BIST summary, which reads the sign-off reports, and
the manifest followed after T14. The folder holds 1.3 GB.

.. list-table::
   :header-rows: 1

   * - Files in ``build/handoff``
     - Bytes
   * - ``gds/lmu_top.gds``, ``gds/lmu_slice.gds``
     - 190,766,936 and 44,380,212
   * - ``lef/lmu_top.lef``, ``lef/lmu_slice.lef``
     - 506,539 and 252,165
   * - ``lib/lmu_top_slow.lib``, ``_typical``, ``_fast``
     - 7,973,165, 8,213,123 and 8,196,956
   * - ``lib/lmu_slice_slow.lib``, ``_typical``, ``_fast``
     - 4,462,708, 4,479,743 and 4,462,587
   * - ``spef/lmu_top_slow.spef``, ``_typical``, ``_fast``
     - 304,995,804, 304,995,895 and 304,996,935
   * - ``spef/lmu_slice_slow.spef``, ``_typical``, ``_fast``
     - 35,991,502, 35,991,539 and 35,991,581
   * - ``netlist/lmu_top.v``, ``netlist/lmu_top.pg.v``
     - 13,318,725 and 19,009,536
   * - ``netlist/lmu_slice.v``, ``netlist/lmu_slice.pg.v``
     - 3,106,368 and 13,923,477
   * - ``constraints/``: func, shift and ports SDC of each level
     - 325 to 3,586 each
   * - ``upf/lmu_top.upf``, ``upf/lmu_slice.upf``
     - 2,734 and 1,301
   * - ``reports/isolation_audit.txt``, ``reports/isolation_nets.txt``
     - 664 and 798,907
   * - ``reports/power_cycle.txt``, ``reports/bist.txt``
     - 953 and 2,755
   * - ``reports/view_checks.txt``
     - 21,105
   * - ``reports/gds_*.txt``, ``reports/abstract_*.txt``
     - 256 to 720 each
   * - ``MANIFEST.rst``
     - 25,591 (45 files)

::

   gds_check: lmu_slice: 8 placed under lmu_top, 282519 shapes on 13 layers
   gds_check: fakeram7_128x64: 64 placed under lmu_top, 529 shapes on 4 layers
   abstract: 3141 netlist ports, 0 without a pin, 0 pins without a port
   abstract: supply pin VDD (power): 27 shapes on M8, 53 shapes on M9
   check_isolation: cells before a clamp 0 (on 0 nets)
   ISOLATION AUDIT PASS
   power_cycle: 3 windows off, 2 scrambled, 10095 output checks while off, 81797 while on, 0 unknown, 0 failures
   view-lef: PASS build/handoff/lef/lmu_top.lef: outline and 3144 pins equal to build/flow_top/final.def
   view-timing: PASS build/handoff/lib/lmu_top_fast.lib: 1224 arcs within tolerance
   view-checks: failed: none
   lmu_top: gatesim final/test=bist: pass, passes from seed1, seed2, seed3, ones
   lmu_top:   run bist: BIST acknowledged after 2006 register cycles, STATUS 00000801
   lmu_top:   run bist: req_ready open 10287 clk cycles after the flush, March C- takes 10240
   manifest: 45 files from commit f5f17c7fa72d9dc8f027905650e476e8d1bb19f1 (clean tree) in build/handoff/MANIFEST.rst

The view checks (V2) equal V1 (view_checks.rst). The worst difference of a
timing view from one-corner timing of its routed level is 3.91, 3.92 and 3.95 ps
for the top at SS, TT and FF (setup at a 40 ps data transition), and 3.45, 2.56
and 2.18 ps for the slice, within the 5 ps tolerance. Every bad input of both
levels failed as expected.

DRC over the whole top
----------------------

The release sign-off (T14) ran the DRC deck on the default draw of 331 of the
top's 1,653 windows of about 10 um, the same windows as C1 and C2. D2 and D3 ran
the ``drc`` check alone on the release GDS with seeds 2 and 3, each with its own
``--out`` (``build/drc_seed2`` and ``build/drc_seed3``) and ``-j 3``, from 18:42,
beside C2 and the release runs. They took 2 h 36 min and 2 h 32 min.

.. list-table::
   :header-rows: 1

   * - Run
     - Windows
     - Not drawn before
     - Judged markers
     - Stock markers
     - Rules with stock markers
   * - T14 (default draw, as C1 and C2)
     - 331
     - 331
     - 0
     - 276,034
     - 15
   * - D2 (seed 2)
     - 331
     - 129
     - 0
     - 273,796
     - 16
   * - D3 (seed 3)
     - 331
     - 93
     - 0
     - 268,757
     - 15

Together the three draws covered 553 of the 1,653 windows (33.5%), counted by
``scripts/drc_windows.py``, which names each window by the shapes of its clip
because sign-off writes no window's place. The seeds overlap more than
independent draws would. Every marker lies in a rule that sign-off lists as one
that stock blocks break too. D3's 15 rules are the default draw's. D2 adds
``V1.S.4`` (2 markers), the one class that the default draw did not show, and
sign-off counts it among the stock rules as well. No run found a judged marker.

Not checked
-----------

- ``make signoff`` itself ran at 237bced, not at f5f17c7. The commits between
  them change no file that a layout stage or a sign-off check of the layout reads,
  and ``make slice-final top-gds`` at f5f17c7 rebuilt nothing, but the whole
  target was not repeated at the release commit.
- DRC is judged on sampled windows (see above). The SRAMs are black boxes to DRC
  and LVS, and LVS traces metal and vias to the cells' pins, since the kit has no
  device-level LVS deck.
- The IR figures are estimates with the kit's SRAM power (2.85 mW per access,
  against the specification's 2.0 mW).
- Sign-off counts three mutant survivors at the top (see mutants.rst). The
  power-cycle simulation kills two of them and asserts the invariant of the
  third, and is not part of sign-off's count.

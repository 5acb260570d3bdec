Release 1.4: the power recovery ECO on release 1.3's eight-slice top
=====================================================================

Release 1.4 hands off the eight-slice unit with release 1.3's routed top (T23,
commit 673bab6) after the power recovery ECO, and signs it off again as
``lmu_top_eco`` with release 1.1's three power goals: storm power of the unit at
most 144.97 mW, no higher than release 1.0's 148.612 mW, and top leakage at TT at
most 0.1948 mW. The ECO's scripts are those of commit 7f28799. The slice
(S16) and the derivative (DS7, DT7) are release 1.3's layouts, unchanged. All
runs below were made on 2026-12-24 in the repository's own build, which kept
release 1.3's files.

Attempts on the ECO
-------------------

Release 1.3's attempt E12 swapped, sized and routed the changed nets again
incrementally; its detailed route stalled at 42 to 75 faults in two crowded
spots of the spine and extraction refused the layout. Each attempt below starts
from T23's final database with the same swap and sizing steps as E12 (8,641 SLVT
cells to LVT, three rounds that sized 17,751, 10,805 and 6,628 buffers down, and
LVT-to-RVT bands that swapped 40,002 cells before routing), unless it says
otherwise.

.. list-table::
   :header-rows: 1

   * - Run
     - What changed
     - Result
   * - E13
     - The first route lays every signal net again from new guides
       (``TOP_ECO_ROUTE=full``), eight threads
     - Route closed with no violation in 347 s. Setup at SS -37.7 ps after the
       route; one mending round (170 cells back to their release flavor, 8 resized
       cells back, 906 nets routed again) gave +5.4 ps in the flow. Sign-off
       (``--only power,goals`` and ``--only timing``): storm power 144.977 mW,
       **goal missed by 0.007 mW**; leakage 0.0687 mW; setup +2.1 ps at SS, hold
       +9.9 ps at FF.
   * - E14
     - Incremental first route as in E12, with the nets of every cell pin within
       2 um of a fault routed again (``TOP_ECO_RIPUP_UM=2``), six threads
     - The first detailed route left 75 violations as E12's did; two passes that
       routed the 81 and then 165 faulty nets again with 567 and 1,717 nets near
       them closed the route. After three mending rounds the flow read setup at SS
       +5.2 ps and hold at FF +10.0 ps, with 13 pins over a slew or capacitance
       limit. The make that drove it was stopped once E13 had closed, so the run
       ended with its routed database, without the limits stage, GDS or sign-off.
   * - E15
     - Six sizing rounds in place of three (a script variant that was not kept),
       seven threads
     - Rounds 4 to 6 sized 2,642, 157 and 11 more buffers; the bands then swapped
       38,660 cells to RVT. Route closed; after mending, setup at SS +1.7 ps in the
       flow, under the ECO's 5 ps margin, on paths whose cells all had their
       release masters again: the stage failed.
   * - E16
     - As E15, and removal of 5,636 repair buffers (step ``remove``), seven threads
     - Setup at SS -155.0 ps after the route and -119.9 ps after the first
       mending round (2,041 buffers to put back); after three mending rounds
       -11.7 ps with 3,539 buffers removed, and the stage failed its margins.
   * - E17
     - E13's route, then a threshold stage on the extracted route
       (``flow/top/power_eco_vt.tcl`` of commit af67f11): SLVT to LVT, LVT to RVT
       by extracted slack, swaps on paths under 5 ps or over a slew or
       capacitance limit taken back
     - 614 SLVT cells to LVT and 6,923 LVT cells to RVT, flow setup +5.0 ps.
       Sign-off storm power 144.63 mW (``--only power,goals``), but its full
       run failed setup at SS by 7.5 ps on 29 endpoints, where the flow read
       +5.6 ps (that run was stopped after its timing, power and simulation
       checks). A first version of the stage,
       without the limit check, had put 923 pins over a slew limit (not recorded).
   * - E18
     - The threshold stage of commit 7f28799: swaps keep 15 ps of setup, and cells
       on paths under 15 ps that the ECO swapped to a slower flavor first go back
       to their release flavor
     - 108 cells back to their release flavor (flow setup 5.4 to 14.1 ps), 651
       SLVT cells to LVT, 5,918 LVT cells to RVT; flow setup +14.3 ps at SS, hold
       +13.1 ps at FF, no new pin over a limit. This is the released top.

E17's failing path runs from the core reset synchronizer through the isolation
gate, the isolation tree's repeaters and the clamp of ``g_slice[1]`` output bit
289 to ``u_l2_port.outstanding_addr[47]``. Sign-off read its arrival 15.5 ps
later than the flow; the single stage from ``iso_repeater29323`` to
``iso_column29322`` took 60.8 ps in sign-off against 49.3 ps in the flow, with the
same extraction rules. E13's worst setup read +5.4 ps in the flow and +2.1 ps in
sign-off. The 15 ps margin of E18 covers the gap seen; sign-off read
E18 at +7.1 ps where the flow read +14.3 ps.

E18's database differs from T23's in 50,793 resized cells (a change of
flavor or size), 420 added cells and none removed or moved, with 54,594 nets
routed again; logic, pins, outline and clock tree are unchanged (T26's frozen
check). The added cells are hold buffers: the final DEF holds 9,881 cells named
``hold*`` against T23's 9,461, from the repair of hold in E13's first mending
round (hold at FF -1.0 ps after its routes).

Sign-off of the released top (T26, T27)
---------------------------------------

``signoff run signoff/lmu_top_eco.toml -j 8 --record`` (T26), then ``--release
--out build/signoff_release/lmu_top_eco`` (T27), both on E18's files::

   PASS  frozen       4 of 4 items passed, 319 s
   PASS  slack        42 of 42 items passed, 320 s
   PASS  power        4 of 4 items passed, 733 s
   PASS  mutants      2 of 2 items passed, 1761 s
   PASS  drc          3 of 3 items passed, 2599 s
   PASS  goals        6 of 6 items passed, 0 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS lmu_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

T26's goals::

   pass bench_bytes_per_cycle: 64 (at least 63.5)
   pass bench_load_hit_cycles: 7 (at most 8)
   pass die_area_um2: 1.6074e+05 (at most 1.615e+05)
   pass power_mw: 144.66 (at most 144.97)
   pass power_saved_mw: 3.9527 (at least 0)
   pass leakage_power_mw: 0.043911 (at most 0.1948)

T27 passed every check that T26 passed, and the release bars::

   PASS  faults       2 of 2 items passed, 58 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS lmu_top_eco: 32 passed; not applicable: antenna, rebuilt

The planted faults failed as they must: ``open_clamp`` ("clamp outputs not all
zero while the slices are off", power-cycle simulation) and ``buffer_before_clamp``
("reaches fault_buffer/A (BUFx2_ASAP7_75t_L), not a clamp", isolation audit).

.. list-table:: The eight-slice top, release 1.3 against release 1.4
   :header-rows: 1

   * - Figure
     - Release 1.3 (T24, routed top)
     - Release 1.4 (T26, ECO'd top)
   * - Setup at SS, func
     - +30.2 ps
     - +7.1 ps
   * - Hold at FF
     - +10.1 ps
     - +12.6 ps
   * - Shift setup at SS
     - +615.1 ps
     - +482.6 ps
   * - Storm power of the unit
     - 149.59 mW
     - 144.66 mW
   * - Top leakage at TT
     - 0.406 mW
     - 0.044 mW
   * - Drop VDD / VDD_SW / VSS
     - 1.10 / 1.57 / 1.63%
     - 1.04 / 1.57 / 1.62%
   * - Mean clock arrival at the port registers, SS
     - 410.1 ps
     - 412.4 ps
   * - Port skew at SS
     - 14.0 ps
     - 13.4 ps
   * - Mutants caught
     - 93.3%, 95.0% of control
     - 93.3%, 95.0% of control (the same three survivors)
   * - DRC
     - 0 judged in 331 of 1,653 windows
     - 0 judged in 331 of 1,653 windows, 287,853 stock markers

Final checks (F12)
------------------

``make final-checks`` on E18's netlists (the target's defaults now name the
ECO's top) failed none: flat timing +7.1 ps setup at SS and +11.6 ps hold at FF,
every crossing between top and slices at least +9.6 ps of setup at SS and +52.7
ps of hold at FF; isolation audit of 6,712 slice output pins with 6,712 clamps,
0 cells before a clamp; SLVT share 0.08% of the unit (221 of the top's 60,657
cells, none in the slice); four-state reset check 1,738 checks, 0 unknown;
power-cycle simulation 3 off windows, 10,095 checks while off and 81,797 while on,
0 unknown; scan shift through all 41 chains, 256 bits each, 0 wrong; floorplan
rules of both levels.

Integration figures of the handed-off tops
-------------------------------------------

The integration notes now give these figures of the handed-off tops in place of
earlier layouts' (E11, C1, T11, T21, P3 for the eight-slice unit; DT4 and DP2 for
the derivative):

- Clock insertion delay (K1, ``make clock-latency`` on E18, one corner a
  session): top registers on ``clk`` 391.4, 408.1, 426.0 ps at SS (min, mean,
  max), 300.7, 311.6, 323.8 at TT and 247.4, 256.7, 266.2 at FF; slice clock pins
  228.9 to 247.8 ps at SS; ``clk_csr`` 138.8 to 147.7 ps at SS. Release 1.1's E11
  had 453.7 ps of mean at SS on ``clk``: the tree of release 1.3's routed top is
  45.6 ps shorter.
- Mean clock arrival at the port registers (T26's sign-off): 412.4, 316.0 and
  261.5 ps on ``clk`` over 3,837 registers, within 13.4 ps at SS; 147.3, 113.5 and
  93.9 ps on ``clk_csr`` over 40 (release 1.1's T21: 459.1, 350.6, 288.8 ps).
  The derivative's (DT7): 388.4, 301.2, 251.5 ps over 3,837 registers, within
  33.1 ps at SS; 131.2, 97.4, 78.1 ps on ``clk_csr`` (DT4: 407.8, 310.2, 254.5).
- Power by state (P4, ``make power-states`` on E18 and S16): storm 155.17 mW,
  idle 76.93, slices off 3.75, neighbor stream 83.56, both 161.90 mW; top
  leakage 0.379, 0.038 and 0.021 mW at SS, TT and FF (P3 on release 1.1: storm
  155.28, idle 77.06, off 3.87 mW). Sign-off's per-instance figures matched all
  60,657 top cells, and its top reads 4.4% under this run.
- Static drop in the storm (P4's grid runs): VDD 1.08%, VSS 1.26%; with the
  neighbor stream 1.37% and 1.45% (release 1.1's P3: 1.05%, 1.19%, 1.61%, 1.64%).
- Drop of VDD_SW at the measured storm (I2, ``make ir-estimates``): top 1.70%
  scaled by current and 1.84% by the ratio of the project's own solves, a storing
  slice 0.40%, 2.23% through both levels against the limit of 2.4%, the figures
  that I1 read on release 1.1's top.
- The derivative's power model (DP3, ``make power-states-48k`` on DS7 and DT7):
  storm 140.54 mW, of which 37.81 mW in the top, idle 59.75, off 3.96 mW (DP2 on
  release 1.2's build: 136.14 mW in the storm); and its drop at the measured storm
  (DI3): top VDD_SW 1.15 to 1.17%, both levels 1.47%, as DI2 read on release
  1.2's layout.

Hand-off (H5)
-------------

``make handoff`` (its defaults now name the ECO's top and its sign-off run
``lmu_top_eco``), run again on commit 7b9436f with a clean tree after a first run on
the uncommitted documents, wrote 45 files into ``build/handoff`` with every view check
passing at SS, TT and FF and every bad input failing: the top's abstract equals
E18's DEF in outline and all 3,144 pins, the slice's equals its DEF in 1,665 pins,
and every compared arc of the timing views lies within 5 ps of a timing run of the
routed level, 1,160 arcs of the top and 1,008 of the slice at each corner. The
BIST summary reads T26's report on E18's DEF.

Open
----

- Three mutant survivors at the top, as in release 1.3.
- DRC judged on sampled windows (331 of 1,653).
- The flow's timing reads setup more optimistically than sign-off's, by up to
  13.1 ps on E17's failing path, with the same extraction rules; the cause was
  not found, and the threshold stage keeps 15 ps for it.
- The items of release 1.3 that this release does not touch: the derivative's
  growth against release 1.2, the top's empty neighbor fences, the UPF's
  ``isolation_pass`` name and the slice flow's single reading of its port
  constraints.

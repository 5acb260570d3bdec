Release 1.1
===========

Release 1.1 keeps release 1.0's slice and replaces its top with a power-recovery
ECO of the routed top. This record covers the rebuild of the base layouts, the
ECO's sign-off and the release runs.

Release 1.1 is commit b1e312c, whose ECO sizes buffers down and swaps cells to
LVT and RVT (E11). It is signed off at both levels with the release bars, and
the first section below records how it was built. The sections after it record
the first candidate, commit b998aed, whose top carried threshold swaps alone and
missed the power goal; that candidate is superseded.

Release build C4
----------------

Every run of this section used one build, linked to an empty folder under
``/var/cache`` in the project's checkout, with the tree clean but for the
sign-off record (see below). The base and the ECO ran at commit a251120 and
the rest at commit b1e312c, which removes the pending list's last row and
changes no input of the layouts: ``make`` rebuilt nothing when pulled forward.
The steps of ``make signoff`` were run one by one, so that the release runs and
the hand-off could run beside them, on 2026-12-22:

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - ``make slice-final top-gds`` (C4), four layout threads
     - 19:59 to 20:22
     - both levels routed, merged and written with their views
   * - ``make base-checksums``
     - 20:22
     - both levels' netlists and DEFs equal to release 1.0's SHA-256, both
       layouts equal to its date-free digests (4,871,073 and 21,444,547
       records)
   * - ``signoff run signoff/lmu_slice.toml --release -j 8`` (S15)
     - 20:21 to 20:31
     - ``SIGNOFF PASS lmu_slice: 29 passed; not applicable: frozen, antenna,
       rebuilt, levels, faults``
   * - ``signoff run signoff/lmu_top.toml -j 6`` (T20), the base top
     - 20:31 to 21:14
     - ``SIGNOFF PASS lmu_top: 30 passed; not applicable: frozen, antenna,
       rebuilt, faults``
   * - ``make top-eco-gds`` (E11), eight layout threads
     - 20:22 to 21:28
     - as E10 figure for figure (see Power recovery ECO): setup +6.6 ps at SS,
       hold +10.1 ps at FF on the layout tool's extraction, no new pin over a
       limit
   * - ``make signoff-eco SIGNOFF_ARGS=--record`` at b1e312c: ECO sign-off (T21)
     - 21:30 to 22:05
     - ``SIGNOFF PASS lmu_top_eco: 30 passed; not applicable: antenna,
       rebuilt, faults, record``
   * - the same target's final checks on the ECO's netlists (F10)
     - 22:05 to 22:10
     - ``final-checks: failed: none``
   * - ``signoff run signoff/lmu_top_eco.toml --release -j 6 --out
       build/signoff_release/lmu_top_eco`` (T22)
     - 21:30 to 22:16
     - ``SIGNOFF PASS lmu_top_eco: 32 passed; not applicable: antenna,
       rebuilt``
   * - ``make handoff`` (H3)
     - 22:10 to 22:14
     - ``manifest: 45 files from commit b1e312cd1f7b (clean tree)``, view
       checks passing
   * - ``make power-states POWER_TOP_DIR=build/flow_top_eco
       POWER_SIGNOFF_RUN=build/signoff/lmu_top_eco`` (P3)
     - 22:11 to 22:16
     - every state annotated on 100% of its pins

S15 ran into the slice's own sign-off folder, which the top's ``levels`` check
reads, so the slice's release run is the slice sign-off of this build. Its
figures equal release 1.0's: 14.042 mW, setup +24.6 ps, hold +11.4 ps. T20's
figures equal release 1.0's top (T14, T15): setup +47.2 ps, hold +9.8 ps,
148.61 mW.

The record of the ECO'd top in ``runs/signoff.csv`` was first written by T19,
``make signoff-eco SIGNOFF_ARGS=--record`` on E10 in an earlier build at commit
a251120. T19 ended ``SIGNOFF FAIL lmu_top_eco: 29 passed; failed: goals``,
whose only failure was that the power goal passed while it was still on the
pending list ("nothing fails under the pending row ... remove the row"). Commit
b1e312c removes that row and commits T19's record. T21 wrote the record again
and left the file unchanged, since every figure of T21 equals T19's, and T22's
``record`` check passed 20 of 20 items against it.

ECO sign-off T21 and release run T22
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

T21's frozen check found logic, pins, outline and clock tree unchanged against
release 1.0's database, with 7 cells added (the limits stage's repeaters), none
removed or moved, 46,768 resized (a change of master: flavor or size) and
46,197 nets routed again. Its goals read:

::

   pass bench_bytes_per_cycle: 64 (at least 63.5)
   pass bench_load_hit_cycles: 7 (at most 8)
   pass die_area_um2: 1.6074e+05 (at most 1.615e+05)
   pass power_mw: 144.74 (at most 144.97)
   pass power_saved_mw: 3.8703 (at least 0)
   pass leakage_power_mw: 0.071602 (at most 0.1948)

.. list-table::
   :header-rows: 1

   * - Figure of the top
     - Release 1.0 (T20)
     - First candidate (T16)
     - Release 1.1 (T21)
   * - Setup at SS, func
     - +47.2 ps
     - +12.3 ps
     - +10.9 ps
   * - Hold at FF
     - +9.8 ps
     - +9.8 ps
     - +8.1 ps
   * - Storm power of the unit
     - 148.61 mW
     - 147.72 mW
     - 144.74 mW
   * - Top's own storm power
     - 36.28 mW
     - 35.39 mW
     - 32.41 mW
   * - Top leakage at TT
     - 0.390 mW
     - 0.133 mW
     - 0.072 mW
   * - Top cell area
     - 8,264 um2
     - 8,264 um2
     - 7,091 um2
   * - Wire length
     - 2.2546 m
     - 2.2546 m
     - 2.2607 m
   * - Drop VDD / VDD_SW / VSS
     - 1.05 / 1.57 / 1.63%
     - 1.04 / 1.57 / 1.63%
     - 1.00 / 1.57 / 1.62%
   * - DRC
     - 0 judged, 276,034 stock markers
     - 0 judged, 276,034 stock markers
     - 0 judged, 299,065 stock markers
   * - Mutants caught
     - 29 of 30, 18 of 20
     - 29 of 30, 18 of 20
     - 29 of 30, 18 of 20

The top's own power fell by 3.87 mW, 10.7% of release 1.0's 36.28 mW, and its
leakage at TT by 82%. Of T21's 32.41 mW, 17.87 mW are buffers, 7.65 mW
registers, 3.66 mW logic, 3.15 mW the clock tree and 0.07 mW leakage (P3's
grouping of T21's per-instance power). The stock DRC markers, which sign-off
does not judge, rose by 23,031 in the same 331 sampled windows, with the RVT
cells and the routes laid again.

The mutant check drew the same three survivors at the same places as in
release 1.0 (see Mutant survivors of the top). Their numbers differ between
draws: T21 numbers them 27, 99 and 101, and T20 and T22 27, 100 and 103.

T22 passed every check, the two release faults among them, on the ECO's
netlist:

::

   PASS  faults       2 of 2 items passed, 50 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS lmu_top_eco: 32 passed; not applicable: antenna, rebuilt

The faults read ``the command exited with 1 and printed 'clamp outputs not all
zero while the slices are off'`` (open_clamp) and ``the command exited with 2
and printed 'reaches fault_buffer/A (BUFx2_ASAP7_75t_L), not a clamp'``
(buffer_before_clamp). Every figure equals T21's.

Final checks F10
~~~~~~~~~~~~~~~~

F10 ran on E11's netlist with release 1.0's slice:

- Flat timing, with each slice linked from its netlist and sign-off's
  parasitics: setup +13.2 ps at SS and hold +8.2 ps at FF in functional mode,
  setup +407.3 ps and hold +8.2 ps in shift mode, no negative endpoint among
  99,426. The worst setup path runs from the core reset synchronizer to
  ``u_l2_port.outstanding_addr[67]``; every crossing between top and slices
  keeps at least +23.4 ps of setup at SS and +25.7 ps of hold at FF.
- Isolation audit: 8 slices with 839 output pins each, 0 violations, 0 cells
  before a clamp (ISOLATION AUDIT PASS).
- Threshold share: the top holds 58,104 cells, 19,327 LVT, 37,943 RVT and 834
  SLVT (1.44%); the unit 268,792 cells with 0.31% SLVT (VT SHARE PASS).
- Four-state reset check: 1,452 output checks, 0 unknown.
- Power-cycle simulation: 3 off windows, 10,095 output checks while off and
  81,797 while on, 0 unknown, 0 failures.
- Scan shift of all chains, 256 bits each, 0 wrong; the floorplan rules of both
  levels pass.

Hand-off H3
~~~~~~~~~~~

``make handoff`` read the ECO'd top (``build/flow_top_eco``) with its sign-off
T21 and release 1.0's slice with S15, and wrote the same 45 files as release
1.0 with their manifest. The top's GDS is 210,697,526 bytes and holds the kit's
LVT, SLVT and RVT cells; its slow Liberty is 7,996,456 bytes. Its checks
passed:

- The top's abstract has its outline and all 3,144 pins equal to E11's DEF,
  and the slice's 1,665 pins equal its DEF.
- The top's timing views lie within 5 ps of one-corner timing of the ECO'd top
  at SS, TT and FF, with 1,224 arcs each; the worst difference is 3.95 ps, on
  setup at ``req_data[510]`` at FF. Every bad input of both levels failed as it
  must (``view-checks: failed: none``).
- The GDS checks of both levels, the isolation audit, the power-cycle
  simulation and the BIST runs of both sign-off runs passed
  (``SUMMARY PASS``).

Power by state P3
~~~~~~~~~~~~~~~~~

P3 used the windows of P1 and P2. Every scope annotated all of its pins, and
its storm figure for the top, 33.85 mW, lies 1.44 mW (4.4%) over sign-off's
32.41 mW, 1.14 mW of it in the buffers (19.01 against 17.87 mW), as P1 read
4.6% over release 1.0's sign-off (see Power states P1); the difference was not
traced to its nets. The table is the Power by state document.

.. list-table::
   :header-rows: 1

   * - State (mW at TT)
     - VDD, 1.0 (P1)
     - VDD, 1.1 (P3)
     - Unit, 1.0
     - Unit, 1.1
   * - RUN storm
     - 37.98
     - 33.85
     - 159.41
     - 155.28
   * - RUN idle
     - 4.03
     - 3.61
     - 77.48
     - 77.06
   * - SLICES_OFF
     - 4.32
     - 3.87
     - 4.32
     - 3.87
   * - Neighbor stream
     - 10.99
     - 9.89
     - 84.43
     - 83.33
   * - Neighbor stream in the storm
     - 45.01
     - 40.17
     - 166.47
     - 161.63

The top's leakage with no activity fell from 2.691 to 0.580 mW at SS, from
0.367 to 0.067 mW at TT and from 0.220 to 0.039 mW at FF. The slices are the
same in both releases. The estimated drop of the top with the neighbor stream
in the storm fell from 2.13% to 1.61% on VDD and from 2.10% to 1.64% on VSS,
within the top's 1.8% share.

DRC with further seeds D4 and D5
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ECO routed 46,197 nets again, so the top's DRC also ran on E11's GDS with
seeds 2 and 3, as D2 and D3 did on release 1.0: ``signoff run
signoff/lmu_top_eco.toml --only drc --seed 2 -j 6 --out build/drc_eco_seed2``
(D4) and the same with ``--seed 3`` and ``build/drc_eco_seed3`` (D5), side by
side from 22:37 to 23:07, at commit 7bbada8, whose layout inputs are
b1e312c's. Each ended ``SIGNOFF PARTIAL`` with ``PASS drc 3 of 3 items
passed``.

.. list-table::
   :header-rows: 1

   * - Run
     - Windows
     - Not drawn before
     - Judged markers
     - Stock markers
     - Rules with stock markers
   * - T21 (default draw)
     - 331
     - 331
     - 0
     - 299,065
     - 15
   * - D4 (seed 2)
     - 331
     - 132
     - 0
     - 296,231
     - 16
   * - D5 (seed 3)
     - 331
     - 94
     - 0
     - 290,641
     - 15

Together the three draws covered 557 of the 1,653 windows (33.7%), counted by
``scripts/drc_windows.py``. D5's 15 rules are the default draw's, and D4 adds
``V1.S.4`` (2 markers), as D2 did on release 1.0; sign-off counts it among the
rules that stock blocks break too. No run found a judged marker.

First candidate (b998aed)
-------------------------

The sections below record the first candidate of release 1.1, whose top
carried E5's threshold swaps alone.

Base rebuild C3
~~~~~~~~~~~~~~~

Run C3 was ``make signoff`` at commit 7e1704f in a fresh clone, with build/
linked to an empty folder and four layout threads. It took 1 h 56 min, from
00:28 to 02:24:

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - slice layout
     - 3 min
     - routed, setup +38.0 ps and hold +9.7 ps on the flow's own extraction
   * - slice sign-off (S12)
     - 21 min
     - ``SIGNOFF PASS lmu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``
   * - top layout
     - 35 min
     - routed, setup +33.5 ps and hold +3.2 ps before the routed ECO
   * - top sign-off (T15)
     - 53 min
     - ``SIGNOFF PASS lmu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults``
   * - final checks (F6)
     - 4 min
     - ``final-checks: failed: none``

Every figure of both reports equals release 1.0's (S11 and T14): setup +24.6
ps and hold +11.4 ps in the slice, setup +47.2 ps and hold +9.8 ps at the top,
148.6 mW of storm power, 0.39 mW of top leakage and 1.63% of drop on VSS. Flat
timing gave setup +47.0 ps and hold +9.8 ps, as in F5.

The rebuilt netlists and DEFs of both levels are byte-identical to release
1.0's, whose SHA-256 are kept in ``runs/release_1_0.sha256`` (the netlists' sums
equal those of release 1.0's hand-off manifest). The GDS files differ from the
release's in the dates that the GDS writer stamps into the library and each cell
(768 bytes in the slice), and nothing else: ``make base-checksums`` compares
them record by record with those dates set to zero (``scripts/gds_digest.py``),
against ``runs/release_1_0.gds.sha256``::

   build/flow_slice/final.v: OK
   build/flow_slice/final.def: OK
   build/flow_top/final.v: OK
   build/flow_top/final.def: OK
   gds_digest: build/flow_slice/final.gds: OK (4871073 records)
   gds_digest: build/flow_top/final.gds: OK (21444547 records)
   gds_digest: 0 failed

A copy of the slice's GDS with one coordinate changed fails the comparison
(``gds_digest: /tmp/gd/bad.gds: FAILED``), and so does a DEF with one byte
added (``sha256sum: WARNING: 1 computed checksum did NOT match``).

The top's mutant check in T15 drew the same three survivors as T14 at the same
places, numbered 27, 99 and 101 (see Mutant survivors of the top).

Power recovery ECO of the top
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ECO (see Power recovery ECO) swaps SLVT cells of the routed top to LVT of
the same footprint where both modes keep the flow's margins, so it changes no
wire. Runs E1 to E3, which also sized and removed buffers, failed in routing or
lost 45 ps of setup once routed. Run E4 kept the swaps alone, and its database
is the one signed off here.

At commit f1abae9, which adds the ECO to ``make signoff``, the clone of C3 was
pulled forward. ``make slice-final top-gds`` then rebuilt nothing (0.5 s) and
``make base-checksums`` passed, so the base databases are still C3's. The ECO
part of ``make signoff`` ran as ``make signoff-eco SIGNOFF_ARGS=--record`` from
03:12 to 04:18:

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - ECO of the top (E5)
     - 4 min
     - 8,481 SLVT cells swapped to LVT, 1 taken back, 557 SLVT cells left, no
       net routed again; netlist and DEF byte-identical to E4's
   * - ECO sign-off (T16)
     - 60 min
     - ``SIGNOFF OPEN lmu_top_eco (not signed off): 29 passed; open: goals;
       not applicable: antenna, rebuilt, faults, record``
   * - final checks on the ECO's netlist (F7)
     - 2 min
     - ``final-checks: failed: flat-timing``

T16 passed every check but one goal. Its frozen check found the release
database's logic, pins, outline and clock tree unchanged, with 8,481 cells
resized and none added, removed or moved, and no net rerouted. The goals read:

::

   pass bench_bytes_per_cycle: 64 (at least 63.5)
   pass bench_load_hit_cycles: 7 (at most 8)
   pass die_area_um2: 1.6074e+05 (at most 1.615e+05)
   fail power_mw: 147.72 (at most 144.97)
   pass power_saved_mw: 0.88721 (at least 0)
   pass leakage_power_mw: 0.13283 (at most 0.1948)

.. list-table::
   :header-rows: 1

   * - Figure of the top
     - Release 1.0 (T15)
     - ECO (T16)
   * - Setup at SS, func / shift
     - +47.2 / +637.1 ps
     - +12.3 / +637.1 ps
   * - Hold at FF
     - +9.8 ps
     - +9.8 ps
   * - Storm power of the unit
     - 148.61 mW
     - 147.72 mW
   * - Top's own storm power
     - 36.28 mW
     - 35.39 mW
   * - Top leakage at TT
     - 0.390 mW
     - 0.133 mW
   * - SLVT cells of the top
     - 9,038
     - 557
   * - Drop VDD / VDD_SW / VSS
     - 1.05 / 1.57 / 1.63%
     - 1.04 / 1.57 / 1.63%
   * - DRC
     - 0 judged, 276,034 stock markers
     - 0 judged, 276,034 stock markers
   * - Mutants caught
     - 29 of 30, 18 of 20
     - 29 of 30, 18 of 20

The power goal stays on the pending list, since swaps alone recover 0.89 mW
of the 3.6 mW asked for. The rest sits in the repair buffers, whose sizing and
removal did not survive routing in E1 to E3 (see Power recovery ECO).

F7 passed the isolation audit (6,712 slice output pins, 6,712 clamps, 0
violations, 0 cells before a clamp), the SLVT share (0.21% of the unit), the
four-state reset check (1,452 checks, 0 unknown), the power-cycle simulation
(3 off windows, 10,095 checks while off, 0 unknown, 0 failures), the scan shift
of all 45 chain runs and the floorplan rules of both levels. Flat timing
failed on one endpoint:

::

   func   SS  signoff     -11.1      -11.1      17.8        0.0     99426         1         0
   Worst setup path (-11.1 ps): u_core_reset.rst_out_n$_DFF_PN0_/QN -> scan_out[25]

The path runs from the core reset synchronizer through the isolation gate and
its enable tree to the clamp of slice 6's scan chain output, then through ten
repeaters to ``scan_out[25]``. The swaps slowed those repeaters. Both runs
set the port's budget against the clock of a reference register, which the
sign-off command's SDC helper picks from the registers at the ports. In T16 its
SDC audit names ``u_request.skid_offset[12]``, and every path passes by at
least 12.3 ps. Flat timing, with the slices linked in, takes
``u_l2_port.wb_grant[5]``, whose clock arrives at 428 ps at SS, 69 ps before
the launching flop's. Which reference suits this port was not settled. The miss stands in the pending list as ``flat-timing``.
The fix is to keep the cells of paths into the scan outputs out of the swaps,
or to judge the swaps with flat timing, and to sign the top off again.

Power by state
~~~~~~~~~~~~~~

Run P2 was ``make power-states POWER_TOP_DIR=build/flow_top_eco
POWER_SIGNOFF_RUN=build/signoff/lmu_top_eco`` in the release clone at commit
6bf2c75, with the same windows as P1 on release 1.0 (see Power states P1).
Every scope annotated all of its pins. Its table step first stopped because
T16 had not yet written its report, and ran again once it had. The table is
kept as the Power by state document (``make power-table``), and the
integration notes give it as the unit's power model.

.. list-table::
   :header-rows: 1

   * - State (mW at TT)
     - VDD, 1.0 (P1)
     - VDD, 1.1 (P2)
     - Unit, 1.0
     - Unit, 1.1
   * - RUN storm
     - 37.98
     - 37.10
     - 159.41
     - 158.53
   * - RUN idle
     - 4.03
     - 3.72
     - 77.48
     - 77.16
   * - SLICES_OFF
     - 4.32
     - 4.00
     - 4.32
     - 4.00
   * - Neighbor stream
     - 10.99
     - 10.61
     - 84.43
     - 84.05
   * - Neighbor stream in the storm
     - 45.01
     - 44.06
     - 166.47
     - 165.52

The top's leakage with no activity fell from 2.691 to 1.202 mW at SS, from
0.367 to 0.125 mW at TT and from 0.220 to 0.068 mW at FF. The slices are the
same in both releases. The estimated drop of the top with the neighbor stream
in the storm fell from 2.13% to 1.99% on VDD and from 2.10% to 1.97% on VSS,
still over the top's 1.8% share.

Release runs
~~~~~~~~~~~~

``signoff run signoff/lmu_slice.toml --release -j 6 --out
build/signoff_release/lmu_slice`` (S13) ran from 03:12 to 03:33 beside the ECO,
and ended ``SIGNOFF PASS lmu_slice: 29 passed; not applicable: frozen,
antenna, rebuilt, levels, faults``. Its own folder kept the slice run of C3
(S12), which the top's ``levels`` check reads, in place.

Hand-off
~~~~~~~~

``make handoff`` (H2) ran in the release clone at commit b998aed with a clean
tree, from 04:21 to 04:27, after F7. It read the ECO'd top
(``build/flow_top_eco``) and its sign-off run T16, and release 1.0's slice, and
wrote the same 45 files as release 1.0 with their manifest
(``manifest: 45 files from commit b998aedd5d13 (clean tree)``). The top's GDS is
190,304,302 bytes and its slow Liberty 7,947,990 bytes. The checks in it
passed:

- The top's abstract has its outline and all 3,144 pins equal to the ECO's DEF,
  and the slice's 1,665 pins equal its DEF.
- The top's timing views lie within 5 ps of one-corner timing of the ECO'd top
  at SS, TT and FF, with 1,224 arcs each. The worst difference is 3.95 ps, on
  setup at ``scan_in[30]`` at FF, as in release 1.0. Every bad input of both
  levels failed as it must (``view-checks: failed: none``).
- The isolation audit of the ECO's netlist found 6,712 clamps for 6,712 slice
  output pins, 0 violations and 0 cells before a clamp (ISOLATION AUDIT PASS),
  and the power-cycle simulation on the ECO's netlists passed.

The ECO'd top's release run, ``signoff run signoff/lmu_top_eco.toml --release
-j 8 --out build/signoff_release/lmu_top_eco`` (T17), ran at commit b998aed
from 04:19 to 05:29, beside the hand-off and a trial of the next ECO. It failed
on the open goal alone, which the release bars do not accept, and caught both
release faults on the ECO's netlist:

::

   FAIL  goals        5 of 6 items passed, 0 s
           fail power_mw: 147.72 (at most 144.97) [open: ...]
   PASS  faults       2 of 2 items passed, 86 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF FAIL lmu_top_eco (not signed off): 31 passed; failed: goals; not applicable: antenna, rebuilt

The faults read ``the command exited with 2 and printed 'reaches fault_buffer/A
(BUFx2_ASAP7_75t_L), not a clamp'`` (buffer_before_clamp) and ``the command
exited with 1 and printed 'clamp outputs not all zero while the slices are
off'`` (open_clamp). Every figure equals T16's. So release 1.1 has the slice
signed off with the release bars and a top that is not.

After the release
~~~~~~~~~~~~~~~~~

The ECO now keeps the repeaters into the scan outputs out of its swaps (E6, see
Power recovery ECO). At commit 1b9b4db, in a copy of the release clone's base
build, ``make signoff-eco`` ran from 04:49 to 05:57 and ended ``SIGNOFF OPEN
lmu_top_eco (not signed off): 30 passed; open: goals`` (T18) and
``final-checks: failed: none`` (F8), with flat timing at +13.0 ps. So ``make
signoff`` at that commit and later builds E6, while release 1.1 and its
hand-off keep E5's database. No release run or hand-off was made of E6.

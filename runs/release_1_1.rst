Release 1.1
===========

Release 1.1 keeps release 1.0's slice and replaces its top with a power-recovery
ECO of the routed top. This record covers the rebuild of the base layouts, the
ECO's sign-off and the release runs.

Base rebuild C3
---------------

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
-----------------------------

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
--------------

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
------------

``signoff run signoff/lmu_slice.toml --release -j 6 --out
build/signoff_release/lmu_slice`` (S13) ran from 03:12 to 03:33 beside the ECO,
and ended ``SIGNOFF PASS lmu_slice: 29 passed; not applicable: frozen,
antenna, rebuilt, levels, faults``. Its own folder kept the slice run of C3
(S12), which the top's ``levels`` check reads, in place.

Hand-off
--------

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
-----------------

The ECO now keeps the repeaters into the scan outputs out of its swaps (E6, see
Power recovery ECO). At commit 1b9b4db, in a copy of the release clone's base
build, ``make signoff-eco`` ran from 04:49 to 05:57 and ended ``SIGNOFF OPEN
lmu_top_eco (not signed off): 30 passed; open: goals`` (T18) and
``final-checks: failed: none`` (F8), with flat timing at +13.0 ps. So ``make
signoff`` at that commit and later builds E6, while release 1.1 and its
hand-off keep E5's database. No release run or hand-off was made of E6.

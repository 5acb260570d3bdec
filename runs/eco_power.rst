Power recovery ECO
==================

Release 1.0 signed off the unit at 148.6 mW in its storm workload at the
typical corner: 112.3 mW in the eight slices and 36.3 mW in the top. The ECO
works on the routed top alone (``make top-power-eco``, then ``make
top-eco-gds``). It reads the release database, changes cells where the timing
of both modes allows, routes the changed nets again and writes its own database,
netlist, SPEF and GDS in ``build/flow_top_eco``. The sign-off configuration of
the changed top is ``signoff/lmu_top_eco.toml``. It holds the release
database frozen in logic, pins, outline and clock tree, and sets three goals:
the unit's power at most 144.97 mW (a tenth of the top's 36.3 mW recovered),
never above release 1.0, and the top's leakage at most 0.1948 mW (half of
release 1.0's 0.3897 mW).

Where the power goes
--------------------

The per-instance power of the release sign-off (its ``power/instances.tsv``)
and a timing session on the release database with the sign-off parasitics
(setup at SS and hold at FF with scan enable left free, 45.6 ps and 9.8 ps, as
sign-off read 47.2 ps and 9.8 ps) give the split below. The slack of a cell is
the worst slack through its outputs.

.. list-table::
   :header-rows: 1

   * - Cells of the top
     - Count
     - Power (mW)
     - Leakage (mW)
   * - Repair buffers (``rebuffer*``)
     - 16,897
     - 15.80
     - 0.210
   * - Load buffers (``load_slew*``)
     - 2,924
     - 3.17
     - 0.059
   * - Clock tree
     - 521
     - 3.15
     - 0.002
   * - Hold buffers (``hold*``)
     - 7,419
     - 0.77
     - 0.003
   * - Port buffers (``input*``, ``output*``)
     - 2,152
     - 1.11
     - 0.015
   * - Registers, logic and the rest
     - 28,184
     - 12.28
     - 0.101
   * - All
     - 58,097
     - 36.28
     - 0.390

Leakage comes mostly from the 9,038 SLVT cells, which leak 0.311 mW, eleven
times as much as an LVT cell of the same size. Of them, 8,567 are neither
registers nor in the clock tree. No SLVT cell has less than 40 ps of setup
slack at SS: 265 have 40 to 100 ps, 4,168 have 100 to 200 ps and 4,605 more. Dynamic power sits in the repair buffers. Their switching power (11.7
mW) is mostly the wires that they drive, but 4,227 of them are BUFx12f and 577
BUFx16f, whose internal power and input capacitance are twice those of the
next smaller buffer. 11,439 repair buffers drive one pin, and most sit in
chains of repeaters 80 to 160 um apart, which the router's repair added
against crosstalk rather than for a limit. Almost all have over 100 ps of
setup slack. The hold buffers have 10 to 50 ps of hold slack at FF and cost
0.8 mW in all, so they matter little.

An estimate of the storm's power with the sign-off activity, on the release
parasitics and without legalizing, put the top at 35.39 mW with every SLVT
cell swapped to LVT (leakage 0.126 mW), and at 33.13 mW when the buffers are
also sized one step down. The layout tool's own power recovery (``repair_timing
-recover_power 100``) reached only 35.54 mW, because it also sized 9,526 cells
up. A tenth of the top's power therefore needs more than swaps and sizing, so
the ECO also removes repeaters from the shorter chains.

How the ECO works
-----------------

The clock tree with its gates and sinks, every register, the isolation cells
and their enable tree, the slices and every cell on a net that is kept as
synthesized (the slice outputs ahead of their clamps) are frozen. The other
cells change in three steps, each judged on the extracted wires of the release
database with the margins of the release ECO (setup 5 ps at SS, hold 8 ps at
FF and SS) plus 2 ps held back for the new routes:

#. Every SLVT cell with at least 15 ps of setup slack is swapped to LVT of the
   same footprint.
#. Three rounds size buffers one step down (BUFx16f to BUFx12f, BUFx12f to
   BUFx6f, down to BUFx2, and the hold buffers HB4 to HB1).
#. LVT cells, scan registers among them, are swapped to RVT of the same
   footprint in four bands of falling setup slack (at least 200, 100, 50 and
   25 ps), so that the cells with the most slack change first and the
   failures of a band take back only that band's swaps. A register is judged
   at its data pins too, since an RVT register needs more setup time. The
   isolation cells, the clock tree with its gates, the synchronizers and the
   lockup latches keep their flavor.
#. A repair buffer is removed where the merged net spans at most 120 um and
   drives at most eight pins, with 25 ps of setup slack and 25 ps of hold
   slack, and only one buffer of a chain at a time.

After each step the changed cells on every path under a margin, and the
drivers of every new pin over a slew or capacitance limit, are taken back
until none is left. Nets that will be routed again (those with a pin on a
cell of another footprint than in the release) are timed on their release
wires until then. Routing them again took the worst path of E3 and E7 down by
about 55 ps, so while the steps run, each such net keeps the setup margin plus
a guard of 60 ps (``TOP_ECO_REROUTE_GUARD``; 0 turns it off): where its worst
path falls below that floor, its changed cells and the changed cells of that
path are taken back too. The candidates for sizing need that floor at their
outputs to begin with.

The changed cells are then legalized with every other cell locked, the changed
nets routed again incrementally, and the wires extracted again. Up to three
mending rounds follow, each routed incrementally and extracted again:

- cells on paths that miss a margin go back to their release flavor, which
  keeps the routes;
- a resized cell that still lies on such a path goes back to its release
  master, and a removed buffer whose merged net misses a margin or a limit is
  put back;
- a net on such a path, or with a new pin over a limit, that the router laid
  longer than 1.2 times its release length plus 10 um is routed again from new
  guides, since the router's repair of its own faults can send even an
  untouched net on a long detour (E8, below);
- hold repair runs if hold still misses.

The stage fails when the margins or the limits are still missed after the last
round.

``TOP_ECO_STEPS`` selects the steps: ``swap`` and ``rvt`` alone need no new
routing, because the flavors share their footprints, while ``size`` and
``remove`` route again. The default is ``swap size rvt`` (E9, below); E4 to E6
ran ``swap`` alone.

Runs
----

E1 to E3 ran all three steps and E4 the swaps alone. Slack in this table is
the layout tool's own, on its own extraction, which reads setup about 12 ps
below sign-off. The release database reads 34.6 ps of setup at SS and 10.3 ps of
hold at FF there.

.. list-table::
   :header-rows: 1

   * - Run
     - Swapped
     - Sizing steps
     - Removed
     - Setup SS before routing (ps)
     - Hold FF before routing (ps)
     - Routed setup SS (ps)
     - Routed hold FF (ps)
   * - E1
     - 8,481
     - 29,212
     - 188
     - +5.2
     - +8.0
     - not routed
     - not routed
   * - E2
     - 8,481
     - 36,908
     - 5,604
     - +7.0
     - +10.0
     - not extracted
     - not extracted
   * - E3
     - 8,481
     - 36,908
     - 5,604
     - +7.0
     - +10.0
     - -45.1
     - +2.4
   * - E4
     - 8,481
     - 0
     - 0
     - +8.4
     - +10.3
     - +8.4 (same wires)
     - +10.3 (same wires)

E1 sized two rounds and removed buffers only where the merged net spanned 20
um. It routed 27,724 nets again, and the router still held about 1,000
violations after ten rounds and 40 minutes, beside a second layout run. It was
stopped. E2 kept 2 ps more in hand before routing, sized three rounds and
removed buffers up to a span of 120 um, which a pre-routing estimate with the
sign-off activity put at 28.7 mW for the top (low, since merged nets had no
wires yet). Its 26,821 nets routed in 47 minutes down to two shorts on M6,
and the extraction then refused the layout (RCX-0577), so no database was
written. E3 routed the nets of such faults once more from their guides, which
cleared them, and was extracted:

::

   power_eco: routed setup at SS -45.1 ps, hold at FF 2.4 ps, hold at SS 15.7 ps
   power_eco_routed: tns max -566.17

The removals had been timed on merged nets that had no wires, so the timer saw
only pin loads there, and the sizes chosen after them rested on the same
timing. Which of the two lost the 52 ps was not separated. E3 then stopped
before it put any buffer back, because the flavor step met a slice on a
failing path and could not parse its master's name, and it wrote no database.
The step now leaves such cells alone. Each of these runs took
close to an hour, most of it in detailed routing, and there was no time for a
fourth.

E4 swapped 8,481 SLVT cells to LVT and took one back. No net was routed again,
so the release wires and parasitics stand.
Its sign-off trials (``--only power,goals`` and ``--only
timing,frozen,placement,routing``, each ``-j 4``) read:

::

   PASS  power        4 of 4 items passed, 512 s
   FAIL  goals        2 of 6 items passed, 0 s
           fail power_mw: 147.72 (at most 144.97)
   figures: power_mw=147.72 power_saved_mw=0.88721

.. list-table::
   :header-rows: 1

   * - Figure (storm, TT)
     - Release 1.0
     - E4
     - Goal
   * - Unit power (mW)
     - 148.61
     - 147.72
     - at most 144.97
   * - Top power (mW)
     - 36.28
     - 35.39
     -
   * - Internal power (mW)
     - 15.33
     - 14.72
     -
   * - Switching power (mW)
     - 20.56
     - 20.54
     -
   * - Top leakage (mW)
     - 0.390
     - 0.133
     - at most 0.1948
   * - SLVT cells
     - 9,038
     - 557
     -

The timing trial passed frozen (logic, pins, outline and clock tree),
placement, routing, parasitics, electrical, slack and corners. Its clocks,
sdc, constrained and exceptions checks had not reported when this record was
written, and stand unchecked here. Sign-off read setup at
SS of +12.3 ps in functional mode (release 1.0: +47.2 ps) and +637.1 ps in
shift mode, and hold at FF of +9.8 ps in both modes, as before.

The leakage goal and the bound against release 1.0 are met. The power goal is
missed by 2.75 mW, because swaps alone leave the repair buffers, which hold
most of the top's dynamic power, as they are. The three other goals of the
specification (throughput, load hit and die area) are measured by other
checks, so a power trial reports them as errors. The top's power agrees with
the estimate made before any run (35.39 mW).

The slice
---------

The slice was left as it is. It has no SLVT cell, and run P1 puts its leakage
at 1.06 mW, of which the SRAMs' Liberty gives 1.03 mW, and its buffers at 0.54
mW in the storm. Sizing its buffers down could save a fraction of that 0.54 mW,
against a new sign-off of the slice and a top rebuilt on its new views.

Whole sign-off
--------------

``make signoff`` now runs the ECO and its sign-off after the base levels. In
the release clone, the ECO (E5) gave a netlist and DEF byte-identical to E4's,
and its whole sign-off (T16) ended ``SIGNOFF OPEN lmu_top_eco (not signed off):
29 passed; open: goals``, with DRC and LVS passing and the figures of E4's
trials. The final checks on its netlist (F7) failed flat timing by 11.1 ps on
one path into ``scan_out[25]``. See Release 1.1 for both.

Scan outputs kept (E6)
----------------------

The swaps of E4 took flat timing of one path into ``scan_out[25]`` to -11.1
ps (F7), because flat timing budgets that port against another reference
register than the top's own timing. E6 keeps the 215 cells in the fan-in of
the scan outputs out of the swaps, and swaps 8,364 cells, leaving 674 SLVT
cells. A flat run on routes extracted by the layout tool (func mode at SS) read
+6.6 ps for E6 and -2.9 ps on the same path for E4's database. At commit
1b9b4db, ``make signoff-eco`` in a copy of the release clone's base build gave:

::

   SIGNOFF OPEN lmu_top_eco (not signed off): 30 passed; open: goals; not applicable: antenna, rebuilt, faults
   fail power_mw: 147.73 (at most 144.97)
   func   SS  signoff      13.0        0.0      17.8        0.0     99426         0         0
   final-checks: failed: none

Its sign-off (T18) read setup +10.8 ps at SS and hold +9.8 ps at FF, top
leakage 0.139 mW, drops of 1.05%, 1.57% and 1.63%, and no judged DRC marker.
Its final checks (F8) all passed, flat timing with a worst setup slack of
+13.0 ps. The power goal is still missed.

Sizing with RVT swaps (E7 to E10)
---------------------------------

E7 to E9 ran ``swap size rvt`` on a base rebuilt from an empty build, whose
netlists, DEFs and layouts ``make base-checksums`` found equal to release
1.0's. Slack here is the layout tool's own, on its own extraction. An estimate
of the storm's power with the sign-off activity, on the release parasitics
and before any run, put the top at 33.14 mW with every buffer sized down, 32.44
mW with the combinational LVT cells also swapped to RVT, and 31.99 mW with the
scan registers too; the goal needs at most 32.64 mW.

.. list-table::
   :header-rows: 1

   * - Run
     - Guard (ps)
     - Sized in rounds 1, 2, 3
     - To RVT
     - Nets routed
     - Setup SS before routing
     - Routed setup SS
     - After mending
   * - E7
     - 0
     - 17,850, 10,836, 7,886
     - 42,602
     - 27,342
     - +7.0
     - -48.2 (tns -3,398.7)
     - +3.9 ps, 21 pins over the slew limit
   * - E8
     - 60
     - 17,313, 9,286, 6,034
     - 38,087
     - 26,623
     - +7.0
     - -108.9 (tns -313.7)
     - +4.7 ps, 21 pins over the slew limit
   * - E9
     - 60
     - as E8
     - as E8
     - as E8
     - +7.0
     - -108.9 (tns -313.7)
     - +6.7 ps after three rounds, 6 pins over the slew limit

All three swapped 8,364 SLVT cells to LVT first, and hold at FF stayed at
+10.0 to +10.1 ps throughout. E7 ran on six layout threads beside E8 and was
made from scripts that were changed again before they were committed, as were
E8 and E9 (see Runs).

- E7 had no guard. Routing took its worst path 55 ps down, and the total
  negative slack shows that thousands of paths lost slack. Putting 1,555 cells
  back to their release flavor and 28 resized cells back to their release
  master brought setup to +3.9 ps after a second route, short of the 5 ps
  margin, and left 21 input pins over the 320 ps slew limit at SS (worst 374
  ps), each behind a buffer sized down or swapped to RVT.
- E8 held each net to be routed again at 65 ps of setup slack before routing.
  It gave up 537 of the first sizing round's changes and 4,515 RVT swaps, and
  its total negative slack after routing fell to a tenth of E7's, but a few
  paths lost up to 116 ps. One of them runs through ``net15814`` between two
  repair buffers that the ECO did not change: the router, repairing its own
  faults, laid that net again with 194 um on M7 beside its 83 um of release
  wire, and the pin at its end reached 542 ps of slew. The mending round put
  222 cells back to their release flavor and 47 resized cells back, which
  left +4.7 ps and 21 pins over the slew limit. A storm power trial on E8's
  database (``--only power,goals``, with no slice sign-off in that build, so
  that it counted the top alone) read 32.40 mW for the top and 0.071 mW of
  leakage, which with the slices' 112.33 mW is 144.73 mW for the unit, within
  the goal.
- E9 added the mending rounds described above, each of which routes detoured
  nets on failing paths again from new guides. Its three rounds routed 21, 3
  and 1 detoured nets again and reached +6.7 ps, and 6 input pins stayed over
  the slew limit (worst 412 ps) behind drivers at their release master and
  flavor on wires of ordinary length.
- E10 adds the limits stage, which gives each pin that the routed ECO left
  over a limit a repeater half way along its wire on the routed database, as
  the release ECO does, repairs setup and hold if the repeaters take them
  under the margins, routes the changed nets and extracts again, in up to
  three rounds. A trial of the stage (``flow/top/power_eco_limits.tcl``, four
  threads) on E9's last routed database with E9's extraction inserted 6
  repeaters in its first round and 1 in its second, for a pin whose slew the
  new routes had moved to 322 ps, and ended with setup +6.6 ps at SS, hold
  +10.1 ps at FF and no pin over a limit that the release did not have.

E10 is ``make top-power-eco`` at commit b872868, in the same build on eight
threads (59 min for the routed ECO, then 6 min for the limits stage). Its
routed ECO repeated E9 figure for figure: 8,364 swaps to LVT, the same sizing
rounds and RVT bands, 26,623 nets routed again, -108.9 ps once routed, three
mending rounds to +6.7 ps, and 6 pins over the slew limit. It ended with
29,522 cells swapped in place, 17,246 resized and none removed, and 834 SLVT
cells left. The limits stage then gave the trial's result exactly::

   power_eco_limits: round 1: 6 repeaters inserted, setup at SS 6.7 ps, hold at FF 10.1 ps, hold at SS 26.5 ps
   power_eco_limits: round 2: 1 repeaters inserted, setup at SS 6.6 ps, hold at FF 10.1 ps, hold at SS 26.5 ps
   power_eco_limits: final setup at SS 6.6 ps, hold at FF 10.1 ps, hold at SS 26.5 ps, 0 new pins over a limit

The router reported no violation after its last pass.

E10's whole sign-off, ``make signoff-eco SIGNOFF_ARGS=--record`` (T19, in the
same build at commit a251120), passed every check of the ECO'd top and ended
``SIGNOFF FAIL lmu_top_eco: 29 passed; failed: goals`` only because the power
goal, then on the pending list, passed: 144.74 mW for the unit against at most
144.97 mW, with setup +10.9 ps at SS, hold +8.1 ps at FF and 0.072 mW of top
leakage. Its final checks on E10's netlist (F9) all passed. Once the row was
removed, E11 rebuilt the ECO from an empty build with the same figures, and its
sign-off T21 and release run T22 passed (see Release 1.1).

.. list-table::
   :header-rows: 1

   * - Change of E11, by kind
     - Cells
     - Figure
   * - SLVT to LVT, in place
     - 8,364
     - before sizing; 834 SLVT cells left of release 1.0's 9,038
   * - buffers sized down, three rounds
     - 17,313, 9,286, 6,034 in rounds 1 to 3
     - 17,246 cells end on another size
   * - LVT to RVT, in slack bands
     - 38,087
     - 37,943 RVT cells in the final netlist
   * - flavor or size taken back by mending
     - 222 and 47
     - three mending rounds: 21, 3 and 1 detoured nets routed again
   * - repeaters for slew pins
     - 7
     - 6 and 1 in the limits stage, no new pin over a limit
   * - buffers removed
     - 0
     - not attempted (steps 'swap size rvt')

T21's frozen check counts 46,768 cells with another master, 7 added, none
removed or moved, and 46,197 nets routed again. The top's storm power fell from
36.28 to 32.41 mW (-3.87 mW, 10.7%) and its leakage at TT from 0.390 to 0.072
mW, at a cost of 36.3 ps of setup slack at SS (+47.2 to +10.9 ps) and 1.7 ps of
hold at FF (+9.8 to +8.1 ps).

Open
----

- Removal of buffers (the step 'remove') was not run in E7 to E11. It needs its
  merged nets timed with estimated wires (for example from global routes)
  before a removal is kept; E1 to E3 removed buffers and failed in routing.
- The slice was left as it is (see The slice): sizing its buffers down could
  save a fraction of their 0.54 mW, against a new sign-off of the slice.
- E7 and E8 were made from scripts that were changed before they were
  committed, and are not repeatable from the project's history; E9 is repeated
  by E10 and E11.

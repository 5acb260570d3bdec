Release 1.3: reset mends and scan outputs in both tops
=====================================================

Release 1.3 mends two reset faults of the always-on top and holds every
``scan_out`` low outside shift, in the eight-slice unit and in the 48 KB
derivative alike. Only the top changes, so both tops were laid out again from
the changed RTL, the eight-slice top with its power recovery ECO on the new
routed database. The slices are unchanged: their rebuilt netlists, DEFs and
layouts equal release 1.0's (``make slice-checksums``) and the derivative slice's
figures equal DS5's.

The build cache of earlier releases was lost, so every level was built again
from an empty build in the repository's own folder on 2026-12-23 and 24, beside
the locked files, so sign-off's lock check judged the lock in every run.

Reset pulse between two clock edges
-----------------------------------

``rsp_valid`` was driven straight from the return register and ``l2_req_valid``
straight from the L2 request register. The core reset synchronizer clears both
only at the next ``clk`` edge, so an ``rst_n`` pulse that no edge samples low left
at that edge a return of a load that the reset had dropped, and an L2 request beat
that the port had forgotten together with its credit. The L2 model of the
testbench now drops its buffer, unsent fills and credits when ``rst_n`` falls, and
flags a request beyond its buffer. ``test=reset_core`` ends with four such pulses
(1 ps to 802 ps) over a return beat, a fill request and write-back beat 0, each
followed by power-up, traffic, power-down and a count of the credits that L2 gave
(``test=reset_pulse`` runs that part alone). On the RTL before the mend both
simulators failed it::

   return with tag 57 at an edge with rst_n high, of a load that a core reset dropped
   L2 request beat sent with no credit
   write-back of 0x001a52: beat 1 is not in the cycle after beat 0
   L2 request beyond its buffer space: 9 requests in a buffer of 8

Both valids are now gated with the synchronizer's output, as ``req_ready`` was,
and the run passes with "the port holds the 8 credits that L2 announced" after
every pulse.

Register reset at a command's request edge
------------------------------------------

The register port raises the command request at the ``clk_csr`` edge after it
has loaded the code. With ``rst_csr_n`` asserted just before that edge, each flop
can see the reset at another edge, so the code can clear while the request is set,
and the sequencer, which took every code other than 1 and 3 as a power-down from
on, powered the unit down. RTL simulation cannot part the flops unaided, so
``make reset-csr-edge`` runs the ``test=reset_csr_edge`` case in a wrapper that
clears the code at the edge that raises the BIST request, with ``rst_csr_n``
asserted 2 ps after that edge. Before the mend it failed::

   register reset after edge 2 of a BIST write: STATUS 00000800, expected 00000801
   0 of 100 requests accepted

The request is now gated with the register reset synchronizer's output, as
``csr_ack`` was, so it falls at the assertion before the code can clear, and
the sequencer runs a power-down on code 2 alone and takes any code but 1, 2 and 3
as illegal. The run passes and the unit stays on. The same pattern in the other
direction, the sequencer's state, done, illegal, reset flag and BIST result read
together by the register port, is mended the same way with the core reset
synchronizer's output. A probe that asserted ``rst_n`` 2 ps after the edge that
raises done during a power-up had the old RTL acknowledge "off, no error"
(0x800) in 19 of 40 tries and the new one "off, error, aborted" (0x80C) in all.
That probe is not a test, because 0x800 is also what the new RTL acknowledges
when the reset comes 0.9 to 3 ns after completion, which the interface allows.
Sign-off's crossing check passes with both synchronizer entries naming the reset
that gates them and the synchronized resets listed as reaching the other
domain's synchronizers.

Scan outputs in functional mode
-------------------------------

The last flop of a chain has no reset, so ``scan_out`` stayed unknown on the
netlists in functional mode until traffic loaded it. Every ``scan_out`` bit now
leaves through a kit AND gate on ``scan_en``, the top chains' gates with their
inputs tied low in the RTL until the stitch connects each chain's last flop.
``scan_out`` is back in the testbench's unknown-output check and in the
four-state reset check. Before the change the power-cycle simulation on the
synthesized top with the final slice found ``scan_out[31:0]`` unknown from cycle
86, and the reset check on a stitched placed top 286 unknown samples on
``scan_out[39:32]``.

The power-cycle simulation of the derivative's new netlist then failed after the
second power-up (57 unknown outputs from 3,254 ns). The simulator merges a port
with the net that drives it, so forcing a slice's ``rst_n`` pin unknown while the
slices are off also forced the top's net, which synthesis now reads inside the
hold logic of the sequencer's own slice reset flop. The netlist runs now compile
the slice inside a shell that passes each input through a net of its own
(``tests/slice_shell.py``), with a check that the top's ``rst_n`` net stays
known and a self-test fault that forces it as before.

Layout runs
-----------

The first layouts of both tops (not recorded) showed four faults of the flow:

- The stitch failed on the new gates (the slice chains' check followed buffers
  only, and the top chains were wired to the port). The stitch now finds each
  scan output gate back from its port and wires the top chain's last flop to it.
- The flow frees ``scan_en``, which joins the two modes, and timed a path from the
  core reset synchronizer through the isolation gate and a clamp to a scan output
  at -32.5 ps at global route. With ``scan_en`` low the gate holds the output low,
  and with it high the isolation gate's output is high, so the flow's timing
  declares that path false, with that reason. Sign-off's modes never see it.
- The derivative's ECO added 870 hold buffers in the spine and its detailed route
  stopped with 209 markers. The ECO now routes again from the wires left while
  markers remain, up to three times.
- The derivative's first full layout failed sign-off hold by 1.8 ps at
  ``nbr_in_data[151]``, where the flow read +14.1 ps. The port budgets count from
  the register nearest the clock's mean arrival, which the SDC picks as it is
  read, and the flow read it once, on ideal arrivals. Read again on the extracted
  wires the flow reads -5.1 ps there, so the routed report, the ECO and the power
  recovery ECO now read the constraints again after extraction. Reading them again
  on estimated wires as well made the neighbor inputs miss hold by 51 ps at global
  route and added some 5,000 hold buffers, so the tree and global route stages
  keep one reading.
- The top chains' scan output gates drove their ports with no buffer, which
  sign-off's electrical check failed on nine ports of the derivative. The ports
  are buffered before the chains are stitched, while those gates still drive a
  constant, so the ECO now buffers every output port that logic drives, as it
  did for inputs.

The power recovery ECO on the new eight-slice top (E12) swapped 40,051 cells to
RVT, removed no buffer, and routed 27,406 nets again. Its detailed route left
50 violations after its last round, and three passes that routed the faulty
nets again from their guides left 42, so extraction refused the layout::

   [WARNING DRT-9910] 50 violations are left after 5 rounds; this call does not close the route.
   [ERROR RCX-0577] 42 faults of the layout; no parasitics are kept.

The faults sat in a few spots of the spine (x about 108 and 313 um, y 100 to 180
um, "more nets than tracks"). No further run was made in this session, so
release 1.3's eight-slice top is T23 without the ECO.

The derivative (DT7, DT8, DF3, DH3)
-----------------------------------

.. list-table:: The derivative top, release 1.2 against release 1.3
   :header-rows: 1

   * - Figure
     - Release 1.2 (DT5)
     - Release 1.3 (DT7)
   * - Setup at SS, hold at FF (ps)
     - +66.8, +4.4
     - +24.1, +8.1
   * - Flat timing with six slices (ps)
     - +65.9, +4.3
     - +18.1, +8.1
   * - Cells at synthesis, final top
     - 25,116; 47,751
     - 24,932; 78,598
   * - Storm power of the unit at TT (mW)
     - 136.88
     - 141.25
   * - Drop VDD, VDD_SW, VSS of the top (%)
     - 1.24, 1.20, 1.50
     - 1.34, 1.20, 1.50
   * - SLVT share of the unit
     - 2.79%
     - 4.43%
   * - Mutants caught, all and control
     - 96.7%, 90.0%
     - 90.0%, 95.0%

Setup repair at global route inserted 28,597 buffers on the derivative top
(885 on the eight-slice top) and the worst paths at global route run from the
fill registers of the L2 port, whose gated clock branch arrives about 110 ps
after the mean, to the west slices, and from the return registers to the west
edge. The cause of the change from release 1.2 was not found in this session;
it is listed open. Sign-off's worst setup path is a return data bit to its port.

``make final-checks-48k`` (DF3) failed none: isolation audit of 5,058 clamps with
0 cells before a clamp, the four-state reset check with ``scan_out`` (1,738
checks, 0 unknown), the power-cycle simulation on the routed netlists (3 windows
off, 10,020 checks while off, 68,318 while on, 0 unknown, 5,058 clamps), scan
shift through all 33 chains, the floorplan rules with fence and zone membership
(1,026 stage registers inside a fence box, 4,368 registers checked), flat
timing, the sum of both levels' drops (VDD 1.34%, VDD_SW 1.49%, VSS 1.81% of
2.4%) and gate-level BIST at both levels. ``make handoff-48k`` (DH3) wrote 64
files with every view check passing at SS, TT and FF, once the view check left
out ``scan_out``, which has no arc in the functional views.

Sign-off's mutant check on the derivative top left four survivors: a clamp
enable stuck at 1 and the power-off step's slice reset stuck, both of the kind
that the power-cycle simulation catches outside the mutant check (run record
Mutant survivors of the top); bit 3 of the return arbiter's last grant stuck at
1, which only shifts the round-robin order that the interface leaves free; and
``scan_en`` stuck at 1 at a top chain's scan output gate, which is equivalent on
the RTL, where the gate's other input is tied low. No test was added for them in
this session.

The eight-slice unit (T23, T24, T25, F11, H4)
---------------------------------------------

.. list-table:: The eight-slice top, release 1.1 against release 1.3
   :header-rows: 1

   * - Figure
     - Release 1.1 (T21, ECO'd top)
     - Release 1.3 (T24, routed top)
   * - Setup at SS, hold at FF (ps)
     - +10.9, +8.1
     - +30.2, +10.1
   * - Flat timing with eight slices (ps)
     - +13.2, +8.2
     - +29.3, +10.1
   * - Storm power of the unit at TT (mW)
     - 144.74
     - 149.59
   * - Top leakage at TT (mW)
     - 0.072
     - 0.406
   * - Drop VDD, VDD_SW, VSS of the top (%)
     - 1.00, 1.57, 1.62
     - 1.10, 1.57, 1.63
   * - Mutants caught, all and control
     - 96.7%, 90.0%
     - 93.3%, 95.0%

``make final-checks`` (F11) passed the isolation audit (6,712 pins, 6,712 clamps,
0 cells before a clamp), the SLVT share (3.44% of the unit), the four-state reset
check with ``scan_out`` (1,738 checks, 0 unknown), the power-cycle simulation
on the routed netlists (10,095 checks while off, 81,797 while on, 0 unknown),
scan shift through all 41 chains and the floorplan rules. Flat timing failed on
a fault of its script, a full adder's carry output that drives no net::

   flat: FAIL parasitics: cannot find the driver _37893_/CON in the annotation report

The script now counts such a pin as unloaded, and ``make flat-timing`` then
passed in both modes at every corner (+29.3 ps setup at SS, +10.1 ps hold at FF);
``make flat-timing-selftest`` still fails every bad input. The remaining steps
were not run again after the fix. ``make handoff`` (H4) wrote 45 files with every
view check passing at SS, TT and FF.

Scripts that the new layouts do not use
---------------------------------------

The power recovery ECO (``flow/top/power_eco.tcl``, ``flow/top/power_eco_limits.tcl``,
``make top-eco-gds``, ``make signoff-eco``, ``signoff/lmu_top_eco.toml``) is not in
release 1.3's build. At commit f938a0e it builds release 1.1's ECO'd top, which
``make eco-checksums`` compares with ``runs/release_1_1.sha256``, and ``make
base-checksums`` compares release 1.0's top there. No metal change or patch in
``eco/`` was needed.

What stays open
---------------

- The power recovery ECO on release 1.3's eight-slice top (E12) did not close its
  route, so the unit's storm power (149.59 mW) and the top's leakage (0.406 mW at
  TT) miss that ECO's goals of 144.97 mW and 0.1948 mW.
- The derivative top's cells and power grew and its setup slack fell against
  release 1.2 (above); the cause was not found.
- Mutant survivors at both tops, as listed above.
- DRC on sampled windows: 331 of the eight-slice top's 1,653 windows in T24 and
  256 of the derivative top's 1,276 in DT7, no judged marker.
- Power by state and the drop at the measured storm were not run on either new top.

Sign-off report lines
---------------------

DT8, ``signoff run signoff/lmu_top_48k.toml --release``::

   PASS  faults       2 of 2 items passed, 68 s
   PASS  record       19 of 19 items passed, 0 s
   figures: ... power_mw=141.25 period_ns=0.943 setup_slack_ns=0.024055 hold_slack_ns=0.008145 ...
   SIGNOFF PASS lmu_top_48k: 31 passed; not applicable: frozen, antenna, rebuilt

T24, ``signoff run signoff/lmu_top.toml --record``::

   figures: ... power_mw=149.59 period_ns=0.943 setup_slack_ns=0.030187 hold_slack_ns=0.010052 ...
   SIGNOFF PASS lmu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

T25, ``signoff run signoff/lmu_top.toml --release``::

   PASS  faults       2 of 2 items passed, 48 s
   SIGNOFF PASS lmu_top: 31 passed; not applicable: frozen, antenna, rebuilt

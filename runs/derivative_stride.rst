Storm at a stride of 2^7 lines on the 48 KB derivative (run B4)
================================================================

With six slices the address map puts a line in slice ``h mod 6`` of its folded
offset ``h = o ^ (o >> 7) ^ (o >> 14)``, in set ``h[4:1]``. Line ``k`` of a
stride of ``2^7`` lines (``o = 128k``, ``k`` below 128) folds to ``129k``, a
multiple of 3. It therefore lies in slice 0 when ``k`` is even and in slice 3
when ``k`` is odd, in set ``k[4:1]``. Design review finding R24 estimated that a
storm of that shape runs at about 49 bytes per cycle. Run B4 measures it on the
frozen RTL, with the tree of commit 9aa9867 and the new bench
``tests/stride_tb.sv``, on 2026-12-23.

Workload
--------

The bench drives the unit at its ports with an L2 model that returns each
beat's credit in the next cycle and holds eight credits. It first stores a line
with both halves dirty in every way of every set of the six slices, and then the
first six lines of the stream. The measured part is 40 groups of the storm's
eight waves (``LSLLSLSL``), with all 16 lanes of every half-wave active, 640
half-waves in all:

* A store wave writes the stream's next line (``k`` from 6 to 125, at offset
  ``k`` times the stride) over a victim with both halves dirty.
* A load wave reads one of the four lines stored three to six store waves
  before. A store wave over a dirty victim holds its slice for 13 cycles (B1),
  and three store waves take 16 cycles at the peak, so at a stride that spreads
  well a load does not wait for the store of its own line.

The figure ``stride_bytes_per_cycle`` is defined as the storm's
``bytes_per_cycle``: active-lane bytes accepted per cycle from the first to the
last accepted half-wave of the measured part.

While the measured waves run, the bench reads the access port of every slice
(``acc_valid``, ``acc_set``, ``acc_tag``) and counts each line's accesses
there. It compares every count with the one that the reference model's map
(slice ``h mod 6``, set ``h[4:1]``, tag ``o[19:5]``) gives for the waves it
sent, so that the slices and sets reached are read from the unit, not assumed.
Load data and write-backs are checked against the stores, and the final
power-down must write back every stored half-line. A run that cannot finish its
measured part fails.

You run the stride of ``2^7`` lines and the baseline of one line in both
simulators, and then the bench's own check on bad inputs::

   make bench-stride-48k
   make stride-selftest-48k

Results
-------

Both simulators gave the same figures and the same log lines.

.. list-table::
   :header-rows: 1

   * - Figure
     - Stride of one line
     - Stride of ``2^7`` lines
   * - ``stride_bytes_per_cycle``
     - 63.02
     - 32.98
   * - Cycles for the 640 measured half-waves
     - 650
     - 1,242
   * - Cycles in which the issuer stalled
     - 10
     - 602
   * - Slices reached (``stride_slices``)
     - 6
     - 2 (slices 0 and 3)
   * - Sets reached (``stride_sets``)
     - 96 of 96
     - 32 of 96
   * - Accesses per reached slice
     - 82 to 124
     - 320 each
   * - Share of the window in which a reached slice was not idle
     - 61.1% to 71.5%
     - 94.1% and 92.4%
   * - Share of the window with an L2 request beat
     - 72.5%
     - 38.3%

The run at ``2^7`` lines reports as it goes and ends::

   run stride_storm: cycle 1184, 128 half-waves in 244 cycles, 33.57 bytes per cycle, 2 slices and 27 sets reached
   run stride_storm: cycle 2182, 640 half-waves in 1242 cycles, 32.98 bytes per cycle, 2 slices and 32 sets reached
   run stride_storm: 640 half-waves in 1242 cycles at a stride of 128 lines, issuer stalled 602 cycles
   run stride_storm: L2 request beats in 38.3% of the window, 252 write-backs so far
   run stride_storm: slice 0 received 320 accesses in 16 sets, not idle in 94.1% of the window and idle in 42 stall cycles
   run stride_storm: slice 3 received 320 accesses in 16 sets, not idle in 92.4% of the window and idle in 61 stall cycles
   run stride_storm: reached 2 of 6 slices and 32 of 96 sets, the map of 6 slices gives 2 and 32
   FIGURE stride_bytes_per_cycle 32.98
   run stride_storm: measured 32.98 bytes per cycle on 2 slices and 32 sets, against about 49 on 2 and 32 in design review finding R24
   run stride_storm: every access of 123 lines reached the slice and set that the map gives
   BENCH PASS

Cause
-----

At a stride of ``2^7`` lines every access went to slices 0 and 3, and the other
four slices received none. The two were not idle in 94.1% and 92.4% of the
window, while the L2 port carried beats in only 38.3% of it, so the figure is
set by what two slices can serve. The issuer stalled in 602 of the 1,242 cycles,
and a reached slice sat idle in only 42 and 61 of them.

The estimate of about three quarters of the peak is more than two slices can
give. A store wave over a victim with both halves dirty holds its slice for 13
cycles even when L2 grants at once (B1). A group of eight waves then needs at
least 3 x 13 + 5 x 2 = 49 slice cycles, or 24.5 cycles on two slices, and its
1,024 bytes pass at 41.8 bytes per cycle at most. The run took 31.05 cycles a
group, and each reached slice was busy for about 29 of them. Where those 4.5
cycles a group beyond the bound go was not traced.

The map stays as specified, for the reason that finding R24 gives, and the
weakness stays listed with the figure of this run. By the map, the next 128
lines of the same stride (``k`` from 128 to 255) lie in slices 1 and 4, and the
128 after those in slices 2 and 5, so a longer stream still keeps two slices
busy at a time. This was computed from the map and not simulated.

Choice of loads
---------------

The load distance decides the baseline, not the figure at ``2^7`` lines. With
loads of the four lines stored last (``+load_distance=1``), the run at ``2^7``
lines gave 31.51 bytes per cycle and the run at one line 49.35, because a load
then queues behind the store wave of its own line::

   make stride-four-state-48k STRIDE_OUT=build/48k/bench_stride/load_distance_1 \
     STRIDE_RUNS="stride_storm,stride=128,load_distance=1 stride_storm,stride=1,load_distance=1"

Check of the bench
------------------

``make stride-selftest-48k`` runs the bench at ``2^7`` lines with two bad
inputs, and passes only when each run fails with its own message. The first
makes the bench expect the map of eight slices. The second gives L2 no credits,
so the first write-back never leaves and nothing can be measured::

   stride-selftest-48k: stride_storm,stride=128,expect_slices=8 failed as it must: ERROR cycle 2245: slice 0 set 1 tag 0x0008 received 2 accesses, the map gives 6
   stride-selftest-48k: stride_storm,stride=128,l2_credits=0 failed as it must: ERROR cycle 20939: stride storm: traffic did not drain
   stride-selftest-48k: PASS

What failed or went unchecked
-----------------------------

No run failed. The bench ran on the RTL alone, not on a netlist. Sign-off does
not run it, because it reads the slices' ports inside the unit, which the
sign-off bench rules forbid, and CI does not run it either. Each figure comes
from one seed, one base offset (0) and an L2 that grants at once. From offset 5
the same stride reaches 4 of the 6 slices (``test=directed`` in B1), and that
case, like L2 back-pressure, was not measured. The figure is a measurement for
finding R24, and no target of the specification applies to it.

Power states P1
===============

Run P1 gave the unit's power in each power state on the routed databases of
release 1.0 (commit f5f17c7), with ``make power-states`` at commit fc4e291. The
top came from ``build/flow_top/final.odb``, ``final.v`` and ``final.spef``, and
the slice from ``build/flow_slice/final.odb`` and ``final.v`` with
``build/handoff/spef/lmu_slice_typical.spef``. Five runs of the testbench
simulated both routed netlists with the kit's cell models and dumped the nets of
the top and of each slice over the state's window. The layout tool then read
one corner a session and took the top's power from the top's dump and each
slice's power from its own dump on the slice's layout. Every scope annotated
all of its pins (188,290 on the top, 105,970 on each slice), and every
testbench run passed. The whole target took 9 min 38 s, of which the five
simulations took 2 min 30 s, with four threads a job and two jobs side by
side. ``make power-states-selftest`` failed as it must on a dump of four slice
nets::

   power: slice0 annotated 8 of 105970 pins (0.01%)
   power: FAIL slice0 annotated 0.01% of its pins, under the 95% needed

Power by state
--------------

Figures are at TT in mW. VDD is the top's own cells and VDD_SW the sum of the
eight slices. SRAM power rests on the kit's SRAM Liberty (2.85 mW per access
against the requirements' 2.0 mW), so the VDD_SW figures are estimates.

.. list-table::
   :header-rows: 1

   * - State
     - Window (ns)
     - VDD
     - VDD_SW
     - Unit
     - VDD_SW registers
     - VDD_SW clock tree
     - VDD_SW SRAMs
   * - RUN storm
     - 1079.1 to 1803.1
     - 37.98
     - 121.43
     - 159.41
     - 50.48
     - 21.24
     - 32.83
   * - RUN idle
     - 257.8 to 483.9
     - 4.03
     - 73.44
     - 77.48
     - 43.57
     - 20.99
     - 0.19
   * - SLICES_OFF
     - 4301.9 to 4571.9
     - 4.32
     - 0
     - 4.32
     - 0
     - 0
     - 0
   * - Neighbor stream alone
     - 257.8 to 483.9
     - 10.99
     - 73.44
     - 84.43
     - 43.57
     - 20.99
     - 0.19
   * - Neighbor stream in the storm
     - 1079.1 to 1803.1
     - 45.01
     - 121.46
     - 166.47
     - 50.49
     - 21.24
     - 32.84

Leakage with no activity read is 13.30 mW at SS, 8.86 at TT and 8.60 at FF
for the unit, of which the top's is 2.69, 0.37 and 0.22. The kit's FF corner
is at 0 C, so it leaks least. Its one SRAM Liberty is typical, so the SRAMs'
1.03 mW a slice, most of a slice's leakage, is the same at every corner.

An idle slice draws 9.2 mW, about 60% of a slice's mean power in the storm. Its flops take a
clock edge every cycle (5.4 mW a slice), because only the SRAMs are clock
gated, and its clock tree takes 2.6 mW. Turning the slices off therefore saves
73 mW of the 77 mW that an idle unit draws. While they are off, the top draws
4.3 mW, mostly its clock tree and the clock pins of its own flops. The neighbor
stream at one random beat a cycle adds 7.0 mW to VDD, idle or in the storm.

Cross-check with sign-off
-------------------------

The storm reads 159.4 mW against sign-off's 148.6 mW (+7.3%). Slice 0 reads
14.12 mW against sign-off's 14.04 mW (+0.6%), but sign-off takes slice 0 alone
and counts it eight times. The storm's pattern of loads and stores repeats
every eight waves and its waves go round the eight slices in turn, so slices
1, 4 and 6 take every allocating store with its write-backs, and slices 0, 2,
3, 5 and 7 only load. The storing slices draw 16.9 to 17.0 mW and the loading
ones 14.1 mW, which accounts for 8.6 mW of the 10.8 mW difference.

The top reads 38.0 mW against 36.3 mW (+4.6%). Sign-off's own per-instance
figures, summed into the same classes, put its registers within 0.5% and its
clock tree within 2.3% of this run. Of the 1.7 mW surplus, 1.15 mW lies thinly
on 16,900 repair buffers and 0.19 mW on 2,900 slew buffers. Sign-off takes its
activity from its own two-state run of the testbench, and this run takes it
from the four-state simulator with the dump opened half a cycle after
sign-off's window, at the falling edge. The difference was not traced to its
nets.

Static drop, estimate
---------------------

The top's grid analysis fed VDD and VSS at the bump points of
``signoff/lmu_top.bumps.toml``, with M8 and M9 given the resistance setting
that sign-off uses (0.01), and returned each slice's own power through VSS.
Drops are shares of 0.7 V.

.. list-table::
   :header-rows: 1

   * - State
     - VDD
     - VSS
     - Worst place (um)
   * - Sign-off, storm
     - 1.05%
     - 1.63%
     - not compared
   * - RUN storm
     - 1.10%
     - 1.23%
     - west end of the spine (31, 155)
   * - Neighbor stream in the storm
     - 2.13%
     - 2.10%
     - spine's south edge at the die's center (286, 103)

The storm alone agrees with sign-off on VDD, which carries only the top's
cells. VSS reads 0.4 points lower than sign-off's, and how the two analyses
spread a slice's current over its ground pins was not compared. The neighbor
stream doubles the drop of both nets at one place, where the output stage of
the neighbor bus drives 512 wires across the south slice row. The worst cells
are output buffers of ``nbr_out_data`` (``output31480`` drives bit 320)::

   storm_neighbor: grid: VDD worst at output31480 (285.8760 103.4100), 14.90 mV
   storm_neighbor: grid: VSS worst at output31506 (285.8760 103.6800), 14.71 mV

At the storm
with the neighbor stream, both nets exceed the top's share of 1.8% at storm
power, and at 1.25 times that power VSS reads 2.62%, which leaves 0.38% of the
3% limit for the slice's own drop. The storm as sign-off defines it has no
neighbor traffic, so sign-off does not see this case.

Not checked
-----------

- Dynamic power at SS and FF. Leakage alone was taken there.
- The drop of VDD_SW and of the slices' own grids.
- The nets that the slices drive into the top (0.10 mW in the storm) are
  charged to neither rail, since the top's session excludes the slices and the
  slice's parasitics end at its pins.
- During SLICES_OFF the simulation keeps the slices' netlists running in
  reset, and VDD_SW is taken as zero. The top's ports meanwhile carry the
  clocks, one request held on the request port (req_valid high, req_ready
  low) and one STATUS read on the register port. The neighbor bus is stopped
  for that window.
- The idle and neighbor windows are 239 cycles, between two stores with no
  active lane that the wrapper queues ahead of the load_hit run's own
  requests. SLICES_OFF is 286 cycles.
- An ECO'd top was not run, since ``build/flow_top_eco`` did not exist.

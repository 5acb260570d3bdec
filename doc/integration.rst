Tolosa-LMU integration notes
============================

Tolosa-LMU is placed once in each shader core as a hard block. Its always-on top
(``lmu_top``) runs on VDD and holds the request path, the return mux, the L2 port,
the register port with the power sequencer, the isolation clamps and the neighbor's
pass-through bus. Eight slices (``lmu_slice``) run on the switched rail VDD_SW, and
both share VSS. The chip's regulator switches VDD_SW, and the unit's sequencer,
driven through the register port, prepares the slices for each change.

These notes describe release 1.4. Its slice is release 1.0's, and its top is release
1.3's routed top (commit 673bab6) after the power recovery ECO of commit 7f28799 (run
E18), which swapped cells to slower threshold flavors, sized buffers down and routed the
signal nets again, and left the logic, pins, outline, supplies and clock tree as they
were. The top holds 46,167 RVT, 14,269 LVT and 221 SLVT cells of its 60,657 cells. Every
figure of the eight-slice unit in these notes was measured on this top and slice; the
runs are named with each figure and recorded in the run records of release 1.4.

.. list-table::
   :header-rows: 1

   * - Figure of the handed-off top
     - Value
     - Run
   * - Setup at SS, hold at FF (sign-off)
     - +7.1 ps, +12.6 ps
     - T26
   * - Flat timing with eight slices
     - +7.1 ps setup at SS, +11.6 ps hold at FF
     - F12
   * - Storm power of the unit at TT (sign-off)
     - 144.66 mW, top leakage 0.044 mW
     - T26
   * - Static drop of the top VDD, VDD_SW, VSS (estimates)
     - 1.04%, 1.57%, 1.62%
     - T26
   * - Port skew at SS on ``clk``
     - 13.4 ps over 3,837 port registers
     - T26
   * - Scan chains of the top
     - 902, 903, 902, 907, 902, 903, 902, 903 flops on ``clk``, 74 on ``clk_csr``
     - T23, F12
   * - Hand-off
     - 45 files, every view check passing at SS, TT and FF
     - H5

The behaviour at the ports and registers is specified in the Tolosa-LMU interface.

Outline
-------

The block is a rectangle of 566.46 um by 283.77 um (160,744 um2). The slices, each
129.06 um by 91.53 um, stand in two rows of four around an east-west spine. Slice
``2c`` sits in the north row in column ``c`` (R0) and slice ``2c+1`` in the south
row (MX), so that the slices turn their pin edges to the spine.

.. list-table::
   :header-rows: 1

   * - Part
     - Lower-left corner (um)
     - Size (um)
   * - North row, slices 0, 2, 4, 6
     - x = 10.080, 149.184, 288.288, 427.392 at y = 181.980
     - 129.06 x 91.53 each
   * - South row, slices 1, 3, 5, 7
     - x = 10.080, 149.184, 288.288, 427.392 at y = 10.260
     - 129.06 x 91.53 each
   * - Spine
     - 0 at y = 101.790
     - 566.46 x 80.19, with cell rows between y = 102.33 and 181.44
   * - Neighbor stages (two fences)
     - x = 247.212 at y = 129.870 and 142.830
     - 72.04 x 10.80 each

The channels between slices are 10.04 um wide, those at the west and east edges
10.08 um and 10.01 um, and those at the north and south edges 10.26 um. They hold no
cells. The west end of the spine holds the request and return registers, and the east
end the L2 port, the register port and the sequencer.

The slices use M1 to M6. The top routes its signals on M2 to M7 and carries its grid
on M1, M2 and M5 to M9, with straps of all three rails on M8 and M9 over the whole
block. The top's abstract blocks M1 to M7 over the whole block, and M8 and M9 carry
its straps, so route the chip's signals round the block.

Pins
----

The signal pins lie on the block edge. The west edge carries ``clk``, ``rst_n`` and
the request, return and scan ports, and the east edge carries ``clk_csr``,
``rst_csr_n``, the L2 port and the register port, all on M4 and M6. The neighbor bus
enters on the north edge and leaves on the south edge on M7, at the same x positions,
so that its wires can run straight through the chip's floorplan. Route the neighbor's
wires to these pins without detours, because only 425 ps of each cycle lie outside the
block on each side.

.. include:: pin_table.rst

Supplies and bumps
------------------

Each rail has separate bumps on a 50 um array, 12 columns by 6 rows with 16 um pads,
centred on the block with the first bump at (8.230, 16.885) um. The rows at y =
16.885, 66.885, 216.885 and 266.885 um lie over the slice rows and alternate VDD_SW and
VSS. The rows at y = 116.885 and 166.885 um lie over the spine and alternate VDD and
VSS. Counting rows and columns from 0 at the south-west corner, VSS takes the bumps
whose row and column add to an odd number.

Under the bumps, each rail has a strap of 1.6 um on M8 (horizontal) and on M9
(vertical) every 10.8 um. The three rails interleave at 3.6 um, with the first VDD
strap at 2.0 um, VSS at 5.6 um and VDD_SW at 9.2 um from the lower-left corner on both
layers. M7 stubs of 0.544 um at a 10.8 um pitch drop VDD_SW and VSS onto the slices'
M6 supply pins, and VDD and VSS onto the spine's M5 and M6 grid and M1 and M2
rails. VDD_SW reaches nothing but the slices, and the block contains no power switch.

.. list-table::
   :header-rows: 1

   * - Rail
     - Domain
     - Feeds
     - Bumps
     - M8 and M9 straps
     - Drop at the storm
   * - VDD
     - PD_TOP
     - Top logic, clamps, register port, sequencer, neighbor stages
     - 12
     - 27 and 53
     - 1.04% (7.26 mV)
   * - VDD_SW
     - PD_SLICE
     - The slices, SRAMs included
     - 24
     - 26 and 52
     - 1.57% in the top and 0.33% in the slice, 1.90% through both
   * - VSS
     - both
     - Shared ground
     - 36
     - 26 and 52
     - 1.62% in the top and 0.31% in the slice, 1.93% through both

The drops are estimates from the sign-off runs of the handed-off top (T26) and of the
slice (S16), for the reasons under Estimates and limits. They are static, at the spill
storm's power at TT (144.7 mW for the block, of which each slice draws 14.04 mW), with the bumps as ideal
sources at 54 (VDD), 102 (VDD_SW) and 153 (VSS) feed points on the M9 straps under the
pads. These feed points are kept in the top's sign-off configuration and are written
from its grid by ``make top-bumps``. The limit is 2.4% per rail at this power, which
is the specification's 3% at 1.25 times storm power, shared as 1.8% in the top and
0.6% in a slice. At the storm's power as measured slice by slice (run P4, where
the slices that store draw up to 17.03 mW against sign-off's 14.04 mW), VDD_SW reads
1.70 to 1.84% in the top and 0.40% in a storing slice, 2.23% through both, within
the 2.4% (run I2, ``make ir-estimates``). If the chip's bumps differ from this array,
the IR analysis must be repeated with the chip's bumps as sources.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional
     - Scan shift
     - Uncertainty (setup, hold)
   * - ``clk``
     - 943 ps
     - 10 ns
     - 28 ps, 8 ps
   * - ``clk_csr``
     - 5 ns, asynchronous to ``clk``
     - 10 ns
     - 28 ps, 8 ps

The block has a clock tree behind each clock pin, so you deliver each clock
to its pin only. Inside, ``clk`` reaches the top's registers and the clock pin of
each slice, and each slice has a tree of its own. The top's tree makes each slice
clock pin lead the top's registers by the slice's insertion delay, so that the
slices' registers see the clock with the top's.

The insertion delay below runs from the edge at the clock pin to the rising edge at
the register clock pins. It was measured on the handed-off top (the power recovery
ECO's final database, run E18) with its extracted parasitics, one corner per session,
by ``scripts/clock_latency.tcl`` (``make clock-latency``, run K1). The ECO leaves the
clock tree as the routed top has it. The figures leave out the 5% derates that
timing applies. For the slice registers, the delay inside each slice comes from its
timing view at the slew of its clock pin. Min is the earliest arrival, max the latest
and mean the average over the sinks of each group.

.. list-table::
   :header-rows: 1

   * - Clock
     - Sinks
     - Count
     - SS min, mean, max (ps)
     - TT min, mean, max (ps)
     - FF min, mean, max (ps)
   * - ``clk``
     - Top registers
     - 7,226
     - 391.4, 408.1, 426.0
     - 300.7, 311.6, 323.8
     - 247.4, 256.7, 266.2
   * - ``clk``
     - Slice clock pins
     - 8
     - 228.9, 239.5, 247.8
     - 177.9, 187.1, 192.4
     - 149.0, 157.1, 162.6
   * - ``clk``
     - Slice registers
     - 8 slices
     - 385.9, 407.0, 426.1
     - 295.0, 313.4, 328.0
     - 243.6, 259.9, 273.4
   * - ``clk_csr``
     - Top registers
     - 76
     - 138.8, 143.3, 147.7
     - 106.6, 109.3, 112.4
     - 87.7, 89.8, 92.2

The SS corner is 0.63 V at 100 C, TT 0.70 V at 25 C and FF 0.77 V at 0 C. The
port budgets below count from the mean clock arrival at the top's registers, so
balance the core's registers that talk to the unit against the mean of the top
registers on ``clk``. The sign-off of the handed-off top (T26) takes as this reference
the mean over the 3,837 port registers on ``clk``, 412.4 ps at SS, 316.0 ps at TT and
261.5 ps at FF with its derates, and those registers lie within 13.4 ps of it at SS.
Balance the logic that drives the register port against the mean of the ``clk_csr``
registers in the same way: over its 40 port registers the mean is 147.3 ps at SS,
113.5 ps at TT and 93.9 ps at FF, within 3.0 ps at SS. The two clocks are asynchronous, so they need no
balancing against each other.

Port budgets
------------

A budget is the part of the clock period that belongs to the logic outside the
block. An input arrives at most its budget after the clock edge, and an output is
valid its budget before the next edge, both counted from the mean clock arrival at the
top's registers. The minimum delay is 0 ps on the budgeted ports. The constraints
drive the inputs, the clock pins included, from a BUFx4 and load the outputs with
5 fF. A weaker driver or a heavier load must be timed by the chip.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - Budget in functional mode
   * - Request
     - ``req_*``
     - ``clk``
     - 330 ps
   * - Return
     - ``rsp_*``
     - ``clk``
     - 380 ps
   * - L2
     - ``l2_*``
     - ``clk``
     - 510 ps
   * - Neighbor bus
     - ``nbr_*``, each way
     - ``clk``
     - 425 ps
   * - Register port
     - ``csr_*``
     - ``clk_csr``
     - 2.5 ns
   * - Scan
     - ``scan_in``, ``scan_out`` (the last chain on ``clk_csr``, the others on ``clk``)
     - ``clk``, ``clk_csr``
     - 100 ps in both modes

The budgets are met by the handed-off top. Its sign-off (T26) has a worst setup slack
of +7.1 ps at SS and a worst hold slack of +12.6 ps at FF, port paths included.
``scan_en`` carries no budget, because it is static in each mode.

Resets
------

``rst_n`` resets the core domain and ``rst_csr_n`` the register domain. Each is
asynchronous at its pin, may be a pulse of any width and enters a two-flop synchronizer
in its domain. Both clocks must run while their reset is asserted and after it is
released, because the other flops have a synchronous reset. ``req_ready``,
``rsp_valid`` and ``l2_req_valid`` drop the moment ``rst_n`` is asserted, and
``csr_ack`` the moment ``rst_csr_n`` is, however short the pulse.

After ``rst_n`` the unit is off, with the slices isolated and held in reset, whether or
not VDD_SW is up. It takes no request until you run the power-up sequence below.
``rst_n`` is also the link reset, so L2 must see the same ``rst_n`` and keep the link
rules of the Tolosa-LMU interface, section L2 link. In particular, counting the first
edge at which ``rst_n`` is sampled high as edge 1, the port counts credit pulses from
edge 3 on, and L2's first pulse may be sampled at edge 4 or later. After ``rst_csr_n``, the register port takes a request from the sixth
``clk_csr`` edge after the reset is first sampled high, and a request raised earlier is
held until then. The neighbor bus has no reset and runs through both.

Power sequencing
----------------

The register port is a request and acknowledge port on ``clk_csr``. You raise
``csr_req`` with ``csr_write``, ``csr_addr`` and ``csr_wdata`` and hold them until
``csr_ack`` is high for one cycle. ``COMMAND`` is at 0x00, ``STATUS`` at 0x04 and
``BIST_RESULT`` at 0x08. The read data of a ``COMMAND`` write is ``STATUS`` after the
command. The Tolosa-LMU interface, section Register port, gives the cycle in which
each acknowledge comes.

To power the slices up, after reset or after a power-down:

#. Let the regulator raise VDD_SW and wait until it is stable. The unit cannot sense
   the rail.
#. Write 1 to ``COMMAND``. The unit holds the slices in synchronous reset until their
   valid bits are clear, releases the reset, loads the credits, releases the isolation
   and waits until the slices are idle.
#. Wait for the acknowledge. Its read data shows the state on (``STATUS[1:0]`` = 1)
   and the error bit clear. ``req_ready`` is then open and the cache is empty.

To power the slices down:

#. Write 2 to ``COMMAND``. The unit drops ``req_ready``, completes and returns the
   requests that it has taken, writes the dirty half-lines back to L2, waits until
   the last write-back beat has left the L2 port, isolates the slices and holds them in
   reset.
#. Wait for the acknowledge, which comes later the more data is dirty. Its read data
   shows the state off and the error bit clear. L2 then holds the whole contents of
   private memory.
#. Let the regulator drop VDD_SW.

The regulator may drop VDD_SW only while the unit is off, which is after a power-down
acknowledge and at any time after ``rst_n`` is asserted, until the next power-up
command. While the unit is on or busy, and during scan, VDD_SW must stay up. While the
unit is off, ``req_ready``, ``rsp_valid`` and ``l2_req_valid`` are low, the other outputs
except ``nbr_out_data`` stay at known levels, and the register port and the neighbor
bus keep working. The power-cycle simulation of the final netlists (final checks F12)
shows this with the slice outputs forced unknown and the slice state lost while off:
3 off windows, 10,095 output checks while off and 81,797 while on, ``scan_out``
included, none unknown, and the workload finished correctly.

If an acknowledge shows ``STATUS[2]`` (error) set, the command was illegal in the
current state and nothing changed. If it also shows ``STATUS[3]`` (aborted), a core
reset ended the command and the unit is off. If ``rst_csr_n`` was asserted while a
command ran, no acknowledge comes, so read ``STATUS`` until the state leaves busy (2)
before you write the next command.

Isolation
~~~~~~~~~

Each slice output passes through one AND gate (``AND2x2_ASAP7_75t_L``) in the top
before it reaches any other cell. The gates are ordinary cells of the kit on VDD,
enabled from PD_TOP. A clamped valid is low and clamped data is zero. Isolation is on
from the moment ``rst_n`` is asserted, while the unit is off, and from the last step
of a power-down until a power-up has cleared the slices. It is released while
``scan_en`` is 1. The UPF describes these clamps, so no tool may insert further
isolation from it.

Never place a buffer between a slice pin and its clamp in a later change of the
layout. Such a buffer would sit on a net that floats while VDD_SW is off and would
pass an unknown value into the top. The isolation audit of the handed-off top (F12)
found 6,712 slice output pins, each with one clamp and nothing else before it.

Memory BIST
-----------

The memory BIST runs from the register port while the unit is on:

#. Write 3 to ``COMMAND``. The unit drops ``req_ready``, drains and flushes the
   slices as a power-down does, and runs a March C- test on the eight SRAMs of each
   slice, one SRAM at a time in each slice and all slices together.
#. Wait for the acknowledge, which comes after the slices have finished their tests. The
   unit is then on again, with an empty cache and ``req_ready`` open.
#. Read ``BIST_RESULT``. Bit 8 shows that a BIST has completed since the last core
   reset, and bits 7 to 0 hold the fail bit of each slice.

The flush puts the contents in L2 first, so traffic goes on with the same data. Keep
VDD_SW up during BIST. The BIST testbench run (``test=bist``) passes on the synthesized
and the final netlists in the gate-level simulations of the slice's sign-off (S16) and
of the handed-off top's (T26).

Scan
----

Scan is mux-D and shifts with ``scan_en`` at 1 and both clocks at 10 ns. Each chain has
a ``scan_in`` and a ``scan_out`` pin on the west edge. No chain crosses a power
domain or a clock domain, and the reset synchronizer flops are on no chain. Isolation
is released in shift, so VDD_SW must be up whenever you shift. ``scan_en`` must be 0 in
functional mode, and every ``scan_out`` is then low.

.. list-table::
   :header-rows: 1

   * - Bits of ``scan_in`` and ``scan_out``
     - Chains
     - Clock
     - Flops per chain
     - Output
   * - ``[4s+3:4s]`` for slice ``s``
     - four chains in each slice
     - ``clk``
     - 1,227, 1,228, 1,227, 1,228
     - inverted, true, inverted, true
   * - ``[39:32]``
     - eight chains of the top
     - ``clk``
     - 902, 903, 902, 907, 902, 903, 902, 903
     - true and inverted in turn, starting true at bit 32
   * - ``[40]``
     - one chain of the top
     - ``clk_csr``
     - 74
     - true

There are 41 chains, and the longest holds 1,228 flops, so a full load takes 1,228
shift cycles. An inverted chain delivers at ``scan_out`` the complement of what you
shifted in. The chains and their lengths are those of the final netlists, whose scan
shift simulation (``make scan-shift``, in the final checks F12) moved 256 bits through
each chain with none wrong. The shift mode is timed at sign-off (T26 has a worst setup
slack of +482.6 ps at SS in shift). No test patterns are generated for the unit.

Hand-off views
--------------

``make handoff`` writes the views of both levels into ``build/handoff`` from the
final databases, and builds a database first if it is missing. ``MANIFEST.rst`` lists
each file with what it is, the command and commit that made it, its size and its
SHA-256. The corners are named ``slow`` (SS), ``typical`` (TT) and ``fast`` (FF).

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Files in ``build/handoff``
     - Contents
   * - ``gds/lmu_top.gds``, ``gds/lmu_slice.gds``
     - The top with its slices and SRAMs merged, and the slice alone. The kit has no
       SRAM layout, so each SRAM is drawn from its LEF.
   * - ``lef/lmu_top.lef``, ``lef/lmu_slice.lef``
     - Abstracts with the outline, the signal pins and obstructions on M1 to M7 (M1 to
       M6 for the slice). The top's VDD, VDD_SW and VSS pins are its M8 and M9 straps,
       where the chip's grid connects, and the slice's are on M6.
   * - ``lib/lmu_top_CORNER.lib``, ``lib/lmu_slice_CORNER.lib``
     - Timing views of each level at the three corners in functional mode, each written
       in a separate session from the constraints without the input driving cells.
   * - ``spef/lmu_top_CORNER.spef``, ``spef/lmu_slice_CORNER.spef``
     - Extracted parasitics of each level at the three corners, all from the kit's one
       set of extraction rules.
   * - ``netlist/lmu_top.v``, ``netlist/lmu_slice.v``
     - Routed netlists with the scan chains stitched.
   * - ``netlist/lmu_top.pg.v``, ``netlist/lmu_slice.pg.v``
     - The same netlists with supply pins and physical cells, for LVS and power-aware
       simulation.
   * - ``constraints/LEVEL.func.sdc``, ``constraints/LEVEL.shift.sdc``,
       ``constraints/LEVEL.ports.sdc``
     - Constraints of each level by mode. The mode files source the ports file as
       ``constraints/LEVEL.ports.sdc``, so read them from ``build/handoff``.
   * - ``upf/lmu_top.upf``, ``upf/lmu_slice.upf``
     - Power intent with PD_TOP and PD_SLICE, their supplies and the isolation that the
       clamps provide.
   * - ``reports/isolation_audit.txt``, ``reports/isolation_nets.txt``
     - The isolation audit of the routed top, and a table of the slice output nets, each
       with its clamp.
   * - ``reports/power_cycle.txt``, ``reports/bist.txt``
     - Summaries of the power-cycle simulation on the routed netlists and of memory BIST
       in sign-off's gate-level runs on the final netlists.
   * - ``reports/view_checks.txt``
     - The abstracts and timing views of both levels held to their routed layouts
       (``make view-checks``, described below), with the bad inputs that must fail.
   * - ``reports/gds_LEVEL.txt``, ``reports/abstract_LEVEL.txt``
     - Checks of each GDS for its slices and SRAMs, and of each abstract against its
       netlist and layout.
   * - ``MANIFEST.rst``, ``source.txt``, ``commands/``, ``logs/``
     - The list of files, the commit and state of the tree that made them, the command
       of each file and the logs of the view steps.

The ports files set each port budget against the mean clock arrival at the port
registers through a helper of the sign-off command, which they source from its
installation. A timer without that helper must set the reference itself, from the mean
latencies given under Clocks.

Power by state
--------------

Use the table below as the unit's power model. It gives the power of each power
state at TT on the final netlists of the handed-off top and slice with their
parasitics (run P4, ``make power-states``). The activity of each state comes from a
four-state simulation of the routed top and slices over the window that the
Power by state document gives, with every cell pin annotated. VDD carries the
top and VDD_SW the eight slices, and both return through VSS. That document also
splits each rail into clock tree, registers, logic, buffers, SRAMs and leakage.

.. list-table::
   :header-rows: 1

   * - State
     - What runs
     - VDD (mW)
     - VDD_SW (mW)
     - Unit (mW)
   * - RUN storm
     - Every slice loads and stores full waves while evictions stream to L2
     - 33.74
     - 121.43
     - 155.17
   * - RUN idle
     - Slices on and clocks running, with no request, fill or neighbor beat
     - 3.49
     - 73.44
     - 76.93
   * - SLICES_OFF
     - Slices flushed, isolated and off, top idle on VDD
     - 3.75
     - 0
     - 3.75
   * - Neighbor stream
     - A random 512-bit beat every cycle, otherwise idle
     - 10.12
     - 73.44
     - 83.56
   * - Neighbor stream in the storm
     - Both at once
     - 40.45
     - 121.46
     - 161.90

Leakage with no activity, in mW:

.. list-table::
   :header-rows: 1

   * - Rail
     - SS
     - TT
     - FF
   * - VDD
     - 0.379
     - 0.038
     - 0.021
   * - VDD_SW
     - 10.612
     - 8.494
     - 8.383
   * - Unit
     - 10.991
     - 8.532
     - 8.404

The kit's FF corner is at 0 C, so it leaks least. Every VDD_SW figure rests on
the kit's SRAM Liberty, which charges 2.85 mW per SRAM access against the
specification's 2.0 mW and gives the SRAMs 1.03 mW of leakage a slice at every
corner from its one typical view. The SRAMs draw 32.8 mW of the storm's VDD_SW,
so treat those figures as estimates.

Sign-off reads 144.7 mW for the storm (T26), because it takes the power of slice 0
and counts it eight times, and its top reads 32.3 mW against this run's 33.7
mW. The storm's stores fall on slices 1, 4 and 6, which draw 16.9 to 17.0 mW each
against 14.1 mW for the others. An idle slice draws 9.2 mW, mostly in the clock
pins of its flops, since only its SRAMs are clock-gated, so switching the slices
off saves 73 of the 77 mW. The neighbor stream adds 6.6 to 6.7 mW on VDD in either
state.

The static drop of the top was estimated with the layout tool's grid analysis
(P4), fed at the bumps, with each slice's power returned through VSS:

.. list-table::
   :header-rows: 1

   * - State
     - VDD
     - VSS
     - Worst place
   * - RUN storm, this estimate
     - 1.08%
     - 1.26%
     - clock buffer at (41, 156) um
   * - RUN storm, sign-off (T26)
     - 1.04%
     - 1.62%
     - clock buffer at (41, 156) um and slice 1
   * - Neighbor stream in the storm, this estimate
     - 1.37%
     - 1.45%
     - ``nbr_out_data`` port buffers at (285, 103) um

The specification's drop limit is set at 1.25 times storm power, and the storm
has no neighbor traffic. With the neighbor stream added, the estimate stays
within the top's 1.8% share at storm power, and at 1.25 times it reads 1.71% on
VDD and 1.81% on VSS, within the share of 2.25% there. Its worst place is the
south edge of the spine's centre, where the pass-through's output buffers drive
their pins. If the chip runs the neighbor bus during a spill storm, place VDD and
VSS bumps close to that edge.

Estimates and limits
--------------------

The figures below rest on estimates or models, or leave something unchecked.

- IR drop and power. Sign-off takes SRAM power from the kit's Liberty, which charges
  2.85 mW per SRAM access against the specification's 2.0 mW, so the drops and the
  sign-off's storm power (144.7 mW, T26) overstate the SRAM share. The activity comes from a simulation without cell
  delays, so glitch power is left out. The bumps are ideal sources.
- SRAM timing. The kit's ``fakeram7_128x64`` has one typical view (0.70 V, 25 C). It is
  used at all corners with a 10% derate in place of the cells' 5%, in the slice's
  constraints and in flat timing. Each path into or out of an SRAM, and so each
  timing figure of the slice and its views, is an estimate at SS and FF.
- Slice views. The top is timed with each slice as its timing view, written from the
  slice's routed layout at each corner. Flat timing across the hierarchy (final checks
  F12) rechecks the crossings with each slice linked from its netlist and
  parasitics. Its worst slack is +7.1 ps setup at SS and +11.6 ps hold at FF, and
  every crossing between top and slices keeps at least +9.6 ps of setup at SS (the L2
  port's fill data into the SRAMs) and +52.7 ps of hold at FF.
- Clock insertion delay. ASAP7 has one set of extraction rules, so the same
  parasitics serve all three corners, and the delay inside each slice comes from its
  timing view, not from its netlist.
- Sign-off coverage. DRC runs the rule deck on a sample of windows (331 of the top's
  1,653 in T26, with no judged marker). The SRAMs are black boxes to DRC and LVS, and ASAP7 has
  no LVS deck, so LVS traces metal and vias to the cells' pins. Sign-off does not judge
  the UPF or the behaviour with VDD_SW off, for which the isolation audit and the
  power-cycle simulation stand in.

Checks of the hand-off views
----------------------------

You check the abstract and the timing views of both levels against their routed
layouts with ``make view-checks``, after ``make handoff``. It reads the top's views
from ``build/handoff`` (set ``HANDOFF_DIR`` for another folder) and the slice's from
its own build, and it builds nothing. It fails if a view differs from its layout, and
also if a check cannot run: a missing or unreadable file, a timing run that stops, or
an interface without compared arcs.

.. list-table::
   :header-rows: 1
   :widths: 18 36 46

   * - Check
     - Target
     - Passes when
   * - Abstract
     - ``make check-view-lef VIEW_LEVEL=lmu_top``
     - The outline equals the routed DEF's die, and every pin has the same name,
       direction, use, layers and shapes as in the DEF, to the DEF's 1 nm grid. No pin
       is on one side only.
   * - Timing view
     - ``make check-view-timing VIEW_LEVEL=lmu_top VIEW_CORNER=slow``
     - The view holds exactly the level's ports, in the same directions, and every
       compared arc is within 5 ps of a timing run of the routed level at the same
       corner.
   * - Both, every corner
     - ``make check-views VIEW_LEVEL=lmu_top``
     - Both checks pass at SS, TT and FF.

The top's abstract draws VDD, VDD_SW and VSS over the rails' M8 and M9 straps, so these
pins are compared with the straps in the DEF's special nets. The DEF's own supply pins
are short stubs at the die edge, which the abstract leaves out. The check counts them
and does not compare them.

The timing run loads the cell views of one corner only, with the slice's view of the
same corner for the top, the routed database, the functional constraints without the
driving cell, and the SPEF that was written with the view. It fails if a driven net has
no parasitics. It samples every scalar port and about seven bits of each bus, the two
ends and even steps between, and it measures these figures:

- Setup and hold at each sampled input, as the margin that the view gives at the
  clock port (data delay less clock insertion plus the register's own check, the other
  way round for hold), with the constraints' derates as the view keeps them.
- The latest and earliest arrival at each sampled output after the clock edge, with
  derates unset, because a parent derates a block's delay arcs as its own.
- The earliest and latest clock insertion at any register, a block's own insertion
  included.

Each group of ports in the Tolosa-LMU interface needs setup and hold compared at one
of its inputs at least, and both arrivals at one of its outputs. At the top these are the
ports ``req_``, ``rsp_``, ``l2_req``, ``l2_fill``, ``l2_credit``, ``nbr_in``,
``nbr_out``, ``csr_``, ``scan_in`` and ``scan_out``. At the slice they are ``acc_``,
``rsp_``, ``miss_``, ``wb_``, ``fill_``, ``flush_``, ``bist_``, ``idle``, ``rst_n``
and ``scan_``.

Each figure is taken at ideal transitions with 2 fF on every output, and again with
20 ps on the clocks, 40 ps on the data inputs and 10 fF. The view's table is read at the
same transitions and load. Its load axis counts the port's own pin capacitance as part
of the net. Clock reconvergence pessimism is left out, because a view shares no clock
path with its parent.

The tolerance is 5 ps either way. The views' own table model parts from the timer by up
to 4 ps (hand-off H5: 3.93 ps), on setup with a 40 ps transition at some data inputs of
the top and on one hold arc of the slice, while a view of the wrong corner is off by more than 5 ps on nearly
every arc. The setup arcs of ``rst_n`` and ``rst_csr_n`` are not compared, because the
constraints time those inputs as path-delay exceptions. The check lists them as
unchecked.

Each check is seen to fail on bad inputs. ``make check-views-selftest VIEW_LEVEL=...``
passes the real abstract and FF view first and then breaks copies of them, and
``make check-views-small``, which CI runs, does the same on a small block kept in
``tests/cases``.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Bad input
     - Failure
   * - A signal pin moved one track (0.216 um)
     - the pin's shapes differ
   * - A signal pin two metal layers away
     - the pin's layers differ
   * - A pin left out of the abstract
     - the pin is in the DEF only
   * - A supply pin moved one track
     - the pin's shapes differ from the straps
   * - An abstract cut inside a pin, or missing
     - not read
   * - The SS view given as the FF view
     - arcs off
   * - A timing view cut inside a pin
     - not read
   * - A SPEF cut to its first 1,000 nets, or missing
     - driven nets without parasitics, or a missing input
   * - No timing figures
     - no figures
   * - An interface with no compared arc (small block only)
     - the interface named
   * - A view arc on a port that the layout does not time (small block only)
     - the arc named
   * - A layout port that the view lacks (small block only)
     - the port named

The 48 KB derivative
--------------------

The 48 KB derivative is Tolosa-LMU with six slices (``NUM_SLICES`` at 6) for a
smaller shader core. It holds 48 KB in 48 SRAMs at the released unit's peak of 64
bytes per cycle, and it has the released unit's clocks, modes, port budgets and
edges, supplies and power domains, power sequencing, isolation and register map.
Its slices stand in two rows of three around the spine. Its levels are signed off
as ``lmu_slice_48k`` and ``lmu_top_48k`` (runs DS7 on the layout of DS3 and DT7
on its own, release 1.3, layouts of commit 673bab6). The Tolosa-LMU specification, section Derivative: the 48 KB unit with
six slices, derives its sizes, and the Tolosa-LMU interface, section The 48 KB
derivative, specifies what you see at its ports and registers. The rules of the
sections above hold for the derivative, and the figures below replace theirs.

Take the derivative's outline, pin positions and supply pins from the abstract
``lef/lmu_top.lef`` of its hand-off, which the view checks hold to its routed
layout. In DT7 the top is 430.272 um by 284.850 um and each slice 130.032 um by
92.070 um. The derivative has its own grid over two rows of slices and its own bump
feed points, so the figures under Supplies and bumps are the released unit's alone.
The Tolosa-LMU specification gives the derivative's grid and drops in its section
Derivative: the 48 KB unit with six slices, under Power grid and IR.

Ports and registers of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Apart from the scan ports, the derivative's top has the released top's ports with
the same names, widths, directions and budgets.

.. list-table::
   :header-rows: 1

   * - Item
     - Released unit
     - Derivative
   * - Slices, SRAMs and capacity
     - 8 slices, 64 SRAMs, 64 KB
     - 6 slices, 48 SRAMs, 48 KB
   * - ``scan_in``, ``scan_out``
     - 41 bits
     - 33 bits
   * - Signal pins of ``lmu_top``
     - 3,141
     - 3,125
   * - Signal pins of ``lmu_slice``
     - 1,663
     - 1,669, with ``acc_tag``, ``miss_tag`` and ``wb_tag`` of 15 bits
   * - Isolation clamps, one per slice output
     - 6,712
     - 5,058 (6 x 843)
   * - ``STATUS[15:8]``, the slice count
     - 8
     - 6
   * - ``BIST_RESULT[7:0]``
     - Fail bits of slices 0 to 7
     - Fail bits of slices 0 to 5 in ``[5:0]``, and ``[7:6]`` read 0

The commands, their acknowledge times and the power-up and power-down sequences
are those under Power sequencing and Memory BIST.

Scan chains of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative's chains follow the rule of the released unit, with the top's chains
after the 24 slice bits.

.. list-table::
   :header-rows: 1

   * - Bits of ``scan_in`` and ``scan_out``
     - Chains
     - Clock
     - Flops per chain
     - Output
   * - ``[4s+3:4s]`` for slice ``s`` from 0 to 5
     - four chains in each slice
     - ``clk``
     - 1,265, 1,266, 1,265, 1,266
     - inverted, true, inverted, true
   * - ``[31:24]``
     - eight chains of the top
     - ``clk``
     - 824, 824, 824, 824, 824, 827, 825, 825
     - true at bits 24 to 28, inverted at bits 29 to 31
   * - ``[32]``
     - one chain of the top
     - ``clk_csr``
     - 70
     - true

There are 33 chains, and the longest holds 1,266 flops, so a full load takes 1,266
shift cycles. The lengths and outputs are those of the final netlists of DS7 and
DT7, whose scan shift simulation in the derivative's final checks (DF3) moved 256
bits through each chain with none wrong. Every ``scan_out`` bit is low while
``scan_en`` is low.

Clocks of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~

The derivative's timing views give the insertion delay from each clock pin to the
earliest and the latest register, the slices' own trees included. The figures
below come from the timing runs of its view checks on DT7's routed top (hand-off
DH3), with its extracted parasitics, one corner per session, at an ideal transition on the clock
pin and without derates.

.. list-table::
   :header-rows: 1

   * - Clock
     - SS earliest, latest (ps)
     - TT earliest, latest (ps)
     - FF earliest, latest (ps)
   * - ``clk``
     - 348.9, 417.0
     - 270.3, 324.2
     - 224.9, 271.0
   * - ``clk_csr``
     - 100.1, 113.1
     - 77.3, 87.4
     - 64.4, 73.2

The port budgets count from the mean clock arrival at the port registers, as for the
released unit. In the derivative's sign-off (DT7) that mean is 388.4 ps at SS,
301.2 ps at TT and 251.5 ps at FF over its 3,837 port registers on ``clk``, all
within 33.1 ps of it at SS, and 131.2 ps, 97.4 ps and 78.1 ps over the 40 port
registers on ``clk_csr``, within 4.1 ps, each with its derates.

Isolation in the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each of the 843 outputs of each slice passes through one clamp in the top, 5,058
clamps in all. The isolation audit of the hand-off below found every one of the
5,058 slice output pins with its clamp and no cell before it, and the power-cycle
simulation of its routed netlists counted 10,020 output checks while the slices
were off, none unknown, over 3 off windows, and finished the workload correctly.

Hand-off of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~

``make handoff-48k`` writes the derivative's views into ``build/48k/handoff`` with
the steps of ``make handoff`` and the same file names, from the final files of
``build/48k/flow_top`` and ``build/48k/flow_slice`` and from the sign-off reports of
``lmu_top_48k`` and ``lmu_slice_48k``. It builds no layout. It reads each of these
files by content and keeps its checksum under ``inputs/``. A view is made again when
a file that it comes from has changed, and every view is made again when the commit
or the state of the working tree changes, as in the released hand-off.
``MANIFEST.rst`` names the unit in its title. The target fails if the manifest is
older than any file that it lists.

The derivative's views carry the released cell names, ``lmu_top`` and
``lmu_slice``, with other pins. Never read the released and the derivative's views
into one library, and never mix their netlists, abstracts or timing views in one
chip. A chip holds one unit or the other.

These files differ from the released hand-off's:

- ``upf/lmu_top.upf`` is the released top's power intent with PD_SLICE over the six
  slice instances ``g_slice[0].u_slice`` to ``g_slice[5].u_slice``. The released
  file names eight and fails the UPF check on the derivative's netlist.
- ``reports/upf_lmu_top.txt`` and ``reports/upf_lmu_slice.txt`` hold the UPF check
  of each level on the netlist that the check builds from the RTL copy.
- ``reports/bist.txt`` reads the sign-off reports of ``lmu_slice_48k`` and
  ``lmu_top_48k``, and it fails when a report was made on another final DEF than
  the one handed off. After the top is laid out again, sign it off again before you
  take its views.

Note that the UPF names the isolation enable ``isolation_pass``, a net of the RTL.
Synthesis renames it, so the routed netlists of both units have no net of that name.
In both, the clamps' enable is the tree that ``u_isolation_gate`` drives, as the
isolation audit reports it.

``make handoff-48k`` on the layouts of DS7 and DT7 (run DH3) listed 64 files in its
manifest, with every view check passing at SS, TT and FF and every bad input
failing as it must. The abstracts equal the routed DEFs in outline and in all 1,671
pins of the slice and 3,128 pins of the top, and every compared arc of the timing
views lies within 5 ps of a timing run of the routed level at the same corner, 1,032
arcs of the slice and 1,160 of the top at each corner. The view checks of the derivative write their timing runs into
``build/48k/views``.

Power model of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Use the tables below as the derivative's power model. They come from run DP3
(``make power-table-48k``) on the routed netlists of release 1.3, DS7's slice and
DT7's top, with their parasitics.

.. include:: power_states_48k.rst
   :start-line: 5

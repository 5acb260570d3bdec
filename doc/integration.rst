Tolosa-LMU integration notes
============================

Tolosa-LMU is placed once in each shader core, as a hard block of 568.0 um by
283.2 um. It has an always-on top on VDD and ``NUM_SLICES`` slices on the switched
rail VDD_SW, with a shared VSS. The chip's regulator switches VDD_SW, and the unit's
sequencer, driven through the register port, prepares the slices for each change.
These notes give what you need to place the block in the chip. The behaviour at the
ports is specified in the Tolosa-LMU interface.

Hand-off views
--------------

You build the views with ``make handoff``. It reads the final databases of both levels
(``build/flow_top/final.*`` and ``build/flow_slice/final.*``), builds any of them that is
missing, and writes the views into ``build/handoff``. Its ``MANIFEST.rst`` lists every
file with what it is, the command and commit that made it, its size and its SHA-256.
Each timing view is written in a session of its own, with that corner's libraries
alone, because a second corner would leak its delays into the view.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - View
     - Contents
   * - GDS
     - The top with its slices and SRAMs merged, and the slice alone. The kit has no
       SRAM layout, so each SRAM is drawn from its LEF.
   * - LEF
     - Abstracts of the top and the slice: size, signal pins with their layers on their
       edges, and obstructions on M1 to M7 (M1 to M6 for the slice). The top's VDD,
       VDD_SW and VSS pins cover its M8 and M9 straps, where the chip's grid connects.
   * - Liberty
     - Timing views of the top and of the slice at SS (0.63 V, 100 C), TT (0.7 V, 25 C) and FF
       (0.77 V, 0 C), functional mode, written from constraints without the driving
       cell on the clock port.
   * - Netlist
     - Routed Verilog netlists of the top and of the slice, with scan stitched, and the
       same netlists with supply pins and physical cells for LVS and power-aware
       simulation.
   * - SPEF
     - Extracted parasitics of the top and of the slice, one file for each corner. The
       kit has one extraction rule set, so the three files of a level come from the
       same rules.
   * - SDC
     - Constraints of each level, one file for functional mode and one for scan shift.
       Each sources the level's ports file by the path
       ``constraints/lmu_LEVEL.ports.sdc``, so you read them from the hand-off folder.
       The ports file sources the sign-off command's helper, which sets each port
       budget against the mean clock arrival at the port registers.
   * - UPF
     - The power domains PD_TOP and PD_SLICE with their supplies.
   * - Isolation audit
     - The check that every net from a slice into the top reaches its clamp before
       any other cell, run on the routed top netlist, with a table of every net, its
       clamp and the cells before it.
   * - Results
     - Summaries of the power-cycle simulation on the routed netlists and of memory
       BIST in sign-off's gate-level runs on the final netlists.

The SRAM has a typical-only view in the kit, so every timing and power figure that
involves it is an estimate. The slice's constraints derate its arcs by 10% to cover
this.

Supplies and the switched rail
------------------------------

.. list-table::
   :header-rows: 1

   * - Net
     - Domain
     - Feeds
   * - VDD
     - PD_TOP
     - Top logic, clamps, register port, sequencer, neighbor stages
   * - VDD_SW
     - PD_SLICE
     - Every slice, SRAMs included
   * - VSS
     - both
     - Shared ground, joined in metal

The block contains no power switch. VDD_SW is switched outside it, and the block
only sees the rail at its bumps. Both rails share the M8 and M9 grid of the top, with
M7 stubs down to the slices' M6 supply pins.

Bumps
-----

Bumps lie on a 50 um array. VDD_SW bumps stand over the two slice rows, VDD bumps
over the spine, and VSS bumps among both. The static IR limit is 3% per rail at 1.25
times spill-storm power, shared as 0.6% inside a slice and 1.8% in the top. The IR
figures are estimates that take these bumps as ideal sources. If the chip's bump
array differs, the IR analysis must be repeated.

Isolation
---------

Every slice output passes through one AND gate in the top before it reaches any
other cell. The gates are ordinary cells of the kit, enabled from PD_TOP, so do not
let a tool insert further isolation from the UPF. A clamped valid is low and clamped
data is zero. Isolation is on from the moment ``rst_n`` is asserted, while the unit
is off, and from the last step of a power-down until a power-up has cleared the
slices and releases their reset. It is released while ``scan_en`` is 1.

Do not place a buffer between a slice pin and its clamp in any later change of the
layout. A repair buffer there sits on VDD_SW and would pass an unknown value into
the top when the rail is off. The isolation audit finds such a net.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional
     - Shift
     - Uncertainty (setup, hold)
   * - ``clk``
     - 943 ps
     - 10 ns
     - 28 ps, 8 ps
   * - ``clk_csr``
     - 5 ns, asynchronous to ``clk``
     - 10 ns
     - 28 ps, 8 ps

``clk`` and ``clk_csr`` enter on the west and east edges. The block has its own
clock trees behind each pin, so you need only deliver each clock to its pin. Both
clocks must run while their reset is asserted and after it is released, because
every flop but the reset synchronizers has a synchronous reset.

``rst_n`` and ``rst_csr_n`` are asynchronous at their pins and may be pulses of any
width. ``rst_n`` is also the reset of the L2 link, so L2 must see the same ``rst_n``
and follow the link rules in the Tolosa-LMU interface, section L2 link. The
neighbor bus needs no reset.

Port budgets
------------

The budgets of every port, in ps from the clock edge at the pin, are given in the
Tolosa-LMU interface, section Ports. The chip's timing must keep the logic outside
the block within them, with a minimum delay of 0 ps, in functional mode.

Neighbor bus
------------

The neighbor's 512-bit bus and its valid enter on the north edge at the die's
center and leave on the south edge, on M7. Inside the block the bus crosses the
north slice row on M7, passes two pipeline stages in the middle of the spine and
crosses the south row. Its flops and repeaters are in the top on VDD, so the bus
keeps running while VDD_SW is off and while the unit is in reset. Route the
neighbor's wires to the pins without detours, because 425 ps of each 943 ps cycle
lie outside the block on each side.

Scan
----

The block has ``SCAN_CHAINS`` mux-D chains, each with its own
``scan_in`` and ``scan_out`` pin on the west edge. The map of chains to pins is in
the Tolosa-LMU interface, section Scan. Shift runs on both clocks with ``scan_en`` at
1. No chain crosses a power domain or a clock domain. Isolation is
released in shift, so the slice rail must be up whenever you shift.

Regulator
---------

The regulator may drop VDD_SW only while the unit is off. That is the case after the
power-down command has been acknowledged, and at any time after ``rst_n`` has been
asserted, until the next power-up command is written. While the unit is busy or on,
and during scan, VDD_SW must stay up. Before you write the power-up command, the
rail must be up and stable, because the unit cannot sense it.

While the unit is off, every output of the block but ``nbr_out_data`` stays at a
known level, the register port answers, and the neighbor bus runs. ``nbr_out_data``
has no reset and is unknown until the first neighbor beat has passed.

Power-down and power-up sequence
--------------------------------

The register port is a request and acknowledge port on ``clk_csr``, and its
registers are listed in the Tolosa-LMU interface, section Register port.

To power the slices down:

#. Write 2 to ``COMMAND``. The unit drops ``req_ready``, completes and returns every
   request that it has taken, writes every dirty half-line back to L2 and isolates
   the slices.
#. Wait for the acknowledge. Its read data is ``STATUS``, with the state off and the
   error bit clear.
#. Let the regulator drop VDD_SW.

To power them up:

#. Let the regulator raise VDD_SW and wait until it is stable.
#. Write 1 to ``COMMAND``.
#. Wait for the acknowledge. Its read data shows the state on and the error bit
   clear. ``req_ready`` is then open, and the cache is empty.

If the acknowledge shows the error bit set, the command was illegal in the current
state and nothing changed. If it also shows the aborted bit, a core reset ended the
command and the unit is off. If ``rst_csr_n`` was asserted while a command ran, no
acknowledge comes, and you read ``STATUS`` until the state leaves busy before you
write the next command.

A memory BIST runs the same way with 3 written to ``COMMAND`` while the unit is on.
It leaves the unit on with an empty cache, and ``BIST_RESULT`` then holds a fail bit
for each slice.

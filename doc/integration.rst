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

The views below are handed over. The constraints and the UPF are kept in the
repository. The slice's placement flow writes its LEF and timing views, which the top
uses while it is built. The routed views (GDS, netlists, SPEF, and the top's LEF and
Liberty) and the audit of the routed netlists are not built yet.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - View
     - Contents
   * - GDS
     - The top with its slices and SRAMs merged, for the kit's layers.
   * - LEF
     - Abstract of the top: size, pins with their layers, and obstructions on M1 to
       M7. M8 and M9 carry the block's grid and its supply pins.
   * - Liberty
     - Timing views of the top and of the slice, one for each corner: SS (0.63 V,
       100 C) for setup and FF (0.77 V, 0 C) for hold, functional mode.
   * - Netlist
     - Routed Verilog netlists of the top and of the slice, with scan stitched.
   * - SPEF
     - Extracted parasitics of the top and of the slice, one for each corner.
   * - SDC
     - Constraints of each level, one set for functional mode and one for scan
       shift.
   * - UPF
     - The power domains PD_TOP and PD_SLICE with their supplies.
   * - Isolation audit
     - The check that every net from a slice into the top reaches its clamp before
       any other cell, run on the routed netlists.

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
to 4 ps, on setup with a 40 ps transition at some data inputs of the top and on one hold
arc of the slice, while a view of the wrong corner is off by more than 5 ps on nearly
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

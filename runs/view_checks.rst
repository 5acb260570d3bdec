View checks V1
==============

Run V1 held the hand-off views of both levels to their routed layouts with
``make view-checks HANDOFF_DIR=...`` and the checks of commit eb2c734. The top's abstract, timing views and SPEF came
from ``make handoff`` at commit 5aca40e, built from a clean tree. The slice's views
and both levels' routed databases and DEFs were the final ones in ``build/``, which
the run read and did not rebuild. Both levels passed every check at SS, TT and FF, and
every bad-input case failed as it must. The whole target took 2 min 55 s with four
threads.

Abstracts
---------

The slice's abstract equals its DEF in outline (129.06 by 91.53 um) and in all 1,665
pins, its M6 supply pins included. The top's abstract equals its DEF in outline
(566.46 by 283.77 um) and in all 3,141 signal pins. Its VDD, VDD_SW and VSS pins equal
the rails' M8 and M9 straps (80, 78 and 78 straps). The DEF's own supply pins hold 748,
52 and 746 stubs at the die edge on M1, M2, M6 and M8, which the abstract leaves out
and the check does not compare.

::

   view-lef: VDD compared with its 80 straps on M8,M9; its DEF pin's 748 stubs on M1,M2,M6,M8 are not in the abstract
   view-lef: PASS .../lef/lmu_top.lef: outline and 3144 pins equal to build/flow_top/final.def

Timing views
------------

Each level's views hold exactly its ports in the same directions, 1,663 for the slice
and 3,141 for the top. The slice's runs sampled 58 inputs and 68 outputs, and the
top's 91 inputs and 70 outputs. Each figure was taken at ideal transitions with 2 fF, and with 20 ps on the
clocks, 40 ps on the data inputs and 10 fF. The table gives the largest difference,
view less layout, of each quantity over both conditions, in ps. A positive setup or
hold difference and a positive latest arrival are on the safe side, as is a negative
earliest arrival.

.. list-table::
   :header-rows: 1

   * - Level
     - Corner
     - Arcs
     - Setup
     - Hold
     - Latest output
     - Earliest output
     - Clock insertion
   * - slice
     - SS
     - 1,008
     - -0.13
     - +3.45
     - +0.67
     - -0.29
     - 0.00
   * - slice
     - TT
     - 1,008
     - -0.14
     - +2.56
     - +0.47
     - -0.20
     - 0.00
   * - slice
     - FF
     - 1,008
     - -0.15
     - +2.18
     - +0.40
     - -0.16
     - 0.00
   * - top
     - SS
     - 1,224
     - -3.91
     - +0.01
     - +1.06
     - -1.22
     - 0.00
   * - top
     - TT
     - 1,224
     - -3.92
     - +0.01
     - +1.29
     - -0.64
     - -0.01
   * - top
     - FF
     - 1,224
     - -3.95
     - +0.02
     - +1.00
     - -0.68
     - 0.00

Two differences stand out, and both lie inside the 5 ps tolerance. The slice's hold
arc from ``wb_grant`` rising is 2.2 to 3.5 ps longer in the view than any hold path
that the timer finds from that port (78.09 ps at SS, against 81.54 ps in the view).
Every other hold arc of the slice agrees to 0.02 ps. The cause lies inside the view
writer and was not found. The difference is on the safe side.

The top's setup arcs at 40 ps of data transition are up to 3.95 ps shorter in the view
than in the timer, at ``scan_in[30]``, several ``nbr_in_data`` bits and
``l2_fill_valid``. At ideal transitions the same arcs agree to 0.3 ps, so the view's
transition table, not its anchor, parts from the timer. This is on the unsafe side, and
it is small against the top's setup slack of +47.2 ps (run T11).

::

   setup         inside      162     -3.95  scan_in[30] rise             93.93     89.98
   view-timing: PASS .../lib/lmu_top_fast.lib: 1224 arcs within tolerance

Bad inputs
----------

All 11 cases of each level failed as they must: a signal pin moved one track, a signal
pin two metal layers away, a pin left out, a supply pin moved, an abstract cut inside a
pin, a missing abstract, a missing SPEF, a SPEF cut to its first 1,000 nets (25,835
driven nets of the slice and 64,131 of the top without parasitics), the SS view given
as the FF view, a timing view cut inside a pin, and an empty set of figures. The SS
view given as FF was off on 985 of the slice's 1,008 arcs (by up to 254 ps) and on
1,209 of the top's 1,224.

Not checked
-----------

The setup arcs that the top's views give ``rst_n`` and ``rst_csr_n`` were not
compared, because the constraints time these inputs as path-delay exceptions. Ports
outside the sample were not compared, and neither were the views' output transition
tables, capacitances, pulse-width and minimum-period arcs. The checks read the views
with the same timer that wrote them, so a fault that both share would go unseen. The
slice's views were read from its build, not from their copies in ``build/handoff``.

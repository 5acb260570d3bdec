Flat timing across the hierarchy
================================

Flat timing links the routed top with each of the eight slice copies from the
slice's own netlist, reads the slice parasitics into every copy and the top's
own, and times each mode and corner with the sign-off constraints, derates and
uncertainty. The run below used the routed layouts of both levels, extracted
with the kit's rules, and took 1 min 50 s.

Command: ``make flat-timing FLAT_DATA=routed`` with the top and slice final
DEFs and the slice abstract as they stood at 08:32 (top commit c0887a8, slice
whole sign-off run 2).

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - WNS (ps)
     - Worst hold (ps)
     - Endpoints
     - Failing
   * - func
     - SS
     - +21.3
     - +21.9
     - 99,426
     - 0
   * - func
     - FF
     - +211.1
     - +7.9
     - 99,426
     - 0
   * - func
     - TT
     - +162.5
     - +12.0
     - 99,426
     - 0
   * - shift
     - SS, FF, TT
     - +622.4, +768.7, +718.3
     - +21.9, +7.9, +12.0
     - 99,428
     - 0

The least setup slack of a crossing is +21.3 ps at SS, from the distribution
register into a slice. The least hold slack of a crossing is +29.2 ps at FF, on
the fill path from the L2 port into the slice SRAMs. Paths inside the slices
hold with +12.0 ps at FF, against +11.4 ps in the slice's own sign-off.

Before the top was routed, at its clock-tree stage, the same check read
-49.7 ps at SS from the L2 port's fill register to the SRAM write data of
slice 0; routing the top cleared it (+43.2 ps). On placed data with ideal
clocks, hold missed by 7.0 ps at FF on 128 endpoints at the SRAMs, before any
clock tree or hold repair.

Not covered: pulse width, slew and capacitance, which each level's sign-off
judges. The same timing step was not completed in the plain timer (a session
was stopped after 25 minutes).

Final layouts
-------------

The same check on the final layouts of both levels (the top rebuilt from the
frozen RTL at commit 1a3f689, the slice of its passing sign-off), with
``make flat-timing FLAT_DATA=routed``, took 2 min 3 s and passes:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - WNS (ps)
     - Worst hold (ps)
     - Failing
   * - func
     - SS
     - +32.3
     - +19.2
     - 0
   * - func
     - FF
     - +210.3
     - +9.3
     - 0
   * - func
     - TT
     - +160.7
     - +15.4
     - 0
   * - shift
     - SS, FF, TT
     - +624.8, +769.4, +719.6
     - +19.2, +9.3, +15.4
     - 0

The least setup slack of a crossing at SS is +43.3 ps, from the distribution
register into a slice.

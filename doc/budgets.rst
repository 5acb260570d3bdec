Slice port budgets
------------------

The slice is timed alone, with port delays that stand for the top's share of each
path through its pins. Every slice output leaves a register and every input is driven
by a top register, so each budget splits one 943 ps cycle between the two levels. The
delays below are estimates at SS from the kit's LVT Liberty and the platform's M4 wire
(20 ohm and 0.19 fF per um), and they are checked later by flat timing.

.. list-table::
   :header-rows: 1

   * - Element
     - Delay at SS
   * - Flop clock to output (DFFHQNx1)
     - 50 ps
   * - Clamp (AND2x2)
     - 30 ps
   * - Wire repeated by a BUFx4 every 100 um
     - 75 ps per 100 um
   * - Top logic behind the clamps (return arbiter, AND-OR mux, L2 arbiter)
     - 120 ps
   * - Flop setup
     - 16 ps

The distribution and grant registers of a column lie in the column zone on the spine
edge, within 60 um of the slice's pins. The L2 port and the sequencer lie at the east
end of the spine, and the issue and return registers and the scan pins at the west
end, so a pin of the farthest slice can be about 550 um from them. The top's share
below adds the 5% late derate.

.. list-table::
   :header-rows: 1

   * - Slice ports
     - Other end
     - Top's share
     - Port delay
   * - ``acc_*``, ``rsp_grant``
     - Column register, 60 um
     - (50 + 45) x 1.05 = 100 ps
     - Input 150 ps
   * - ``fill_*``, ``miss_grant``, ``wb_grant``, ``rst_n``, ``flush_req``,
       ``bist_start``, ``scan_in``
     - East or west end, 550 um
     - (50 + 413) x 1.05 = 486 ps
     - Input 500 ps
   * - Every output
     - Clamp, top logic and a register 550 um away
     - (30 + 413 + 120 + 16) x 1.05 = 608 ps
     - Output 650 ps

The slice keeps the rest of the cycle less the 28 ps setup uncertainty. That is
765 ps from the access inputs to its queue and lookup registers, 415 ps from the far
inputs (``rst_n`` to every flop, ``fill_data`` to the SRAM data pins) and 265 ps from
its output registers to its pins. The last covers a clock-to-output delay and a pin
buffer about twice over, and the spare time goes to the top, which has the long wires.

Minimum delays are 0 ps at every port, so hold at the pins is checked against a
source with no delay of its own. Each output carries 2 fF, the clamp's input pin
(0.46 fF) and its short wire, and each input is driven by a BUFx4. The timing views
of the slice are written from the same constraints with the environment variable
``SDC_FOR_VIEWS`` set, which leaves out the driving cells, because a driving cell on
the clock pin would be counted into every arc of the view.

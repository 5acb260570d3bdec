Slice placement
===============

The slice was taken from the synthesized netlist (19,358 cells and 8 SRAMs)
through floorplan, power grid, scan swap, global placement, chain stitching
and detailed placement. The core was sized for 53% utilization:
(2,761.3 + 357.9 + 2,889.2) um2 / 0.53 = 11,336.7 um2, giving a core of
127.278 by 89.100 um and a die of 129.438 by 91.26 um.

Cause and fix
-------------

The first placement (S1) met setup with no buffers on the ports, which the
electrical check of sign-off requires. Adding 1,661 port buffers (S2) put about
38 ps onto the paths from ``fill_valid`` to the write data of all eight SRAMs,
because that input selects the write data of every SRAM, and 245 ps of total
negative slack followed. Setup repair at placement (S3) cleared every failing
endpoint for 8 um2 of cells.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Utilization
   * - S1
     - +12.6
     - 0
     - -9.3
     - 54.2%
   * - S2
     - -17.7
     - -245.1
     - +9.7
     - 55.2%
   * - S3
     - +32.7
     - 0
     - +10.3
     - 55.3%

The worst ten endpoints of S3 all run from ``fill_valid`` to SRAM ``wd_in``
pins, 10 cells deep, with +32.7 to +37.1 ps. The worst register-to-register
path runs from ``u_lookup.valid_q`` to ``u_miss.victim_tag_q``, 20 cells,
+73.5 ps. The lookup path to the SRAM address has +265.8 ps.

Not checked at this stage: clock tree, hold at the fast corner, routing,
shift-mode timing and IR drop.

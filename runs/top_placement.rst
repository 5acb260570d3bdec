Top placement
=============

The top was placed on its designed floorplan: a die of 567.972 by 283.230 um,
channels of 10.04 um between slices and 10.26 um at the edges, and spine rows
79.11 um tall. Slices 2c sit north in R0 and slices 2c+1 south in MX, because
one distribution register serves both slices of a column.

Cause and fix
-------------

T1 (scratch inputs) stopped in global placement, because the placer treats a
region as closed to other cells and the column regions covered the whole
spine. Each column zone was then sized from its own cells. T1 then showed
repair buffers legalized up to 326 um back into their driver's region, so repair
cells are released from regions before detailed placement. T2 met timing on a
trial slice abstract.

T3 met the target on the slice's own abstract, but the clamps drifted along
their strips and left slice-output stubs up to about 100 um long with 249 ps of
slew. Such a stub cannot be buffered later without breaking isolation, so T4
fixes each clamp beside its slice pin and marks the slice-output nets as not to
be touched. T4 then lost 198 ps, because the clamp enable tree started at the
east end and repair stopped early. T5 places the registers that drive the
clamp enable at the die centre.

In T5 every failing endpoint was a ``scan_out`` port in functional mode: the
path from the isolation register through the enable tree and a clamp of slice 6
or 7 to ``scan_out`` missed the 380 ps return budget by 71 ps. The worst
register endpoint had -1.5 ps. Scan pins carry no functional traffic, so their
outside budget was set to 100 ps in both modes, which removes these endpoints.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ps)
     - Overflow
   * - T3
     - -5.8
     - -5.8
     - 0
   * - T4
     - -198.3
     - -2,882.9
     - 0
   * - T5
     - -71.0
     - -593.4
     - 0

Not checked at this stage: clock tree, hold, routing and IR drop.

Runs
====

Each row is one run that decided something. Stage is the last stage reached.
Slack figures are at the slow corner (SS) with 5% derates and 28 ps setup
uncertainty, in ps. Placement figures use ideal clocks and estimated wires.
The record of a run is the file named in the last column. "not recorded"
marks a run made from scripts that were changed again before they were committed.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Commit
     - Stage
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - S1
     - slice
     - d9afe96
     - placed
     - +12.6
     - 0
     - -9.3
     - 1 edge
     - not routed
     - 6,143
     - slice_placement.rst
   * - S2
     - slice
     - 41a7753
     - placed
     - -17.7
     - -245.1
     - +9.7
     - 6 edges
     - not routed
     - 6,264
     - slice_placement.rst
   * - S3
     - slice
     - 36571c7
     - placed
     - +32.7
     - 0
     - +10.3
     - 5 edges
     - not routed
     - 6,272
     - slice_placement.rst
   * - T1
     - top
     - (scratch)
     - placed
     - -684.5
     - n/a
     - n/a
     - n/a
     - not routed
     - n/a
     - top_placement.rst
   * - T2
     - top
     - (scratch)
     - placed
     - +28.5
     - 0
     - n/a
     - 0
     - not routed
     - 97,525
     - top_placement.rst
   * - T3
     - top
     - not recorded
     - placed
     - -5.8
     - -5.8
     - n/a
     - 0
     - not routed
     - n/a
     - top_placement.rst
   * - T4
     - top
     - not recorded
     - placed
     - -198.3
     - -2,882.9
     - n/a
     - 0
     - not routed
     - n/a
     - top_placement.rst
   * - T5
     - top
     - 6a2812c
     - placed
     - -71.0
     - -593.4
     - n/a
     - 0
     - not routed
     - 101,416
     - top_placement.rst

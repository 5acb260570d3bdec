Runs
====

Each row is one run that decided something. Stage is the last stage reached.
Setup figures are at the slow corner (SS) and hold figures at the fast corner
(FF) where the stage has a clock tree, with 5% derates and 28 ps setup
uncertainty, in ps. Area is cell area, or the layout tool's design area for the
top, which includes the slices. Placement figures use ideal clocks and estimated wires.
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
   * - S4
     - slice
     - not recorded
     - detailed route
     - +8.4 (global route)
     - 0
     - +6.8
     - 0
     - 6 router markers
     - 6,567
     - lmu_slice_signoff.txt
   * - S5
     - slice
     - not recorded
     - sign-off, timing only
     - +21.5
     - 0
     - +2.2
     - 0
     - not run
     - n/a
     - lmu_slice_signoff.txt
   * - S6
     - slice
     - 988be1f
     - whole sign-off
     - +24.6
     - 0
     - +11.4
     - 0
     - 28 (M4.S.2)
     - 6,668
     - lmu_slice_signoff.txt
   * - S7
     - slice
     - bef4b73
     - whole sign-off, PASS
     - +24.6
     - 0
     - +11.4
     - 0
     - 0
     - 6,668
     - lmu_slice_signoff.txt
   * - T6
     - top
     - not recorded
     - global route
     - -72.0
     - -2,945
     - +7.5
     - 0
     - 982 router markers
     - 103,427
     - lmu_top_signoff.txt
   * - T7
     - top
     - c5b5913
     - whole sign-off
     - +16.4
     - 0
     - +7.4
     - 0
     - 0
     - 102,548
     - lmu_top_signoff.txt
   * - F1
     - both
     - a8706ba
     - flat timing, routed
     - +21.3
     - 0
     - +7.9
     - n/a
     - n/a
     - n/a
     - flat_timing.rst
   * - F2
     - both
     - 1a3f689
     - flat timing, final layouts
     - +32.3
     - 0
     - +9.3
     - n/a
     - n/a
     - n/a
     - flat_timing.rst
   * - T8
     - top
     - 1a3f689
     - whole sign-off
     - +47.2
     - 0
     - +9.8
     - 0
     - 0
     - 160,744 die
     - lmu_top_signoff.txt
   * - T9
     - top
     - 1a3f689
     - sign-off --only, recorded
     - +47.2
     - 0
     - +9.8
     - n/a
     - n/a
     - 160,744 die
     - lmu_top_signoff.txt
   * - M1
     - top
     - 1ed02d4
     - sign-off --only mutants
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - mutants.rst
   * - M2
     - both
     - a63ef3d
     - sign-off --only mutants, bench
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - mutants.rst
   * - S8
     - slice
     - 1ed02d4
     - whole sign-off, recorded, PASS
     - +24.6
     - 0
     - +11.4
     - 0
     - 0
     - 6,668
     - release.rst
   * - T10
     - top
     - 6cc542d
     - whole sign-off, recorded
     - +47.2
     - 0
     - +9.8
     - 0
     - 0
     - 160,744 die
     - release.rst
   * - S9
     - slice
     - 2b77453
     - release run C1, whole sign-off, PASS
     - +24.6
     - 0
     - +11.4
     - 0
     - 0
     - 6,668
     - release.rst
   * - T11
     - top
     - 2b77453
     - release run C1, whole sign-off, PASS
     - +47.2
     - 0
     - +9.8
     - 0
     - 0
     - 160,744 die
     - release.rst
   * - F3
     - both
     - 2b77453
     - release run C1, flat timing on sign-off data
     - +47.0
     - 0
     - +9.8
     - n/a
     - n/a
     - n/a
     - release.rst
   * - M3
     - top
     - not recorded
     - sign-off --only bench, coverage, mutants with an extra bench
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - mutants.rst
   * - V1
     - both
     - 5aca40e
     - view checks of both levels' abstracts and timing views
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - view_checks.rst
   * - S10
     - slice
     - 237bced
     - clean run C2, whole sign-off, PASS
     - +24.6
     - 0
     - +11.4
     - 0
     - 0
     - 6,668
     - release_1_0.rst
   * - T12
     - top
     - 237bced
     - clean run C2, whole sign-off, PASS
     - +47.2
     - 0
     - +9.8
     - 0
     - 0
     - 160,744 die
     - release_1_0.rst
   * - F4
     - both
     - 237bced
     - clean run C2, flat timing on sign-off data
     - +47.0
     - 0
     - +9.8
     - n/a
     - n/a
     - n/a
     - release_1_0.rst
   * - S11
     - slice
     - f5f17c7
     - release 1.0, whole sign-off with --release, PASS
     - +24.6
     - 0
     - +11.4
     - 0
     - 0
     - 6,668
     - release_1_0.rst
   * - T13
     - top
     - f5f17c7
     - whole sign-off with --release, failed levels and record (started with the slice's run)
     - +47.2
     - 0
     - +9.8
     - 0
     - 0
     - 160,744 die
     - release_1_0.rst
   * - T14
     - top
     - f5f17c7
     - release 1.0, whole sign-off with --release, PASS
     - +47.2
     - 0
     - +9.8
     - 0
     - 0
     - 160,744 die
     - release_1_0.rst
   * - F5
     - both
     - f5f17c7
     - release 1.0, final checks with flat timing
     - +47.0
     - 0
     - +9.8
     - n/a
     - n/a
     - n/a
     - release_1_0.rst
   * - H1
     - both
     - f5f17c7
     - release 1.0, make handoff with the view checks (V2)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - release_1_0.rst
   * - D2
     - top
     - f5f17c7
     - release GDS, sign-off --only drc --seed 2
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - release_1_0.rst
   * - D3
     - top
     - f5f17c7
     - release GDS, sign-off --only drc --seed 3
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - release_1_0.rst
   * - P1
     - both
     - fc4e291
     - power by state and the top's static drop on the release 1.0 databases
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - power_states.rst
   * - S12
     - slice
     - 7e1704f
     - base rebuild C3 from an empty build, whole sign-off, PASS
     - +24.6
     - 0
     - +11.4
     - 0
     - 0
     - 6,668
     - release_1_1.rst
   * - T15
     - top
     - 7e1704f
     - base rebuild C3 from an empty build, whole sign-off, PASS
     - +47.2
     - 0
     - +9.8
     - 0
     - 0
     - 160,744 die
     - release_1_1.rst
   * - F6
     - both
     - 7e1704f
     - base rebuild C3, final checks with flat timing
     - +47.0
     - 0
     - +9.8
     - n/a
     - n/a
     - n/a
     - release_1_1.rst
   * - E1
     - top
     - not recorded
     - power ECO, stopped in detailed routing
     - +5.2 before routing
     - n/a
     - +8.0 before routing
     - n/a
     - about 1,000 router markers
     - n/a
     - eco_power.rst
   * - E2
     - top
     - not recorded
     - power ECO, detailed routing
     - +7.0 before routing
     - n/a
     - +10.0 before routing
     - n/a
     - 2 shorts
     - n/a
     - eco_power.rst
   * - E3
     - top
     - ec619c4
     - power ECO, routed and extracted
     - -45.1
     - -566.2
     - +2.4
     - n/a
     - 0
     - n/a
     - eco_power.rst
   * - E4
     - top
     - ce7ca5f
     - power ECO, swaps alone, sign-off --only
     - +12.3
     - 0
     - +9.8
     - n/a
     - not run
     - n/a
     - eco_power.rst
   * - S13
     - slice
     - f1abae9
     - release 1.1, whole sign-off with --release, PASS
     - +24.6
     - 0
     - +11.4
     - 0
     - 0
     - 6,668
     - release_1_1.rst
   * - E5
     - top
     - f1abae9
     - power ECO in the release clone, swaps alone, same files as E4
     - +8.4 (flow)
     - 0
     - +10.3 (flow)
     - n/a
     - n/a
     - n/a
     - release_1_1.rst
   * - T16
     - top
     - f1abae9
     - ECO'd top, whole sign-off, OPEN on the power goal
     - +12.3
     - 0
     - +9.8
     - 0
     - 0
     - 160,744 die
     - release_1_1.rst
   * - F7
     - both
     - f1abae9
     - final checks on the ECO's netlist, flat timing failed
     - -11.1
     - -11.1
     - +9.8
     - n/a
     - n/a
     - n/a
     - release_1_1.rst
   * - P2
     - both
     - 6bf2c75
     - power by state and the top's static drop on the ECO'd top
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - release_1_1.rst
   * - H2
     - both
     - b998aed
     - release 1.1 hand-off from the ECO'd top, view checks passing
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - release_1_1.rst
   * - T17
     - top
     - b998aed
     - release 1.1, whole sign-off of the ECO'd top with --release, FAIL on the open power goal
     - +12.3
     - 0
     - +9.8
     - 0
     - 0
     - 160,744 die
     - release_1_1.rst
   * - E6
     - top
     - 1b9b4db
     - power ECO, swaps with the scan outputs' fan-in kept
     - +8.4 (flow)
     - 0
     - +10.3 (flow)
     - n/a
     - n/a
     - n/a
     - eco_power.rst
   * - T18
     - top
     - 1b9b4db
     - E6, whole sign-off, OPEN on the power goal
     - +10.8
     - 0
     - +9.8
     - 0
     - 0
     - 160,744 die
     - release_1_1.rst
   * - F8
     - both
     - 1b9b4db
     - final checks on E6's netlist, all passing
     - +13.0
     - 0
     - +9.8
     - n/a
     - n/a
     - n/a
     - release_1_1.rst
   * - E7
     - top
     - not recorded
     - power ECO with sizing and RVT swaps, no reroute guard, six threads; stage failed after mending
     - +3.9 (flow)
     - 0
     - +10.0 (flow)
     - n/a
     - 0
     - n/a
     - eco_power.rst
   * - E8
     - top
     - not recorded
     - power ECO as E7 with the 60 ps reroute guard; stage failed after mending
     - +4.7 (flow)
     - 0
     - +10.1 (flow)
     - n/a
     - 0
     - n/a
     - eco_power.rst
   * - E10
     - top
     - b872868
     - power ECO with sizing, RVT swaps, mending rounds and the limits stage
     - +6.6 (flow)
     - 0
     - +10.1 (flow)
     - n/a
     - 0
     - 101,705 design
     - eco_power.rst
   * - T19
     - top
     - a251120
     - E10, whole sign-off with --record, FAIL only because the pending power goal passed (144.74 mW)
     - +10.9
     - 0
     - +8.1
     - 0
     - 0
     - 160,744 die
     - eco_power.rst
   * - F9
     - both
     - a251120
     - final checks on E10's netlist, all passing
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - eco_power.rst
   * - C4
     - both
     - a251120
     - release 1.1 build: base rebuilt from an empty build, checksums equal to release 1.0's
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - release_1_1.rst
   * - S15
     - slice
     - a251120
     - release 1.1, whole sign-off with --release, PASS
     - +24.6
     - 0
     - +11.4
     - 0
     - 0
     - 6,668
     - release_1_1.rst
   * - T20
     - top
     - a251120
     - release 1.1 build, whole sign-off of the base top, PASS
     - +47.2
     - 0
     - +9.8
     - 0
     - 0
     - 160,744 die
     - release_1_1.rst
   * - E11
     - top
     - a251120
     - release 1.1 build, power ECO as E10
     - +6.6 (flow)
     - 0
     - +10.1 (flow)
     - n/a
     - 0
     - n/a
     - release_1_1.rst
   * - T21
     - top
     - b1e312c
     - release 1.1, whole sign-off of E11 with --record, PASS
     - +10.9
     - 0
     - +8.1
     - 0
     - 0
     - 160,744 die
     - release_1_1.rst
   * - F10
     - both
     - b1e312c
     - final checks on E11's netlist, all passing
     - +13.2
     - 0
     - +8.2
     - n/a
     - n/a
     - n/a
     - release_1_1.rst
   * - T22
     - top
     - b1e312c
     - release 1.1, whole sign-off of E11 with --release, PASS
     - +10.9
     - 0
     - +8.1
     - 0
     - 0
     - 160,744 die
     - release_1_1.rst
   * - H3
     - both
     - b1e312c
     - release 1.1 hand-off from E11, view checks passing
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - release_1_1.rst
   * - P3
     - both
     - b1e312c
     - power by state and the top's static drop on E11
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - release_1_1.rst
   * - D4
     - top
     - 7bbada8
     - E11's GDS, sign-off --only drc --seed 2
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - release_1_1.rst
   * - D5
     - top
     - 7bbada8
     - E11's GDS, sign-off --only drc --seed 3
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - release_1_1.rst
   * - I1
     - unit
     - bea6309
     - static drop of VDD_SW at the storm's measured power on E11 and S15
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ir_estimates.rst
   * - Y1
     - 48k unit
     - 6b75462
     - synthesis of patch 0001 (slice 19,517, top 25,105 logic cells)
     - -11.9 / -9.8 (estimate)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - plan, derivative chapter
   * - B1
     - 48k unit
     - f804945
     - bench runs; storm 63.10 on patch 0001, 64.00 with 0002
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - derivative_storm.rst
   * - B2
     - 48k both
     - f804945
     - sign-off lock, design, bench, mutants, coverage: both levels pass
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - derivative_storm.rst
   * - G1
     - 48k top
     - c5a6b5a
     - grid before placement on DS1's slice: 1.05/1.22/1.53% (VDD/VDD_SW/VSS)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - derivative_ir_first_grid.rst
   * - DS1
     - 48k slice
     - c5a6b5a
     - GDS, patch 0001
     - +19.4
     - 0
     - +12.2
     - 0
     - 0
     - 11,962 (die)
     - derivative_first_pass.rst
   * - DT1
     - 48k top
     - c5a6b5a
     - GDS, patch 0001
     - +58.1
     - 0
     - +10.2
     - 0
     - 0
     - 122,471 (die)
     - derivative_first_pass.rst
   * - DS2
     - 48k slice
     - c5a6b5a
     - sign-off FAIL: directed run without verdict
     - +25.4
     - 0
     - +11.1
     - n/a
     - 0 judged
     - 11,962 (die)
     - derivative_first_pass.rst
   * - DT2
     - 48k top
     - c5a6b5a
     - sign-off FAIL: directed run, levels, record
     - +68.7
     - 0
     - +10.0
     - n/a
     - 0 judged
     - 122,471 (die)
     - derivative_first_pass.rst
   * - C5
     - both
     - fbda689
     - clean rebuild of releases 1.0 and 1.1; both checksum comparisons OK
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - derivative_freeze.rst
   * - DS3
     - 48k slice
     - c5a6b5a
     - GDS, frozen RTL (clean clone)
     - +13.0
     - 0
     - +12.2
     - 0
     - 0
     - 11,972 (die)
     - derivative_freeze.rst
   * - DT3
     - 48k top
     - c5a6b5a
     - GDS, frozen RTL (clean clone)
     - +43.9 (routed)
     - n/a
     - n/a
     - 0
     - 0
     - 122,563 (die)
     - derivative_freeze.rst
   * - DS4
     - 48k slice
     - c5a6b5a
     - sign-off --record: SIGNOFF PASS, 26 checks
     - +21.3
     - 0
     - +6.4
     - n/a
     - 0 judged
     - 11,972 (die)
     - derivative_freeze.rst
   * - DT4
     - 48k top
     - c5a6b5a
     - sign-off --record: SIGNOFF PASS, 28 checks
     - +59.1
     - 0
     - +10.0
     - n/a
     - 0 judged
     - 122,563 (die)
     - derivative_freeze.rst
   * - DF1
     - 48k unit
     - 0fe00a2
     - final-checks-48k on DS3/DT3: failed none; flat +55.9 / +10.0
     - +55.9
     - 0
     - +10.0
     - n/a
     - n/a
     - n/a
     - derivative_freeze.rst
   * - B3
     - 48k unit
     - 3bac031
     - all twelve bench runs pass in both simulators (storm 64.00, load hit 7)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - derivative_storm.rst
   * - B4
     - 48k unit
     - 9aa9867
     - stride bench: 32.98 bytes per cycle at 2^7 lines on 2 slices and 32 sets, 63.02 at one line
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - derivative_stride.rst
   * - DP1
     - 48k unit
     - 9aa9867
     - power by state on DS3/DT3: storm 133.07 mW
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - derivative_power.rst
   * - DI1
     - 48k unit
     - 9aa9867
     - VDD_SW drop at the measured storm: top 1.15 to 1.17%, both levels 1.47%
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - derivative_power.rst
   * - DH1
     - 48k unit
     - fac5769
     - make handoff-48k on DS3/DT3: 64 files, every view check passing
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - release_1_2.rst
   * - L1
     - 48k top
     - 9aa9867
     - fence and grid fix in a working clone, sign-off --only slack,electrical,clocks,ir,grid,routing,placement: PARTIAL, 7 passed
     - +66.8
     - 0
     - +4.4
     - 0
     - n/a
     - 122,563 (die)
     - release_1_2.rst
   * - G2
     - 48k top
     - f938a0e
     - grid drop before placement, edge channels without straps: VDD 1.051%, VDD_SW 1.214%, VSS 1.521%
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - release_1_2.rst
   * - DS5
     - 48k slice
     - f938a0e
     - make signoff-48k --record: SIGNOFF PASS, 28 checks
     - +21.3
     - 0
     - +6.4
     - n/a
     - 0 judged
     - 11,972 (die)
     - release_1_2.rst
   * - DT5
     - 48k top
     - f938a0e
     - make signoff-48k --record: SIGNOFF PASS, 29 checks
     - +66.8
     - 0
     - +4.4
     - n/a
     - 0 judged
     - 122,563 (die)
     - release_1_2.rst
   * - DF2
     - 48k unit
     - f938a0e
     - final-checks-48k: failed none; flat +65.9 / +4.3
     - +65.9
     - 0
     - +4.3
     - n/a
     - n/a
     - n/a
     - release_1_2.rst
   * - DS6
     - 48k slice
     - f938a0e
     - sign-off --release: SIGNOFF PASS, 29 checks
     - +21.3
     - 0
     - +6.4
     - n/a
     - 0 judged
     - 11,972 (die)
     - release_1_2.rst
   * - DT6
     - 48k top
     - f938a0e
     - sign-off --release: SIGNOFF PASS, 31 checks, both release faults caught
     - +66.8
     - 0
     - +4.4
     - n/a
     - 0 judged
     - 122,563 (die)
     - release_1_2.rst
   * - DD1
     - 48k slice
     - f938a0e
     - sign-off --only drc --seed 2: 36 windows, 0 judged
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 judged
     - n/a
     - release_1_2.rst
   * - DD2
     - 48k slice
     - f938a0e
     - sign-off --only drc --seed 3: 36 windows, 0 judged
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 judged
     - n/a
     - release_1_2.rst
   * - DD3
     - 48k top
     - f938a0e
     - sign-off --only drc --seed 2: 256 windows, 0 judged
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 judged
     - n/a
     - release_1_2.rst
   * - DD4
     - 48k top
     - f938a0e
     - sign-off --only drc --seed 3: 256 windows, 0 judged
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 judged
     - n/a
     - release_1_2.rst
   * - C6
     - both
     - f938a0e
     - clean clone: make base-checksums and make eco-checksums OK
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - release_1_2.rst
   * - DP2
     - 48k unit
     - f938a0e
     - power by state on the release build: storm 136.14 mW
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - derivative_power.rst
   * - DI2
     - 48k unit
     - f938a0e
     - VDD_SW drop at the measured storm: top 1.15 to 1.17%, both levels 1.47%
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - release_1_2.rst
   * - DH2
     - 48k unit
     - de5f980
     - make handoff-48k on the release build: 64 files, every view check passing
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - release_1_2.rst
   * - S16
     - slice
     - 6bd667d
     - SIGNOFF PASS, 29 checks, on the changed top RTL; layout equal to release 1.0's
     - +24.6
     - 0
     - +11.4
     - n/a
     - 0 judged
     - 11,813 (die)
     - release_1_3.rst
   * - DS7
     - 48k slice
     - 6bd667d
     - SIGNOFF PASS, 29 checks, on the changed top RTL; figures equal to DS5's
     - +21.3
     - 0
     - +6.4
     - n/a
     - 0 judged
     - 11,972 (die)
     - release_1_3.rst
   * - T23
     - top
     - 673bab6
     - routed from the changed RTL, flow ECO (router's extraction)
     - +24.0
     - 0
     - +10.3
     - 0
     - 0 markers
     - 103,166 (design)
     - release_1_3.rst
   * - E12
     - top
     - 673bab6
     - power recovery ECO on T23: 40,051 cells to RVT, route left 42 faults, stopped
     - n/a
     - n/a
     - n/a
     - n/a
     - 42 faults
     - n/a
     - release_1_3.rst
   * - T24
     - top
     - 673bab6
     - --record: SIGNOFF PASS, 29 checks
     - +30.2
     - 0
     - +10.1
     - n/a
     - 0 judged
     - 160,744 (die)
     - release_1_3.rst
   * - T25
     - top
     - 673bab6
     - --release: SIGNOFF PASS, 31 checks, faults 2 of 2 caught
     - +30.2
     - 0
     - +10.1
     - n/a
     - 0 judged
     - 160,744 (die)
     - release_1_3.rst
   * - F11
     - unit
     - 673bab6
     - final-checks: failed flat-timing on a script fault, mended; flat-timing alone +29.3 / +10.1; other steps passed
     - +29.3
     - 0
     - +10.1
     - n/a
     - n/a
     - n/a
     - release_1_3.rst
   * - DT7
     - 48k top
     - 673bab6
     - routed from the changed RTL; --record: SIGNOFF PASS, 29 checks
     - +24.1
     - 0
     - +8.1
     - 0
     - 0 judged
     - 122,563 (die)
     - release_1_3.rst
   * - DT8
     - 48k top
     - 673bab6
     - --release: SIGNOFF PASS, 31 checks, faults 2 of 2 caught
     - +24.1
     - 0
     - +8.1
     - n/a
     - 0 judged
     - 122,563 (die)
     - release_1_3.rst
   * - DF3
     - 48k unit
     - 673bab6
     - final-checks-48k: failed none; flat +18.1 / +8.1
     - +18.1
     - 0
     - +8.1
     - n/a
     - n/a
     - n/a
     - release_1_3.rst
   * - DH3
     - 48k unit
     - 3dcb5ce
     - make handoff-48k: 64 files, every view check passing
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - release_1_3.rst
   * - H4
     - unit
     - 5f6daa5
     - make handoff: 45 files, every view check passing
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - release_1_3.rst
   * - E13
     - top
     - af67f11
     - power recovery ECO on T23 with a full route of every signal net: route closed; sign-off --only: storm 144.977 mW (goal 144.97 missed), leakage 0.069 mW
     - +2.1
     - 0
     - +9.9
     - n/a
     - 0 router faults
     - n/a
     - release_1_4.rst
   * - E14
     - top
     - af67f11
     - ECO with an incremental route and rip-up of nets within 2 um of a fault: route closed after two rip-up passes; make stopped before the limits stage
     - +5.2 (flow)
     - 0
     - +10.0 (flow)
     - n/a
     - 0 router faults
     - n/a
     - release_1_4.rst
   * - E15
     - top
     - not recorded
     - ECO with six sizing rounds (script variant not kept): flow setup +1.7 ps, under the 5 ps margin; failed
     - +1.7 (flow)
     - n/a
     - +10.0 (flow)
     - n/a
     - 0 router faults
     - n/a
     - release_1_4.rst
   * - E16
     - top
     - not recorded
     - ECO with six sizing rounds and removal of repair buffers (variant not kept): failed
     - -11.7 (flow)
     - n/a
     - +8.4 (flow)
     - n/a
     - 0 router faults
     - n/a
     - release_1_4.rst
   * - E17
     - top
     - af67f11
     - E13 and the threshold stage: 614 SLVT to LVT, 6,923 LVT to RVT; sign-off storm 144.63 mW, but setup at SS -7.5 ps (29 endpoints)
     - -7.5
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - release_1_4.rst
   * - E18
     - top
     - 7f28799
     - threshold stage with 15 ps of setup: 108 cells back, 651 SLVT to LVT, 5,918 LVT to RVT; the released top
     - +14.3 (flow)
     - 0
     - +13.1 (flow)
     - n/a
     - 0 router faults
     - n/a
     - release_1_4.rst
   * - T26
     - top
     - 7f28799
     - lmu_top_eco --record on E18: SIGNOFF PASS, 30 checks; storm 144.66 mW, leakage 0.044 mW
     - +7.1
     - 0
     - +12.6
     - n/a
     - 0 judged
     - 160,744 (die)
     - release_1_4.rst
   * - T27
     - top
     - 7f28799
     - lmu_top_eco --release on E18: SIGNOFF PASS, 32 checks, faults 2 of 2 caught, record 20 of 20
     - +7.1
     - 0
     - +12.6
     - n/a
     - 0 judged
     - 160,744 (die)
     - release_1_4.rst
   * - F12
     - unit
     - 7f28799
     - final-checks on E18's netlists: failed none; SLVT 0.08%
     - +7.1
     - 0
     - +11.6
     - n/a
     - n/a
     - n/a
     - release_1_4.rst
   * - K1
     - top
     - 7f28799
     - make clock-latency on E18: top registers on clk 391.4 to 426.0 ps at SS, mean 408.1
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - release_1_4.rst
   * - P4
     - unit
     - 7f28799
     - make power-states on E18 and S16: storm 155.17 mW, top 33.74 mW
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - release_1_4.rst
   * - I2
     - unit
     - 7f28799
     - make ir-estimates on E18: VDD_SW through both levels 2.23% at the measured storm
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - release_1_4.rst
   * - H5
     - unit
     - 7b9436f
     - make handoff of E18's top: 45 files, every view check passing
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - release_1_4.rst
   * - DP3
     - 48k unit
     - 3df9f07
     - power by state on DS7 and DT7: storm 140.54 mW
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - release_1_4.rst
   * - DI3
     - 48k unit
     - 3df9f07
     - VDD_SW drop at the measured storm on DT7: top 1.15 to 1.17%, both levels 1.47%
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - release_1_4.rst

Release 1.1
===========

Release 1.1 keeps release 1.0's slice and replaces its top with a power-recovery
ECO of the routed top. This record covers the rebuild of the base layouts, the
ECO's sign-off and the release runs.

Base rebuild C3
---------------

Run C3 was ``make signoff`` at commit 7e1704f in a fresh clone, with build/
linked to an empty folder and four layout threads. It took 1 h 56 min, from
00:28 to 02:24:

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - slice layout
     - 3 min
     - routed, setup +38.0 ps and hold +9.7 ps on the flow's own extraction
   * - slice sign-off (S12)
     - 21 min
     - ``SIGNOFF PASS lmu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``
   * - top layout
     - 35 min
     - routed, setup +33.5 ps and hold +3.2 ps before the routed ECO
   * - top sign-off (T15)
     - 53 min
     - ``SIGNOFF PASS lmu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults``
   * - final checks (F6)
     - 4 min
     - ``final-checks: failed: none``

Every figure of both reports equals release 1.0's (S11 and T14): setup +24.6
ps and hold +11.4 ps in the slice, setup +47.2 ps and hold +9.8 ps at the top,
148.6 mW of storm power, 0.39 mW of top leakage and 1.63% of drop on VSS. Flat
timing gave setup +47.0 ps and hold +9.8 ps, as in F5.

The rebuilt netlists and DEFs of both levels are byte-identical to release
1.0's, whose SHA-256 are kept in ``runs/release_1_0.sha256`` (the netlists' sums
equal those of release 1.0's hand-off manifest). The GDS files differ from the
release's in the dates that the GDS writer stamps into the library and each cell
(768 bytes in the slice), and nothing else: ``make base-checksums`` compares
them record by record with those dates set to zero (``scripts/gds_digest.py``),
against ``runs/release_1_0.gds.sha256``::

   build/flow_slice/final.v: OK
   build/flow_slice/final.def: OK
   build/flow_top/final.v: OK
   build/flow_top/final.def: OK
   gds_digest: build/flow_slice/final.gds: OK (4871073 records)
   gds_digest: build/flow_top/final.gds: OK (21444547 records)
   gds_digest: 0 failed

A copy of the slice's GDS with one coordinate changed fails the comparison
(``gds_digest: /tmp/gd/bad.gds: FAILED``), and so does a DEF with one byte
added (``sha256sum: WARNING: 1 computed checksum did NOT match``).

The top's mutant check in T15 drew the same three survivors as T14 at the same
places, numbered 27, 99 and 101 (see Mutant survivors of the top).

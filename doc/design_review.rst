Tolosa-LMU design review
========================

The plan of Tolosa-LMU was reviewed against the requirements before design work, by
working concrete cases through it, and was then fixed. Rows R1 to R17 are the
findings of that review, and rows S1 to S4 come from a second review of the fixed
plan. No requirement was eased.

Bench runs are named by their plusarg (``test=storm`` and so on). The two protocol
models are the L2 link model and the slice pipeline model. Runs named S, T and F are
listed in the run table of the run records, and C1 is the release run of ``make
signoff``. Every bench run named here passes on the current RTL in both simulators.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - A set holds four lines with both halves dirty. A full store to a fifth line
       wrote the victim way at once, so one dirty half was overwritten and the other
       lost its tag. A later load read stale data from L2.
     - serious
     - A full store writes directly only on a hit or over a clean victim. Otherwise
       it parks, writes back the victim's dirty halves, then writes with no fill.
     - ``test=directed`` (a full store over four dirty lines of one set, with
       either half stored first, then loads of all five), slice pipeline model
   * - R2
     - A store-heavy storm needs two write-back beats per stored half-line, and the
       L2 port carries one beat per cycle, so allocating stores alone cap the unit at
       32 bytes per cycle.
     - serious
     - The storm is defined as about 5/8 loads that hit and 3/8 allocating stores
       over fully dirty victims, which uses about 75% of the L2 port. The goal stays
       at 60 bytes per cycle.
     - ``test=storm`` (64.00 bytes per cycle)
   * - R3
     - With a two-entry queue the credit loop stalls the second access of a wave to
       the same slice, and the in-order issuer then stalls every slice (32 to 57 bytes
       per cycle).
     - serious
     - The queue, and so the credits, hold at least 4 accesses, sized to the
       measured loop. An access that bypasses the queue returns its credit.
     - ``test=directed`` (8 half-waves to one slice, taken on consecutive cycles),
       ``test=storm``
   * - R4
     - The kit's SRAM Liberty charges 1.345 pJ on every clock edge, accessed or not.
       IR analysis would see about 7 times the SRAM power of the budget.
     - serious
     - Each SRAM clock is gated by its chip enable. The macro power setting stays
       unset, and the IR report states 2.85 mW per access against the requirements'
       2.0 mW.
     - Sign-off power and IR at both levels (C1: slice run S9, top run T11)
   * - R5
     - Power-of-two wave strides put every wave's copy of a stack slot in one slice
       and one set, so half the sets go unused and a storm hits one slice.
     - serious
     - Offsets are folded (``h = o ^ (o >> 7) ^ (o >> 14)``) before the slice and set
       are taken. The tag is taken from ``o``, so ``o`` is rebuilt exactly. With 6
       slices a stride of ``2^7`` lines still reaches only 2 of the 6 slices.
     - ``test=directed`` (map one-to-one for 8 and 6 slices over all ``2^20``
       offsets, stride report), ``test=random`` (power-of-two strides)
   * - R6
     - ``rst_n`` alone while the slice rail is off. Power-up ran at once and released
       isolation on a dead rail, so unknown values reached ``rsp_valid`` and
       ``l2_req_valid``.
     - serious
     - The sequencer resets to off, with isolation on from the reset synchronizer,
       slices in reset, no credits and ``req_ready`` low. Power-up runs only on
       command.
     - ``test=commands``, four-state reset check (slice outputs forced unknown),
       power-cycle simulation with the slice outputs unknown and the slice state
       lost while off, on the RTL and the synthesized netlists, which fails with
       the clamps held open or the power-up reset left out (run record Mutant
       survivors of the top), and on the routed netlists in C1
   * - R7
     - ``rst_n`` alone with a fill outstanding. A new miss after the reset received
       the old fill. A half-sent write-back or credits counted twice also broke the
       link.
     - serious
     - ``rst_n`` is the link reset. L2 drops unfinished requests and announces its
       credits again, its first pulse sampled at edge 4 or later, counting the first
       edge with ``rst_n`` high as edge 1. The port keeps each slice's
       fill address and drops unmatched beats.
     - ``test=reset_core``, L2 link model (traces of a half-sent write-back and of
       early credits)
   * - R8
     - ``rst_csr_n`` pulses during a long BIST. The next power-down raised the request
       again, the old BIST acknowledge completed it, and the rail was dropped with
       isolation off. ``rst_n`` gives the mirror case.
     - serious
     - Either reset returns both sides of the handshake to idle. The register side
       waits for the core side to be idle, and the core side acknowledges only
       requests latched after its own reset.
     - ``test=reset_core``, ``test=reset_csr``
   * - R9
     - Power-down or BIST while off waited forever for clamped status. Power-up while
       on reset slices with dirty data. BIST during traffic deleted queued accesses.
     - serious
     - States off, on and busy. An illegal command is acknowledged at once with an
       error and changes nothing. BIST closes ``req_ready``, drains and flushes
       first.
     - ``test=commands``
   * - R10
     - A core reset dropped the neighbor's valid-only beats in flight and during the
       reset.
     - serious
     - The neighbor stages have no reset.
     - ``test=neighbor``
   * - R11
     - ``req_ready`` or ``csr_ack`` stayed high in the cycle in which its reset
       asserted, and a request taken then was lost.
     - minor
     - Both are forced low by their reset synchronizer's output, which asserts at
       once.
     - ``test=reset_core``, ``test=reset_csr``
   * - R12
     - A load with no active lane was promised a return that no slice can make, while
       the completion rule called it complete.
     - minor
     - Such a request is taken, leaves ``req_ready`` high and produces no access
       and no return.
     - ``test=directed``
   * - R13
     - A write-back needs two credits. With one credit it never starts and its slice
       blocks.
     - minor
     - L2 gives at least two credits, a write-back starts only with two, and fills
       and write-backs are arbitrated fairly.
     - L2 link model (deadlock, one-credit trace), ``test=backpressure`` (two
       credits)
   * - R14
     - A partial store to a line whose tag hits with the half invalid chose a victim,
       so the line could sit in two ways.
     - minor
     - A tag hit with the half invalid fills into the hit way, with no victim.
     - ``test=directed``, slice pipeline model
   * - R15
     - The top's clock tree ignored each slice's insertion delay, so the top to slice
       crossings missed hold at FF by about 75 ps on some 555 inputs per slice.
     - minor
     - The tree leads each slice clock pin by the slice's insertion delay, and flat
       timing checks the crossings.
     - Flat timing at FF and SS (F2, and F3 in C1)
   * - R16
     - Reading the tags, comparing and driving the SRAM address in one cycle came to
       about 1,040 ps at SS with derate and uncertainty.
     - minor
     - The set's tags and state are read into the lookup register with the access,
       with a same-cycle bypass. The lookup cycle keeps only compare to address.
     - Slice timing after placement at SS (worst slack +32.7 ps), sign-off timing
       (S9 in C1), slice pipeline model (bypass trace)
   * - R17
     - The top's fixed items (clamps, wide registers, muxes) already come near the
       19,000-cell estimate.
     - minor
     - The top is counted at the first synthesis and its planned size corrected,
       with no function cut.
     - First synthesis: top 27,624 cells, slice 19,349 (specification, section Size
       at first synthesis)
   * - S1
     - A load to absent line X parks in the miss register while the next access to
       that set already holds a copy of the old tags in the lookup register. After
       the fill, a load to the other half of X misses again and puts X in a second
       way, and a load to line V in way 0 hits even if X has replaced V.
     - serious
     - Fixed in the slice RTL. An access leaves the queue only when its lookup
       completes. The access loaded behind one that parks is discarded, stays
       queued and reads the tags again after the miss.
     - Slice pipeline model (counterexample under the old rule), ``test=directed``
   * - S2
     - The other half of a wave reuses the tag of a load whose lanes have not all
       returned. The return port cannot tell the two loads apart.
     - serious
     - Fixed in the specification. A tag names one half-wave load and is not
       reused, by either half of the wave, until all of its lanes have returned.
       This is a rule for the user.
     - The testbench keeps the rule in every run, so each outstanding load has its
       own tag
   * - S3
     - BIST on all eight SRAMs of every slice at once makes 64 SRAM accesses per
       cycle, far above the storm's about 11, which sets the IR budget.
     - serious
     - Fixed in the slice RTL. Each slice tests one SRAM at a time with March C-,
       8 accesses per cycle with 8 slices.
     - ``test=bist``, sign-off IR at storm power (T11 in C1)
   * - S4
     - ``rst_n`` alone while a register command is pending. The register side waited
       forever for an acknowledge that the reset core would never send.
     - serious
     - Fixed in the top RTL. The core side holds a reset indication until the
       register side has seen it. ``rst_n`` ends a pending command, which the
       register side acknowledges with error and aborted set, and it starts no new
       command until the core side is idle.
     - ``test=reset_core`` (a power-down ended by ``rst_n``)

Review of the 48 KB derivative
------------------------------

The plan of the 48 KB derivative (specification, section Derivative: the 48 KB unit
with six slices) was reviewed once, against the requirements, the plan and the
released unit's documents, by working cases by hand. Rows R18 to R24 are its
findings, and the plan was fixed. No requirement was eased. The derivative's runs are
Y1 (synthesis), B1 (the six-slice bench runs and the storm's diagnosis), G1 (IR of
the first grid), DS1 and DT1 (slice and top layout on the first patch), DS2 and
DT2 (their sign-off), DS3 and DT3 (both levels again on the frozen RTL), DS4 and
DT4 (their sign-off, both SIGNOFF PASS) and DF1 (final checks), listed in the run
table of the run records.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R18
     - In the six-slice storm slice 0 also stores (about 17.7 mW against 14.04 mW),
       and sign-off charges every slice with slice 0's power: about 106 mW on 18
       switched bumps instead of 112.3 mW on 24, 26% more per bump and 25% more on
       VSS. With the released grid the top reaches about 1.98% on VDD_SW and 2.02% on
       VSS, over its 1.8% share, and the slice about 0.42%.
     - serious
     - Over the slice rows the M8 and M9 straps carry VSS and VDD_SW alone, since VDD
       has no load there, and over the spine M8 carries VDD and VSS alone. The first
       grid's IR map is checked at sign-off's basis before placement goes on. The
       split stays 0.6% and 1.8%, and the sum of both levels stays within 2.4% per
       rail.
     - G1 (top 1.22% on VDD_SW and 1.53% on VSS in sign-off's solver, 1.91% on
       VDD_SW with the released grid), sign-off IR in DS2 (slice 0.32% and 0.30%)
       and DT2 (top 1.20% and 1.50%), DS4 and DT4 on the frozen RTL, the sum of
       both levels per rail in DF1 (1.49% on VDD_SW and 1.81% on VSS)
   * - R19
     - The storm reached 63.10 bytes per cycle with six slices. A store wave over a
       victim with both halves dirty holds its slice for about 14 cycles, since the
       second dirty half is read only after the first half's beat 1 is granted. The
       pattern of eight over ``wave mod 6`` gives slices 0, 2 and 4 store waves on
       two turns in a row, 12 cycles apart, so waits at the L2 port, busy 75% of the
       time, fill the four-entry queue and stall the in-order issuer.
     - serious
     - The storm's trace confirmed the cause. The derivative's second patch reads the
       victim's second dirty half while the first half's beats go out, SRAMs 0 to 3
       as beat 0 of the first half is captured and SRAMs 4 to 7 as its beat 1 is
       sent. The SRAM outputs hold the beats until they are granted, and no register
       is added. The released unit takes no such patch.
     - B1 (``test=storm`` 64.00 bytes per cycle, store-wave bench at 13 cycles a
       wave against 15 and no issuer stall), storm goal in DS4 and DT4 (64 bytes per
       cycle)
   * - R20
     - The six extra slice pins include four outputs, so the top holds 6 x 843 =
       5,058 clamps, where the plan counted 5,034. The die was sized from the
       released slice, and the derivative's slice is about 1% larger.
     - minor
     - The clamp count is 5,058, and the top is sized from the derivative slice's own
       outline.
     - Y1 (5,058 clamp cells), DS1 (slice 129.924 x 92.070 um), DT1 (top sized from
       it), isolation audit and power-cycle simulation with 5,058 clamps in DF1
   * - R21
     - The derivative has 33 scan chains, so ``scan_in`` and ``scan_out`` are 33 bits
       wide, not 41, and its views keep the released cell names with other pins.
     - minor
     - The specification and the interface give the scan width and bit map, and state
       that the two sets of views never meet in one library and that the hand-off
       manifest names the unit.
     - Scan shift simulation through all 33 chains in DF1. No hand-off of the
       derivative has been made yet, so its manifest is not checked.
   * - R22
     - The plan's targets gave at least 60 bytes per cycle in the storm, while the
       limits hold 63.5.
     - minor
     - The derivative's goal is 63.5, the figure in the limits. The released
       specification's verification table, which gives 60, stays as released.
     - Storm goal in DT4
   * - R23
     - Two rows of three slices with channels of 12 um at most give an aspect of
       about 1.5 to 1, not two to one, and 48 SRAMs, not 64.
     - minor
     - Listed, with the cell count, as the derivative's three differences from the
       eight-slice requirements.
     - Y1 (142,207 logic cells), DT1 (429.948 x 284.850 um, aspect 1.51), DT3
       (430.272 x 284.850 um)
   * - R24
     - Lines at a stride of ``2^7`` fold to ``129k``, a multiple of 3, and reach only
       slices 0 and 3. A storm of that shape was estimated at about three quarters of
       the peak (about 49 bytes per cycle). Run B4 measured 32.98 bytes per cycle,
       about half the peak, since two slices serve every access.
     - minor
     - None. The map is the specification's, and the testbench aims its set-conflict
       and victim cases with it, so another fold would aim them at the wrong sets.
       The weakness stays listed with the figure of B4.
     - ``test=directed`` in B1 (2 of 6 slices and 32 of 96 sets at a stride of
       ``2^7``). The stride bench in B4 (``make bench-stride-48k``): 32.98 bytes per
       cycle at ``2^7`` lines with 2 slices and 32 sets reached, against 63.02 at one
       line with all 6 slices and 96 sets.
   * - R25
     - A ``rst_n`` pulse between two ``clk`` edges, which no edge samples low, over a
       return beat or an L2 request beat. The return and request registers clear only
       at the next edge, which still shows the old beat. The core takes a return of a
       dropped load, and L2 takes a request that the port has forgotten, so the port
       later holds one credit more than L2 has room for (8 requests on 7 credits).
     - serious
     - ``rsp_valid`` and ``l2_req_valid`` are gated with the core reset
       synchronizer's output, as ``req_ready`` is, and fall at the assertion.
     - ``test=reset_core`` (its last part alone as ``test=reset_pulse``), in which
       L2's model drops its state on the pulse itself
   * - R26
     - ``rst_csr_n`` asserted just before the ``clk_csr`` edge that raises a BIST
       command's request. In silicon the code flops can clear at that edge while the
       request flop is set, so the core reads a raised request with code 0 or 2 for a
       whole ``clk_csr`` cycle, and the sequencer, which took every code but 1 and 3 as
       a power-down, turns the unit off. A core reset can part the sequencer's levels
       that the register port reads together in the same way.
     - serious
     - The command request is gated with the register reset synchronizer's output and
       falls at the assertion, before the code can clear. The sequencer's crossing
       levels are gated with the core reset synchronizer's output. Only code 2 powers
       the unit down, and the sequencer takes any code but 1, 2 and 3 as illegal.
     - ``make reset-csr-edge``, which clears the code at the edge that raises the
       request with ``rst_csr_n`` asserted just after it; crossing check of sign-off
   * - R27
     - The last flop of a stitched chain has no reset, so on the netlists ``scan_out``
       stayed unknown in functional mode until traffic loaded it, while the interface
       promises every output but ``nbr_out_data`` known after reset and while off.
     - minor
     - Every ``scan_out`` leaves through a kit AND gate on ``scan_en`` and is low
       outside shift.
     - Unknown-output check of the testbench (power-cycle simulations) and four-state
       reset check, with ``scan_out``, on the RTL and the final netlists

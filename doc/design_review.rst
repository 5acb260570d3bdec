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
       credits again at least 4 cycles after release. The port keeps each slice's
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
     - Such a request is taken and produces no access and no return.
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

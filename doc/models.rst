Protocol models
---------------

The protocols between the slices, the L2 port and L2, and the slice pipeline that
reads and writes the tag state, are checked as two Murphi models with the rumur
model checker before the slice RTL is trusted. Each model is built at the smallest
size at which requests collide. A message that a state does not expect is an error
in the model, and each model checks ownership, data, order and deadlock. You run
both with ``make model``, which installs the ``rumur`` package and calls
``model/run_models.sh``. The script compiles each verifier with ``cc -O2 -mcx16``,
gives it four threads and 300 s, and prints ``MODEL PASS`` or ``MODEL FAIL``.

L2 link model
~~~~~~~~~~~~~

``model/l2_link.m`` holds two slices, the L2 port and L2, with three half-line
addresses (two in slice 1, which share its one way, and one in slice 2), one-bit
data, two L2 credits and up to two link resets per run. A slice loads, stores a
full half-line, flushes its way, and on a miss writes back a dirty victim as two
beats before it presents its fill request. The port counts credits, records each
slice's outstanding fill address when it grants the fill request, routes fill beats
by that address, and grants the two beats of a write-back back to back. L2 takes
requests from its buffer in any order that keeps each half-line's requests in the
order they were sent, returns a credit for each request it takes, and answers a
fill request with beat 0 and then beat 1. ``rst_n`` is modelled in three steps:
assertion, release at L2, and release of the port's reset synchronizer.

The model checks the following:

* Ownership. A half-line is held only by its own slice, and never both in the way
  and in the slice's write-back buffer. No fill is outstanding for a half-line
  that the slice holds.
* Data. A load hit and every fill return the last value stored, or after a link
  reset the value that L2 holds.
* Order. A fill request never leaves ahead of its slice's earlier write-back beats.
  L2 never sees write-back beat 1 without beat 0 or a second beat 0, and fill beat
  1 never reaches a slice before beat 0.
* Credits. Port credits, credits in flight, credits still to be announced and
  requests in L2's buffer add up to the L2 credit count in normal operation. The
  port never counts more credits than L2 holds, and L2 never receives a request
  with its buffer full.
* Deadlock. From every reachable state, a state in which no slice has a request
  pending can be reached without a reset.

The model leaves out timing (it interleaves single actions, not clock cycles), the
width of the data, partial stores (their messages are those of a load miss), the
six or eight slices of the unit, and the register port. It shows that progress is
always possible, not that the arbiter is fair.

Slice pipeline model
~~~~~~~~~~~~~~~~~~~~

``model/slice_pipe.m`` advances the slice one clock cycle per step. In each cycle
one access may arrive (load, full store or partial store) together with at most one
other input event: a response grant, a fill request grant, a write-back beat 0
grant, a fill beat, or ``flush_req``. It holds the queue, the lookup register with
its copy of the set's tags, valid and dirty bits and the same-cycle bypass, the tag
array, the SRAMs, the SRAM output stage, the response register, the read-merge-write
register, the miss register, the write-back buffer and L2. The victim is an invalid
way when there is one, and otherwise any way. A write-back reaches L2 when its beat
1 is granted, and a fill carries the L2 data as of its request grant.

Its size is one set of two ways, two line addresses with two halves each, a queue of
two entries and one data word per half-line. Data is tracked on one half-line, whose
every store writes a value that differs from the last one, and the other
half-lines keep a fixed value. A load checks the value that it reads against the
value of the last store that arrived before it, so the model checks order through
the data. It also checks that a line sits in at most one way, that a dirty bit is set
only on a valid half, that no dirty half-line is overwritten or dropped without a
write-back (review finding R1), that a fill never places a line that another way
holds, and that the SRAM port has at most one user per cycle. Deadlock is checked as
a reachable state in which every input leaves the state unchanged.

The model leaves out the other sets and ways (it keeps the smallest size at which
accesses contend for a way), the 16 lanes (a partial store differs from a full store
in its path through the pipeline, not in its data), the credit loop's latency
(credits are modelled as free queue entries), two input events in one cycle, BIST,
and the top's response arbitration, which may grant at any time. A check that
progress is always possible, as in the link model, ran past the 300 s limit at this
size (its proof step cleared about 1,000 of the 10 million states per second), so
the slice model checks deadlock only.

Rules the models settle
~~~~~~~~~~~~~~~~~~~~~~~

The models are written to the following rules and pass with them. Each rule belongs
to the specification and is stated where it applies: the link rules in the
Tolosa-LMU interface, section L2 link, and the slice rules in section Slice of this
plan.

.. list-table::
   :header-rows: 1
   :widths: 6 64 30

   * - Rule
     - Content
     - Stated in
   * - 1
     - L2 returns a fill request's credit when it takes the request.
     - Interface, L2 link, Credits
   * - 2
     - The port records a slice's fill address at the grant of its fill request and
       clears it with fill beat 1.
     - Interface, L2 link, Fills
   * - 3
     - A write-back whose turn it is holds out fill requests until two credits are
       in hand.
     - Interface, L2 link, Requests
   * - 4
     - L2 writes a write-back into its memory only when beat 1 arrives.
     - Interface, L2 link, Requests
   * - 5
     - ``rst_n`` drops every request in L2's buffer, half-sent write-backs
       included, and every fill beat and credit in flight.
     - Interface, L2 link, Link reset
   * - 6
     - L2 announces its initial credits only after the port's reset has ended.
     - Interface, L2 link, Credits
   * - 7
     - A fill beat that matches no outstanding address cannot occur, so dropping it
       is a guard only.
     - Interface, L2 link, Fills
   * - 8
     - A partial store sets its dirty bit at the end of its lookup cycle.
     - Slice, Hits and stores
   * - 9
     - While the SRAM outputs hold an unread load result, no access reads the SRAMs.
     - Slice, Queue and lookup
   * - 10
     - The victim's dirty halves are read out one at a time.
     - Slice, Misses
   * - 11
     - No way shows a new tag over old data.
     - Slice, Misses
   * - 12
     - A full store to a present line whose half is invalid writes directly.
     - Slice, Hits and stores
   * - 13
     - A parked load replays by reading the SRAMs after fill beat 1 is written.
     - Slice, Misses
   * - 14
     - The sequencer raises ``flush_req`` only while the slice is idle.
     - Slice, Flush

The RTL keeps two of these rules in a form that differs from the model, and the
models' properties still hold for it. For rule 3, the port's arbiter lets fills and
write-backs take turns, so a write-back that was picked only because no fill was
waiting can be passed by one fill before it holds. For rules 10 and 11, the model
clears a victim half's valid and dirty bits when the half is read, while the RTL
keeps the victim's state until its last beat is granted and then writes the new tag
with both halves invalid. No lookup runs during a miss, so no access sees the
difference.

What the models found
~~~~~~~~~~~~~~~~~~~~~

Under the lookup rule of the first plan, an access that waits in the lookup register
behind a parked miss keeps the tags that it read before the miss. The model finds
that a full store to a half of line X, queued behind a load that misses on X, looks
up X as absent after the fill and allocates X into the second way, so X sits in two
ways. The fixed rule (the access is discarded from the lookup register, stays
queued and reads the tags again after the miss) passes. With the ownership checks
taken out, the same path goes on to a load that returns a value other than the last
one stored. The bench's directed case for this rule also loads a line that the miss
evicts, which the model did not reach first because the ownership check fails
earlier.

The same-cycle bypass is needed. Without it, two full stores back to back to one
absent line both find it absent, and the second allocates it into another way.

On the link, the model shows that each reset rule of L2 is needed. If L2 kept a
write-back with one beat received across ``rst_n``, the first write-back after
reset would deliver a second beat 0. If L2 announced its credits while the port is
still in reset, the port would lose them and the link would run with fewer credits
for good. With one credit, a write-back never starts and the slices stop, which is
why L2 must give at least two.

Each counterexample is kept as a short trace in ``tests/cases``, and a bench run
covers it.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Trace
     - Setting that fails
     - Bench run
   * - ``model_case1_stale_tags.txt``
     - ``--old-case1``
     - ``test=directed`` (second review case 1)
   * - ``model_tag_bypass.txt``
     - ``--set slice_pipe:TAG_BYPASS=false``
     - ``test=directed`` (two full stores back to back to one absent line, then
       loads)
   * - ``model_reset_half_writeback.txt``
     - ``--set l2_link:KEEP_HALF_WRITEBACK=true``
     - ``test=reset_core`` (``rst_n`` between the two beats of a write-back)
   * - ``model_early_credits.txt``
     - ``--set l2_link:EARLY_CREDITS=true``
     - ``test=reset_core`` (credits counted after reset equal those of L2)
   * - ``model_one_credit.txt``
     - ``--set l2_link:CREDITS=1``
     - ``test=backpressure`` (L2 at its minimum of two credits)

Each setting is an argument of ``model/run_models.sh``, which then checks only the
changed model, prints the trace and exits with status 1. The traces were made with
``MODEL_THREADS=1`` so that they are the shortest.

Last run
~~~~~~~~

The figures below come from ``model/run_models.sh`` with four threads.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Model
     - Result
     - States
     - Rules fired
     - Time
   * - L2 link
     - pass
     - 358,788
     - 1,735,568
     - 5 s
   * - Slice pipeline
     - pass
     - 10,048,392
     - 51,218,116
     - 128 s
   * - Slice pipeline, ``--old-case1``
     - counterexample
     - 8,748 (varies with threads)
     - 17,917
     - under 1 s

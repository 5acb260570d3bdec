Tolosa-LMU interface
====================

Tolosa-LMU is the stack and spill local-memory unit of a GPU shader core. It is a
write-back cache of the core's private memory in front of L2. The core's load-store
pipe sends it one half-wave per cycle, and loads come back on a valid-only return
bus. An always-on top holds the request path, the return mux, the L2 port, the
register port with its power sequencer, and a neighbor's pass-through bus.
``NUM_SLICES`` slices on an externally switched rail hold the data.

This page describes what you see at the unit's ports and registers. The testbench
checks the unit against it.

Terms and sizes
---------------

A request offset ``o`` (20 bits) names one 128-byte line of private memory. The line
holds the words of all 32 lanes of a wave at that offset, so it has two half-lines
of 64 bytes. Half-line ``h`` of a line holds the words of lanes ``16h`` to ``16h+15``
of the wave, and the word of lane ``i`` of a half-wave is always word ``i`` of its
half-line. Two lanes of one half-wave therefore never write the same word. L2
addresses are half-line addresses ``{o, h}`` (21 bits).

``NUM_SLICES`` is a constant of the package ``lmu_pkg``. It is 8, and the unit also
supports 6. It sets the following values.

.. list-table::
   :header-rows: 1

   * - Value
     - 8 slices
     - 6 slices
   * - Capacity
     - 64 KB
     - 48 KB
   * - Scan chains ``SCAN_CHAINS``
     - 41
     - 33
   * - ``STATUS[15:8]``
     - 8
     - 6

The core clock ``clk`` has a period of 943 ps. The register clock ``clk_csr`` has a
period of 5 ns and is asynchronous to ``clk``. In scan shift both clocks run at
10 ns.

Ports
-----

Directions are seen from the unit. The budget is the part of the clock period that
belongs to the logic outside the unit. An input arrives at most its budget after the
clock edge at the pin, and an output must be valid its budget before the next edge.
The minimum delay on every budgeted port is 0 ps. Budgets hold in functional mode.
Bit ranges of wide ports are given per lane (``i`` from 0 to 15) or per word.

.. list-table::
   :header-rows: 1
   :widths: 18 7 6 8 8 53

   * - Port
     - Width
     - Dir
     - Clock
     - Budget
     - Meaning
   * - ``clk``
     - 1
     - in
     - 
     - 
     - Core clock, 943 ps.
   * - ``rst_n``
     - 1
     - in
     - async
     - 
     - Core reset, active low. Also the L2 link reset.
   * - ``req_valid``
     - 1
     - in
     - clk
     - 330 ps
     - A half-wave request is present.
   * - ``req_store``
     - 1
     - in
     - clk
     - 330 ps
     - 1 for a store, 0 for a load.
   * - ``req_half``
     - 1
     - in
     - clk
     - 330 ps
     - Half of the wave (0 for lanes 0 to 15, 1 for lanes 16 to 31).
   * - ``req_tag``
     - 6
     - in
     - clk
     - 330 ps
     - Tag of a load, returned with each of its beats. Ignored for a store.
   * - ``req_active``
     - 16
     - in
     - clk
     - 330 ps
     - Active bit of each lane.
   * - ``req_offset``
     - 320
     - in
     - clk
     - 330 ps
     - Offset of lane ``i`` at bits ``20i+19:20i``.
   * - ``req_data``
     - 512
     - in
     - clk
     - 330 ps
     - Store data of lane ``i`` at bits ``32i+31:32i``.
   * - ``req_ready``
     - 1
     - out
     - clk
     - 330 ps
     - The unit can take a request in this cycle.
   * - ``rsp_valid``
     - 1
     - out
     - clk
     - 380 ps
     - A return beat is present. There is no ready.
   * - ``rsp_tag``
     - 6
     - out
     - clk
     - 380 ps
     - ``req_tag`` of the load that the beat belongs to.
   * - ``rsp_lanes``
     - 16
     - out
     - clk
     - 380 ps
     - Lanes that the beat fills.
   * - ``rsp_data``
     - 512
     - out
     - clk
     - 380 ps
     - The whole half-line, word of lane ``i`` at bits ``32i+31:32i``.
   * - ``l2_req_valid``
     - 1
     - out
     - clk
     - 510 ps
     - A request beat to L2 is present. Each beat uses one credit.
   * - ``l2_req_write``
     - 1
     - out
     - clk
     - 510 ps
     - 1 for a write-back beat, 0 for a fill request.
   * - ``l2_req_beat``
     - 1
     - out
     - clk
     - 510 ps
     - Beat number of a write-back. 0 for a fill request.
   * - ``l2_req_addr``
     - 21
     - out
     - clk
     - 510 ps
     - Half-line address ``{o, h}``.
   * - ``l2_req_data``
     - 256
     - out
     - clk
     - 510 ps
     - Write-back data, word ``8b+j`` at bits ``32j+31:32j`` for beat ``b``. No
       meaning on a fill request.
   * - ``l2_credit``
     - 1
     - in
     - clk
     - 510 ps
     - One credit returned in each cycle in which it is high.
   * - ``l2_fill_valid``
     - 1
     - in
     - clk
     - 510 ps
     - A fill beat is present. It is never refused.
   * - ``l2_fill_beat``
     - 1
     - in
     - clk
     - 510 ps
     - Beat number of the fill.
   * - ``l2_fill_addr``
     - 21
     - in
     - clk
     - 510 ps
     - Half-line address of the fill request that the beat answers.
   * - ``l2_fill_data``
     - 256
     - in
     - clk
     - 510 ps
     - Fill data, same layout as ``l2_req_data``.
   * - ``clk_csr``
     - 1
     - in
     - 
     - 
     - Register clock, 5 ns, asynchronous to ``clk``.
   * - ``rst_csr_n``
     - 1
     - in
     - async
     - 
     - Register port reset, active low.
   * - ``csr_req``
     - 1
     - in
     - clk_csr
     - 2.5 ns
     - Register access request, held until acknowledged.
   * - ``csr_write``
     - 1
     - in
     - clk_csr
     - 2.5 ns
     - 1 for a write, 0 for a read.
   * - ``csr_addr``
     - 8
     - in
     - clk_csr
     - 2.5 ns
     - Byte address of the register.
   * - ``csr_wdata``
     - 32
     - in
     - clk_csr
     - 2.5 ns
     - Write data.
   * - ``csr_ack``
     - 1
     - out
     - clk_csr
     - 2.5 ns
     - Acknowledge, high for one cycle.
   * - ``csr_rdata``
     - 32
     - out
     - clk_csr
     - 2.5 ns
     - Read data, valid in the acknowledge cycle.
   * - ``nbr_in_valid``
     - 1
     - in
     - clk
     - 425 ps
     - Neighbor bus beat present (north edge).
   * - ``nbr_in_data``
     - 512
     - in
     - clk
     - 425 ps
     - Neighbor bus data.
   * - ``nbr_out_valid``
     - 1
     - out
     - clk
     - 425 ps
     - ``nbr_in_valid`` two cycles later (south edge).
   * - ``nbr_out_data``
     - 512
     - out
     - clk
     - 425 ps
     - ``nbr_in_data`` of a valid beat two cycles later.
   * - ``scan_en``
     - 1
     - in
     - 
     - 
     - 1 in scan shift, 0 in functional mode.
   * - ``scan_in``
     - ``SCAN_CHAINS``
     - in
     - 
     - 
     - Scan chain inputs, shift mode only.
   * - ``scan_out``
     - ``SCAN_CHAINS``
     - out
     - 
     - 
     - Scan chain outputs, low while ``scan_en`` is low.

The request, return, scan, clock and reset ports are on the west edge. The L2 and
register ports are on the east edge.

Requests
--------

A request is taken at every rising edge of ``clk`` at which ``req_valid`` and
``req_ready`` are both high. You may raise and drop ``req_valid`` in any cycle. The
unit samples the request fields only when it takes a request.

The unit compares the offsets of the active lanes and groups lanes with equal
offsets. Each group becomes one access to one half-line, which carries the group's
lanes. The unit issues one group per cycle, in the order of each group's lowest
lane. A request in which every active lane has the same offset (a converged
half-wave) is one access. When a request with ``K`` groups (``K`` of 2 or more) is
taken at edge ``n``, ``req_ready`` is low at edges ``n+1`` to ``n+K``, one edge
longer than issuing the groups needs. A converged request leaves ``req_ready`` high,
so converged requests can be taken in every cycle. ``req_ready`` can stay low longer
while the slice that the next access needs has no queue space.

A store writes the data of its active lanes and no other word. A store of all 16
lanes to one offset allocates the half-line without reading L2. A store produces no
return.

A request with no active lane is taken, leaves ``req_ready`` high and produces no
access and no return. A load with no active lane is therefore complete when it is
taken, and its tag is free at once.

Returns
-------

Each group of a load returns one beat. The beat carries the load's ``req_tag`` in
``rsp_tag``, the group's lanes in ``rsp_lanes`` and the whole half-line in
``rsp_data``. Words of lanes outside ``rsp_lanes`` belong to the same half-line and
you must ignore them. Every active lane of a load is returned exactly once.

Beats leave one per cycle. One slice returns at most one beat every two cycles, so
loads that all go to one slice run at half the rate of converged requests. Beats of
different loads, and the beats of one load with
several groups, may come back in any order. A load is complete when the union of its
beats' ``rsp_lanes`` equals its ``req_active``. You must not reuse a ``req_tag``
until every lane of the load that carries it has returned, and this holds for the
other half of the same wave as well. Two loads outstanding with one tag cannot be
told apart at the return port.

A load of a converged half-wave that hits, with no other traffic, is returned 7
cycles after it is taken. If the request is taken at edge 0, the return register is
loaded at edge 7 and you sample ``rsp_valid`` high at edge 8. The latency must not
exceed 8 cycles counted this way.

Order of accesses to one line
-----------------------------

Every line lives in exactly one slice, and a slice serves its accesses in the order
it receives them. The unit issues accesses in the order in which it took their
requests, and within a request in the group order above. A load therefore returns
the data of every store to its words that was taken before it, and of none that was
taken after it. Two stores to one word take effect in the order in which they were
taken. Returns of accesses to one slice leave in order, and returns from different
slices are in any order.

L2 link
-------

Requests
~~~~~~~~

The L2 port sends one beat per cycle, and each beat uses one credit, which the port
takes when it grants the beat. A fill request is one beat with ``l2_req_write`` low
and ``l2_req_beat`` low. A write-back is two beats with ``l2_req_write`` high and
the same address, beat 0 (words 0 to 7) and then beat 1 (words 8 to 15) in
consecutive cycles. A write-back starts only when the port holds two credits.

Fill requests and write-backs take turns when both wait. When it is a write-back's
turn, the port grants no fill request until it holds two credits, so fills that
each take one credit cannot starve a write-back. Neither kind waits without bound.

The beats of one slice leave in the order in which the slice made them, and a slice
presents a fill request only after all of its earlier write-back beats have left.
L2 must process the requests to one half-line in the order it receives them, so a
fill that follows a write-back of the same half-line returns the written data. L2
writes a write-back into its memory only when beat 1 arrives, and beat 1 without a
beat 0 before it is a protocol error. Requests to different half-lines may be
processed in any order, and the order between the beats of different slices is free.

Credits
~~~~~~~

Each cycle with ``l2_credit`` high returns one credit. L2 returns the credit of a
request when it takes the request from its buffer. For a fill request this is before
the fill data leaves, not after. L2 must give at least 2 credits and at most 15. The
port keeps its credits across power-down, power-up and BIST.

The port holds no credit after reset. L2 announces its initial credits as pulses on
``l2_credit`` only after the port's reset has ended. Counting the first edge at which
``rst_n`` is sampled high as edge 1, the port counts credit pulses from edge 3 on,
and L2's first pulse may be sampled at edge 4 or later. A credit announced while the
port is in reset would be lost for good.

Fills
~~~~~

L2 answers each fill request with two beats on ``l2_fill``, beat 0 (words 0 to 7)
before beat 1 (words 8 to 15), both carrying the address of the request. The beats
of one fill may have gaps between them, and the beats of fills for different slices
may interleave. Fill beats are never refused, and they use no credit.

Each slice has at most one fill outstanding. The port records a slice's fill address
in the cycle in which it grants the slice's fill request, before the request leaves
on ``l2_req``, and clears it when fill beat 1 of that address arrives. It routes each
fill beat to the slice whose outstanding fill address matches ``l2_fill_addr``. A
beat that matches none cannot occur under the rules of this section, and the port
drops such a beat as a guard.

Link reset
~~~~~~~~~~

``rst_n`` is also the link reset. While it is low, L2 drops every request in its
buffer, including a write-back with only beat 0 received, and every fill beat and
credit that it has not yet sent, and sends no fill and no credit for them. L2 ignores
``l2_req_valid`` at every edge at which ``rst_n`` is low. The port clears its
credits and its fill addresses, and ignores ``l2_credit`` and ``l2_fill_valid``
until its own reset has ended, two ``clk`` edges after ``rst_n`` is first sampled
high.

Register port
-------------

Handshake
~~~~~~~~~

You raise ``csr_req`` with ``csr_write``, ``csr_addr`` and ``csr_wdata``, and hold
all four until ``csr_ack`` is high for one ``clk_csr`` cycle. ``csr_rdata`` is valid
in that cycle. You drop ``csr_req`` in the cycle after the acknowledge and may raise
it again one cycle after dropping it. ``csr_addr`` is a byte address, and registers
lie at multiples of 4.

A read, a write to an address other than ``COMMAND``, a write of 0 to ``COMMAND``
and an illegal command are acknowledged within 16 ``clk_csr`` cycles of the first
edge at which ``csr_req`` is sampled high. A legal command is acknowledged when its
transition is complete. The table gives the edge at which you first sample
``csr_ack`` high, counting the edge that first samples ``csr_req`` as edge 1, as
measured by the testbench, which prints the count of every command.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Access
     - ``csr_ack`` sampled high at edge
   * - Read, write to another address, write of 0 to ``COMMAND``
     - 2
   * - Command while the unit is busy
     - 4
   * - Illegal command while the unit is off or on
     - 7
   * - Power-up
     - 11
   * - Power-down
     - 33 to 400, growing with the dirty data to write back
   * - BIST
     - about 2,000

The figures hold once both sides have left reset. A command that the register port
takes within 12 ``clk_csr`` cycles after ``rst_n`` rises is acknowledged up to 4
cycles later, and a command that arrives while ``rst_n`` is low waits until the core
reset has ended.

After ``rst_csr_n``, the register port takes a request no earlier than the sixth
edge at which ``rst_csr_n`` is sampled high. A request raised before then is held and
taken at that edge.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 16 10 64

   * - Address
     - Name
     - Access
     - Bits
   * - 0x00
     - ``COMMAND``
     - write
     - ``[1:0]`` command: 0 none, 1 power-up, 2 power-down, 3 BIST. Other bits are
       ignored. A read returns 0.
   * - 0x04
     - ``STATUS``
     - read
     - ``[1:0]`` state: 0 off, 1 on, 2 busy. ``[2]`` error: the last command was
       illegal or was ended by a core reset. ``[3]`` aborted: the last command was
       ended by a core reset. ``[15:8]`` ``NUM_SLICES``. Other bits read 0.
   * - 0x08
     - ``BIST_RESULT``
     - read
     - ``[7:0]`` fail bit of each slice from the last BIST, bits at and above
       ``NUM_SLICES`` read 0. ``[8]`` a BIST has completed since the last core
       reset. Other bits read 0.

Writes to other addresses, and to addresses that are not a multiple of 4, are
acknowledged and change nothing. Reads of such addresses return 0. ``STATUS.error``
and ``STATUS.aborted`` are cleared by ``rst_csr_n``. ``BIST_RESULT`` is cleared by
``rst_n``.

Commands
~~~~~~~~

The outcome of each command depends on the state of the unit when the register port
takes it.

.. list-table::
   :header-rows: 1

   * - Command
     - Off
     - On
     - Busy
   * - 0 none
     - no effect
     - no effect
     - no effect
   * - 1 power-up
     - runs, ends on
     - illegal
     - illegal
   * - 2 power-down
     - illegal
     - runs, ends off
     - illegal
   * - 3 BIST
     - illegal
     - runs, ends on
     - illegal

A legal command sets the state to busy while it runs and clears ``STATUS.error`` and
``STATUS.aborted``. An illegal command is acknowledged at once, sets
``STATUS.error``, clears ``STATUS.aborted`` and changes nothing else. A write of 0
changes nothing, the error bits included. ``csr_rdata`` in the acknowledge cycle of a
``COMMAND`` write is the value of ``STATUS`` after the command. If ``rst_n`` is
asserted as the command completes, it may already show the state off, with error and
aborted clear.

One handshake carries one command, so you can meet the busy state only after
``rst_csr_n`` has ended a handshake while the core was still carrying out its
command. A command that reaches the register side while the state that it has
synchronized is busy is illegal. It is acknowledged at once with ``STATUS.error`` set
and never reaches the core. Its read data shows the state at the acknowledge, which
may already be the state in which the earlier command ended. When the core has finished that command but its side of
the handshake has not yet returned to idle, which takes a few ``clk_csr`` cycles, a
new command waits without acknowledge until it is idle and is then judged against
the new state.

Power sequencing
----------------

The slice rail (VDD_SW) is switched by the chip's regulator. The top is always on.
The unit cannot sense the rail, so it leaves the off state only on a power-up
command, and you must write that command only after the rail is up and stable.

Power-up holds the slices in synchronous reset for 16 ``clk`` cycles, which clears
every valid bit, releases the reset, loads the slice credits and releases the
isolation. It waits until every slice is idle, and then raises ``req_ready`` and
acknowledges. The cache is empty
after power-up, so every first access to a line reads L2 or allocates.

Power-down drops ``req_ready``, completes every request that was taken before,
returns every load, writes back every dirty half-line and waits until the last
write-back beat has left the L2 port. It then isolates the slices, holds them in
reset, and acknowledges. Which requests are still taken between the command write
and the drop of ``req_ready`` is free. No L2 request is outstanding after the
acknowledge, so L2 then holds the whole contents of private memory. The regulator may drop VDD_SW after
the acknowledge, and must keep it up from the power-up command until the next
power-down acknowledge.

While the unit is off, whether the rail is up or not, ``req_ready``, ``rsp_valid``
and ``l2_req_valid`` are low and every output of the unit but ``nbr_out_data`` is at
a known level (see Neighbor bus). The neighbor bus and the register port keep working.

Memory BIST
-----------

A BIST command drops ``req_ready`` and drains and flushes the slices as power-down
does. Every slice then runs a March C- test on its eight SRAMs, one SRAM at a time,
so no slice accesses more than one SRAM in a cycle. The unit records the pass or
fail of each slice in ``BIST_RESULT``, sets ``BIST_RESULT[8]``, resets the slices,
reloads the credits, raises ``req_ready`` and acknowledges. March C- makes 10 SRAM
operations on each of the 128 words of each of the eight SRAMs, and a slice's test
lasts 10,242 ``clk`` cycles. The whole command takes about 2,000 ``clk_csr`` cycles
when little data is dirty. The cache is empty afterwards, and the flush has put
its contents in L2, so traffic goes on with the same data.

Neighbor bus
------------

``nbr_out_valid`` in every cycle equals ``nbr_in_valid`` two cycles earlier, and
``nbr_out_data`` equals ``nbr_in_data`` two cycles earlier whenever
``nbr_out_valid`` is high. While ``nbr_out_valid`` is low, ``nbr_out_data`` holds
its last value. The two stages have no reset and do not depend on the state of the
unit, on either reset or on the slice rail, so no beat is lost while the unit is
reset or off. ``nbr_out_valid`` is known two cycles after ``nbr_in_valid`` is known.
``nbr_out_data`` is loaded only with a valid beat, so it is unknown until the first
valid beat has reached it. Every other output is at a known level from the second
edge of its clock after its reset is asserted.

Scan
----

Scan is mux-D. ``scan_en`` high selects shift, and both clocks then run at 10 ns. No
chain crosses a power domain or a clock domain. The chains map to the scan ports as
follows.

.. list-table::
   :header-rows: 1

   * - Bits of ``scan_in`` and ``scan_out``
     - Chains
   * - ``[4s+3:4s]``
     - The four chains of slice ``s``, on ``clk``
   * - ``[4*NUM_SLICES+7:4*NUM_SLICES]``
     - Eight chains of the top on ``clk``
   * - ``[SCAN_CHAINS-1]``
     - One chain of the top on ``clk_csr``

The isolation is released while ``scan_en`` is high, so the slice chains reach the
scan outputs, and the slice rail must be up for scan. Every ``scan_out`` bit is low
while ``scan_en`` is low. The reset synchronizer flops
are not on any chain. ``scan_en`` must be low in functional mode.

Resets
------

Each reset is asynchronous at its pin and enters a two-flop synchronizer in its own
clock domain. It may be a pulse of any width. The clock of its domain must run while
the reset is asserted and after it is released. The logic of the domain stays in
reset until the second edge of its clock after the reset is first sampled high. No
port accepts a transfer while the logic behind it is in reset.

Core reset alone
~~~~~~~~~~~~~~~~

``rst_n`` discards the cache contents, dirty data included, resets the L2 link and
its credits, and leaves the unit off with the slices isolated and in reset.
``req_ready``, ``rsp_valid`` and ``l2_req_valid`` are low from the moment ``rst_n``
is asserted, so loads that are outstanding are never returned, and no request that
the port has dropped reaches L2. All tags are free after the reset. The neighbor stages are not
reset.

The register side keeps working. A command that is pending when the register side
learns of the core reset, at most 8 ``clk_csr`` cycles after ``rst_n`` is asserted,
is ended, not restarted. It is acknowledged with ``STATUS.error`` and
``STATUS.aborted`` set and the state off, even while ``rst_n`` is still low. A
command that arrives later waits, without acknowledge, until the core reset has ended
and the core side is idle, and then runs from the off state. A command that arrives
while the register side is learning of the reset may have either outcome. The core
side holds its reset indication until the register side has seen it, so a pulse of
any width ends the pending command. Reads of ``STATUS`` show the state off from at most 8
``clk_csr`` cycles after ``rst_n`` is asserted.

Isolation is on from the moment ``rst_n`` is asserted, so the regulator may drop
VDD_SW at any time after that until the next power-up command.

Register reset alone
~~~~~~~~~~~~~~~~~~~~

``rst_csr_n`` clears the register port, its handshake and the error bits.
``csr_ack`` is low from the moment ``rst_csr_n`` is asserted. A command in progress
completes in the core domain and its acknowledge is not delivered. Traffic on the
request, return, L2 and neighbor ports goes on unchanged. You can read ``STATUS``
after the reset to see when the core leaves the busy state.

First access after a reset
~~~~~~~~~~~~~~~~~~~~~~~~~~

After ``rst_n``, you may raise ``csr_req`` for the power-up command in the first
``clk_csr`` cycle after ``rst_n`` rises. The command waits until the core side is
idle and then runs. A command that the register port takes within 8 ``clk_csr``
cycles after ``rst_n`` is asserted may instead be ended with ``STATUS.error`` and
``STATUS.aborted`` set. You then write it again. ``req_valid`` may be high in the first ``clk`` cycle after the
reset, and the request is taken in the first cycle in which ``req_ready`` is high
after power-up. After ``rst_csr_n``, you may raise ``csr_req`` in the first
``clk_csr`` cycle after the reset rises. The request is held and taken when the
register port leaves its reset.

The 48 KB derivative
--------------------

The 48 KB derivative is the unit with ``NUM_SLICES`` at 6. It holds 48 KB in 48
SRAMs, six slices of eight, and has the same peak of 64 bytes per cycle. Apart from
the differences in the table below, everything that you see at its ports is the
released unit's. This holds for the ports with their budgets and edges, the request,
return and L2 rules, the register map, the commands and their acknowledge times,
power sequencing, the neighbor bus and the resets. The slices run BIST in parallel,
and a flush has less data to write back, so no command takes longer than in the
released unit.

.. list-table::
   :header-rows: 1

   * - Item
     - Released unit
     - Derivative
   * - Capacity
     - 64 KB in 64 SRAMs
     - 48 KB in 48 SRAMs
   * - ``scan_in``, ``scan_out``
     - 41 bits
     - 33 bits
   * - ``STATUS[15:8]``
     - 8
     - 6
   * - ``BIST_RESULT[7:0]``
     - Fail bits of slices 0 to 7
     - Fail bits of slices 0 to 5 in ``[5:0]``, ``[7:6]`` read 0

The derivative's scan bits map to its chains as follows, by the rule of section Scan.

.. list-table::
   :header-rows: 1

   * - Bits of ``scan_in`` and ``scan_out``
     - Chains
   * - ``[4s+3:4s]``, ``s`` from 0 to 5 (bits 23:0)
     - The four chains of slice ``s``, on ``clk``
   * - ``[31:24]``
     - The top's eight chains on ``clk``
   * - ``[32]``
     - The top's chain on ``clk_csr``

The slice map is not visible at the ports, but it sets throughput. Lines at a stride
of ``2^7`` lines (offsets ``128k``) reach only slices 0 and 3 of the six, and
traffic with that stride can run below the peak. Results and ordering are not
affected.

Views and libraries
~~~~~~~~~~~~~~~~~~~

The derivative's views carry the released cell names, ``lmu_top`` and ``lmu_slice``,
with other pins. Its ``lmu_top`` has 33-bit scan ports, and its ``lmu_slice`` has
15-bit ``acc_tag``, ``miss_tag`` and ``wb_tag`` (1,669 pins against 1,663). The two
sets of views must never meet in one library. A chip holds one unit or the other.
The hand-off (``make handoff``) holds the released unit's views alone. The
derivative's views are handed off apart from them by ``make handoff-48k``, into
``build/48k/handoff``, which the Tolosa-LMU integration notes describe in their
section The 48 KB derivative.

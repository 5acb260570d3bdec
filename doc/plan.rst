Tolosa-LMU specification
========================

Design
------

Tolosa-LMU is the stack and spill local-memory unit of a GPU shader core. It caches
the core's private memory in front of L2 as a write-back cache, in ASAP7 at a core
clock of 943 ps. Private memory is lane-interleaved, so the words of a wave's 32
lanes at one offset fill one 128-byte line. The core's load-store pipe sends half a
wave per cycle, and the unit returns loads on a valid-only bus.

The unit has two levels. An always-on top holds the request path, the return mux,
the L2 port, the register port with the power sequencer, the isolation clamps and a
neighbor's pass-through bus. ``NUM_SLICES`` hardened slices on an externally
switched rail hold the data.

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Supply
     - Copies
     - Logic cells
     - SRAMs
   * - Top
     - ``lmu_top``
     - VDD (always on)
     - 1
     - 27,624
     - none
   * - Slice
     - ``lmu_slice``
     - VDD_SW (switched)
     - ``NUM_SLICES``
     - 19,349 each
     - 8 ``fakeram7_128x64`` each

Each slice holds 64 lines as 16 sets of 4 ways, each line as two half-lines of
64 bytes, in eight SRAMs of 128 words by 64 bits. Tags, and the valid and dirty bits
of each half-line, are flops. The cell counts are those of the first synthesis (see
Size at first synthesis).

``NUM_SLICES`` is a constant of the package ``lmu_pkg``, because a hardened block is
instantiated with no parameter override. It is 8, and the unit then holds 64 KB in
64 SRAMs. The requirements also accept 6 (48 KB in 48 SRAMs), and peak bandwidth does
not depend on the choice. ``NUM_SLICES`` must be 6 or a power of two no larger than
8, because the RTL takes the slice index either as the low bits of the folded offset
or as a residue modulo 3 above its lowest bit, and ``BIST_RESULT`` holds eight fail
bits. Only 8 and 6 have been synthesized and simulated.

Clocks and resets
~~~~~~~~~~~~~~~~~

The core clock ``clk`` has a period of 943 ps. The register clock ``clk_csr`` has a
period of 5 ns and is asynchronous to ``clk``. ``rst_n`` resets the core domain and
``rst_csr_n`` the register domain. Each reset enters a two-flop reset synchronizer
in its own domain, which asserts at once and releases on a clock edge. These
synchronizer flops are the only flops with an asynchronous reset, and they are not
scanned. Every other flop takes a synchronous reset from a synchronizer output,
because the kit has no scan flop with an asynchronous reset. The slices take a
synchronous reset from a flop of the sequencer.

A flop with a synchronous reset clears only at the next edge, so a reset pulse between
two edges would leave its value on a port. Each output that a reset must silence is
therefore gated with its domain's synchronizer output, which falls at the assertion:
``req_ready``, ``rsp_valid`` and ``l2_req_valid`` by the core reset, ``csr_ack`` by
the register reset. The levels that cross between the domains are gated the same way,
because each flop can see an asynchronously asserted reset at another edge. The
register port's command request falls at the assertion of ``rst_csr_n``, before its
code can clear, and the sequencer's state, done, illegal, reset flag and BIST result
take their reset values at the assertion of ``rst_n``, so neither side reads a
half-cleared set.

Modes
~~~~~

The unit has two modes. In functional mode (``func``) the clocks run at their
periods and ``scan_en`` is 0. In scan shift (``shift``) both clocks run at 10 ns and
``scan_en`` is 1. The supply nets are VDD, VDD_SW and a shared VSS, in the power
domains PD_TOP and PD_SLICE.

Address map and data placement
------------------------------

A request offset ``o`` of 20 bits names a line. The offset is folded so that
power-of-two strides, such as the same stack slot of many waves, spread over slices
and sets:

.. code-block:: text

   h     = o ^ (o >> 7) ^ (o >> 14)        (20 bits)
   slice = h mod NUM_SLICES
   set   = h[S+3:S]
   tag   = o[19:S+4]

``S`` is the number of trailing zero bits of ``NUM_SLICES`` (``SET_SHIFT`` in the
package), 3 for 8 slices and 1 for 6. The tag is therefore 13 bits with 8 slices and
15 with 6. ``NUM_SLICES`` divided by ``2^S`` is odd, so the lines of one slice
spread over all 16 sets.

With 8 slices the fold spreads a power-of-two stride over every slice and set. The
directed bench run (``test=directed``) reports 128 lines at a stride of ``2^7``
lines reaching all 8 slices and all 128 sets. At a stride of ``2^14`` the 20-bit
offset has only 64 distinct lines, and they reach all 8 slices and 64 different sets.
With 6 slices a stride of ``2^7`` is poorly spread: 96 lines from offset 0 reach only
2 of the 6 slices and 32 of the 96 sets. Line ``k`` (``o = 128k``, ``k`` below 128)
has the folded index ``129k``, and 129 is a multiple of 3, so the residue modulo 3 is
always 0. This is a weakness of the 6-slice option only.

The SRAM address is ``{set, way, half}``. SRAM ``j`` holds the words of lanes ``2j``
and ``2j+1`` of every half-line, lane ``2j`` in bits 31:0. L2 beat 0 (lanes 0 to 7)
therefore fills SRAMs 0 to 3, and beat 1 fills SRAMs 4 to 7. L2 addresses are
half-line addresses ``{o, half}``.

Why the map is one-to-one
~~~~~~~~~~~~~~~~~~~~~~~~~

Bit ``k`` of ``h`` is ``o[k] ^ o[k+7] ^ o[k+14]``, where a bit above 19 is 0. For
every ``k`` up to ``S+3`` (at most 6), bits ``k+7`` and ``k+14`` lie at or above
``S+4`` and so inside the tag. The low bits of ``o`` are therefore

.. code-block:: text

   o[k] = h[k] ^ o[k+7] ^ o[k+14]          for k = 0 .. S+3

and need only ``h[S+3:0]`` and the tag. ``h[S+3:S]`` is the set. ``h[S-1:0]`` is
``slice mod 2^S``, because ``2^S`` divides ``NUM_SLICES``. With 8 slices this is the
whole slice index, and with 6 it is the slice index modulo 2. Slice, set and tag
thus give ``o`` back, so two offsets never share a slice, set and tag, for either
value of ``NUM_SLICES``. The L2 port rebuilds ``o`` in this way for every request
that a slice sends.

Pipeline and load-hit latency
-----------------------------

.. list-table::
   :header-rows: 1

   * - Clock edge
     - Register
     - Where
   * - 0
     - Request register
     - Top, west end
   * - 1
     - Issue register, with the merged line access
     - Top, west end
   * - 2
     - Distribution register
     - Spine, at the slice's column
   * - 3
     - Lookup register
     - Slice
   * - 4
     - SRAM access
     - Slice
   * - 5
     - Response register
     - Slice
   * - 6
     - Return grant
     - Spine, at the slice's column
   * - 7
     - Return register, which drives ``rsp_*``
     - Top, west end

A load hit without contention takes 7 cycles, counted as the clock edges from the
edge that takes the request to the edge that loads the return register. The
requirements allow 8, so one stage is held in reserve for timing. Any stage that you
add must keep the total at 8 or less.

Top units
---------

Request register and address generator
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The request register takes one half-wave per cycle. The address generator compares
the offsets of the active lanes, groups equal offsets and sends one line access per
group per cycle to the issue register, lowest lane first. It also folds each group's
offset into slice, set and tag. ``req_ready`` comes from a register. It drops in the
cycle after a request of two or more groups is taken and opens again once the last
group has entered the issue register. It also drops one cycle after the issuer
stalls, and a skid entry holds the one request that can be taken in that cycle. It
is low while the unit is off or busy, and while the core reset synchronizer's output
is asserted, which gates it directly so that it drops at once.

Issuer and distribution
~~~~~~~~~~~~~~~~~~~~~~~

The issuer sends each access on a broadcast bus with a valid bit per slice. A
distribution register in each column of two slices repeats the bus into its slices.
The issuer holds a credit counter per slice. Each counter is zero while its slice is
held in reset and is loaded with ``QUEUE_DEPTH`` when the sequencer releases that
reset. The issuer registers each ``acc_credit`` pulse where it arrives from the spine
and adds it to the count in the next cycle. The issuer stalls in order when the
target slice has no credit.

Return mux
~~~~~~~~~~

Each slice holds its response until the mux grants it. The grant is a registered
one-hot select, chosen round robin from the clamped ``rsp_valid`` of every slice at
edge 6. It also drives an AND-OR mux into the return register at edge 7, so slice
data that is not granted never reaches ``rsp_data``. The top masks a slice whose
grant is already high, because the slice drops ``rsp_valid`` only in the cycle after
its grant, so no beat is granted twice.

L2 port
~~~~~~~

The L2 port merges the slices' fill requests and write-back beats onto ``l2_req``
with a fair arbiter. It counts credits, starts a write-back only with two credits in
hand, grants a write-back's two beats on consecutive cycles, and rebuilds ``o`` from
the slice index, set and tag. Fill requests and write-backs take turns when both
wait. It keeps the one outstanding fill address of each slice, routes each fill beat
to the slice whose address matches, and drops a beat that matches none. Fill beats
are registered at the port's input and again after the address match, so a slice
writes a beat at the second edge after the port samples it. ``rst_n`` resets the port and its
credits. The rules that the port and L2 keep are given in the Tolosa-LMU interface,
section L2 link.

Register port and sequencer
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The register port runs on ``clk_csr`` and the sequencer on ``clk``. A command
crosses as a level request with a level acknowledge, and status crosses back through
two-flop synchronizers (``lmu_sync``). The handshake is reset-safe in both
directions. A reset of either domain returns its side to idle, the register side
starts no command until it sees the core side idle, and the core side acknowledges
only a request that it latched after its own last reset. The core side also holds a
level that says the core was reset, until the register side has acknowledged it.
The register side then ends a pending command with error and aborted set. A level is
used so that a reset pulse of any width is seen. A command that reaches the register
side while the state that it has synchronized is busy is rejected there at once,
without a request to the core side.

Neighbor pass-through
~~~~~~~~~~~~~~~~~~~~~

The neighbor bus passes through exactly two pipeline stages on ``clk``. The data
flops are clock-gated by the valid bit through ``lmu_clock_gate``. The stages have no
reset, because the bus is valid-only and carries the neighbor's traffic, so a reset
of this unit never drops a beat in flight. Their flops and repeaters stay in the top.

Isolation clamps
~~~~~~~~~~~~~~~~

Every slice output pin, ``scan_out`` included, passes through one kit AND gate
(``AND2x2_ASAP7_75t_L``) in the wrapper ``lmu_iso_clamp``, placed in the top beside
the pin. Nothing but its clamp reads a slice output. The clamp enable comes from a
sequencer flop in PD_TOP, ORed with the core reset synchronizer's output so that
isolation holds from the moment ``rst_n`` asserts. It is forced inactive while
``scan_en`` is 1, so that the slice chains shift, and scan therefore runs with the
slices powered. A clamp holds valids low and data at zero.

Every ``scan_out`` bit, of a slice chain or of the top's own, leaves through a second
kit AND gate on ``scan_en`` (``g_scan_out``), because the last flop of a chain has no
reset. The outputs are therefore low in functional mode. The RTL ties the inputs of the
top chains' gates low, and the layout's stitch connects each top chain's last flop to
its gate.

Slice
-----

Ports
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Interface
     - Ports (direction seen from the slice)
   * - Clock, reset
     - in: ``clk``, ``rst_n`` (synchronous, from the sequencer)
   * - Access
     - in: ``acc_valid``, ``acc_store``, ``acc_half``, ``acc_set[3:0]``,
       ``acc_tag[TAG_BITS-1:0]``, ``acc_id[5:0]``, ``acc_lanes[15:0]``,
       ``acc_data[511:0]``. out: ``acc_credit``
   * - Response
     - out: ``rsp_valid``, ``rsp_id[5:0]``, ``rsp_lanes[15:0]``,
       ``rsp_data[511:0]``. in: ``rsp_grant``
   * - Fill request
     - out: ``miss_valid``, ``miss_set[3:0]``, ``miss_tag[TAG_BITS-1:0]``,
       ``miss_half``. in: ``miss_grant``
   * - Write-back
     - out: ``wb_valid``, ``wb_beat``, ``wb_set[3:0]``, ``wb_tag[TAG_BITS-1:0]``,
       ``wb_half``, ``wb_data[255:0]``. in: ``wb_grant``
   * - Fill
     - in: ``fill_valid``, ``fill_beat``, ``fill_data[255:0]``
   * - Control
     - in: ``flush_req``, ``bist_start``. out: ``flush_done``, ``bist_done``,
       ``bist_fail``, ``idle``
   * - Scan
     - in: ``scan_en``, ``scan_in[3:0]``. out: ``scan_out[3:0]``

Handshakes with the top
~~~~~~~~~~~~~~~~~~~~~~~

The top sends one access per cycle at most, and only with a credit in hand.
``acc_credit`` comes from a register. It is high for one cycle for each access, in
the cycle after the edge at which the access enters the lookup register, a bypassed
access included. An access that replays after its own miss returns no second credit.

``rsp_valid`` holds with its data until the cycle in which ``rsp_grant`` is 1.
``rsp_grant`` is 1 for one cycle per beat, and the slice treats the beat as taken at
the end of that cycle and drops ``rsp_valid`` in the next. ``rsp_data`` is the whole
half-line, and ``rsp_lanes`` marks the lanes of the access.

``miss_*`` holds until the cycle in which ``miss_grant`` is 1. ``wb_*`` presents one
beat per grant. The L2 port grants beat 0 and beat 1 of a write-back on consecutive
cycles, so the slice must present beat 1 in the cycle after beat 0's grant. A slice
presents a fill request only after all of its earlier write-back beats are granted.
Fill beats arrive beat 0 (SRAMs 0 to 3) before beat 1 (SRAMs 4 to 7) and are never
refused.

``flush_req`` is a level. ``flush_done`` is 1 when every dirty half-line has been
written back, every write-back beat granted, every valid bit cleared and nothing is
queued. ``idle`` is 1 when the queue, the lookup register, the miss register, the
response register and the write-back buffer are empty. ``bist_start`` is a
one-cycle pulse, ``bist_done`` is a level until the next reset and ``bist_fail`` is
valid with it.

Queue and lookup
~~~~~~~~~~~~~~~~

Accesses enter a queue, which is bypassed when empty. An access enters the lookup
register together with a copy of its set's four tags, valid bits, dirty bits and
replacement pointer, with a bypass for set state that is written in the same cycle.
The lookup cycle then compares the tags, chooses the hit way or a victim (the lowest
invalid way, else the set's replacement pointer), and drives the SRAM address, chip
enables and write enables. The requirements fix this path at one cycle, and it is
the slice's critical path.

An access leaves the queue only when its lookup completes. The lookup register loads
the next access at the edge at which the access in it completes or parks, so that
the compare never reaches the register's load enable. When the access parks in the
miss register, the access loaded behind it is discarded at once and stays queued.
After the miss, the parked access and then those behind it read the tags again, so
no access works from tags that the fill has since changed. The parked access keeps
its queue entry after its credit has gone back, so the queue has ``QUEUE_DEPTH + 1``
entries.

The SRAM outputs hold a read result until the next read, so they serve as a second
response stage. While they hold a load result and the response register holds a
beat that is not granted in this cycle, the lookup stage holds a load or a partial
store, because either would read the SRAMs. A full store and the fill writes may go
on, because a write does not change the SRAM outputs. The miss register reads a
victim only after the last load result has moved into the response register.

Hits and stores
~~~~~~~~~~~~~~~

A load hit reads the half-line from all eight SRAMs into the response register. A
store of all 16 lanes writes the half-line directly when its tag hits, whether its
half is valid or not, or when it misses and the chosen victim has no dirty half. It
sets its half valid and dirty. On a miss it takes the victim way, whose other half
becomes invalid, and no fill is made.

A partial store whose half-line is valid is read, merged and written, which holds the
SRAM port for one extra cycle. Its dirty bit is set at the end of the lookup cycle,
together with the read, so that the same-cycle bypass gives it to the access behind.

Misses
~~~~~~

Every other case parks in the slice's single miss register, and the slice looks up
nothing else until the miss completes. These cases are a load or a partial store
whose half-line is invalid, and a full store whose victim has a dirty half. When the
tag hits but the half is invalid, the fill goes into the hit way, with no victim.

Otherwise the miss register writes back the victim's dirty halves one at a time. It
reads one half from all eight SRAMs into the write-back buffer, which sends it as two
beats, and reads the next dirty half only after beat 1 of the last has been granted.
The victim keeps its tag, valid and dirty bits while its halves leave, which is safe
because no lookup runs during a miss. In the cycle after the last beat is granted, or
at once when the victim has no dirty half, the miss register writes the new tag into
the way with both halves invalid. No way therefore shows a new tag over old data.

A load or a partial store then sends its fill request. Fill beat 0 is written into
SRAMs 0 to 3 and beat 1 into SRAMs 4 to 7, and beat 1 also sets the half valid and
clean. The miss register is then free, and the parked access replays from the head
of the queue through a new lookup, which hits and reads the SRAMs after beat 1 has
been written. A full store sends no fill request. It replays once the new tag is
written, finds the way empty and writes it as a store over a clean victim.
Replacement is per set, and the pointer moves past each way that is allocated.

Flush
~~~~~

The sequencer raises ``flush_req`` only after it has drained the unit and every
slice reports ``idle``. The slice also waits until its queue, its lookup register
and its access input are empty. It then walks its 128 half-lines in ``{set, way,
half}`` order, one per cycle, and writes back each dirty one as a miss does, clearing
its dirty bit when beat 1 is granted. It then clears every valid bit and raises
``flush_done``, which stays high until ``flush_req`` falls.

BIST
~~~~

The memory BIST runs March C- on one SRAM at a time, through a mux in front of the
SRAM pins, so a slice never accesses more than one SRAM per cycle during BIST. March
C- makes ten operations on each word (w0, then r0 w1 and r1 w0 upwards, r0 w1 and
r1 w0 downwards, then r0), and each read is compared over all 64 bits one cycle
later. The 128 words of one SRAM take 1,280 cycles, and the eight SRAMs 10,240. A
slice's test lasts 10,242 ``clk`` cycles, from the edge that samples ``bist_start``
to the first edge that samples ``bist_done`` high: the 10,240 SRAM cycles, one cycle
in which the last read is compared, and the cycle in which ``bist_done`` is first
high. ``bist_fail`` is
set when any read of any SRAM differs from its expected value.

SRAM wrapper
~~~~~~~~~~~~

``lmu_sram`` gates the clock of each SRAM with its chip enable through
``lmu_clock_gate``, which holds the kit's ``ICGx1_ASAP7_75t_L``. The kit's Liberty
charges 1.345 pJ on each clock edge whether or not the SRAM is accessed, so an
ungated SRAM would draw 2.85 mW in every cycle.

Power sequencing and resets
---------------------------

The sequencer has three states: off, on and busy. Its reset state is off. While
``rst_n`` is asserted and after it releases, isolation is on, the slices are held in
synchronous reset, the credit counters are zero and ``req_ready`` is low, because
the unit cannot know whether the regulator has the slice rail up.

Power-up runs only on a command that the register port writes after the rail is up.
It holds the slices in synchronous reset for 16 ``clk`` cycles, which clears every
valid bit, then releases the reset, loads the credit counters and releases isolation.
Once every slice has reported ``idle`` for 4 cycles, it opens ``req_ready`` and
acknowledges.

Power-down closes ``req_ready``, drains every access in flight, raises ``flush_req``
in every slice, waits for every ``flush_done`` and for the last write-back beat to
leave the L2 port, asserts isolation and then the slices' synchronous reset, and
acknowledges. The regulator may then drop VDD_SW.

BIST closes ``req_ready``, drains and flushes as power-down does, pulses
``bist_start`` in every slice, waits for every ``bist_done``, records each
``bist_fail``, resets the slices, reloads the credits, reopens ``req_ready`` and
acknowledges.

A reset of one domain alone works as follows.

* ``rst_n`` alone discards the cache contents, dirty data included, resets the L2
  link and its credits, and leaves the unit off. The neighbor stages are not reset.
  A pending command is ended through the core-reset level described under the
  register port.
* ``rst_csr_n`` alone clears the register port and its handshake. A command in
  progress completes in the core domain, and its acknowledge is not delivered.

No port accepts a transfer while the logic behind it is in reset. The outcome at the
ports of every command in every state, and of each reset, is given in the
Tolosa-LMU interface, sections Register port and Resets.

Floorplan
---------

The top's die is 568.0 um by 283.2 um. The slices form two rows of four around an
east-west spine, which is 80.2 um tall between the slice rows and holds 79.1 um of
standard-cell rows. The north row is placed in R0 and the south row in MX, so that
every slice's pin edge faces the spine. The channels between slices and at the west
and east edges are 10.0 um wide, and those at the north and south edges 10.3 um,
within the requirements' 12 um. The channels hold no cell rows.

The west end of the spine holds the request register, the address generator, the
issuer and the return register. The east end holds the L2 port, the register port
and the sequencer. Each column zone holds the clamps of its two slices along the
spine's north and south edges, and the column's distribution and grant registers.

The neighbor bus crosses the north slice row on M7 at the die's center, lands in two
fenced stages in the middle of the spine, and crosses the south row on M7 to the
south edge. The slices use M1 to M6 only, so M7 is free above them, but no
repeater can sit inside a slice. The bus therefore spans a slice row without a
repeater, and its repeaters sit in the edge channels and the spine.

A slice's die is 129.4 um by 91.3 um, around a core of 127.3 um by 89.1 um. Its
signal pins lie on the spine-facing edge on M3 and M5. The SRAMs stand in two columns of four on the east and west sides. The SRAM's
pins are on its west edge, so the west column is mirrored (MY) and both columns face
a central logic column. The queue and the response register sit next to the pin
edge, and the tags and lookup between the two SRAM columns.

.. list-table::
   :header-rows: 1

   * - Edge
     - Top pins
     - Layers
   * - West
     - Clock and reset, request, return, scan
     - M4, M6
   * - East
     - L2 port, register port
     - M4, M6
   * - North
     - Neighbor bus in
     - M7
   * - South
     - Neighbor bus out
     - M7

Clocking
--------

``clk`` reaches the top's registers and the clock pin of every slice. Each slice has
its own clock tree, so its registers see the clock later than its pin by the slice's
insertion delay. The top's tree must let each slice clock pin lead the top's
registers by that delay, which the slice's timing views give. The crossings from the
distribution register into the slice (edge 2 to 3) and from the response register
into the grant (edge 5 to 6) then hold at FF without thousands of hold buffers.
Flat timing across the hierarchy checks these crossings.

``clk_csr`` has a small tree of its own in the east end. In shift mode both clocks
run at 10 ns. The SRAM clocks and the neighbor data stages are gated by kit clock
gates, whose test enable is ``scan_en``.

Power grid and IR
-----------------

The slice uses M1 to M6. Its grid runs M1 and M2 rails with M5 and M6 straps, and its
supply pins are on M6. The top's signals stay on M7 and below. The top's grid uses M8
and M9, shared by both rails, with M7 stubs down to the slices' M6 pins and to the
spine's own grid. Bumps sit on a 50 um array, VDD_SW over the slice rows, VDD over
the spine and VSS among both. They are the sources of the IR analysis.

The static IR limit is 3% per rail at 1.25 times the spill-storm power. Static drop
scales with current, so the limit is 3% / 1.25 = 2.4% at the storm power that the
workload run gives. The drops of the two levels add, and the budget is 0.6% inside a
slice and 1.8% at the top.

The requirements give 2.0 mW per SRAM at one access per cycle. Sign-off takes SRAM
power from the kit's Liberty, which charges 1.345 pJ on each clock edge, so a gated
SRAM draws 2 x 1.345 pJ x 1.06 GHz = 2.85 mW per access per cycle. That is 43% above
the requirements' figure, which is the conservative direction, so the macro power
setting stays unset and the IR report states the basis. The storm makes about 11
SRAM accesses per cycle (derived below), which is 31 mW on the kit's basis against
22 mW on the requirements'. BIST makes 8 per cycle with 8 slices. IR figures are
estimates, because the SRAM model is an abstract with typical values only.

Sizes and margins
-----------------

Spine height
~~~~~~~~~~~~

The spine carries four wide buses along its length: access data east (553 bits of
store, half, set, tag, id, lanes and data), fill data west (256), return data west
(534) and write-back data east (256). With about 150 valid, grant, credit and
control signals at the densest point, about 1,750 signals run east-west on the two
horizontal layers M4 (48 nm pitch) and M6 (64 nm pitch), which give 20.8 and 15.6
tracks per um. If 60% of these tracks carry the buses, and the rest serves the
spine's own cells and grid, the spine needs 1,750 / (0.6 x 36.4) = 80 um. The top's
27,624 cells take 3,880 um² at synthesis, under a tenth of the spine's rows, so
wiring, not area, sets the height.

Slice size
~~~~~~~~~~

The slice floorplan is sized from the synthesized netlist. Its 19,358 cells (the
19,349 logic cells with their buffers and ties) take 2,761.3 um². The 4,910 flops
that become scan flops add 357.9 um², and the eight SRAMs take 8 x 16.72 um x
21.6 um = 2,889.2 um². At the requirements' 53% utilization the core needs
(2,761.3 + 357.9 + 2,889.2) / 0.53 = 11,336.7 um². At an aspect of 0.7 the core is
89.1 um tall, which holds a column of four SRAMs (87.5 um with their spacing), and
127.3 um wide. A margin of 1.08 um on every side gives the die of 129.4 um by
91.3 um. After placement, with port buffers and timing repair, the cells and SRAMs
fill 55.3% of the core.

The requirements' estimate of 25,000 cells per slice, with about 6,100 scan flops,
gave a slice of 130 um by 92 um. Synthesis gives fewer flops (4,918) and fewer
gates.

Slice pins
~~~~~~~~~~

A slice has 824 inputs and 839 outputs with 8 slices (1,663 pins, six more with 6
slices). On the 129.4 um pin edge, M3 (36 nm pitch) and M5 (48 nm pitch) give 3,594
and 2,696 tracks, so the pins use about one track in four. Every output has a clamp, so
the top holds 8 x 839 = 6,712 clamps.

Floorplan arithmetic
~~~~~~~~~~~~~~~~~~~~

Four slices of 129.4 um and five channels of 10.0 um make the die 568.0 um wide.
Two slices of 91.3 um, the spine of 80.2 um and two edge channels of 10.3 um make it
283.2 um tall, about half its width. The channels are 10 um rounded up to the site
and row grids, under the 12 um limit.

Credit loop
~~~~~~~~~~~

An access takes its credit when it moves from the issue register into the
distribution register (edge 2). It enters lookup at edge 3, and ``acc_credit`` is
high in the next cycle. The issuer registers the pulse at edge 4 and adds it to the
count at edge 5, so the credit can send another access at edge 6. The loop is 4
cycles, and one access per cycle to one slice needs 4 credits. ``QUEUE_DEPTH`` is 4,
so the loop has no spare cycle. The slice therefore returns the credit from the
edge at which the access enters lookup, and a register added anywhere on the loop
needs a deeper queue.

Storm traffic
~~~~~~~~~~~~~

The storm accepts one half-wave of 16 active lanes per cycle, which is 64 bytes. A
load hit reads eight SRAMs. A full wave of stores that allocates over a victim with
both halves dirty reads the two dirty halves (16 SRAM accesses), writes its own two
(16 more) and sends four write-back beats, which is 16 accesses and 2 beats per
half-wave. With 5/8 loads and 3/8 stores this is 5/8 x 8 + 3/8 x 16 = 11 SRAM
accesses and 3/8 x 2 = 0.75 write-back beats per cycle, so the L2 port runs at 75%
and 64 bytes per cycle stays reachable.

Pipeline budget
~~~~~~~~~~~~~~~

The part of each port budget that is left inside the unit is the period less the
outside budget and the 28 ps setup uncertainty.

.. list-table::
   :header-rows: 1

   * - Ports
     - Outside
     - Inside
   * - Request
     - 330 ps
     - 585 ps
   * - Return
     - 380 ps
     - 535 ps
   * - L2
     - 510 ps
     - 405 ps
   * - Neighbor, each way
     - 425 ps
     - 490 ps
   * - Register port
     - 2.5 ns
     - 2.47 ns

Each port therefore goes straight into or out of a register at the edge where it
lies. The neighbor stages sit about 140 um from each edge, and 490 ps must cover
that distance on M7 with repeaters only in the edge channel and the spine. In the lookup cycle, 943 ps less the uncertainty and the SRAM's 50 ps setup
leaves 865 ps before derate for the launch, the compare, the way select and the wires
to eight SRAMs. Note that the chip enable ends at the enable pin of the SRAM's clock
gate, which is checked against the gate's own clock, earlier than the SRAM pin, so
the chip enable is the tightest endpoint of that cycle.

Slice port budgets
~~~~~~~~~~~~~~~~~~

.. include:: budgets.rst

Size at first synthesis
-----------------------

``NUM_SLICES`` was set at the first synthesis, to the value whose total of the top
plus ``NUM_SLICES`` slices comes nearest the requirements' 219,000 cells. Both levels
were synthesized with the project's synthesis script at high effort, at the SS
corner with LVT cells (``make synth``). The counts below are logic cells, without
buffers or tie cells.

.. list-table::
   :header-rows: 1

   * - Level
     - 8 slices
     - 6 slices
   * - ``lmu_slice``
     - 19,349
     - 19,517
   * - ``lmu_top``
     - 27,624
     - 24,918
   * - Unit
     - 8 x 19,349 + 27,624 = 182,416
     - 6 x 19,517 + 24,918 = 142,020

The 6-slice counts come from a synthesis with ``NUM_SLICES`` set to 6 in a copy of
the package, which is not kept. 182,416 is nearer 219,000, so ``NUM_SLICES`` is 8.
The unit is 17% below the requirements' figure because the slice is smaller than
estimated. With 6 slices the storm, load-hit, random, core-reset, command and
directed runs of the testbench also passed, with 63.10 bytes per cycle in the storm
and a load hit of 7 cycles.

The top exceeds the requirements' estimate of 19,000 cells because it holds 6,712
clamps, one for each slice output, and about 7,300 flops in its request, issue,
distribution, return, L2 and register-port stages. Its planned size is corrected to
the synthesized count, with no function removed. The slice is below its estimate of
25,000 cells, with 4,918 flops against the 6,100 estimated. Later syntheses of the RTL move the counts
by a few tens of cells (27,600 for the top in the latest ``make synth``), which does
not change the choice.

Verification
------------

The testbench is self-checking and uses a reference model package that holds private
memory by half-line and lane, L2's memory, the address map and the return rules. It
checks every return and register read, that no transfer is accepted while its logic
is in reset, and that no valid, ready or scan output is unknown after reset. Its L2
model keeps the link rules of the Tolosa-LMU interface, section L2 link, and gives
8 credits, or 2 in the back-pressure run. Every run starts with the power-up command
on the register port and ends with ``BENCH PASS`` or ``BENCH FAIL``. ``make bench``
runs the twelve runs in the four-state simulator and ``make bench-verilator`` in
Verilator.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Run
     - Traffic
   * - ``test=storm``
     - Spill storm on every slice, full waves, about 5/8 loads that hit and 3/8
       allocating stores over dirty victims. Prints ``FIGURE bytes_per_cycle``.
   * - ``test=load_hit``
     - Single load hits without contention. Prints ``FIGURE load_hit_cycles``.
   * - ``test=random``, seeds 1 and 2
     - Divergence, partial stores, misses, crowded sets, power-of-two strides, loads
       with no active lane.
   * - ``test=backpressure``
     - Random traffic with L2 at its minimum of two credits.
   * - ``test=reset_core``
     - ``rst_n`` alone in mid-traffic with fills, a write-back and a command in
       flight, then an access in the first cycle after it. Then pulses of
       ``rst_n`` between two ``clk`` edges, which no edge samples, over a return
       beat, a fill request and write-back beat 0, each followed by power-up,
       traffic and a count of the credits that L2 gave.
   * - ``test=reset_csr``
     - ``rst_csr_n`` alone during a power command and during BIST, then a new
       command in the first cycle after it. Then ``rst_csr_n`` a few ps after the
       first and the second edge that sample a BIST write.
   * - ``test=commands``
     - ``rst_n`` while off, and every command in every state, with traffic.
   * - ``test=power_cycle``
     - Power-down, slices off, power-up, and the workload goes on correctly.
   * - ``test=bist``
     - Memory BIST through the register port.
   * - ``test=neighbor``
     - Neighbor traffic every cycle across an ``rst_n`` pulse.
   * - ``test=directed``
     - The address map over all 2^20 offsets for 8 and 6 slices, with the stride
       report, then in every slice the cases of review findings R1, R3, R12 and R14
       and of second-review case S1.

The runs ``test=reset_pulse`` and ``test=reset_csr_edge`` repeat the last part of
``test=reset_core`` and of ``test=reset_csr`` alone. The L2 model drops its buffer,
its unsent fills and its credits at the assertion of ``rst_n``, and flags a request
beyond its buffer space.

``bytes_per_cycle`` counts active-lane bytes accepted per cycle over the measured
window. ``load_hit_cycles`` is counted as in the pipeline table. All twelve runs pass
in both simulators on the current RTL, with the figures below in both.

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal
     - Measured
     - Run
   * - Bytes per cycle in the storm
     - 60 or more
     - 64.00
     - ``test=storm``
   * - Load hit without contention
     - 8 cycles or fewer
     - 7 cycles
     - ``test=load_hit``

The project's own checks beside the testbench are listed below. Each is seen to fail
on a bad input of its own (``make check-selftest``, ``power-cycle-selftest``,
``scan-shift-selftest``, ``flat-timing-selftest``, ``floorplan-check-selftest``).

.. list-table::
   :header-rows: 1
   :widths: 26 44 30

   * - Check
     - What it holds
     - Where it runs
   * - ``make reset-xcheck``
     - No control output of the top is unknown after either reset, also with the
       slice outputs forced unknown while the slices are off (four-state simulator)
     - CI on the RTL, and on netlists
   * - ``make check-isolation``
     - Every net from a slice output reaches exactly one clamp and nothing else, and
       every clamp's enable traces back to the one isolation gate
     - CI on the RTL and the synthesized top, and on the routed top
   * - ``make power-cycle``
     - The ``test=power_cycle`` run with every slice output forced unknown while
       the slices are off, every top output known, and the workload finished
     - CI on the RTL and the synthesized netlists, and on the routed netlists
   * - ``make reset-csr-edge``
     - The ``test=reset_csr_edge`` run with the command code cleared at the edge
       that raises a BIST request, as the code flops can clear when ``rst_csr_n``
       asserts just before it. The unit must stay on.
     - CI on the RTL
   * - ``make scan-shift``
     - A pattern shifted through every chain arrives at its ``scan_out`` with the
       chain's inversion parity
     - CI on the placed slice, and on the routed netlists
   * - ``make flat-timing``
     - Setup and hold of the top with every slice copy linked from its own netlist
       and parasitics, in each mode and corner
     - On the routed layouts
   * - ``make check-vt-unit``
     - SLVT share of each level and of the whole unit at most 25%
     - On any netlist

.. include:: models.rst

RTL freeze
----------

The RTL is frozen at commit 1a3f689, from which both levels were last
rebuilt. After the freeze, an RTL change needs a reason from a report, a review or a
failing test, and coverage of lines and branches is held to 90% in CI at both levels.

Derivative: the 48 KB unit with six slices
------------------------------------------

The 48 KB derivative is Tolosa-LMU with six slices, for a smaller shader core. It
holds 48 KB in 48 SRAMs and keeps the peak of 64 bytes per cycle. It is built beside
the released eight-slice unit, which stays as released: its RTL, scripts,
configurations and rebuilt files do not change, and ``make signoff`` still rebuilds
release 1.1.

The derivative has the released unit's clocks, modes, port budgets, power domains,
isolation, sequencer and register map, and its ports except scan. Its levels are
signed off as ``lmu_slice_48k`` and ``lmu_top_48k``. The modules keep their names
``lmu_slice`` and ``lmu_top`` and build into folders of their own. The views of the
two units therefore carry the same cell names with different pins. The Tolosa-LMU
interface, section The 48 KB derivative, gives what you see at the ports and how the
two sets of views are kept apart.

The derivative's RTL is the released RTL with the derivative's patches, which
``make rtl-48k`` applies in order to a copy. The first patch sets ``NUM_SLICES`` to
6, and the package derives the rest from it (``SET_SHIFT`` 1, ``TAG_BITS`` 15,
``SCAN_CHAINS`` 33). Every further patch opens with its reason, which must come from
a report, a review finding or a failing test, and the released unit never takes it.
The second patch is the slice's write-back read-ahead of finding R19 (see Storm
below). ``make synth-48k`` synthesizes both levels from the copy.

The testbench is the released one with the derivative's own patches, which
``make tb-48k`` applies to a copy, compiled with the derivative's package. Its first
patch is needed because the released ``directed`` run never ends with six slices,
since its L2 turn-taking case asks for lines of slices 6 and 7. The patched case
stores in the lower half of the slices and misses in the upper half, which with
eight slices is the released case exactly. With it the ``directed`` run passes in
Verilator (run B1), and the other eleven runs pass in both simulators. The slice's
first sign-off run (DS2) came before this patch, and its bench, coverage, mutant and
gate-level simulation checks failed on the ``directed`` run alone.

The run table of the run records lists every run named here. Run Y1 is
``make synth-48k`` at commit 6b75462, and runs DS1 and DT1 lay out the slice and the
top on the first patch alone. Runs DS3 and DT3 lay out both levels again on the
frozen RTL, and DS4 and DT4 sign them off. The sections below derive the sizes from
the first pass, and the table gives both. The released figures are release 1.1's.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - First pass (Y1, DS1, DT1)
     - Frozen RTL (DS3, DT3)
   * - Slice logic cells and flops
     - 19,349 and 4,918
     - 19,517 and 5,070
     - 19,755 and 5,070
   * - Top logic cells and clamps
     - 27,619 and 6,712
     - 25,105 and 5,058
     - 25,105 and 5,058
   * - Slice die
     - 129.06 x 91.53 um
     - 129.924 x 92.070 um
     - 130.032 x 92.070 um (11,972 um²)
   * - Top die
     - 566.46 x 283.77 um
     - 429.948 x 284.850 um
     - 430.272 x 284.850 um (122,563 um²)

Derivative slice
~~~~~~~~~~~~~~~~

The 15-bit tag adds 2 bits to each of the 64 lines' tags and widens the tag fields
of the slice's ports. Of Y1's 152 added flops, 128 hold tags and 24 carry tags in
the queue, the lookup register and the miss register. The lookup cycle gets 2 more
bits of compare, and in DS1's routed slice it still has 148.6 ps of slack at SS,
from the lookup register to an SRAM's chip enable. With ``TAG_BITS`` at 15 the
slice's port list gives 843 outputs, four more than the released slice's 839.

.. code-block:: text

   acc_credit                                                                     1
   rsp_valid, rsp_id, rsp_lanes, rsp_data              1 + 6 + 16 + 512         535
   miss_valid, miss_set, miss_tag, miss_half           1 + 4 + 15 + 1            21
   wb_valid, wb_beat, wb_set, wb_tag, wb_half, wb_data 1 + 1 + 4 + 15 + 1 + 256 278
   flush_done, bist_done, bist_fail, idle                                         4
   scan_out                                                                       4
   outputs                                                                      843

Every output has one clamp in the top, which therefore holds 6 x 843 = 5,058 clamps,
Y1's count. With 826 inputs the slice's pin edge carries 1,669 pins, six more than
the released slice's, from x = 19.96 um to 109.96 um (DS1).

The slice is hardened again with the released slice's scripts, at the requirements'
53% utilization on M1 to M6, and is sized from its own netlist. In DS1 its 19,526
cells (the logic cells with their buffers and tie) take 2,829.0 um², the 5,062
flops that become scan flops add 369.0 um², and the eight SRAMs take 2,889.2 um².

.. code-block:: text

   core   = (2,829.0 + 369.0 + 2,889.2) / 0.53 = 11,485.3 um²
   height = sqrt(11,485.3 x 0.70) = 89.66 um, rounded to 333 rows = 89.910 um
   width  = 11,485.3 / 89.910 = 127.74 um, rounded to 2,366 sites = 127.764 um
   die    = core + 2 x 1.08 um margin = 129.924 um x 92.070 um = 11,962.1 um²

The die is 1.3% larger than the released slice's 11,812.9 um², and DS1's placed
slice fills 55% of its core.

Derivative top
~~~~~~~~~~~~~~

The slices form two rows of three around the east-west spine, the north row in R0
and the south row in MX, so that every pin edge faces the spine. The top is sized
from the derivative slice's own outline with the released floorplan arithmetic,
which rounds the 10.0 um channels up to the site and row grids.

.. code-block:: text

   width  = 2 x 10.044 edge + 3 x 129.924 slice + 2 x 10.044 channel = 429.948 um
   height = 2 x 10.260 edge + 2 x 92.070 slice  + 80.190 spine       = 284.850 um

The die is 122,471 um², 76% of the released top's 160,744 um², with an aspect of
1.51, and DT1's floorplan has exactly these figures. The spine stays 80.19 um tall,
with 79.11 um of cell rows, because it carries the same four wide buses (about 1,750
east-west signals) whatever the number of columns. The two ends of the spine and
each column zone hold what they hold in the released top.

The spine's rows shrink by 24% (429.95 x 79.11 = 34,013 um² against 44,813 um²)
while the top's cells fall by 9%, and the spine's cell density rises by about a
fifth. At synthesis the released top's 27,638 cells take 3,880.0 um², 8.7% of its
rows, and Y1's 25,122 cells take 3,508.4 um², 10.3%. After placement, with repair
and port buffers, the top's cells fill 18.7% of the spine's rows in DT1 against
17.4% in release 1.1's base top (build C4), a rise of less than a tenth.

Address map
~~~~~~~~~~~

The map stays as specified in section Address map and data placement: slice
``h mod 6``, ``S`` = 1, set ``h[4:1]`` and tag ``o[19:5]`` (15 bits). The address
generator takes ``h mod 6`` as a residue modulo 3 of the folded offset with its low
bit, in the request stage, where the released unit only merges equal offsets. This
cone was the derivative's main timing risk at the top. From the request register to
the issuer's slice select it is the top's worst path at every stage after placement,
and it meets timing at SS: +72.3 ps placed with ideal clocks and +58.1 ps routed in
DT1, and +68.7 ps in the top's sign-off run DT2.

A stride of ``2^7`` lines is poorly spread. Line ``k`` of such a stride (``o =
128k``, ``k`` below 128) has the folded index ``129k``, and 129 is a multiple of 3,
so the lines reach only slices 0 and 3 and 32 of the 96 sets, as ``test=directed``
reports (B1). The review's hand estimate (finding R24) put a storm of that shape at
about 49 bytes per cycle. Run B4 measured 32.98 bytes per cycle, about half the peak,
against 63.02 at a stride of one line. The map stays, because the testbench aims its set-conflict and victim cases with
it and another fold would aim them at the wrong sets.

Neighbor bus
~~~~~~~~~~~~

The 512-bit bus crosses each slice row on M7 in a band about 80 um wide, 65.5 um for
its signals on every other M7 track and the rest for the repeaters' pins. In the
released top the die's centre lies in the channel between the second and third
columns, and the band shadows two slices per row by about 35 um each. The
derivative's centre (x = 215.0 um) lies over the middle column, where a centred band
would cover about 80 um of slices 2 and 3 and most of the M7 stubs that feed their
M6 supply pins. The bus therefore crosses over the channel between the second and
third columns (x = 284.958 um in DT1), as in the released top, with its two fenced
stages in the spine below it, and shadows slices 2 to 5 by about 35 um each. The scan
swap rebuilds every flop, and a rebuilt flop belongs to no group, so the swap puts
each one back into the fence or column zone of the flop it replaces. Without that,
the fences hold only their clock gates and the zones nothing, and the stages stay
below the crossing by placement alone, as in the released top. The
die is as tall as the released one to within 1.1 um, and the stages stay about
140 um from each edge. In the first grid's IR map (run G1) the slices beside the
band show no more drop than the west column's (VDD_SW 6.47 to 8.08 mV against 8.33
and 8.57 mV).

Scan
~~~~

The derivative has 6 x 4 + 8 + 1 = 33 chains. The top's RTL connects slice ``s`` to
``scan_in[4s+3:4s]`` and its clamped ``scan_out``, through its ``scan_en`` gate, to the
same bits of ``scan_out``. The layout stitches the top's own chains after placement and
numbers them after the slices' bits.

.. list-table::
   :header-rows: 1

   * - Bits of ``scan_in`` and ``scan_out``
     - Chains
     - Release 1.1
   * - ``[4s+3:4s]`` for slice ``s`` from 0 to 5 (bits 23:0)
     - The four chains of slice ``s``, on ``clk``
     - bits 31:0
   * - ``[31:24]``
     - The top's eight chains on ``clk``
     - bits 39:32
   * - ``[32]``
     - The top's chain on ``clk_csr``
     - bit 40

In DS1 the slice's four chains hold 1,265 and 1,266 of its 5,062 scan flops
(released slice 1,227 and 1,228). In DT1 the top's eight ``clk`` chains hold 824 to
826 of its 6,597 scan flops on ``clk`` and the ``clk_csr`` chain 70 (release 1.1,
902 to 907 and 74).

Storm
~~~~~

The storm sends five load waves and three store waves over dirty victims in every
eight (pattern ``LSLLSLSL``), wave ``w`` to slice ``w mod NUM_SLICES``. Its 11 SRAM
accesses and 0.75 write-back beats per cycle (section Storm traffic) do not depend on
the slice count. On 48 SRAMs instead of 64 a slice's SRAM occupancy rises from 17% to
23%, which is not the bound, and write-backs still take 75% of the L2 port.

The bound is the serial miss of a store wave over a victim with both halves dirty,
which held its slice for about 14 cycles: the lookup, the read of the first dirty
half, its grant and two beats, the read of the second half after beat 1 of the first
was granted, two more beats, the tag write, the replay and the second half-wave. A
slice's turn comes every 16 cycles with eight slices and every 12 with six. With
eight, slices 1, 4 and 6 take one store wave a turn, and the hold fits between turns.
With six, slices 0, 2 and 4 take store waves on two turns in a row out of every four,
12 cycles apart. Any wait at the L2 port, which is busy 75% of the time, then fills
the slice's four-entry queue, and the in-order issuer stalls every slice. With the
first patch alone the storm measured 63.10 bytes per cycle (B1), under the goal of at
least 63.5, the figure in the limits.

Run B1 confirmed the cause in the storm's trace. Each of the 11 stall cycles of the
window waited for a credit of slice 0, 2 or 4, after two store waves had held that
slice for 14 and 15 cycles, 4 and 5 of them waiting at the L2 port. The derivative's
second patch therefore reads the victim's second dirty half while the first half's
beats go out, SRAMs 0 to 3 in the cycle that captures beat 0 of the first half and
SRAMs 4 to 7 in the cycle that sends its beat 1. Each group's outputs then hold their
beat of the second half until it is granted. The slice adds no register, and its
ports do not change.

.. list-table::
   :header-rows: 1

   * - Figure (run B1)
     - First patch only
     - With the read-ahead
   * - ``bytes_per_cycle`` in the storm, both simulators
     - 63.10
     - 64.00
   * - Issuer stall cycles in the storm's window
     - 11
     - 0
   * - Cycles a store wave over a dirty victim, L2 granting at once
     - 15.00
     - 13.00
   * - ``load_hit_cycles``
     - 7
     - 7

A store wave over a victim with both halves dirty still takes 13 cycles, one more
than a slice's 12-cycle turn, and a slice that took a store wave on every turn would
fall behind. The storm gives a slice at most two in a row, and the store-wave bench
(``make bench-store-waves-48k``) fails a wave that takes more than 13 cycles. Runs
Y1, DS1, DT1, G1, DS2 and DT2 were made before the second patch. On the frozen RTL
the patch adds 238 logic cells to the slice and no register, and both levels pass
sign-off (DS4, DT4).

Power grid and IR
~~~~~~~~~~~~~~~~~

The IR budget stays as in section Power grid and IR: at storm power 0.6% in a slice,
1.8% at the top and 2.4% per rail through both levels. Sign-off takes the top's
slice load as one slice's storm power times the slice count. In the released storm
slice 0 only loads, at 14.04 mW, or 112.3 mW for eight. In the derivative's storm it
also stores, at about 17.7 mW by the plan's estimate (17.3 mW in the slice's
sign-off run DS2), or about 106 mW for six, fed by 18 switched bumps instead of 24.
The current per switched bump rises by about 26% (5.9 mW against 4.7 mW), and by
about 25% on VSS. The review (finding R18) put the top with the released grid at
about 1.98% on VDD_SW and 2.02% on VSS, over its 1.8% share.

The released top shares every M8 and M9 lattice among VDD, VSS and VDD_SW, though
VDD has no load over the slice rows and VDD_SW none in the spine. The derivative's
M8 runs at a pitch of 7.2 um instead of 10.8 um, with VSS and VDD_SW alone over each
slice row and VDD and VSS alone over the spine, which gives each net 1.5 times the
released M8 metal where it has load. Over the slices, M9 belongs to each slice's own
grid and carries VSS and VDD_SW at the same pitch. The top's M9 lattice of three
nets stays over the spine and the channels, offset so that every channel holds a
whole VSS and VDD_SW strap, which joins both rows to the spine (2.64 um in DT1, 2.72
um on the frozen floorplan).

The spine's straps on M5 to M7 stop short of the edge channels, which hold no rows.
Cut off there by the slices, the M7 stubs of VDD would have no VDD strap above them
on M8, and the grid tool joins such stubs by drawing VDD pieces on M8 of its own.
The first pass had four of them along the north and south edges (one 0.05 um wide),
which DRC passed but which the grid does not call for. Blockages on M5 to M7 over
both edge channels steer the grid tool while it runs and are removed after it.

Run G1 checked this grid after the power grid stage and before placement went on, at
sign-off's basis of 17.7 mW for each slice and with the top's own load spread over
the spine's taps at the released top's 33.85 mW on VDD. G1's figures below are those
of the open solver that sign-off uses, which reads more drop than the layout tool's.
The routed top's figures come from its sign-off run DT4 on the frozen RTL, which
charges each slice with DS4's 17.48 mW, and the sums from the project's check DF1.
All of them are estimates, on the basis given in section Power grid and IR.

.. list-table::
   :header-rows: 1

   * - Rail
     - Top, G1, released grid
     - Top, G1, derivative grid
     - Top, routed, DT4
     - Slice, DS4
     - Both levels, DF1
   * - VDD
     - 0.94%
     - 1.05%
     - 1.16%
     - none
     - 1.16%
   * - VDD_SW
     - 1.91%
     - 1.22%
     - 1.20%
     - 0.29%
     - 1.49%
   * - VSS
     - 1.63%
     - 1.53%
     - 1.50%
     - 0.31%
     - 1.81%

The released grid would miss the top's 1.8% share on VDD_SW. With the derivative's
grid each level stays within its share, and the sum within 2.4% on every rail. On
the first pass (DT2 and DS2) the figures were within 0.1% of these.

Differences from the requirements
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every target of the requirements applies to the derivative unchanged, except three
that belong to the count of eight:

* The derivative has 48 SRAMs instead of 64.
* It has 143,635 logic cells at synthesis on the frozen RTL (6 x 19,755 + 25,105,
  DS3 and DT3; 142,207 in Y1) against the requirements' 219,000 (release 1.1:
  182,411).
* Its slices stand in two rows of three, about 1.5 to 1, instead of two rows of four
  about twice as wide as tall.

Freeze
~~~~~~

The derivative's RTL is frozen at commit f804945, which holds the storm patch and
the testbench patch. The first full pass called for no further RTL patch: every
timing, layout, power and drop check passed, and the ``h mod 6`` cone met timing.
After the freeze, a patch needs a reason from a report, a review or a failing test.
The outline goals stand in the derivative's limits, set from the pass on the
frozen RTL: the slice's die at most 12,050 um² (11,972 um² in DS3) and the top's
at most 123,300 um² (122,563 um² in DT3). The sign-off configurations carry no
outline goal of their own.

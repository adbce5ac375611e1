===================================
Gather Load Unit Specification
===================================

1 Design
========

The gather load unit (GLU) serves the eight SIMT cores of one SmartNIC
engine. The chip has four engines of eight cores each, and one GLU is placed in
every engine. Each core owns one partition, ``glu_part``, which coalesces a
16-lane warp request into 64-byte line requests, looks them up in an 8 KB
four-way set-associative cache and returns the gathered words eight lanes a
cycle. The top level, ``glu_top``, holds eight partition copies, the 32-entry
shared miss table that merges misses of all partitions, the packet-memory port,
the register port and the test clocking.

The unit is implemented in the ASAP7 PDK with its RVT, LVT and SLVT libraries.
Every level is signed off at 900 MHz in the functional (``func``), scan shift
(``shift``) and scan capture (``capture``) modes. Ports, register maps and the
outcome of concurrent requests are given in the Gather Load Unit Interface.

1.1 Targets
-----------

The targets that sign-off and the project's own checks verify are given in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Item
     - Target
   * - Core clock ``clk``
     - 900 MHz (1.111 ns) at SS, 0.63 V, 100 C
   * - Register port clock ``reg_clk``
     - 100 MHz, asynchronous to ``clk``
   * - Test clock ``test_clk``
     - 400 MHz (2.5 ns)
   * - Clock uncertainty
     - setup 35 ps (``clk``), 75 ps (test clocks), hold 10 ps
   * - On-chip variation
     - 5% early and late on cells and nets
   * - Hit latency
     - first beat of a one-line hit at most 10 cycles after acceptance
   * - Coalescer loop
     - leader select, line compare and mask update in one cycle
   * - SLVT cells
     - at most 32% of cells at each level
   * - Hold buffers
     - under 8% of cell area at each level
   * - Static IR drop
     - 3% per rail at 1.25 times the worst power of each mode
   * - Partition outline
     - 2:1, long edge north, 54% utilization, M1 to M6
   * - Top
     - channels at most 12 um, signals M1 to M7, M8 and M9 for power
   * - Scan chains
     - at most 300 flops, every chain within 2% of the longest
   * - Size (planned)
     - partition about 24,000 cells and ten macros, top about 14,000 cells

1.2 RTL freeze
--------------

The RTL of both levels is frozen at commit 13ab9d1. Both testbenches pass
there, with 100% of lines and branches covered at the partition and 99.81%
and 99.77% at the top. A later RTL change needs a cause from a report, a
review finding or a failing test, and is recorded with that cause in the run
records.

2 Partition
===========

2.1 Units
---------

A warp request is taken at the port into a two-entry request queue of flops.
Each entry holds 533 bits: sixteen 32-bit lane addresses, the 16-bit lane mask
and the 5-bit warp slot. The partition's units are given in the following
table, in the order that a request passes them.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Unit
     - Function
   * - Request queue
     - Two entries of flops. The head waits while its warp slot is in flight.
   * - Coalescer
     - Picks the lowest pending lane of the head warp as leader, compares the
       line address (bits 31:6) of every lane with the leader's, and issues
       one line request (line, lane group mask, lane word offsets, warp slot)
       a cycle. The group is cleared from the pending mask.
   * - Tag lookup
     - Reads one set from two ``fakeregfile_32x46`` macros, each holding two
       ways of 23 bits (21-bit tag, valid copy, spare). The valid bits and
       the pseudo-LRU state are flops, so reset clears the cache in one
       cycle.
   * - Miss queue
     - Eight entries, each one pending line and its reserved way, and 16
       waiting slots shared by the entries, one for each line request that
       waits for a fill. Sends misses on ``miss_*``.
   * - Bank arbiter
     - Holds up to four hits in the hit queue and turns their lane word
       offsets into word reads. Word w of a line is in bank w mod BANKS at
       row {way, set, w / BANKS}. Each bank reads one word a cycle. Fill
       writes have priority.
   * - Data banks
     - BANKS single-port macros holding 8 KB together.
   * - Lane crossbar
     - Routes each lane's 32-bit half of its word to its return buffer
       position, with a bit write mask.
   * - Return buffer
     - Four ``fakeregfile_64x64`` macros, one row for each half of each warp
       slot.
   * - Output queue
     - Picks finished halves round-robin over the warp slots, reads them from
       the return buffer into a three-place queue and drives the response
       register, which holds its beat stable while ``rsp_ready`` is low.
   * - Control
     - ``cfg_*`` registers, memory BIST controller and the invalidate
       sequence.

The coalescer loop holds only the pending-lane mask. The sixteen line
addresses come straight from the head entry, which is stable while the warp is
at the head. The 120 lane-pair equalities of their line addresses (bits 31:6)
are compared from the head entry's flops, each in its own instance of
``glu_line_compare``. The entry is stable while its warp is coalesced, so the
compares stand outside the loop and feed the group select, while the leader
is selected from the pending mask in parallel. The leader's line address is
multiplexed out for the line request, and the group is cleared from the mask,
with no register inside the loop. The request port path holds no compare,
only the queue entry write.

The path through the compares is the longest of the loop. It starts at the
head select flops and ends at the pending mask, the started flop and the
queue's valid and read pointer flops. The leader is selected from the
entry's lane mask in parallel with the compares and reaches the group
select before them. The following table gives its stages as placed at commit
b63aec8 (partition run R9), at SS with ideal clocks and placement parasitics,
on the worst path into the pending mask.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Stage
     - Delay (ps)
     - Arrival (ps)
   * - Head select flop, clock to output
     - 78
     - 78
   * - Select buffer (one flop for each lane's 32 bits)
     - 47
     - 125
   * - Head multiplexer
     - 85
     - 210
   * - Address bit buffers (fan-out to 15 compares, the leader's line and
       the word offsets)
     - 123
     - 333
   * - 26-bit line compare
     - 176
     - 510
   * - Group select by the leader
     - 225
     - 734
   * - Pending mask update, pop decision and their buffers
     - 243
     - 977
   * - Setup time and 35 ps uncertainty
     - 63
     - 1048 required, slack +71.5

The same placement gives +74.5 ps into the started flop, +73.2 ps into the
read pointer and +484.2 ps from ``req_addr`` into the queue. The clock tree
and routing may take that margin.

2.2 Return buffer
-----------------

Row 2w+h of every return buffer macro holds half h of warp slot w. Macro m
holds lanes 8h+2m (bits 31:0) and 8h+2m+1 (bits 63:32). A macro writes one row
a cycle, so each bank step of section 2.4 writes the lanes of one half only,
with a bit mask, and half 0 is written first. A half is read in the cycle
after its last write, never in the cycle of a write, because the macro's read
of a row being written is undefined. There is no bypass. A half leaves as soon
as all its active lanes are written, and it is read from all four macros at
once (256 bits, eight lanes). A warp is finished when its last active half has
left, and its slot is then free.

2.3 Pipeline and hit latency
----------------------------

The pipeline of a one-line hit is given in the following table. Edge 0 is the
rising edge at which the request is accepted, and each row gives what is
loaded at that edge. The table shows the case in which half 0 needs two bank
steps. When it needs one, edge 5 is skipped and every later row comes one
edge earlier.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Edge
     - Loaded
   * - 0
     - request queue entry (the port register)
   * - 1
     - line request from the coalescer
   * - 2
     - tag macro read
   * - 3
     - tag compare result, hit way and bank schedule
   * - 4
     - bank macro read, first words of half 0
   * - 5
     - bank macro read, remaining words of half 0, and return buffer write of
       the first words
   * - 6
     - return buffer write of the remaining words of half 0
   * - 7
     - return buffer read of half 0
   * - 8
     - response register, ``rsp_valid`` rises
   * - 9
     - ``rsp_valid`` sampled at 1

The latency of the first beat depends on how many bank steps half 0 needs, as
the following table gives. Latency is counted as in the Gather Load Unit
Interface, section 4.7, and its limit is 10 cycles.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - One-line hit
     - Bank steps for half 0
     - Latency
   * - Every word of half 0 lies in one row group (contiguous warp, uniform
       address, any hit at BANKS = 8)
     - 1
     - 8
   * - Half 0 reads words of both row groups at BANKS = 4 (lane j reads word
       j and lane 8+j the upper half of word j)
     - 2
     - 9

Half 1 of the same line request follows with its own steps and leaves after
half 0. A request with lane mask 0 makes no line request,
and its single beat is sent through the output queue in order with the halves
that are ready.

2.4 Throughput
--------------

The bank arbiter serves a line request in steps. Each step belongs to one half
and one row group (words 4g to 4g+3 at BANKS = 4, all eight words at
BANKS = 8). It reads every bank that holds a word that a lane of that half
wants in that group, and the crossbar writes the half's row in the return
buffer with a mask for those lanes. Half 0 comes first. A line request takes
one step for each half and group that it uses, at most 2 x 8 / BANKS.

A contiguous warp (16 lanes, consecutive 4-byte addresses in one line) reads
words 0 to 3 for half 0 and words 4 to 7 for half 1, so it takes two steps at
either bank count, and its two response beats leave in two cycles. A uniform
warp also takes two steps, one for each half. A warp scattered over 16 lines
needs 16 line requests of one step each, and the coalescer issues one a cycle,
so it takes 16 cycles. The bounds are given in the Gather Load Unit Interface,
section 4.7.

2.5 Misses
----------

A line request that misses enters the miss queue and takes a waiting slot. A
miss to a line that is already pending is merged into its entry in any state
up to the entry's release, so the partition requests each line from the top
once per pending entry. The coalescer issues a new line request only while the
miss queue has a free entry and a free waiting slot for it and for every new
line request already in the line request register or the compare stage, and
the hit queue has a place for it and for every line request ahead of it in
those stages. The compare stage therefore never stalls, and a miss never waits
inside the tag stages, where it would block the replays that free the queue. A
hit or a merge leaves the reservation that it did not use. Replays need a hit
queue place only, and they enter the line request register ahead of new line
requests.

The victim way is chosen as soon as a new entry has been allocated. Only ways
that are neither reserved by another pending fill nor held by a hit in the hit
queue can be chosen, and no way of a set is chosen while the compare stage
holds a line request of that set. A hit holds its way until its last bank read
is issued. Among the eligible ways the lowest invalid one is taken first, then
the pseudo-LRU way, then the lowest eligible way. The valid flop of the chosen way
is cleared at once, so no later lookup can hit it. A miss whose set has no
eligible way waits in the miss queue and is sent to the top only once a way is
reserved.

The pseudo-LRU state of a set is a three-bit tree, cleared by reset, BIST and
invalidate. Bit 0 points to a pair of ways (1 for ways 2 and 3), bit 1 to a way
of the pair 0 and 1, and bit 2 to a way of the pair 2 and 3. Every hit at tag
compare, replays included, and every victim choice turn the tree away from the
way used: bit 0 is set to the inverse of the way's bit 1, and the bit of the
way's pair to the inverse of the way's bit 0. When both happen in one set in
one cycle, the hit is applied first.

The miss is sent on ``miss_*``. A fill beat is registered at the port and
matched in the next cycle against the entries that wait for that beat number.
A matching beat writes its four words into the reserved way ahead of any read
in that cycle, and a beat that matches nothing is dropped and counted. The
tag is written one cycle after beat 1, and the entry's waiting line requests
are then replayed. The way stays reserved, and the entry allocated, until the
entry's last replay has left the compare stage. The states of an entry are
given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - State
     - Meaning
   * - Free
     - no line
   * - Need way
     - allocated, waiting for an eligible victim way
   * - Send
     - way reserved and valid flop cleared, miss offered on ``miss_*``
   * - Beat 0
     - miss taken, waiting for beat 0
   * - Beat 1
     - waiting for beat 1
   * - Tag
     - tag write in progress
   * - Replay
     - waiting line requests replayed, released after the last one leaves the
       compare stage

2.6 Tag write hazard
--------------------

A tag write changes one way of a set through the macro's bit mask. A lookup of
the set being written in the same cycle is held for one cycle and the set is
read again, because the two-port macro's read of a row written in the same
cycle is undefined. No forwarding path is built.

2.7 Memories
------------

Each macro is instantiated through a wrapper (``glu_tag_ram``,
``glu_bank_ram``, ``glu_rbuf_ram``) that also holds the BIST multiplexers and
forces the macro enables off while ``scan_en`` is 1. The macros at the planned
bank count are given in the following table, with sizes from their LEF views.

.. list-table::
   :header-rows: 1
   :widths: 22 8 30 20 20

   * - Function
     - Count
     - Macro
     - Size (um)
     - Area (um2)
   * - Tags
     - 2
     - ``fakeregfile_32x46``
     - 6.08 x 16.8
     - 204.3
   * - Data banks
     - 4
     - ``fakeram_256x64``
     - 16.72 x 42.0
     - 2,809.0
   * - Return buffer
     - 4
     - ``fakeregfile_64x64``
     - 8.36 x 28.0
     - 936.3
   * - Total
     - 10
     - 
     - 
     - 3,949.6

The bank count BANKS may be 4 or 8, and the capacity is 8 KB at both. At 8 the
banks are eight ``fakeram7_128x64`` (16.72 x 21.6 um, 2,889.2 um2 together),
and the partition has 14 macros. The platform's simulation models of
``fakeregfile_32x46``, ``fakeregfile_64x64`` and ``fakeram7_128x64`` do not
match their views, so the project supplies its own models of all four macros.

2.8 Bank count
--------------

The partition is synthesized at both bank counts, and the count whose cell
total is nearer 24,000 is kept. Eight banks have more macro inputs to pad for
the macros' 50 ps input hold, so the synthesis stage adds an estimate of five
BUFx2 for every macro input pin that a flop drives. The counts of the
synthesis stage are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 12 18 12 22 18 18

   * - BANKS
     - Cells after synthesis
     - Flops
     - Macro inputs driven from flops
     - Hold buffer estimate
     - Total
   * - 4
     - 33,291
     - 6,715
     - 260
     - 1,300
     - 34,591
   * - 8
     - 37,040
     - 6,759
     - 264
     - 1,320
     - 38,360

BANKS = 4 is kept, because its total is nearer the planned 24,000 cells. Of
its 33,291 cells, 23,140 are logic cells without buffers, 3,295 are buffers
and 141 are clock gates inferred from the load enables of the fine-grained
flops. The counts are from the synthesis stage at commit f387416 (``make
part-synth`` and ``make part-banks8``). The hold estimate is pessimistic,
because the SRAM clock tap of section 4.3 is meant to cover the macro hold
without buffers.

2.9 Control
-----------

The ``cfg_*`` registers are given in the Gather Load Unit Interface, section
5.1. BIST and invalidate share one sequence:

1. The start is taken only when neither BIST nor invalidate is busy.
2. ``req_ready`` is held low, and the partition waits until its pipeline,
   return buffer, output queue and miss queue are empty. No fill can then be
   addressed to it.
3. BIST runs March C- over every macro. Invalidate does nothing in this step.
4. The valid flops, pseudo-LRU state and lane state are cleared, the done bit
   is set and requests are accepted again.

The cache is not coherent with writes to packet memory. Software must
invalidate every partition that can hold a line of a packet buffer before the
buffer is read again after it has been rewritten, and wait for the done bit.

3 Top level
===========

3.1 Shared miss table
---------------------

The miss table has 32 entries, each with a valid bit, a 26-bit line address, an
8-bit mask of waiting partitions and a state. A round-robin arbiter takes at
most one partition miss a cycle. The miss is compared with every valid entry.
It sets its partition's bit in a matching entry whose beat 0 has not yet been
broadcast, and otherwise allocates a free entry. A miss to a line whose beat 0
has been broadcast allocates a new entry. When all 32 entries are in use, no
partition miss is taken.

New entries are sent on ``mem_req_*`` one a cycle, with the entry number as
``mem_req_id``. Fill beats return on ``mem_fill_*`` with no back-pressure, in
any order between entries. Each beat is broadcast with its line address on the
spine, with a valid bit for each waiting partition, and the entry is freed
after its beat 1. An entry counts as issued from its ``mem_req`` transfer. A
beat for an entry that is not yet issued, or a beat 1 for an entry that waits
for beat 0, is dropped and counted in FILL_DROPS, and the entry keeps waiting
for its own beat. A miss that reaches the compare stage in the cycle in which
beat 0 of a matching entry is looked up is not merged and allocates a new
entry.

3.2 Post-reset drain
--------------------

The packet memory is not reset with the unit, so fills can be outstanding
across ``rst_n``. The memory returns beat 1 of every request at most
``FILL_LATENCY_MAX`` = 512 ``clk`` cycles after the request was taken. For 512
cycles after ``rst_n`` is released the table issues no request and drops every
beat. Misses are still taken and entries allocated meanwhile, so they are sent
as soon as the drain ends. A fill of a request made before the reset is
therefore never taken for a new entry that reuses its id. TABLE[8] reads 1
while the drain runs.

3.3 Spine
---------

The spine carries the fill broadcast and the misses between the table and each
partition's north edge. It is pipelined with flops in the spine channel, and
every partition receives a fill beat at the same latency. Misses use credits,
so no ready signal crosses the spine in one cycle and the partition's
``miss_ready`` comes from a flop beside its pins. Each partition holds four
credits, one for each slot of its four-entry miss queue at the table, and
``miss_ready`` is high while a credit is left and the table is not full. A
credit returns one cycle after the table's arbiter takes the miss from that
queue.

The latencies are counted in ``clk`` edges from the edge at which a transfer
is sampled to the edge at which the result is first sampled, with no other
traffic, and are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 55 15 30

   * - Path
     - Edges
     - Flops passed
   * - ``mem_fill_*`` to every partition's ``fill_*``
     - 3
     - port, row bus, spine
   * - Partition ``miss_*`` to ``mem_req_valid`` (new line)
     - 6
     - spine, table queue, compare, issue queue, next id, request

3.4 Register port
-----------------

The register port logic runs on ``reg_clk`` and is reset by ``reg_rst_n``.
A request is raised as a level on a crossing flop in the ``reg_clk`` domain
and passes a two-flop synchronizer (``glu_sync``) into the core domain. The
address, write flag and data are held stable in ``reg_clk`` flops while the
request is up, so they cross without a synchronizer (a qualified crossing).
The core domain sees the synchronized request in its idle state and performs
the access in four cycles (decode and ``cfg_*`` drive, partition register
read, data capture, result), then raises an acknowledge level, which returns
through a second two-flop synchronizer. On the acknowledge the register side
captures the read data, raises ``reg_ack`` and drops its crossing request
itself. The core domain drops its acknowledge when the request has gone, and
the register side starts the next transfer only after it sees the acknowledge
low. At the nominal clocks the core side needs about eight ``clk`` cycles
(two synchronizer edges, the start, four access steps and the acknowledge),
which is less than one ``reg_clk`` period, so ``reg_ack`` rises about three
``reg_clk`` edges after the edge that samples ``reg_req``. This figure is
derived from the RTL and was not measured.

The access is tied to the core state machine's idle state rather than to an
edge of the request, so a reset cannot make it repeat. After a core reset the
state machine starts in a state that acknowledges a request already present
without an access and with read data 0. After a register port reset the
register side starts in its completion state if ``reg_req`` stayed high
through the whole reset, and answers it with ``reg_ack`` and the reset read
data of 0, again without a new access. Otherwise it starts idle. The
crossing's read data and the held request fields have no reset, so a reset of
one domain never changes data that the other is sampling.

An access to a partition register is made over the ``cfg_*`` bus to the
selected partition, and the read data is taken in the cycle after the read.

3.5 Top size
------------

The top's own logic is counted with the partitions as black boxes. The counts
are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Level
     - Planned cells
     - Synthesized cells
   * - ``glu_top`` own logic
     - 14,000
     - 17,456
   * - ``glu_part``
     - 24,000
     - 33,291

The counts come from the synthesis stage of the flow at commit f387416, with
the partitions as black boxes in the top (``make top-synth``). The limits hold
a ceiling of twice each planned size (48,000 and 28,000 cells), because
synthesis settings alone move the count by about half. The top has 6,199
flops, most of them in the spine's fill data registers and the miss table's
queues, and 156 clock gates.

4 Clocks
========

4.1 Clocks by mode
------------------

The clock of every group of flops in each mode is given in the following
table. ``glu_clocks`` (instance ``u_clocks``) holds the phase generator, the
clock gates and the multiplexers, all placed beside the clock root.

.. list-table::
   :header-rows: 1
   :widths: 22 20 28 30

   * - Mode
     - Top's own flops
     - Partitions p = k and k+4 (column k)
     - Register port flops
   * - ``func`` (``test_mode`` 0)
     - ``clk``, 1.111 ns
     - ``clk``
     - ``reg_clk``, 10 ns
   * - ``shift`` (``test_mode`` 1, ``scan_en`` 1)
     - ``shift_ph0``
     - ``shift_ph<k>``, 10 ns
     - ``shift_ph0``
   * - ``capture`` (``test_mode`` 1, ``scan_en`` 0)
     - ``test_clk``, 2.5 ns
     - ``test_clk``
     - ``test_clk``

4.2 Phase generator
-------------------

The phase generator is a 2-bit counter on ``test_clk`` and four clock gates
(``u_phase_gate0`` to ``u_phase_gate3``). While ``scan_en`` is low the counter
is held at 0 by a synchronous load. At least one ``test_clk`` edge with
``scan_en`` low precedes every shift, so the first shift edge is always
``shift_ph0``. In shift, gate k passes edge k of every four, so ``shift_ph<k>``
rises 2.5k ns after ``shift_ph0`` and stays high for one ``test_clk`` high
time (1.25 ns). In capture every gate is enabled and passes ``test_clk``. The
counter is not scanned and has no reset, because its synchronous load defines
it before every shift.

One multiplexer for each column (``u_column_mux0`` to ``u_column_mux3``), one
for the top's flops (``u_top_mux``) and one for the register port flops
(``u_reg_mux``) select the functional clock while ``test_mode`` is 0, and
``shift_ph<k>`` (column k) or ``shift_ph0`` (top and register port) while it
is 1. In capture the enabled gates pass ``test_clk``. The phase gates are
wrappers (``glu_clock_gate``) around the kit's integrated clock gate
``ICGx1_ASAP7_75t_R``, with the test enable tied low. The kit has no clock
multiplexer, so ``glu_clock_mux`` is an ``AO22x2_ASAP7_75t_R`` (``u_cell``)
whose two AND inputs carry the clocks, with an inverter on the select. Its
select must be static, because the AND-OR can glitch while it changes, so
``test_mode`` is changed only while the clocks are stopped. Functional clock
gates are the same integrated clock gate, with the test enable driven by
``scan_en``.

4.3 Clock tree
--------------

Column clock pins lie between about 30 and 576 um from the clock root at the
planned partition size, and up to about 660 um at the size of the current
floorplan stage. The four column trunks are delay-matched to the length of
column 3, by equal routes or matched buffer chains, so every partition's clock
pin is reached at one latency. The top's own tree (spine flops, miss table and
port registers) is built to the partitions' total latency, which is the trunk
delay plus the insertion delay of the partition's timing view. The targets are
given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Latency
     - SS
     - FF
   * - Column trunk, root to partition clock pin
     - not yet measured
     - not yet measured
   * - Partition insertion delay (timing view)
     - not yet measured
     - not yet measured
   * - Target for the top's own flops
     - not yet measured
     - not yet measured

Inside the partition the clock pins of all macros hang on a tap about 60 ps
(at FF) ahead of the flop leaves. The lead covers the macros' 50 ps input hold
without hold buffers, and it gives the macro outputs, which start the long
paths, the same lead. Paths into the macros lose it from their setup margin.

5 Test
======

5.1 Scan
--------

Every flop is a scan flop except the phase generator counter and the flops of
the two reset synchronizers, which have an asynchronous reset. Each partition
has 24 chains and the top has 23 chains of its own. Every chain holds at most
300 flops, and every chain of the unit is within 2% of the longest. A chain
stays inside one level instance, so it shifts on one phase, and a chain that
crosses phases must have a lockup latch at the crossing. Each partition's
chains leave on its west edge and run to top ports through the central
channel. The top ports of each chain are timed on the phase that shifts it.

The chain count of each level follows from its flop count, as the following
table gives for the synthesis stage.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 36

   * - Level
     - Scan flops
     - Chains
     - Flops a chain
   * - ``glu_part``
     - 6,493
     - 24
     - 270 and 271
   * - ``glu_top`` own logic
     - 6,199
     - 23
     - 269 and 270

The top needs at least 21 chains for the 300-flop limit, and its chains must
stay within 2% of the partitions' 271 flops, which 23 chains of about 270
flops meet. The chain counts are set again from the stitched flop counts of
both levels. With the lane-pair compares moved off the request port
(section 2.1) the partition lost its pairs register and fell from 6,716 to
6,493 scan flops, so the top went from 22 chains of 282 flops to 23.

Chains are stitched after global placement. The scan flops are sorted from
north to south and cut into as many bands of equal count as there are chains.
Each band runs east along its upper half and back west along its lower half,
so both ends of a chain lie near the west edge, where its ports are. Inside a
band, the flops of one clock root stay together, and a lockup latch (a
transparent-low latch on the launching flop's clock) is placed wherever the
root changes. A synchronizer's first stage is followed in its chain by its own
second stage, because the first stage must drive nothing else. The ASAP7 scan
flop has only an inverted output, so every chain inverts at each flop.

The phases start 2.5 ns apart, so the bumps never feed every flop on one edge.
Every data path between flops of different phases, including the top's flops
on ``shift_ph0`` and the partitions, is a hold path in shift and is timed at
both corners.

5.2 Memory BIST
---------------

Each partition has a BIST controller (``glu_bist``) in the core domain that
runs March C- over its macros: up (w0), up (r0, w1), up (r1, w0), down (r0,
w1), down (r1, w0), up (r0). The test runs once on a solid background and
once on a checkerboard. Every macro steps through one row counter and is
compared on its own, so a fail bit names one macro. The tag and return buffer
macros sit idle once the counter passes their depth.
Write masks are all ones, and no row of a two-port macro is read and written
in one cycle. The run time is given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - BANKS
     - Cycles
     - Time at 1.111 ns
   * - 4
     - 5,124
     - 5.69 us
   * - 8
     - 2,564
     - 2.85 us

The cycle counts come from a unit simulation of ``glu_bist`` against the
project's macro models. The banks have the most rows, so they set the run
time (ten operations a row on each of two backgrounds).

6 Reset
=======

6.1 Core reset
--------------

``rst_n`` is asserted asynchronously at a reset synchronizer
(``glu_reset_sync``) in the core domain and released through its two flops.
One distribution flop for the top and one for each partition then carry it to
the top's core-domain logic and to every partition's ``rst_n`` port, which is
synchronous and taken through the partition's registered reset copy. The
edges at which the top and the partitions enter and leave reset are given in
the Gather Load Unit Interface, section 6.4. The spine's miss flops and credit
counters take the partition's reset, so a miss sent in the cycles around the
assertion is discarded together with its credit. Every functional flop uses a
synchronous reset, because no ASAP7 scan flop has an asynchronous one. The two
synchronizer flops are the only flops with an asynchronous reset, and they are
not scanned. In test mode the synchronizer is bypassed from the port.

A core reset alone empties the cache, the miss queues and the miss table and
loses every request in flight. Requests that the miss table had sent to the
packet memory are still answered after the reset, and the drain of section
3.2 keeps those fills out of the new entries. The register port domain keeps
running. A register transfer that overlaps the core reset is answered after
the release. If its access was made before the reset, it is not made again,
and if not, it is not made at all. Its read data is 0 unless its acknowledge
had already reached the register side.

6.2 Register port reset
-----------------------

``reg_rst_n`` resets the register port logic alone, through its own
synchronizer on ``reg_clk`` (the edges are given in the Gather Load Unit
Interface, section 6.4). Core traffic is not affected.
While the port is in reset ``reg_ack`` is 0. A ``reg_req`` that is high when
the port's reset begins and stays high until it ends is taken as the end of a
transfer begun before the reset. It is answered with ``reg_ack`` and read data
0 and no new access, and its access was made once or not at all. A request
that is low at any edge of the reset and raised later, during the reset or
after it, is a new transfer and is performed once.

6.3 Minimum lengths
-------------------

A reset must be long enough to reach every flop that it clears and to settle
every handshake behind it. For ``rst_n`` the handshake is the register
crossing. A register transfer already in progress may need to clear the
previous acknowledge through the acknowledge synchronizer (two ``reg_clk``
edges) and raise its crossing request (one ``reg_clk`` edge), and the request
then passes the request synchronizer (two ``clk`` edges). A reset that lasts
that long always finds the request at the core side when it ends, so the
outcome of section 6.1 is decided by the state before the reset and not by
the release timing. The steps are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Step while ``rst_n`` is low
     - ``clk`` edges
     - ``reg_clk`` edges
   * - Assertion reaches the distribution flops
     - 1
     - 
   * - Partition's registered reset copy, which also gates the handshake
       outputs
     - 1
     - 
   * - Synchronous clear of every core-domain flop
     - 1
     - 
   * - Previous acknowledge clears at the register side
     - 
     - 2
   * - Crossing request raised
     - 
     - 1
   * - Crossing request passes the request synchronizer
     - 2
     - 
   * - Total
     - 4
     - 3

At the nominal clocks this is about 31 ``clk`` cycles. For ``reg_rst_n`` the
register side must clear (one ``reg_clk`` edge) and the core side must see
the crossing request low and drop its acknowledge, which then returns through
the acknowledge synchronizer (two ``clk`` and two ``reg_clk`` edges), so the
port leaves reset with the acknowledge low. The minimum lengths, with margin
over these sums, are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Reset
     - Minimum low time
   * - ``rst_n``
     - 64 ``clk`` cycles and 4 ``reg_clk`` cycles
   * - ``reg_rst_n``
     - 4 ``reg_clk`` cycles
   * - Partition ``rst_n`` port
     - 1 ``clk`` cycle (one rising edge)

When both resets are asserted together, each must meet its own minimum, and
they can be released in either order. The partition's own reset needs one
edge, because every flop behind its
``rst_n`` port is reset synchronously and no state is cleared over several
cycles. The 512-cycle drain of the miss table runs after the release and is
not part of the reset.

7 Timing
========

7.1 Top ports
-------------

The external delays at the top ports are given in the following table. In
shift and capture the same share of the clock period is kept.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Ports
     - Clock
     - ``func`` delay
     - ``shift``, ``capture`` (of period)
   * - ``core<p>_req_*`` (the core abuts)
     - ``clk``
     - 450 ps
     - 40.5%
   * - ``core<p>_rsp_*`` (the core abuts)
     - ``clk``
     - 500 ps
     - 45.0%
   * - ``mem_*`` (across the spine)
     - ``clk``
     - 550 ps
     - 49.5%
   * - ``reg_*``
     - ``reg_clk``
     - 4 ns
     - 40.0%

Every port has a ``BUFx4_ASAP7_75t_R`` driver and a 10 fF load. A port that is
clocked by a phase in shift is timed on that phase at the boundary.

7.2 Partition ports
-------------------

The partition's budgets are derived from the top's. A core signal passes the
top port, a port buffer in the 12 um spine channel and the partition pin, so
the partition keeps the top's external delay plus 50 ps for the buffer and the
channel. Miss and fill pins meet the spine flops in the channel north of the
partition. Their budget covers the spine flop, its buffered run along the
partition's span and the clock skew between the levels, and it is held to the
550 ps that the top grants a crossing of the spine. The ``cfg_*`` pins are
driven from flops in the top logic region over the central channel, up to
about 600 um to column 3. ``rst_n`` feeds only the partition's registered
reset copy, which gates ``req_ready``, ``rsp_valid`` and ``miss_valid`` from
the next edge, so no path runs from the pin to an output. The top's last reset
distribution flop is placed in the channel beside each partition's west pins,
which gives ``rst_n`` a budget of 300 ps. The budgets in ``func`` are given in
the following table. In ``shift`` and ``capture`` the same share of the period
applies.

.. list-table::
   :header-rows: 1
   :widths: 30 40 15 15

   * - Pins
     - Derivation
     - ``func``
     - Share
   * - ``req_*``
     - 450 ps plus 50 ps of port buffer and channel
     - 500 ps
     - 45.0%
   * - ``rsp_*``
     - 500 ps plus 50 ps of port buffer and channel
     - 550 ps
     - 49.5%
   * - ``miss_*``, ``fill_*``
     - spine crossing
     - 550 ps
     - 49.5%
   * - ``cfg_*``
     - central channel run from the top logic region
     - 600 ps
     - 54.0%
   * - ``rst_n``
     - last distribution flop beside the west pins
     - 300 ps
     - 27.0%
   * - ``scan_in``, ``scan_out``
     - chain ends joined to the top's scan ports
     - 444 ps
     - 40.0%

The budgets are applied as external delays around the mean clock arrival
inside the partition, so the partition's insertion delay is not counted twice.
The partition's timing views are written from constraints without a driving
cell, one corner a session, so that the top's own buffers drive the pins.

7.3 Hold
--------

The macros need 50 ps of input hold at every corner, since their views have
one corner only. The synthesis stage counts 562 macro input pins driven
directly from flops at BANKS = 4. Padding each with about five BUFx2
(0.0729 um2 each) takes about 205 um2, 3.6% of the 5,637 um2 of synthesized
cells, before the hold paths of shift are added. The 60 ps SRAM clock tap of
section 4.3 covers the macro hold without these buffers, and the HB delay
cells are allowed for the rest of hold repair. Hold buffer area is reported
at each level against the limit of 8% of cell area.

8 Floorplan
===========

8.1 Partition
-------------

The partition outline is a 2:1 rectangle at 54% utilization. Utilization is
measured on one basis for the outline, the locked die area and the CI
floorplan check: the cell area of the synthesized netlist after scan
insertion, plus the macro area, over the core area. The outline was fixed at
RTL freeze at 185.76 x 92.88 um (17,253.4 um2), and sign-off holds the die
area within 1% of it. The current RTL, with the compares of section 2.1 off
the request port, gives 185.22 x 92.61 um (17,153.2 um2, 0.58% below). The
derivation is given in the following table for the planned size and for the
floorplan stage of the current RTL (run R12, commit 7929817).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Planned
     - Floorplan stage
   * - Cells (synthesis)
     - 24,000
     - 33,685
   * - Cell area (scan netlist)
     - 3,800 um2
     - 5,077.9 um2
   * - Macro area (section 2.7)
     - 3,950 um2
     - 3,949.6 um2
   * - Core area at 54%
     - 14,350 um2
     - 16,718 um2
   * - Core (2:1, height on the 0.27 um row grid)
     - about 170 x 85 um
     - 183.06 x 91.53 um
   * - Die (core plus 1.08 um in x and 0.54 um in y)
     -
     - 185.22 x 92.61 um
   * - Utilization on this basis
     - 54%
     - 53.88%

Placement adds taps, end caps, port buffers and repair cells, and the tree
and hold repair add more, so the placed and final figures lie above the
basis. They are reported beside it in the following table.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Figure
     - Utilization
     - Source
   * - Synthesized cells and macros over the core
     - 53.73%
     - floorplan stage of the current RTL (build/pairs_e9, flow of commit
       2b0a3c9 with the comparator change of section 2.1)
   * - Placed, with taps and repair
     - 56.23%
     - placement stage of the same run
   * - Final, fill and decap left out
     - 58.29%
     - run R8 (commit dc1837d), on the RTL before the comparator change

The request register, coalescer and response register lie in a 10.8 um strip
along the north edge. The data banks stack two high at the east and west ends
(2 x 42.0 um plus a 1.08 um gap, 85.1 um of the 96.7 um core height), with
their pin edges facing the centre. The banks' pins are on their west edge in
R0, so the east stack is placed R0 and the west stack is mirrored about the y
axis (MY). The four return buffer and two tag macros stand in one row of
67.2 um, centred below the north strip, with 4.32 um between them. Every macro
pin edge has a 4.32 um soft placement blockage in front of it for the pin
escapes, and every macro has a row halo of 2.16 um in x and 1.08 um in y.
The crossbar logic lies between the bank stacks and the middle row, which
leaves it about 42 um on each side. Macros are never rotated, so their M4
supply pins stay horizontal under the M5 straps.

The 1,119 north pins lie on M5 and M3 in turn, in the order given in the
Gather Load Unit Interface, section 7, at an even pitch of 0.126 um between
0.12 and 0.88 of the die width (x = 22.2 to 163.0 um). No pin stands above a
bank, since only M5 and M6 are free over a bank and the strip between the
banks and the north edge is 7 um high (runs E11 and E12). The pitch is
about three and a half M3 tracks (36 nm) or two and a half M5 tracks
(48 nm), and each layer has one pin in about seven M3 or five M5 tracks. The
104 west pins lie on M4 over the middle 70% of the west edge. The pin counts
are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Group
     - Pins
     - Edge
   * - ``miss_*``
     - 28
     - north
   * - ``fill_*``
     - 284
     - north
   * - ``rsp_*``
     - 272
     - north
   * - ``req_*``
     - 535
     - north
   * - Clock, reset, test, scan and ``cfg_*``
     - 104
     - west

8.1.1 Lane-pair comparator array
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 120 lane-pair comparators of section 2.1 take the line address bits
(31:6) of the head entry, 26 bits a lane. Each comparator is mapped on its
own and makes its own complements, so it takes one net for each address bit
of its two lanes, and a lane bus is 26 wires (run E10, commit 1ba58bf).
Placed as a triangle, comparator (i, j) of lanes i < j sits in row i and
column j, and lane k's bus runs down column k to the diagonal and then east
along row k. Every column and every row then carries one bus, and the cut
along the top of the array carries all 16 (416 wires).

The ASAP7 track pitches give the routing capacity in the following table.
Half of it is counted for the buses, and the other half is left to cell
pins, vias and the nets that cross the array.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Layer
     - Direction
     - Pitch
     - Tracks an um
   * - M2
     - horizontal
     - 36 nm
     - 22.2 (six of seven a row), half of them left to cell pins
   * - M3
     - vertical
     - 36 nm
     - 27.8
   * - M4
     - horizontal
     - 48 nm
     - 20.8
   * - M5
     - vertical
     - 48 nm
     - 19.4 beside the straps
   * - M6
     - horizontal
     - 64 nm
     - 6.6 outside the top's bands and the straps

Vertically, 416 wires at half of 47.2 tracks an um need 17.6 um, against
the 35.0 um slot between the tag macros and the east banks (x 128.6 to
163.6 um). Horizontally, 26 wires at half of 38.5 tracks an um need 1.35 um
a row, and the largest comparator (5.58 um2) needs 4.05 um at 70% fill in a
2.19 um column. The box is then 35.0 x 63.2 um (y 18.4 to 81.5 um, with a
2.4 um band of the lanes' multiplexers on top). That triangle (run E10a)
overflowed global route by 10,333 with M2 to M4 at half capacity over the
box, and a short detailed route of the box left 8,995 markers, against 0
overflow and 3,036 markers for the placer's own arrangement (run E10). The
comparators are therefore placed by the placer (the partition comparator
array record).

8.2 Top
-------

The unit is two rows of four partitions with the top logic region at the
centre of the die, between columns 1 and 2, over the full die height. Row 0
(p = 0 to 3, west to east) is placed R0 with its north edge towards the die's
north edge. Row 1 (p = 4 to 7) is mirrored about the x axis (MX), so its pin
edge faces south and its pin order along x is unchanged. A 12 um spine
channel lies between each row's pin edge and the die edge. It holds the port
buffers, the fill and miss pipeline flops and the east-west fill and miss
buses on M2, M4 and M6, while the core signals cross it north to south on M3,
M5 and M7. A west channel lies between column 0 and the die's west edge,
because the partition's clock, reset, test, scan and ``cfg_*`` pins lie on its
west edge and need top-level space outside them. The channels between columns
0 and 1 and between columns 2 and 3 are 12 um wide, and the rows are
separated by a 12 um central channel, which carries the column clock trunks,
the reset and the ``cfg_*`` nets west and east from the region. Column 2's
west pins face the region. About 1,000 nets cross each face of the region
(section 8.2.1), which the three horizontal channels cannot carry alone, so
the top also routes east-west on M6 over the partitions, in 16 bands of
2.4 um that the partition keeps free by routing blockages, one in the middle
of each gap between its M6 strap pairs (38.4 of its 92.88 um height). The
partition's abstract blocks every layer up to M5 whole and M6 everywhere
outside the bands and its supply pins, so it is fixed before the partition is
routed. Each scan or configuration net of a partition gets one repeater in
every gap between columns that lies between its pin and its far end, and
``cfg_addr`` and ``cfg_we``, which reach every partition, are split along the
central channel with a repeater in each gap.

The die size is derived in the following table, for the planned partition
and for the partition as it is routed.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Planned
     - Routed partition
   * - Partition die
     - 170 x 85 um
     - 185.76 x 92.88 um
   * - Width: west channel, four partitions, two column channels, top logic
       region, margin
     - 12 + 680 + 24 + 50 + 1, about 767 um
     - 11.664 + 743.04 + 23.328 + 49.68 + 1.08 = 828.79 um
   * - Height: two partitions, central channel, two spine channels
     - 170 + 12 + 24, about 206 um
     - 185.76 + 11.88 + 23.76 = 221.40 um
   * - Die
     - about 767 x 206 um
     - 828.79 x 221.40 um, 0.183 mm2

Partition copies stand at multiples of 0.432 um in x, the common multiple of
the site and the M3 and M5 track pitches, so that their pins line up with the
top's tracks. The spine channel is measured from the pin edge to the die edge
and holds the 1.08 um core margin, and so does the margin east of column 3.

Each spine channel carries one fill bus (256 data bits, 26 address bits, the
beat number and a valid bit for each partition of its row) and the miss
signals of four partitions, about 400 east-west wires. The 12 um channel offers
about 330 M2, 250 M4 and 187 M6 tracks, and the pipeline flops and buffers use
part of M2.

The flops at a boundary are placed from the pins that they serve. Each spine
port's fill and miss flops stand in the spine channel directly outside its
partition's ``fill_*`` and ``miss_*`` pins, which lie in the first 52 um of the
pin edge from its west end, in at most 13 rows nearest the pin edge. Each partition's last reset distribution flop stands beside
its ``rst_n`` pin, in the gap west of the partition. The partition's budgets
for ``rst_n``, ``miss_*`` and ``fill_*`` assume these positions.

The core ports of partition p lie on the die edge directly outside its pin
edge, in the same order and on the same layer. ``mem_*`` (296 pins) lies on
the north edge above the top logic region. ``clk``, ``test_clk``, ``reg_clk``,
``rst_n``, ``reg_rst_n``, ``test_mode``, ``scan_en`` and ``reg_*`` (82 pins) lie
on the south edge below it, followed by the scan ports of the top's own 22
chains. The scan ports of the partitions in columns 0 and 1 lie on the west
edge and those of columns 2 and 3 on the east edge, each at the height of the
partition pin that it reaches, so that no scan net crosses the region.

8.2.1 Top logic region
~~~~~~~~~~~~~~~~~~~~~~

The region holds the miss table, the register port, the reset synchronizers
and distribution, the phase generator, the clock multiplexers and the clock
root. The miss table and the clocking stand in a 110.7 um band across its
middle, centred on the clock root's row, so that the table's compare and
allocate paths stay short. The fill broadcast registers, the packet-memory
port's registers and the register port go to the end of the region nearer
the pins and flops that their nets reach. The region's rows at the height of
the spine channels hold only port buffers and the cells that repair adds.

The width of the region is derived from the cells that it holds and from the
wiring that enters it. The first floorplan put a 30.24 um region at the west
end. After its clock tree stage (run T9, commit 342c6cc) that region held the
cells given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Class
     - Cells
     - Area (um2)
   * - Port buffers
     - 530
     - 43.6
   * - Repeaters and repair buffers
     - 1,562
     - 398.6
   * - Clock tree
     - 1,717
     - 392.8
   * - Hold cells
     - 1,713
     - 174.6
   * - Logic
     - 12,488
     - 2,259.7
   * - Total, over 6,292 um2 of rows (52.0%)
     - 18,010
     - 3,269.3

T9's detailed route left 22,247 of its 25,811 markers in the west 50 um of
the die. The routed wires over its region filled 59% of the M3, 49% of the M5
and 28% of the M7 tracks, about 930 north-south wires at every height, and
77% of M3 and M5 where the central channel enters it. 81% of that wire lay
on nets of synthesized logic and repair buffers, which a 30 um strip spreads
over the full die height. 1,606 nets crossed the region's east face. T9's central channel,
which routed with 131 markers, used 30% of its M2 and 27% of its M4 tracks,
and its spine channels, with 793 and 2,606 markers, 41% to 56%.

The region at the centre keeps the same logic, tree, hold and repair cells,
with the port buffers of ``mem_*`` and the south-edge ports, about
3,260 um2. Its width is chosen so that these cells fill at most 30% of its
rows (219.24 um high), and the 930 north-south wires at most 30% of its M3,
M5 and M7 tracks (64.2 a micron), the use at which T9's central channel
routed nearly clean:

* cells: 3,260 / (0.30 x 219.24) = 49.6 um;
* north-south wires: 930 / (0.30 x 64.2) = 48.3 um.

The region is therefore 49.68 um wide (115 steps of 0.432 um). The nets that
cross its faces, counted after placement in run FP3 (commit af54687), are
given in the following table. Each face takes between a half and two thirds
of T9's single face, since the fill rows leave the region through both
faces.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Face
     - Spine channels
     - Over partitions and column channels
     - Total
   * - West (columns 0 and 1)
     - 591
     - 283
     - 874
   * - East (columns 2 and 3)
     - 645
     - 440
     - 1,085
   * - T9, east face of the west region
     - 658
     - 948
     - 1,606

After FP3's clock tree stage the region held 18,673 cells (3,508 um2) over
10,690 um2 of rows (32.8%, 41.6% in the miss table's band), and global route
had no overflow.

9 Power
=======

9.1 Grid
--------

The partition grid has M1 and M2 rails on every cell row, vertical M5 straps
and horizontal M6 straps, and the macros' M4 supply pins are joined to the M5
straps above them. The partition's M6 straps are its supply pins. The
partition's layers are given in the following table, with the values of the
power grid stage.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Layer
     - Use
     - Width (um)
     - Spacing (um)
     - Pitch (um)
   * - M1, M2
     - rails
     - 0.018
     - 
     - 0.54
   * - M5
     - straps
     - 0.120
     - 0.072
     - 5.4
   * - M6
     - straps, pins
     - 0.288
     - 0.096
     - 5.4

The top grid adds M7, M8 and M9 straps over the whole die and connects to the
partitions' M6 pins.

9.2 Bumps
---------

VDD and VSS bumps form one array on a 50 um pitch in x and y across the die,
with the two rails alternating in a checkerboard, so the four nearest
neighbours of every bump are of the other rail and each rail has half the
sites. Two arrays offset by 25 um in x and y are not possible, because they
would place a VDD and a VSS bump 35.4 um apart on a 50 um bump pitch. The
array is centred on the die with every pad inside it. The bump script reads
the die and the M9 straps from the power grid database, so the map follows a
change of the die.

Each bump is modelled as a 16 um pad footprint on the M9 straps of its own
rail. The M9 straps of each rail are 1.6 um wide at 8 um pitch, so every pad
covers two straps of each rail wherever it lies, and the straps need not
follow the bump grid. Sign-off gets each footprint as feed points
(``power.sources``) 1.6 um apart along those two straps, over the length that
the pad covers. No other source is given at the top. The bump script fails
when two bumps are closer than 50 um, when a bump has no strap of its rail
under its pad, or when the two rails' bump counts differ by more than one.

On the die of run T9 (809.35 x 221.40 um) the array has 16 columns and
5 rows, 40 bumps of each rail with 640 VDD and 680 VSS feed points, and each
rail has a bump every 70.7 um on the diagonal. Each bump therefore carries
about twice the current of the former two arrays (80 VDD and 64 VSS bumps).
On T9's routed database in ``func`` the top's own IR check moved from 0.35%
to 0.62% (VDD) and from 0.32% to 0.61% (VSS) at the partitions, and from
0.69% to 0.98% (VDD) and from 1.20% to 1.30% (VSS) at the top's own cells,
within the top's 1.8%, so the M8 and M9 straps are kept (Bump Map and SRAM
Power IR Runs, section 2, commits d7f5393 and 861b179).

9.3 IR drop budget
------------------

The limit of 3% per rail at 1.25 times the worst power equals 2.4% at the
worst power, because the static drop is linear in current. The partition takes
0.6% and the top 1.8%, since their drops add. The worst power in ``func`` is
the scattered-gather workload in every partition, and in ``shift`` a shift
workload with 50% toggle. Both modes are run at both levels.

The SRAM power used for IR is, for each macro, the higher of two figures:
the estimate of 1.5 mW (``fakeram_256x64``), 0.8 mW (``fakeregfile_64x64``)
or 0.5 mW (``fakeregfile_32x46``) an instance, and the internal and leakage
power that the macro's Liberty view gives under the mode's workload, which
the power count includes. Where the view gives less, the partition's sign-off
configuration for that mode adds the difference to each instance as macro
power (``power.macro_mw``). Both figures rest on the platform's fake SRAM
views and are estimates. The figures used are given in the following table,
an instance at TT, from the partition's power runs ``ir_part_func`` and
``ir_part_shift`` on the database of run R8 (commit fbf5444).

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 20 19

   * - Macro
     - Estimate (mW)
     - View, ``func`` (mW)
     - View, ``shift`` (mW)
     - Used in ``func`` (mW)
     - Used in ``shift`` (mW)
   * - ``fakeram_256x64``
     - 1.5
     - 2.57 to 2.60
     - 0.398
     - view
     - 1.500, view and 1.102 added
   * - ``fakeregfile_64x64``
     - 0.8
     - 4.98
     - 0.667
     - view
     - 0.801, view and 0.134 added
   * - ``fakeregfile_32x46``
     - 0.5
     - 4.98
     - 0.667
     - view
     - 0.667, view

In ``func`` every view is above its estimate, so nothing is added and the ten
macros draw 40.20 mW of the partition's 47.09 mW. At the 10 ns shift period
the views of the data banks and the return buffer fall below their estimates,
so the macros draw 10.54 mW in place of 5.59 mW, and the partition's shift
power rises from 9.50 to 14.44 mW. Its shift IR drop goes from 0.109% to
0.110% (VDD) and from 0.107% to 0.109% (VSS), against 0.6%. The top counts
each partition at its ``func`` power in both modes.

The partition's own run feeds its M6 pins along their whole length, as the
sign-off command does for a block, and the top ties each partition's pin
shapes together. In the engine a partition is fed only where the top's M7
straps land on its M6 pins, one landing of each rail every 10.8 um, so the
drop along M6 between the landings is counted at neither level. The top's own
IR check bounds it on the partition's own grid fed only at those landings, for
one partition of each column, because the columns stand at different offsets
to the M7 straps. The worst points are the tag and return buffer macros, whose
current reaches M6 near their centres. The bound is given in the following
table, from run T9's database with partition R8 in ``func`` (commit 9882dac).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Partition fed
     - VDD
     - VSS
   * - Along its M6 pins (sign-off)
     - 0.35%
     - 0.31%
   * - At the M7 landings, worst column
     - 1.08% (column 0)
     - 1.09% (column 2)
   * - On M6 between the landings
     - 0.72%
     - 0.77%

The partition's 0.6% is therefore not met once the landings are counted.
With the top's drop at the partitions (0.62% VDD, 0.61% VSS) the engine
reads 1.70% on each rail, within 2.4%.

No figure is estimated for ``fakeram7_128x64``. One is needed before an IR run
at BANKS = 8.

10 Protocol models
==================

The ordering and replay rules of the miss path were model-checked with Rumur
before their RTL was written. The message model covers the partitions, spine,
miss table and packet memory with three partitions, two lines and three table
entries, and two core resets in a run. The pipeline model covers one set of
two ways in the partition cycle by cycle, with three lines, three miss queue
entries, three waiting slots and two hit queue places. What each model leaves
out is stated in the Gather Load Unit Miss Protocol. Both pass with
``model/murphi/run.sh`` (126,921 and 73,371 states).

The models pass only with the following rules, which this specification
states in sections 2.5, 3.1 and 6.1:

1. An entry counts as issued from its ``mem_req`` transfer. A beat for an
   entry that is allocated but not yet issued is dropped.
2. A beat 1 for an entry that waits for beat 0 is dropped, and the entry keeps
   waiting for its beat 0.
3. Misses are taken and entries allocated during the post-reset drain, but
   none is issued until it ends.
4. The spine's miss flops and credit counters are reset with the partitions,
   and the table takes no miss while it is in reset.
5. A line request or replay is issued only while the hit queue has a place for
   it and for every line request ahead of it in the tag stages.
6. The victim choice excludes a way that the compare stage hits in the same
   cycle, and a hit protects its way until its last bank read is issued.
7. A miss merges into a pending entry of its line in every state up to the
   entry's release, including the tag write and replay states.

Each fault that the models found on a faulty copy is a testbench case, as the
following table gives.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Failing sequence
     - Testbench case
   * - ``rst_n`` with requests outstanding, a new miss reuses an id and the
       old beat arrives
     - top, stale beats on reused ids after release
   * - A second partition misses a line after beat 0 of its entry was
       broadcast
     - top, miss to a line whose fill has started
   * - A miss in the cycles around the assertion of ``rst_n``
     - top, misses through the assertion, full credits after reset
   * - A beat for an allocated id not yet issued, and beat 1 before beat 0
     - top, unexpected beats dropped and counted
   * - Line requests to one pending line beyond the waiting slots, with
       replays pending
     - partition, miss queue overflow without deadlock
   * - A victim chosen while a hit to that way is in tag compare
     - partition, hit one cycle behind a miss to the same set
   * - A lookup that reads the tag in the cycle before the tag write of its
       line
     - partition, request right behind a beat 1 fill
   * - Hit queue full while fills take bank cycles
     - partition, fills under a full stream of hits

11 Verification
===============

The self-checking testbenches of both levels are written from this
specification and the Gather Load Unit Interface, and a transaction-level
reference model gives the expected responses. The sustained scattered-gather
run of each testbench measures the throughput and gives the activity for
power. The figures that the testbenches print are given in the following
table, with the values of the RTL as measured.

.. list-table::
   :header-rows: 1
   :widths: 28 10 34 28

   * - Figure
     - Limit
     - Run
     - Measured
   * - ``hit_latency_cycles``
     - 10
     - partition ``test=latency``, top ``test=hit_latency``
     - 9 at both levels
   * - ``contiguous_warp_cycles``
     - 2
     - partition ``test=contiguous``
     - 2.00
   * - ``scattered_warp_cycles``
     - 16
     - partition ``test=scattered``
     - 16.00
   * - ``miss_issue_cycles``
     - 1.0
     - top ``test=miss_burst``
     - 1.000

The figures come from ``signoff run signoff/glu_part.toml --only
design,bench`` and ``signoff run signoff/glu_top.toml --only design,bench`` on
the current RTL, in which all twelve runs of each testbench passed.

The project's own scripts cover what sign-off does not measure: a scan shift
simulation through every chain starting from unknown state, memory BIST on the
final netlists, a four-state reset simulation in which no control output is
unknown after reset, flat timing across the hierarchy, SLVT share, hold buffer
area, utilization, channel widths, chain lengths and balance, and pin edges.

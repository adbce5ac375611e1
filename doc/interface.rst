=====================================
Gather Load Unit Interface
=====================================

The gather load unit has two hardened levels. ``glu_part`` is the partition
that serves one SIMT core, and ``glu_top`` holds eight partitions, the shared
miss table, the packet-memory port, the register port and the test clocking.
This document gives what is seen at the ports and registers of both levels.
Sizes are the values of ``glu_pkg`` (``LANES`` = 16, ``SLOTS`` = 32,
``BANKS`` = 4, ``PART_CHAINS`` = 24, ``TOP_CHAINS`` = 23, ``PARTS`` = 8,
``MT_ENTRIES`` = 32, ``FILL_LATENCY_MAX`` = 512). Port timing budgets are
given in the Gather Load Unit Specification, section 7.

1 Data formats
==============

1.1 Addresses
-------------

Every lane carries a 32-bit byte address. Bits 1:0 are ignored, so a lane
always reads an aligned 32-bit word. The fields of a lane address are given in
the following table.

.. list-table::
   :header-rows: 1
   :widths: 20 15 65

   * - Field
     - Bits
     - Use
   * - Line
     - 31:6
     - 64-byte line address (26 bits), as sent on ``miss_addr`` and
       ``mem_req_addr``
   * - Tag
     - 31:11
     - compared in the tag lookup (21 bits)
   * - Set
     - 10:6
     - tag and bank index (32 sets)
   * - Word
     - 5:3
     - 8-byte word within the line
   * - Half
     - 2
     - 0 selects word bits 31:0, 1 selects word bits 63:32

The data of lane i is ``word[32*addr[2] +: 32]`` of the word that its address
selects.

1.2 Warp request
----------------

A warp request carries sixteen lane addresses, a lane mask and a warp slot.
Lane i uses ``req_addr[32*i +: 32]`` and ``req_mask[i]``. Lanes whose mask bit
is 0 are not read, and their addresses are ignored.

1.3 Response beats
------------------

A warp is answered half by half. Half h holds lanes 8h to 8h+7. One response
beat is sent for each half that has at least one active lane, with the fields
of the following table.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Field
     - Value
   * - ``rsp_slot``
     - warp slot of the request
   * - ``rsp_half``
     - h
   * - ``rsp_mask``
     - ``req_mask[8h +: 8]``
   * - ``rsp_data[32*i +: 32]``
     - data of lane 8h+i when ``rsp_mask[i]`` is 1, undefined otherwise

A request whose lane mask is 0 is answered with exactly one beat (half 0, mask
0, data undefined) and makes no line request.

1.4 Fill beats
--------------

A line is filled in two 256-bit beats. Beat b carries words 4b to 4b+3, and
word 4b+k is ``data[64*k +: 64]``. Beat 0 of a request always arrives before
its beat 1, not necessarily in the next cycle. Beats of different requests can
interleave (A0, B0, A1, B1).

2 Partition ports
=================

Every partition signal is sampled on the rising edge of ``clk``. The
partition's ports are given in the following table. The partition's logic and
outputs follow a registered copy of ``rst_n``, one ``clk`` edge behind the
pin. The reset value holds from the edge after the first edge that samples
``rst_n`` low, and for ``cfg_rdata`` from one edge later.

.. list-table::
   :header-rows: 1
   :widths: 17 7 7 8 12 49

   * - Port
     - Dir
     - Width
     - Edge
     - Reset value
     - Meaning
   * - ``clk``
     - in
     - 1
     - west
     - 
     - core clock (a shift phase or ``test_clk`` in test)
   * - ``rst_n``
     - in
     - 1
     - west
     - 
     - synchronous reset, active low
   * - ``test_mode``
     - in
     - 1
     - west
     - 
     - static, 1 in shift and capture
   * - ``scan_en``
     - in
     - 1
     - west
     - 
     - scan shift enable, holds every macro enable off while 1
   * - ``scan_in``
     - in
     - 24
     - west
     - 
     - scan chain inputs
   * - ``scan_out``
     - out
     - 24
     - west
     - 0 in RTL
     - scan chain outputs (constant 0 before scan insertion)
   * - ``cfg_sel``
     - in
     - 1
     - west
     - 
     - register bus select
   * - ``cfg_we``
     - in
     - 1
     - west
     - 
     - register write
   * - ``cfg_addr``
     - in
     - 2
     - west
     - 
     - register address
   * - ``cfg_wdata``
     - in
     - 16
     - west
     - 
     - register write data
   * - ``cfg_rdata``
     - out
     - 32
     - west
     - 0
     - register read data
   * - ``req_valid``
     - in
     - 1
     - north
     - 
     - warp request valid
   * - ``req_ready``
     - out
     - 1
     - north
     - 0
     - warp request accepted when both are 1
   * - ``req_addr``
     - in
     - 512
     - north
     - 
     - lane addresses
   * - ``req_mask``
     - in
     - 16
     - north
     - 
     - active lanes
   * - ``req_slot``
     - in
     - 5
     - north
     - 
     - warp slot
   * - ``rsp_valid``
     - out
     - 1
     - north
     - 0
     - response beat valid
   * - ``rsp_ready``
     - in
     - 1
     - north
     - 
     - response beat taken when both are 1
   * - ``rsp_data``
     - out
     - 256
     - north
     - undefined
     - data of eight lanes
   * - ``rsp_slot``
     - out
     - 5
     - north
     - undefined
     - warp slot
   * - ``rsp_half``
     - out
     - 1
     - north
     - undefined
     - half of the warp
   * - ``rsp_mask``
     - out
     - 8
     - north
     - undefined
     - active lanes of the half
   * - ``miss_valid``
     - out
     - 1
     - north
     - 0
     - line miss to the shared miss table
   * - ``miss_ready``
     - in
     - 1
     - north
     - 
     - miss taken when both are 1
   * - ``miss_addr``
     - out
     - 26
     - north
     - undefined
     - line address of the miss
   * - ``fill_valid``
     - in
     - 1
     - north
     - 
     - fill beat valid, never stalled
   * - ``fill_beat``
     - in
     - 1
     - north
     - 
     - beat number (0 or 1)
   * - ``fill_addr``
     - in
     - 26
     - north
     - 
     - line address of the beat
   * - ``fill_data``
     - in
     - 256
     - north
     - 
     - four words of the line

3 Top ports
===========

The top's ports are given in the following table. ``core<p>`` stands for
``core0`` to ``core7``, with the same fields and meanings as the partition's
``req_*`` and ``rsp_*`` ports. Cores 0 to 3 lie on the north edge and cores 4
to 7 on the south edge.

.. list-table::
   :header-rows: 1
   :widths: 22 6 7 11 10 44

   * - Port
     - Dir
     - Width
     - Clock
     - Reset value
     - Meaning
   * - ``clk``
     - in
     - 1
     - 
     - 
     - core clock, 1.111 ns
   * - ``rst_n``
     - in
     - 1
     - async
     - 
     - core domain reset, active low
   * - ``test_clk``
     - in
     - 1
     - 
     - 
     - test clock, 2.5 ns
   * - ``test_mode``
     - in
     - 1
     - static
     - 
     - 1 in shift and capture
   * - ``scan_en``
     - in
     - 1
     - ``test_clk``
     - 
     - scan shift enable
   * - ``scan_in``
     - in
     - 215
     - phase
     - 
     - scan chain inputs (section 3.1)
   * - ``scan_out``
     - out
     - 215
     - phase
     - 0 in RTL
     - scan chain outputs (section 3.1)
   * - ``reg_clk``
     - in
     - 1
     - 
     - 
     - register port clock, 10 ns, asynchronous to ``clk``
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - 
     - register port reset, active low
   * - ``reg_req``
     - in
     - 1
     - ``reg_clk``
     - 
     - register request
   * - ``reg_ack``
     - out
     - 1
     - ``reg_clk``
     - 0
     - register acknowledge
   * - ``reg_we``
     - in
     - 1
     - ``reg_clk``
     - 
     - 1 for a write
   * - ``reg_addr``
     - in
     - 8
     - ``reg_clk``
     - 
     - register address
   * - ``reg_wdata``
     - in
     - 32
     - ``reg_clk``
     - 
     - write data
   * - ``reg_rdata``
     - out
     - 32
     - ``reg_clk``
     - undefined
     - read data, valid while ``reg_ack`` is 1 after a read
   * - ``mem_req_valid``
     - out
     - 1
     - ``clk``
     - 0
     - line request to packet memory
   * - ``mem_req_ready``
     - in
     - 1
     - ``clk``
     - 
     - request taken when both are 1
   * - ``mem_req_addr``
     - out
     - 26
     - ``clk``
     - undefined
     - line address
   * - ``mem_req_id``
     - out
     - 5
     - ``clk``
     - undefined
     - miss table entry of the request
   * - ``mem_fill_valid``
     - in
     - 1
     - ``clk``
     - 
     - fill beat valid, never stalled
   * - ``mem_fill_id``
     - in
     - 5
     - ``clk``
     - 
     - entry that the beat answers
   * - ``mem_fill_beat``
     - in
     - 1
     - ``clk``
     - 
     - beat number (0 or 1)
   * - ``mem_fill_data``
     - in
     - 256
     - ``clk``
     - 
     - four words of the line
   * - ``core<p>_req_*``
     - both
     - 535
     - ``clk``
     - ``req_ready`` 0
     - warp request of core p
   * - ``core<p>_rsp_*``
     - both
     - 272
     - ``clk``
     - ``rsp_valid`` 0
     - response of core p

3.1 Scan ports
--------------

The scan ports are ``PARTS`` x ``PART_CHAINS`` + ``TOP_CHAINS`` bits wide.
Partition p owns ``scan_in`` and ``scan_out`` bits ``[24p +: 24]`` and shifts
on the phase of its column (``shift_ph<k>``, k = p mod 4). The top's own chains
use the bits from 192 upwards and shift on ``shift_ph0``. Every chain holds at
most 300 flops.

4 Protocols
===========

4.1 Valid and ready
-------------------

A transfer on ``req``, ``rsp``, ``miss`` and ``mem_req`` takes place at a
rising edge of ``clk`` at which both valid and ready are 1. The following rules
hold on every such interface.

* Once valid is 1, the sender holds valid and every payload bit stable until
  the transfer.
* The receiver can change ready at any time. Ready never depends on the valid
  or payload of the same interface in the same cycle.
* No transfer takes place while the logic behind the port is in reset.

The core must follow the same rules on ``req``. The partition makes no
assumption about the number of cycles between a response beat and
``rsp_ready``.

4.2 Fills
---------

``fill_valid`` and ``mem_fill_valid`` have no ready. A beat is taken in the
cycle that it is presented.

At the memory port, each issued ``mem_req_id`` is answered by beat 0 and then
beat 1, and beat 1 arrives at most ``FILL_LATENCY_MAX`` (512) ``clk`` cycles
after the request was taken. An id is not issued again until its beat 1 has
arrived. A beat whose id is not an issued entry waiting for that beat number is
dropped and counted in ``FILL_DROPS``.

At the partition, the top broadcasts each beat with its line address to the
partitions waiting for that line, at the same latency to every partition. A
partition takes a beat whose line is pending in its own miss queue and waiting
for that beat number. Every other beat is dropped and counted in ``DROPS``.

4.3 Warp slots
--------------

A warp slot is in flight from the acceptance of its request until its last
response beat has been taken. The core should reuse a slot only after that. A
request for a slot that is in flight is accepted into the request queue and
waits at its head until the slot's last beat has been taken. It is then served
normally. Requests behind it wait too, so ``req_ready`` can fall.

4.4 Response order
------------------

Half 0 of a warp is always sent before half 1 of the same warp. Halves of
different warps can interleave, and warps can complete out of order.

4.5 Partition register bus
--------------------------

The ``cfg_*`` bus is in the core domain and is driven by the top. A write
takes place in a cycle with ``cfg_sel`` and ``cfg_we`` at 1. A cycle with
``cfg_sel`` at 1 and ``cfg_we`` at 0 is a read. ``cfg_rdata`` shows the
selected register from the next cycle and holds that value until the next
read.

4.6 Register port
-----------------

The register port is a four-phase handshake on ``reg_clk``:

1. The requester raises ``reg_req`` with ``reg_we``, ``reg_addr`` and
   ``reg_wdata`` stable.
2. ``glu_top`` performs the access once in the core domain and raises
   ``reg_ack``. For a read, ``reg_rdata`` is valid while ``reg_ack`` is 1.
3. The requester lowers ``reg_req``.
4. ``glu_top`` lowers ``reg_ack``. The next request can then start.

The request crosses to ``clk`` through a two-flop synchronizer, and the
acknowledge returns through a second one. The address and data are held
stable across the crossing, so they need no synchronizer. An access therefore
takes a few cycles of both clocks (Gather Load Unit Specification,
section 3.4). Each transfer performs its core-domain access exactly once,
never twice. The outcome of a transfer that overlaps a reset is given in
section 6.4.

4.7 Latency and throughput
--------------------------

Latency is counted from the rising edge at which a request is accepted
(edge 0) to the first rising edge at which ``rsp_valid`` is sampled at 1
(edge N). Throughput is measured in steady state with ``rsp_ready`` held at 1,
as the number of cycles between the acceptances of consecutive warps. The
bounds are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Case
     - Bound
   * - One-line hit (every active lane in one cached line), no other traffic,
       first response beat
     - N at most 10
   * - Contiguous warps that hit (16 lanes, consecutive 4-byte addresses in
       one line), back to back
     - one warp every 2 cycles
   * - Warps scattered over 16 lines, all hits, back to back
     - one warp every 16 cycles
   * - Burst of up to 32 misses to distinct lines (the entries of an empty
       table) from all partitions, with ``mem_req_ready`` at 1
     - one ``mem_req`` transfer every cycle

The memory port rate is the number of cycles from the first to the last
``mem_req`` transfer of the burst, plus one, divided by the number of
transfers.

5 Registers
===========

5.1 Partition registers
-----------------------

The partition registers are reached over ``cfg_*`` and are given in the
following table. Addresses are register numbers. Bits not listed read 0 and
are ignored on write.

.. list-table::
   :header-rows: 1
   :widths: 8 12 10 70

   * - Addr
     - Name
     - Access
     - Bits
   * - 0
     - CONTROL
     - W
     - [0] start BIST, [1] start invalidate. BIST starts when both are 1.
       Reads 0.
   * - 1
     - STATUS
     - R
     - [0] BIST busy (from the accepted start, drain included), [1] BIST
       done (sticky until the next BIST start), [2] invalidate busy (from the
       accepted start, drain included), [3] invalidate done (sticky until the
       next invalidate start), [4] idle (no request in flight), [31:16] BIST
       fail, one bit a macro
   * - 2
     - HITS
     - R
     - [15:0] line requests from the coalescer that hit, [31:16] those that
       miss, merged ones included. Replays are not counted. Both wrap.
   * - 3
     - DROPS
     - R
     - [15:0] fill beats dropped, saturating at 16'hFFFF

The BIST fail bits of STATUS are given in the following table. Bits above the
last macro read 0.

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - Bit
     - BANKS = 4
     - Macro
   * - 16, 17
     - 16, 17
     - tag macros 0 and 1
   * - 18 + b
     - 18 to 21
     - data bank b
   * - 18 + BANKS + m
     - 22 to 25
     - return buffer macro m

A start of BIST or invalidate while either is busy is ignored. Both start only
from idle, as section 6.3 describes. A register write while ``rst_n`` is low is
ignored.

5.2 Top registers
-----------------

The top registers are reached over the register port and are given in the
following table. An address that is not listed reads 0 and ignores writes.
Bits not listed read 0 and are ignored on write.

.. list-table::
   :header-rows: 1
   :widths: 12 16 10 62

   * - Addr
     - Name
     - Access
     - Bits
   * - 0x00
     - ID
     - R
     - 32'h474C_0001
   * - 0x01
     - CONTROL
     - W
     - [7:0] start BIST in partition p, [15:8] start invalidate in partition
       p. A write of 1 starts, and nothing is stored. Reads 0.
   * - 0x02
     - FILL_DROPS
     - R/W
     - [15:0] fill beats dropped at the memory port, saturating. Any write
       clears it.
   * - 0x03
     - TABLE
     - R
     - [5:0] miss table entries in use, [8] post-reset drain active
   * - 0x10 + p
     - PART_STATUS
     - R
     - STATUS of partition p
   * - 0x18 + p
     - PART_COUNT
     - R
     - HITS of partition p

6 Concurrent requests
=====================

6.1 Cache and miss path
-----------------------

The following table gives the outcome where requests meet on one line, set,
entry or resource. In every case each active lane receives the data that the
packet memory held for its line when the line was filled.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Two warps read one line
     - Each warp makes its own line request. Both hit, or the second misses
       and is merged into the pending miss queue entry, so the line is
       requested once. Which warp completes first is free.
   * - Two line requests of one warp share a return buffer row
     - Each half is written over as many cycles as its line requests need.
       The half is read in the cycle after its last write. There is no bypass.
   * - A request for a line whose fill is pending
     - The line is not valid until its tag is written after beat 1. A lookup
       before that misses and is merged into the pending entry, then replayed
       after the tag write. A lookup after it hits.
   * - A request for the old line of a chosen victim way
     - The valid flop of the victim way is cleared when the victim is chosen,
       so the request misses and allocates its own miss queue entry.
   * - Fills of one set interleaved (A0, B0, A1, B1)
     - Each pending fill holds its own reserved way, so the beats write
       different ways. Both lines are valid after their beat 1.
   * - More pending lines in one set than ways
     - A miss whose set has no way that is free of pending fills and of
       in-flight hits waits in the miss queue, unsent, until one is free.
   * - Miss queue full
     - The coalescer issues no line request until an entry and a waiting slot
       are free for it and for every line request ahead of it. Replays need
       only a place in the hit queue, and they go ahead of new line requests.
   * - Fill beat and bank read in one cycle
     - The fill beat writes first. The read waits one cycle.
   * - Tag write and lookup of one set in one cycle
     - The lookup is held one cycle and the set is read again. The result
       includes the new tag.
   * - Two partitions miss one line
     - The miss table merges the second miss into the first entry while that
       entry's beat 0 has not been broadcast. One memory request is made, and
       both partitions receive the beats. The arbiter's order is round-robin.
       A miss compared in the cycle in which the entry's beat 0 is looked up
       is not merged.
   * - A miss to a line whose beat 0 has been broadcast
     - A new table entry is allocated and the line is requested again.
   * - Miss table full
     - ``miss_ready`` is low to every partition until an entry is freed.
   * - Fill beat with an unknown id or beat number
     - Dropped at the memory port and counted in ``FILL_DROPS``.
   * - Fill beat for a line not pending in the partition
     - Dropped in the partition and counted in ``DROPS``.

6.2 Warp slots and requests
---------------------------

The following table gives the outcome for the core's requests.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - A request for a slot in flight
     - Waits at the head of the request queue until the slot's last response
       beat has been taken, then is served normally (section 4.3).
   * - A request with lane mask 0
     - Exactly one beat (half 0, mask 0) is sent. No line request is made.
   * - 32 slots in flight
     - Every new request is for a slot in flight and waits as above.

6.3 BIST and invalidate
-----------------------

A BIST or invalidate start, from the top's CONTROL register or the
partition's, is handled as follows.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Start under traffic
     - ``req_ready`` falls in the cycle after the start is written. Every
       request already accepted completes
       with correct data, and every outstanding miss is filled, before the
       operation begins. Requests offered meanwhile wait.
   * - End of BIST or invalidate
     - The valid flops, pseudo-LRU state and lane state are cleared, so the
       cache is empty. ``req_ready`` rises again and the done bit is set.
   * - Start while BIST or invalidate is busy
     - Ignored.
   * - Fill beats during BIST
     - Cannot reach the partition, because its miss queue is empty. A beat
       for a line not pending is dropped and counted.

Note that the drain waits for the core to take every response beat, so a core
that holds ``rsp_ready`` low delays BIST indefinitely.

6.4 Resets
----------

The following table gives the outcome of each reset at the ports. The minimum
lengths are given in the Gather Load Unit Specification, section 6.3.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - ``rst_n`` low
     - From the third ``clk`` edge after ``rst_n`` falls, every core
       ``req_ready``, ``rsp_valid`` and ``mem_req_valid`` is 0. Transfers at
       the first two edges still take place, and what they start is lost with
       the rest in flight. Requests in flight are lost, and a ``mem_req``
       that was offered but not taken is withdrawn. The cache is empty after
       the reset. Fill beats are dropped.
   * - First cycles after ``rst_n`` rises
     - The top leaves reset on the third ``clk`` edge after ``rst_n`` rises
       and every partition on the fourth, through its registered reset copy.
       The first core request can be accepted at the fifth edge. At the
       partition port, a cfg write or fill beat at the first edge that
       samples ``rst_n`` high is ignored, and the first request is accepted
       at the next edge. For ``FILL_LATENCY_MAX`` (512) cycles the miss table
       sends no memory request and drops every fill beat, so a fill of a request issued before the reset is never
       taken for a new entry. Misses are entered in the table meanwhile and
       TABLE[8] reads 1.
   * - Register transfer overlapping ``rst_n``
     - Answered after the release. An access made before the reset is not
       made again, and one not yet made is not made. A read returns 0 unless
       its acknowledge reached the register side before the reset. Whether a
       transfer whose ``reg_req`` is first sampled by ``reg_clk`` before the
       third ``clk`` edge after ``rst_n`` rises is performed, or answered as
       overlapping the reset, is free. A later one is performed once.
   * - ``reg_rst_n`` low
     - ``reg_ack`` is 0. The core domain and its traffic are not affected.
   * - Register transfer overlapping ``reg_rst_n``
     - The port leaves reset on the second ``reg_clk`` edge after
       ``reg_rst_n`` rises. A ``reg_req`` that is high through the whole reset
       is answered with ``reg_ack`` and read data 0 and no new access. Its
       access was made once or not at all.
   * - Register transfer started during or after ``reg_rst_n``
     - A ``reg_req`` that was low at some edge of the reset is a new
       transfer and is performed once, also when it is raised in the first
       cycle after ``reg_rst_n`` rises.

7 Partition pin order
=====================

All request, response, miss and fill pins lie on the north edge of the
partition, in the core's pin order. Miss and fill pins are placed at the west
end, where the spine enters each partition's span from the miss table, and the
response pins follow, close to the return buffer in the middle of the
partition. The request pins take the east half above the request queue and
coalescer.

Sorted west to east by the x coordinate of their centres, the north pins have
the index ranges given in the following table. Within a group, signals follow
in the order listed, and the bits of a bus follow from bit 0 upwards. Lane i
of ``req_addr`` is therefore bits ``32i`` to ``32i+31`` in order.

.. list-table::
   :header-rows: 1
   :widths: 14 10 76

   * - Index
     - Pins
     - Signals, west to east
   * - 0 to 27
     - 28
     - ``miss_valid``, ``miss_ready``, ``miss_addr[0:25]``
   * - 28 to 311
     - 284
     - ``fill_valid``, ``fill_beat``, ``fill_addr[0:25]``,
       ``fill_data[0:255]``
   * - 312 to 583
     - 272
     - ``rsp_valid``, ``rsp_ready``, ``rsp_slot[0:4]``, ``rsp_half``,
       ``rsp_mask[0:7]``, ``rsp_data[0:255]``
   * - 584 to 1118
     - 535
     - ``req_valid``, ``req_ready``, ``req_slot[0:4]``, ``req_mask[0:15]``,
       ``req_addr[0:511]``

Pin i is on M5 when i is even and on M3 when i is odd. Every other partition
pin (clock, reset, test, scan and ``cfg_*``) lies on the west edge. In the top,
partitions of row 1 are mirrored about the x axis, so their pin edge faces
south and the order along x is unchanged. The core ports of partition p lie on
the die edge outside its ``req`` and ``rsp`` pins, in the same order.

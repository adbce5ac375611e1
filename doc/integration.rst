====================================
Gather Load Unit Integration Notes
====================================

1 Design
========

The gather load unit is delivered to chip integration as one hard block,
``glu_top``, which is placed once in each of the chip's four engines. It
holds eight copies of the hardened partition ``glu_part``, one for each SIMT
core of the engine, and the shared miss table, the packet-memory port, the
register port and the test clocking. Functions, ports and registers are
given in the Gather Load Unit Specification and the Gather Load Unit
Interface. These notes give what the chip must provide and meet at the
block's boundary.

The partition is signed off (run R13b, commit d68a582) and the block is not.
Every figure below names the run and commit that made it. The partition's
figures come from R13b. The top's come from the last routed top (run T9, on
the views of partition run R8) and from the floorplan of the current top
(run FP3). A top has since been built on R13b's views (run TR2, commit
2c8c5f7), whose figures stand in its run record and are not yet carried
into these notes; where a figure awaits that, this is said.

1.1 Hand-off views
------------------

``make handoff`` builds the views of both levels from the checkout by the
flow's stages, copies them to ``build/handoff/glu_part`` and
``build/handoff/glu_top``, and writes ``build/handoff/manifest.txt``. The
manifest gives each view with its level, mode and corner, its size and
SHA-256 checksum, the source file in the build folder, and the commit of the
checkout and whether it was clean. The target fails and writes no manifest
when a view is missing or empty, when a timing model's constraints set a
driving cell, when a mode's constraints give a warning as they are read, or
when the top was laid out on other partition views than those handed off.
``make handoff-part`` hands off the partition alone. The views of each
level are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - View
     - Files (``LEVEL`` is ``glu_part`` or ``glu_top``)
     - Source
   * - Layout
     - ``LEVEL.gds``
     - the GDS stage, in which the kit's fake SRAM cells, which it ships
       with no layout, carry their LEF pins as drawn M4 and labels, each
       supply strip cut back to 40 nm (M4.S.2) from the signal pins that it
       faces
   * - Abstract
     - ``LEVEL.lef``
     - the views stage, SS session. The partition's blocks M1 to M5 whole
       and M6 outside the top's bands, and the top's blocks every layer
       that it uses whole.
   * - Timing models
     - ``LEVEL_SS.lib``, ``LEVEL_TT.lib``, ``LEVEL_FF.lib``
     - one corner an OpenROAD session, from the ``func`` constraints
       without a driving cell, so that the chip's own cells drive the pins
   * - Constraints of the models
     - ``LEVEL_model.sdc``
     - as read for the models, resolved
   * - Netlist
     - ``LEVEL.v``
     - the finish stage
   * - Parasitics
     - ``LEVEL_SS.spef``, ``LEVEL_TT.spef``, ``LEVEL_FF.spef``
     - the finish stage. The typical file is the slow corner's, because the
       kit has one set of extraction rules.
   * - Mode constraints
     - ``LEVEL_MODE_CORNER.sdc`` for ``func``, ``shift`` and ``capture`` at
       SS, TT and FF
     - the committed mode files read as sign-off reads them, on the final
       layout with its parasitics, one mode and corner a session, and
       written out resolved

The mode constraints are written for each corner, because their port delays
refer to the register nearest the mean clock arrival at that corner, and the
top's shift constraints set the phases' latency from the arrivals. They keep
the ``BUFx4_ASAP7_75t_R`` driver and 10 fF load that sign-off assumed.
``make handoff-part`` has handed off the 19 views of the partition from the
final database of R13b, in a clean checkout of commit d68a582 (Hand-off
target trial, section 5). No view of the top has been handed off from a
final layout.

2 Placement
===========

2.1 Outline and orientation
---------------------------

The block is a rectangle with its core ports on the north and south edges,
where the engine's cores abut. Its outline, from the floorplan of run FP3
(commit af54687) on the partition views of run R8, is given in the following
table with that of run T9, the last routed top. Section 2.2 gives the
outline of the signed-off partition.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - FP3 (af54687)
     - T9 (342c6cc)
   * - Die
     - 828.79 x 221.40 um (0.183 mm2)
     - 809.35 x 221.40 um
   * - Partition die (R8)
     - 185.76 x 92.88 um
     - 185.76 x 92.88 um
   * - Top logic region
     - 49.68 um, between columns 1 and 2
     - 30.24 um, at the west end
   * - Routing layers
     - signals M1 to M7, supplies M8 and M9
     - the same

The abstract and every view are written in R0. Cores 0 to 3 abut the north
edge and cores 4 to 7 the south edge. The bump array of section 4.2 is
centred on the die, so the chip must place the block where its bump sites
fall on the chip's 50 um bump grid.

2.2 Partition copies
--------------------

Row 0 (partitions 0 to 3, west to east) is placed R0 with its pin edge at
the north die edge, and row 1 (partitions 4 to 7) MX with its pin edge at the
south die edge, so the pin order along x is the same in both rows. The
origins follow from the channel widths of the Gather Load Unit
Specification, section 8.2, and are given in the following table for R8's
partition outline (run H2, commit cdfb40e) and for the outline of the
current RTL (run H3, commit 8a6e2cc), from the top's floorplan stage
(Hand-off target trial, section 2). On R8's outline every x origin is a
multiple of 0.432 um. The current outline is no such multiple, and the
copies then stand on the placer's 0.144 um step.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Origin (um)
     - R8 outline, 185.76 x 92.88 um (H2)
     - R13b's outline, 185.22 x 92.61 um (H3)
   * - x, column 0 (``u_part0``, ``u_part4``)
     - 11.664
     - 11.664
   * - x, column 1 (``u_part1``, ``u_part5``)
     - 209.088
     - 208.512
   * - x, column 2 (``u_part2``, ``u_part6``)
     - 444.528
     - 443.520
   * - x, column 3 (``u_part3``, ``u_part7``)
     - 641.952
     - 640.368
   * - y, row 0 (R0)
     - 116.640
     - 116.400
   * - y, row 1 (MX)
     - 11.880
     - 11.910
   * - Die
     - 828.792 x 221.400 um
     - 826.776 x 220.860 um

The signed-off partition of run R13b (commit d68a582) has this outline in
its abstract, so a top on its views takes the origins and die of H3, as
run TR2 does (826.776 x 220.860 um).

3 Pins and abutment
===================

3.1 Core abutment
-----------------

The core ports of partition p lie on the die edge directly outside that
partition's pin edge, in the same order, at the same x and on the same layer
as the partition pins (Gather Load Unit Specification, section 8.2). In the
abstract of R13b (commit d68a582) the partition's 1,119 north pins run from
x = 22.284 to 162.924 um, 0.12 to 0.88 of its width and clear of the banks,
at a mean pitch of 0.126 um with each pin on a track of its layer. They are
on M5 for an even pin index and on M3 for an odd one, in the order of the
Gather Load Unit Interface, section 7. Each core therefore sees 807 core ports (535
``core<p>_req_*`` and 272 ``core<p>_rsp_*``) in that order, and its own pins
must line up with them. The top's 12 um spine channel between the partition
and the die edge holds a port buffer (``BUFx2_ASAP7_75t_L``) on every
switching input, so the core drives that buffer and not the partition.

3.2 Other edges
---------------

The remaining ports of the block are given in the following table
(Gather Load Unit Specification, section 8.2).

.. list-table::
   :header-rows: 1
   :widths: 22 38 12 28

   * - Edge
     - Ports
     - Pins
     - Layers
   * - North, above the region
     - ``mem_*``
     - 296
     - M5 and M3 in turn
   * - South, below the region
     - ``clk``, ``test_clk``, ``reg_clk``, ``rst_n``, ``reg_rst_n``,
       ``test_mode``, ``scan_en``, ``reg_*``
     - 82
     - M5 and M3 in turn
   * - South, after those
     - ``scan_in`` and ``scan_out`` bits 192 to 213 (top chains)
     - 44
     - M5 and M3 in turn
   * - West
     - ``scan_in`` and ``scan_out`` of partitions 0, 1, 4 and 5
     - 192
     - M4 and M6 in turn
   * - East
     - ``scan_in`` and ``scan_out`` of partitions 2, 3, 6 and 7
     - 192
     - M4 and M6 in turn

A partition's scan port lies at the height of the partition pin that it
reaches, so no scan net crosses the top logic region.

4 Power
=======

4.1 Grid and supply pins
------------------------

The block has one supply pair, VDD and VSS, and is timed at 0.63 V at SS.
The partitions' grids end in M6 straps, which are their supply pins, and
the top adds M7 straps at 10.8 um, M8 straps at 8.0 um and M9 straps (1.6 um
wide) at 8.0 um over the whole die, as the top's flow settings give them.
The chip connects to the block only through the bumps on M9.

4.2 Bumps
---------

VDD and VSS bumps form one array at 50 um pitch in x and y, centred on the
die, with the two rails alternating so that the four nearest neighbours of
every bump are of the other rail (Gather Load Unit Specification, section
9.2). Each bump is a 16 um pad on M9, and every pad covers two M9 straps of
its own rail. The bump script (``make top-bumps``) reads the die and straps
from the power grid database, writes the sources of the top's sign-off
configuration and fails on bumps closer than 50 um, a pad with no strap of
its rail and unequal rail counts. The maps made so far are given in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - T9 die (809.35 um)
     - FP3 die (828.79 um)
   * - Array
     - 16 x 5, first VDD pad at (29.676, 10.700) um
     - 17 columns, not yet generated
   * - Pads
     - 40 VDD, 40 VSS
     - not yet generated
   * - Feed points for sign-off
     - 640 VDD, 680 VSS
     - not yet generated

The T9 map is from commits c1571e5 and d7f5393 (Bump Map and SRAM Power IR
Runs, section 1). The map of the final die must be made by ``make
top-bumps`` on its power grid before its sign-off run.

4.3 IR drop
-----------

The static IR drop limit of 3% at 1.25 times the worst power is shared as
0.6% in the partition and 1.8% in the top (Gather Load Unit Specification,
section 9.3). The figures are given in the following table. The
partition's are from its sign-off runs on R13b at 46.83 mW in ``func`` and
14.31 mW in ``shift`` (commit d68a582, Partition seventh route, section 4).
The top's are from T9 on R8's views, each partition counted at R8's ``func``
power of 47.09 mW and the top at 397.4 mW in ``func`` and 387.1 mW in
``shift`` (Bump Map and SRAM Power IR Runs, sections 2 to 4).

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 30

   * - Figure, VDD / VSS
     - ``func``
     - ``shift``
     - Source
   * - Partition, sign-off
     - 0.308% / 0.398%
     - 0.088% / 0.090%
     - R13b, commit d68a582, SRAM power of commit fbf5444
   * - Top, sign-off
     - 4.28% / 3.82%
     - 4.28% / 3.81%
     - T9 with the bumps of c1571e5, a ``tool:`` row (section 10)
   * - Top, own check that stands in
     - 0.98% / 1.30%
     - 0.68% / 0.71%
     - T9, commit 861b179
   * - Partition M6 between the top's M7 landings
     - 1.08% / 1.09%
     - not run
     - T9 with R8, commit 9882dac, over the partition's 0.6%

5 Clocks
========

5.1 Clocks by mode
------------------

The block has three clock inputs, and the clocks of every group of
registers in each mode are given in the following table (Gather Load Unit
Specification, section 4.1).

.. list-table::
   :header-rows: 1
   :widths: 22 20 28 30

   * - Mode
     - Top's own registers
     - Partitions of column k (p = k, k+4)
     - Register port registers
   * - ``func`` (``test_mode`` 0)
     - ``clk``, 1.111 ns
     - ``clk``
     - ``reg_clk``, 10 ns, asynchronous
   * - ``shift`` (``test_mode`` 1, ``scan_en`` 1)
     - ``shift_ph0``
     - ``shift_ph<k>``, 10 ns
     - ``shift_ph0``
   * - ``capture`` (``test_mode`` 1, ``scan_en`` 0)
     - ``test_clk``, 2.5 ns
     - ``test_clk``
     - ``test_clk``

``shift_ph<k>`` is made inside the block from ``test_clk`` and rises at
test clock edge k of every four (2.5k ns after ``shift_ph0``), high for 1.25
ns. ``test_clk`` must be held low in ``func``. The clock multiplexers are
AND-OR cells whose select is ``test_mode``, so ``test_mode`` may change only
while every clock is stopped.

5.2 Latency at the boundary
---------------------------

Every port budget of section 6 is counted from the mean clock arrival at
the block's registers, not from the clock pin. The chip's tree must
therefore reach ``clk`` at the block earlier than the abutting core's
registers by the block's insertion delay, or the difference comes off the
budgets. The latencies measured on the routed top of run T9 (commit
342c6cc, on the views of R8) are given in the following table. The shift
figures were read with the constraints of commit 8097e77 (Top constraints
by mode, section 2).

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Latency from the clock port
     - SS
     - FF
   * - ``func``: top's own registers, mean
     - 832.5 ps
     - 538.3 ps
   * - ``func``: partitions' registers (clock pin plus view insertion)
     - 841.8 ps
     - 544.2 ps
   * - ``func``: spread of the eight partition clock pins
     - 34.9 ps
     - 24.5 ps
   * - Partition view insertion delay (R8, counted above)
     - 249.4 ps
     - 158.6 ps
   * - ``shift``: ``shift_ph0``, top's own registers, mean
     - 927.7 ps
     - 588.0 ps
   * - ``shift``: ``shift_ph1``, partitions' registers, early / late
     - 860.4 / 945.5 ps
     - 549.9 / 601.9 ps
   * - ``shift``: ``shift_ph2``, partitions' registers, early / late
     - 838.0 / 923.1 ps
     - 537.2 / 589.4 ps
   * - ``shift``: ``shift_ph3``, partitions' registers, early / late
     - 833.7 / 914.2 ps
     - 529.6 / 579.3 ps
   * - ``func``: register port registers on ``reg_clk``
     - not recorded for T9
     - not recorded for T9
   * - ``capture``: every register on ``test_clk``
     - not measured
     - not measured

The shift latencies of each phase count from its own edge. On the floorplan
of FP3 (commit af54687) the tree stage put the top's registers 14 ps before
the partitions at SS (775.6 against 789.9 ps) and 15 ps before at FF, with
the partition clock pins 10.2 ps (SS) and 10.1 ps (FF) apart. These are
estimates of the tree stage, before routing. The latencies of the final top await its run, after
which ``make top-clocks`` writes them at SS and FF. In T9 the register skew
at the port registers was 61.1 ps at SS against the 55.6 ps that sign-off
allows, and the clock slew 241 ps at TT at six pins (section 10).

The clock figures of the signed-off partition (run R13b, commit d68a582),
counted from its clock pin, are given in the following table. The view
insertion delay is the middle of the earliest and latest clock tree paths
of the Liberty views, which the top's tree stage adds to the trunk latency.
The mean arrival is sign-off's clock arrival figure (at SS and FF also the
finish stage's mean over the 6,493 registers), and the port register skew
is sign-off's item against its 55.6 ps.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Partition, from its clock pin
     - SS
     - TT
     - FF
   * - View insertion delay (Liberty views)
     - 245.4 ps
     - 190.8 ps
     - 162.2 ps
   * - Mean register arrival (sign-off)
     - 322.6 ps
     - 238.4 ps
     - 193.4 ps
   * - Port register skew (sign-off)
     - 43.9 ps
     - 42.3 ps
     - 42.9 ps

6 Port budgets
==============

The chip must meet the external delays of the following table at the
block's ports (Gather Load Unit Specification, section 7.1, and the top's
sign-off configuration for the scan ports). In ``shift`` and ``capture`` the
same share of the clock period applies. Every input is timed with a
``BUFx4_ASAP7_75t_R`` driver and every output with a 10 fF load, and every
minimum delay is 0.

.. list-table::
   :header-rows: 1
   :widths: 32 18 20 30

   * - Ports
     - Clock
     - ``func`` maximum
     - ``shift``, ``capture``
   * - ``core<p>_req_*`` (the core abuts)
     - ``clk``
     - 450 ps
     - 40.5% (4,050 ps in shift)
   * - ``core<p>_rsp_*`` (the core abuts)
     - ``clk``
     - 500 ps
     - 45.0% (4,500 ps in shift)
   * - ``mem_*`` (across the spine)
     - ``clk``
     - 550 ps
     - 49.5% (4,950 ps in shift)
   * - ``reg_*``
     - ``reg_clk``
     - 4 ns
     - 40.0% (4,000 ps in shift)
   * - ``scan_in``, ``scan_out``
     - phase of the chain
     - false paths
     - 40.0% in shift (4,000 ps), false paths in capture

In ``shift`` the core ports and chains of partition p are timed on the phase
of its column, and ``mem_*``, ``reg_*`` and the top's chains on
``shift_ph0``. In ``func`` and ``capture`` the paths from ``scan_in``
through the scan flops' SI pins are false and ``scan_out`` is not read,
because ``scan_en`` is low (Top constraints by mode, section 1). The register port
crosses to ``clk`` through two-flop synchronizers, with every crossing path
held to one ``clk`` period. ``rst_n`` and ``reg_rst_n`` are asynchronous
inputs, each held to one ``clk`` period in ``func`` and one ``test_clk``
period in test.

7 Reset
=======

``rst_n`` resets the core domain and ``reg_rst_n`` the register port
(Gather Load Unit Specification, section 6). Both are asserted
asynchronously and released through two-flop synchronizers. The edges at
which each port enters and leaves reset, and what it does meanwhile, are
given in the Gather Load Unit Interface, section 6.4. The minimum low times
are given in the following table (Gather Load Unit Specification, section
6.3).

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Reset
     - Minimum low time
   * - ``rst_n``
     - 64 ``clk`` cycles and 4 ``reg_clk`` cycles, with both clocks running
   * - ``reg_rst_n``
     - 4 ``reg_clk`` cycles

At power-up both resets are held low until both clocks run and then for
their minimum lengths. They can be released in either order. After
``rst_n`` rises the miss table issues no memory request and drops every fill
beat for 512 ``clk`` cycles, because the packet memory is not reset with the
block and may still return fills of requests made before the reset (TABLE[8]
reads 1 meanwhile). The packet memory must return beat 1 of every request
within 512 ``clk`` cycles of taking it.

In ``shift`` and ``capture`` both synchronizers are bypassed from the ports,
and the tester must change ``rst_n`` and ``reg_rst_n`` only while the test
clock is stopped.

8 Scan
======

8.1 Chains
----------

Every register is a scan flop except the phase counter and the two reset
synchronizers. The chains and the phases that shift them are given in the
following table (Gather Load Unit Interface, section 3.1). The partition's
chains are those of the signed-off run R13b (commit d68a582), the same 270
and 271 flops as the stitch of run E12 (commit 7929817). The top's lengths
come from its 6,199 scan flops in 23 chains (commit 3a40e0c), for which no
top netlist has yet been built. Before the compare change the final
netlists of runs R8 and T9 held 279 and 280 flops a partition chain and 281
and 282 in each of 22 top chains.

.. list-table::
   :header-rows: 1
   :widths: 24 22 18 36

   * - Chains
     - Ports
     - Shift clock
     - Length
   * - Partition p, 24 chains
     - ``scan_in``, ``scan_out`` bits 24p to 24p+23
     - ``shift_ph<p mod 4>``
     - 270 and 271 flops
   * - Top, 23 chains
     - bits 192 to 214
     - ``shift_ph0``
     - 269 and 270 flops
   * - Whole block
     - 215 chains
     - 
     - 58,143 scan flops, 269 to 271 a chain

Each chain stays inside one level instance, so it shifts on one phase. Where
a chain changes clock root, the stitch places a lockup latch
(``DLLx1_ASAP7_75t_L``, transparent while its clock is low) on the launching
flop's clock. The chains of T9 hold two, at their two changes of root. The
ASAP7 scan flop has only an inverted output, so every chain inverts at each
flop.

8.2 Protocol
------------

A pattern is applied in the following steps. The project's shift simulation
(``make check-shift``) uses the same sequence from an unknown state and
passed every chain of the block on the final netlists of T9 and R8 with a
322-bit pattern (Top level first pass, section 7.2). It has not run on the
netlist of R13b.

1. Stop every clock, set ``test_mode`` to 1 and hold it there for the whole
   test. Hold ``rst_n`` and ``reg_rst_n`` steady.
2. With ``scan_en`` low, give at least one ``test_clk`` rising edge. This
   loads the phase counter with 0, so that the first shift edge is
   ``shift_ph0``.
3. Raise ``scan_en`` while ``test_clk`` is low, then shift. Each shift takes
   four ``test_clk`` periods (10 ns), with one edge of each phase. The bits
   of partition p's chains are taken at the rising edge of its column's
   phase, and ``scan_out`` of a chain changes after that edge. Loading 282
   bits takes 282 shifts (2.82 us).
4. Lower ``scan_en`` while ``test_clk`` is low and give the capture pulses
   on ``test_clk`` at up to 400 MHz. Every register captures on
   ``test_clk``. This also reloads the phase counter.
5. Raise ``scan_en`` and shift the response out while the next pattern is
   shifted in.

While ``scan_en`` is 1 every SRAM enable is held off. Each mode holds
``scan_en`` constant, so sign-off times no change of it, and the tester
changes it only while ``test_clk`` is low, as the shift simulation does.

9 Memory BIST
=============

Each partition tests its ten SRAM macros with March C- on a solid and a
checkerboard background, in the core domain on ``clk`` (Gather Load Unit
Specification, sections 2.9 and 5.2). The chip runs it through the register
port in ``func`` as follows.

1. Write the top's CONTROL register (address 0x01) with bit p set for every
   partition p to test. Bits 8 to 15 start the invalidate sequence
   instead. A start is ignored while BIST or invalidate is busy.
2. Each started partition holds its ``req_ready`` low from the next cycle
   and waits until its pipeline, return buffer, output queue and miss queue
   are empty. The core must keep taking response beats, because a core that
   holds ``rsp_ready`` low delays BIST indefinitely.
3. The test takes 5,124 ``clk`` cycles (5.69 us at 900 MHz) after the drain.
4. Read PART_STATUS of partition p (address 0x10 + p) until bit 1 (done) is
   set. Bit 0 is busy, and bits 16 and up are the fail bits of the following
   table, 0 for a passing macro.
5. At the end the partition's cache is empty (valid flops, pseudo-LRU and
   lane state cleared), and requests are accepted again.

The fail bits of PART_STATUS are given in the following table (Gather Load
Unit Interface, section 5.1).

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Bits
     - Macro
     - Instance
   * - 16, 17
     - tag macros 0 and 1
     - ``fakeregfile_32x46``
   * - 18 to 21
     - data banks 0 to 3
     - ``fakeram_256x64``
   * - 22 to 25
     - return buffer macros 0 to 3
     - ``fakeregfile_64x64``

The cycle count is from a unit simulation of ``glu_bist`` against the
project's macro models (Gather Load Unit Specification, section 5.2, first
stated at commit 5c8604e). The BIST runs of both testbenches pass on the RTL
and in sign-off's gate-level check, the partition's on the final netlist of
R13b (commit d68a582, Partition seventh route, section 4) and the top's on
that of T9 (Top level first pass, section 7.2).
The top's netlist run simulates the partitions as their RTL (Top
constraints by mode, section 3). The project's BIST simulation (``make
check-bist``) follows the steps above in all eight partitions of the engine
netlists. On the placed partition and the top's scan netlist of commit
cdfb40e all 80 macros passed, and one stuck read bit failed its macro alone
(commit eb39526). It has not run on final netlists. A register access takes about three
``reg_clk`` edges from the edge that samples ``reg_req`` to ``reg_ack``, a
figure derived from the RTL and not measured (Gather Load Unit
Specification, section 3.4).

10 Open and estimated items
===========================

The items that the chip must treat as open or estimated are given in the
following table. Each open item of sign-off stands in the project's list of
pending items with its figure.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - State
   * - Sign-off
     - The partition is signed off. Its recorded sign-off run (R13b, commit
       d68a582) ends SIGNOFF PASS with 28 checks, and its ``shift`` IR
       variant passes at 14.31 mW. The top is not signed off. Its last
       sign-off run (T9, commit dcd9abb) left routing, DRC, LVS, timing,
       slew, clocks and IR open.
   * - Partition hold margin
     - R13b meets hold by only 0.9 ps at FF, on one scan hop from
       ``u_rsp_queue.data[0][455]_reg`` into
       ``u_rsp_queue.data[0][714]_reg``, so flat timing has almost no hold
       margin there. Setup is met by 2.1 ps at SS.
   * - Top on R13b's views
     - Every figure of the top in these notes comes from runs on earlier
       partition views (R8's for T9 and FP3). Run TR2 (commit 2c8c5f7) is
       the top on R13b's views; it routes clean but is not signed off
       (setup at the core inputs, test-mode hold, clock slew, electrical,
       one DRC rule and IR open), and its latencies and views are not yet
       carried into these notes. R13b's outline of 185.22 x 92.61 um
       lies 0.58% below the 185.76 x 92.88 um fixed at RTL freeze, within
       the die area goal (Gather Load Unit Specification, section 8.1), and
       only the top's floorplan stage has placed it (run H3).
   * - SRAM timing views
     - The kit's SRAM views are typical only. Every corner reads them, with
       10% early and late derates on their arcs, so every SRAM path figure,
       in R13b's sign-off as elsewhere, is an estimate.
   * - SRAM power
     - The IR figures use, for each macro, the higher of the estimate (1.5,
       0.8 and 0.5 mW an instance) and the kit's view, both estimates
       (Gather Load Unit Specification, section 9.3, commit fbf5444). In
       R13b's ``func`` run every macro's power is its view's, 40.20 of the
       46.83 mW, and in its ``shift`` run the data banks and the return
       buffer are raised to their estimates. None exists for
       ``fakeram7_128x64``.
   * - Top IR drop (``tool:`` row)
     - Sign-off's solver feeds each partition's whole current at the
       centres of its M6 pin shapes and reads 4.28% and 3.82% on T9. The
       project's own check, with the current spread along the straps,
       stands in at 0.98% and 1.30% (section 4.3).
   * - Partition M6 between the top's M7 landings
     - 1.08% and 1.09% against the partition's 0.6%, unmet.
   * - Clocks
     - T9's port register skew (61.1 ps against 55.6 ps at SS) and clock
       slew (241 ps at TT) are unmet, and the trunks are not yet matched by
       equal routed length. ``capture`` latencies were not measured. The
       partition's own port register skew is met in R13b (section 5.2).
   * - Flat timing
     - Fails in every mode on T9 with R8 (worst -938.2 ps setup in
       ``func`` at SS), across the partition boundaries. It has not been
       run with R13b.
   * - Scan enable
     - No sign-off mode times a change of ``scan_en``. The flow repairs its
       tree as a core input with 444 ps, which is not a sign-off figure.
   * - Top timing models
     - Functional only. A chip that times ``shift`` or ``capture`` through
       the block uses the mode constraints and the latencies of section 5.2.

===================================
Top level first pass, runs T1 to T6
===================================

1 Floorplan, grid and placement (run T1)
========================================

Run T1 took ``glu_top`` through scan, floorplan, power grid, placement and
clock trees on timing views of the partition written from its clock tree
stage (one corner a session, no driving cell). The partition's routed views
did not exist yet, so every timing figure here is an estimate on those views.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Figure
     - Value
   * - Die
     - 809.352 x 221.400 um (0.179 mm2)
   * - Channels
     - 11.664 um between columns, 11.880 um central and spine
   * - Pins
     - 6,456 core, 296 ``mem_*``, 510 on the west edge
   * - Bumps
     - 80 VDD and 64 VSS pads of 16 um at 50 um, 480 and 384 M9 feed points
   * - Cells after placement
     - 31,381 without taps, SLVT 3.3%
   * - Scan
     - 22 chains of 281 and 282 flops, 9 lockup latches
   * - Worst setup slack, SS ``func``, placement parasitics
     - -241 ps

The worst path runs from the reset distribution flop through ``u_part7/rst_n``
to ``core7_req_ready``, with 310 ps inside the partition. Synthesis merged the
eight distribution flops of glu_resets into one, since they have the same
input, so the flop that should stand beside each partition drives all eight
from one place. The flops need to be kept apart in synthesis; this is open.

2 Clock trees (run T2)
======================

The top's own registers get the stock tree with the partition clock pins and
the column multiplexers' clock inputs taken off, because the tree builder
padded the multiplexer inputs with about 1 ns of delay buffers. The four
column trunks are built by hand (seven BUFx12f along the central channel, with
BUFx2 delay stages matching each column to column 3), and HB4 delay cells
after the top multiplexer bring the top's own tree towards the trunk delay
plus the partition's insertion delay.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Latency
     - SS
     - FF
   * - Partition clock pins (spread)
     - 544 to 585 ps (41 ps)
     - 328 to 367 ps (39 ps)
   * - Insertion delay of the partition view
     - 285 ps
     - 191 ps
   * - Target for the top's own flops
     - 846 ps
     - 542 ps
   * - Mean of the top's own flops
     - 819 ps (-27 ps)
     - 481 ps (-61 ps)

Setup after the tree stage was -534 ps at SS, mostly at clock gate enables,
whose gates are clocked about 450 ps ahead of their registers, and hold was
-145 ps with repair capped at 20 passes. The top's tree needs another
structure (gates placed at the branch points of a shallower tree); this is
open.

3 Global route and the partition abstract (runs T2 and T3)
==========================================================

With the partition abstract blocking M1 to M6 whole, global route of T2
overflowed by 195,062 (M2 96,683, M3 49,117, M4 41,015), all over partitions
0 and 4, where the capacity is zero. About 2,005 nets pass x = 123 um east of
the top logic region: 436 of the row fill buses and about 1,160 buffered
``cfg_*``, scan and miss nets. M7, the top's last signal layer, runs north to
south, so the three 12 um channels were the only east-west way.

At the partition's placement, global route put about 2% of its M6 capacity
to use. By its routing stage (run B1) this had grown to 26%, and 11% of its
wire length lay on M6 after two detailed route passes, so about three
quarters of the M6 tracks over a partition are left to the top.
The abstract is now written with every layer blocked whole except M6, where
only the partition's own shapes are blocked (flow/scripts/abstract.py), so the
top routes east-west on M6 over the partitions.

Run T3 repeated the top from its power grid with that abstract (written from
the partition's clock tree stage) and with blockages that keep the top's M5
and M6 straps off the partitions while pdngen builds the grid (without them,
70 of the top's M5 and M6 straps ran across the partitions). Its global
route is compared with T2's in the following table.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Global route
     - T2, M6 blocked
     - T3, M6 open
   * - Total overflow
     - 195,062
     - 13,785
   * - Overflow by layer
     - M2 96,683, M3 49,117, M4 41,015
     - M7 13,076, M4 351, M6 233, M5 78, M2 46, M3 1
   * - M6 use
     - not read
     - 19.3%
   * - Worst setup and hold slack (SS, no repair)
     - -633 and -145 ps
     - -756 and -277 ps

The east-west traffic now runs on M6 over the partitions. T3's abstract came
from the partition's clock tree stage, which has no signal wires on M6, so
its M6 capacity over the partitions is optimistic by up to the quarter that
the routed partition takes. The remaining
overflow is north-south on M7 over the west part of column 0 (x = 40 to
160 um, the full die height), where the nets that fan out from the top logic
region to the spine channels and to the west-edge scan and register pins
turn. The 30 um top logic region leaves too little vertical capacity for
them. The next floorplan step is to order the west-edge scan pins by the row
of their partition and to widen the top logic region, both judged at global
route. T3 ran on the netlist with the merged reset flops, ahead of commit
13ab9d1, and no repair ran after global route, so its slack is not a result.
Detailed routing was not started.

The placement of T3 is pictured in runs/glu_top_place_t3.png (partitions in
orange, the top's cells in blue). Most of the top's cells stand in the
central channel over columns 0 and 1 and in the western parts of the spine
channels, and few in the 30 um top logic region itself. The miss table and
the register port spread along the central channel, which adds to the
north-south turns over column 0. Fencing the top's central logic into the
top logic region is part of the next floorplan step.

4 Fence, leaf clock gates and the banded abstract (runs L1, L2, G1, T4)
=======================================================================

Runs L1 and L2 were made on the partition's clock tree views with the
banded abstract (the partition route record, section 2) and the RTL freeze
netlist (17,446 cells, 6,207 flops). Run G1 is the clock stage alone, on a
placement made with the earlier placement scripts and the M6-open abstract. Run T4 is the top's layout for this
pass, on views written from the port-buffered partition's clock tree stage
(run R4) with the same abstract.

T3's congestion report showed that every north-south overflow cell has no
capacity at all, and that these cells lie on the rows of the partition's M6
supply straps (5.4 um pitch) over partitions 0 and 4. Over a partition M3
and M5 are blocked, and global route gives M7 no capacity in those rows. In
scratch sessions on T3's database, the M7 capacity was 3.73 million with
everything in place, 4.10 million without the top's M7 straps and 4.20
million without any top supply wire, against about 4.89 million from the
track count. Removing the M6 to M7 vias changed nothing. Which of the
partition's M6 shapes takes the rest was not found. North-south nets can
therefore only use the top logic region and the three column channels.

Placement now fences the miss table, register port, resets, test clocking
and the fill row registers into the top logic region (an exclusive region,
removed after the stage), moves repair buffers that stand over a partition
to the nearer channel, and places the partitions' scan ports at the height
of the pins they reach. The clock stage copies each gate down to clusters of
at most 24 flops within 60 um, balances the leaves with delay cells, and
fits the trunk and tree delay chains at SS and FF together.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - L1
     - L2
     - T4
   * - Global route overflow
     - 43,587
     - 13,891
     - 30,257
   * - M7 / M6 / M4 / M2 / M5 / M3
     - 30,838 / 7,483 / 2,987 / 1,631 / 615 / 33
     - 10,232 / 1,875 / 980 / 660 / 114 / 30
     - 13,381 / 6,595 / 5,298 / 2,909 / 1,270 / 804
   * - Worst setup slack at placement, SS
     - -164 ps
     - -519 ps
     - -338 ps
   * - Top logic region use
     - not read
     - 12,422 cells, 36.0% of its rows
     - 12,410 cells, 36.1% of its rows

In L1 the fill row registers were not fenced and landed in the central
channel over column 0. In L2 moving every buffer over a partition east or
west detoured some nets by up to 90 um, which is the likely cause of its
worse placement slack (not confirmed). T4 adds the clock stage's gate
copies and repair buffers to L2's placement, and its overflow is twice L2's.

The clock stage on its own (run G1) gave the following figures, against run
T2.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (SS / FF)
     - T2
     - G1
   * - Partition clock pins
     - 544 to 585 / 328 to 367 ps
     - 512.3 to 526.1 / 329.7 to 344.4 ps
   * - Top flops, mean against target
     - 819 / 481 against 846 / 542 ps
     - 792.8 / 496.2 against 797.3 / 535.0 ps
   * - Clock gate lead on its own flops, mean
     - about 450 ps at SS
     - 117.7 / 64.6 ps
   * - Worst clock gate enable, SS
     - -534 ps
     - -125.8 ps
   * - Hold after the stage
     - -145 ps
     - -52.9 / -92.6 ps (repair stopped at its cap)
   * - Hold cell area
     - 15.95%
     - 6.00%

In T4, on the port-buffered partition's views, the view's insertion delay
fell to 255.6 / 159.4 ps and the target to 770.4 / 509.1 ps. The top's flops
came out at 717.7 / 462.2 ps on average, 53 and 47 ps early, with no delay
chain added, and hold after the stage was -88.8 / -75.0 ps with 5.98% of
the cell area in hold cells. The worst setup path (-853.5 ps at SS) runs from
the reset distribution flop of spine port 7 through the partition's
``rst_n`` to ``miss_valid`` arc (582 ps in the view) and the miss arbiter to a
clock gate enable in the top logic region (review R28).

With overflow, the route stage skips repair at global route and the detailed
router runs three iterations (limit 2, counted from 0), so that a routed
database shows where the floorplan falls short. T4's detailed route was
stopped after about 80 minutes at 6 threads (21 GB), before its log showed
the end of the first iteration, to
give the machine to the partition's route, so the top has no routed
database, GDS or sign-off run in this pass.

5 M7 over the partitions and the fence edge (run T5)
=====================================================

Run T5 took the top from synthesis to detailed routing in a build folder of
its own (``make top-route TOP_BUILD=build/top_r1
PART_VIEWS=build/glu_top_dev/views6``), on the same views as T4, at commit
666230b.

The M7 capacity that global route left out over the partitions came from the
global router itself. When a block obstructs the layer just below the
router's top layer, the router blocks the top layer there too, so with M7 as
the top layer the partition abstract's M6 obstructions (everything but the
sixteen bands) became M7 blockages. The partition has no M7 shape, and the
detailed router sees none. Global route now runs on M2 to M8 with M8 at no
capacity, the stage fails if a guide lands on M8, and the detailed router is
set back to M2 to M7. On T4's own database this alone raised the router's M7
capacity from 2,459,659 to 3,274,111 and took the overflow from 30,257 to
8,925.

The rest lay along the east edge of the top logic region. The exclusive
fence had pushed 638 gates fed by fenced logic alone and 197 repair buffers
whose nets reached fenced cells alone just outside the region, and each put
its nets across the edge onto the M6 bands over partitions 0 and 4.
Placement now grows the fence by the first kind and draws the second kind in
before each legalization. A 45.36 um region was tried on the placed
database and made the overflow worse (8,702 against 6,011), because the
crossing moved with the edge, so the region stays at 30.24 um. Overflow by
layer is given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - Run
     - M7
     - M6
     - M4
     - M2
     - M5 and M3
     - Total
   * - T4
     - 13,381
     - 6,595
     - 5,298
     - 2,909
     - 2,074
     - 30,257
   * - T4 database, M8 setting
     - 954
     - 4,637
     - 1,852
     - 1,147
     - 335
     - 8,925
   * - T5
     - 63
     - 1,546
     - 478
     - 401
     - 80
     - 2,568

T5's remaining overflow lies at the same edge (x 28 to 44 um, y 86 to 138
um). Of the 700 buffered nets there, 80 belong to the ``scan_en`` tree, 177
to the partitions' ``scan_out`` and the ``scan_in`` ports, and 77 to the
``cfg_rdata`` of partitions 1 to 3 and 5 to 7. They were not moved in this
pass.

T5 had 39,049 cells after its tree (6,456 port buffers and 3,497 hold cells
among them), setup -1,132.2 ps SS and -642.0 ps FF and hold -65.7 and -53.6
ps after the tree, and -801.1 ps setup and -111.7 ps hold at global route.
The worst setup path is still the reset path of review R28, since these
views are from before that change. The worst port path in the path delay
group runs from ``scan_in[206]`` to ``reg_rdata[10]_reg/SI`` (-281.5 ps).

The first detailed iteration at 4 threads reached 50% after 52 minutes with
27,203 violations and 20 GB, and was stopped there. Its memory grew by about
0.7 GB a minute, and thread count made no difference to it (T4 at 6 threads
reached 18 to 22 GB). The route stage now stops after the first iteration
while overflow remains (commit 4bc769a). Run again that way at 8 threads
with the machine otherwise lightly loaded, the iteration took 67.8 minutes,
peaked at 24.6 GB and left 37,758 violations. The finish stage and the GDS
followed (``make top-finish top-gds`` with the routed partition's GDS of run
R6, whose abstract equals that of the views used here). The top's routed
database reads -851.3 ps setup through the R28 reset path to the leaf clock
gate enables and -112.9 ps hold. Its layout is pictured in
runs/glu_top_route_t5.png (M2 blue, M3 green, M4 orange, M5 magenta, M6
red, M7 grey), drawn from that GDS.

A sign-off run was made on T5's files with a copy of signoff/glu_top.toml
that names them, reading the R6 partition's views, GDS and run. It was
stopped before its DRC and timing audits finished. Lock, design, bench,
coverage, mutants, size, gatesim, equiv, rtl, placement, grid, macros,
parasitics and corners passed their items. The top's power section had
named the SRAMs, which sit inside the partition, so power and IR were run
again on their own without that entry (475.2 mW, each partition counted at
its run's 57.1 mW). The open items are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Check
     - T5 with R6 partition views
   * - slack
     - setup -649.4 ps SS ``func`` from ``scan_in[51]`` to
       ``u_part2/scan_in[3]`` (1,965 endpoints), hold -96.7 ps SS from
       ``core4_rsp_ready`` into ``u_part4``; the R28 path no longer appears
   * - ir
     - VDD 20.2%, VSS 25.1% at SS
   * - electrical
     - 1,994 pins over the slew limit at SS (worst 2.27 ns), no repair
       having run with overflow
   * - routing, lvs
     - the first iteration's violations; 1,228 shorts
   * - structure, crossings
     - 16 unread ``reg_wdata`` inputs; ``hold_wdata`` registers of the
       register port reach ``scan_out`` ports without a qualifier

6 Whole sign-off run on T5, grid halo and run T6
=================================================

6.1 Sign-off run on T5
----------------------

The sign-off run on T5 was made again in full, with a copy of
signoff/glu_top.toml that names T5's files and the R6 partition's views,
GDS and sign-off report (the configuration of commit ac7e2ce, before the
changes of 6.2). It took about 2 h 10 min at 5 jobs, most of it in the DRC
deck (7,503 s). Its verdict was FAIL only because the copy has no row in
runs/signoff.csv (``record``); every other check passed or is open.
Lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl,
placement, macros, grid, power, corners, parasitics, sdc, constrained,
exceptions and goals passed. The open items are given in the following
table.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Check
     - T5 with R6 partition views, SS unless named
   * - slack
     - setup -649.4 ps ``func`` (``scan_in[51]`` to ``u_part2/scan_in[3]``,
       1,965 endpoints); hold -96.7 ps ``func``, -811.6 ps ``shift``
       (``core5_rsp_ready`` to ``u_part5/rsp_ready``, 3,438 endpoints) and
       -345.8 ps ``capture`` (``scan_in[206]`` to ``reg_rdata[10]_reg/SI``)
   * - clocks
     - port register skew 80 to 86 ps in ``func`` against 55.6 ps, and 164
       to 207 ps on ``test_clk`` in ``capture`` against 125 ps; clock slew
       155 ps at two spine flops
   * - electrical
     - 1,994 pins over the 0.32 ns slew limit (worst 2.27 ns), one over its
       capacitance limit, and 11 scan ports with no port buffer
   * - ir
     - VDD 20.2%, VSS 25.1% (see 6.2)
   * - routing, drc, lvs
     - 40,740 router markers, 14,854 shorts in the trace, 7,857 DRC markers in
       the deck's sample of 373 windows (M4 bends and spacing at the top
       logic region's east edge), 1,228 shorts in the GDS
   * - structure, crossings
     - 16 unread ``reg_wdata`` inputs, and ``hold_wdata`` registers at chain
       ends reaching ``scan_out`` (both settled in 6.2)
   * - levels
     - the R6 partition's own run is OPEN

In ``shift`` and ``capture`` the register port's flops take the test clock
through the register clock multiplexer and the ten BUFx12f stages that
match ``reg_clk`` to the core clock in ``func``, so they are clocked about
0.28 ns after the core flops (1.27 ns against 0.99 ns at SS). Scan paths into
them miss hold by up to 0.32 ns. The partition port paths in ``shift`` miss
by up to 0.81 ns because the core ports are timed against the shift clock at
the port, while the partition's registers sit about 1 ns down the tree.
Neither was changed in this pass.

6.2 Changes after T5
--------------------

The worst IR drop of T5 lay on exactly the four rails 0.27 um from the
partitions (y = 11.61, 105.03, 116.37 and 209.79 um), 0.558 V against 0.692
V on the next rail. The partitions' macro grid had a halo of 0.54 um, which
kept the top's M5 straps off those rails. A count of the supply vias on
each rail of the grid stage's database gave 37 on those rails and 451 on the
others. With the halo 0.108 um above and below (commit e9ff7a2) the count
is 451 on every rail of the channels.

The top configuration now allows the 16 upper ``reg_wdata`` bits as unread
inputs, since CONTROL takes bits 0 to 15 only, and lists the chain ends on
``hold_*`` registers of the register port as a test-only crossing to
``scan_out`` (commit 980f2fb). ``signoff run --only structure,crossings`` on
T5 with these entries passed every item.

6.3 Run T6
----------

Run T6 took the top from its power grid to detailed routing in build/glu_top
(``make top-route PART_VIEWS=build/part_r6/views``) on the R6 partition's
views, which carry the R28 change, with the grid halo of 6.2. The stages
before routing ran at commit 980f2fb with the working tree's flow scripts,
whose later edits touched only a procedure of the partition flow that the
top does not call; the route stage ran at commit e9ff7a2.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - T5
     - T6
   * - Setup after placement, SS
     - not kept
     - -157.3 ps
   * - Setup after the tree, SS / FF
     - -1,132.2 / -642.0 ps
     - -464.4 / -77.9 ps
   * - Hold after the tree, SS / FF
     - -65.7 / -53.6 ps
     - -7.6 / -38.8 ps
   * - Hold cells, share of cell area
     - 3,497, 5.97%
     - 2,764, 4.78%
   * - Top flops against target, SS / FF
     - 717.7 / 462.2 against 770.4 / 509.1 ps (T4)
     - 801.1 / 502.5 against 750.1 / 493.4 ps
   * - Global route overflow
     - 2,568
     - 1,708 (M6 1,029, M4 364, M2 205)

The worst path after the tree now runs from ``u_part3/miss_valid`` (682 ps
in the view) through nine buffers across the die to the enable of a leaf
clock gate in the top logic region (-464.4 ps). The top's flops now come out
51 ps late at SS and 9 ps late at FF against the partitions' latency.

Repair at global route with overflow was tried in this run (T6a) and
stopped after 40 minutes inside repair_design, each repeater rerouting its
nets through the crowded edge, so the route stage again skips repair while
overflow remains.

The route stage then ran one detailed iteration at 5 threads beside the
partition's jobs (99 minutes, 22 to 24 GB), which left 36,818 violations
(37,758 in T5). After extraction the finish stage read setup -705.9 ps and
hold -55.1 ps at SS. On the routed top at SS the partitions' clock pins
spread from 576.5 to 714.4 ps (137.8 ps), since the trunk's routes were
detoured, and the top's registers came out 22.5 ps after the partitions'
total latency on average. The finish and GDS used the R6 partition's GDS
(``PART_GDS=build/part_r6/final.gds``); the layout is pictured in
runs/glu_top_route_t6.png, drawn from that GDS in the colours of the T5
picture.

6.4 Flat timing in every mode
-----------------------------

The project's flat timing (``make check-flat``) now times ``shift`` and
``capture`` as well (commit 77bd96e). OpenSTA passes no rising edge through a
clock gate whose enable or test enable is held at 1 by case analysis, and a
combinational generated clock on the gate's output came out at zero latency,
so the script takes the constant off exactly those pins and puts case
analysis on every other load of the nets that carried it. Each run checks
that every register clock pin sees both clock edges (``flat_clocks``), and a
gate left held open still fails the run. The runs on T5 with eight copies of
the R6 partition, all drivers annotated, are given in the following table
(ps, violating endpoints in parentheses, 2 threads each).

.. list-table::
   :header-rows: 1
   :widths: 14 24 24 38

   * - Run
     - Setup WNS, TNS
     - Hold WNS, TNS
     - Worst hold across the boundary
   * - SS ``func``
     - -1,407.2, -497,344 (5,199)
     - -103.6, -17,933 (789)
     - ``core4_rsp_ready`` into ``u_part4``
   * - FF ``func``
     - -859.1, -18,695 (131)
     - -101.3, -99,021 (4,472)
     - ``core4_req_addr[277]`` into ``u_part4``
   * - SS ``shift``
     - +856.5, 0
     - -288.6, -14,113 (411)
     - ``core4_rsp_ready`` into ``u_part4`` (-69.5)
   * - FF ``shift``
     - +1,161.6, 0
     - -259.8, -69,762 (3,632)
     - ``cfg_sel[4]_reg`` into ``u_part4`` (-64.4)
   * - SS ``capture``
     - -637.3, -716 (3)
     - -317.4, -60,352 (1,899)
     - ``core4_rsp_ready`` into ``u_part4`` (-135.7)
   * - FF ``capture``
     - -77.5, -78 (1)
     - -259.8, -163,960 (5,513)
     - ``core4_req_addr[277]`` into ``u_part4`` (-98.2)

Each run took 13 to 16 minutes and peaked at 7.5 to 7.8 GB. The SS
``capture`` run was made with an intermediate version of the script that
opened the gates at the first port budget rather than at the case analysis;
it was not repeated. The clock delay from a partition's clock gate to a
register behind it is the same in every mode (162.5 ps SS, 90.1 ps FF), and
top-level paths agree with the sign-off run on T5 to 0.01 ps. The worst hold
paths in the test modes are the register port's synchronizer paths (-250 to
-289 ps, see 6.1) and the core inputs into the partitions. The self-test
shows the check failing without the partition parasitics and with one gate
left held open; its setup-uncertainty case failed on another item than it
names, because the shared item pattern stopped at the corner's capitals,
which the flat case now reads with its own pattern (not run again).

6.5 Sign-off checks on T6
-------------------------

A sign-off run of signoff/glu_top.toml on T6 (commit 77bd96e, the R6
partition's views, GDS and report under build/glu_part) was made with the
checks that the layout changes (``--only`` lock, design, size, structure,
crossings, placement, macros, grid, routing, power, ir, lvs, corners,
parasitics, slack, clocks, electrical, sdc, constrained, exceptions, levels,
goals, at 12 jobs). Bench, coverage, mutants, gatesim, rtl and equiv read
the same RTL and synthesized netlist as the whole run on T5 (6.1), and drc
was left out for time. Lock, design, size, structure, crossings, placement,
macros, grid, power, corners, parasitics, sdc, constrained and exceptions
passed (14 checks, the timing audits taking 75 minutes). Clocks is open
(port register skew 100.3 ps in ``func`` at SS against 55.6 ps, clock slew
238 ps at TT at ``u_spine_port0.fill_valid_reg``), levels is open because
the R6 partition's run is OPEN, and goals stops with an error because the
bench, which measures its figures, was left out of this run. The figures
against T5 are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Item (SS unless named)
     - T5
     - T6
   * - IR drop, VDD / VSS
     - 20.2% / 25.1% (channel rows next to the partitions)
     - 3.98% / 4.37% (at the pins of ``u_part4`` and ``u_part1``)
   * - Setup, ``func``
     - -649.4 ps, 1,965 endpoints
     - -700.7 ps (``scan_in[74]`` to ``u_part3/scan_in[2]``), 2,023 endpoints
   * - Hold, ``func`` / ``shift`` / ``capture``
     - -96.7 / -811.6 / -345.8 ps
     - -62.9 / -795.1 / -249.6 ps
   * - Slew, pins over 0.32 ns
     - 1,994 (worst 2.27 ns)
     - 1,617 (worst 2.17 ns, the clock multiplexer's select)
   * - Router markers in the trace
     - 40,740
     - 39,789 lines in routing/violations.txt
   * - Shorts in the GDS
     - 1,228
     - 1,288
   * - Power
     - 475.2 mW
     - 475 mW (each partition at 57.14 mW of its R6 run)

The worst IR drop is now at the partitions' supply pins rather than in the
top's rows, and the R6 partition's own drop (VDD 9.42% inside it) comes on
top; the partition's macro grid halo fix has not reached a routed partition
yet. Flat timing on T6 with the R6 partitions read the following (``make
check-flat-RUN CHECKS_DIR=build/checks_t6``, all six runs, every register
clock pin clocked on both edges in each).

.. list-table::
   :header-rows: 1
   :widths: 16 40 44

   * - Run
     - Setup WNS (violating endpoints)
     - Hold WNS (violating endpoints; worst across the boundary)
   * - SS ``func``
     - -860.0 ps (4,860), ``scan_in[73]`` into ``u_part3``
     - -106.9 ps (1,219), ``core0_rsp_ready`` into ``u_part0``
   * - FF ``func``
     - -496.7 ps (196), same path
     - -96.6 ps (5,069), ``core0_req_addr[318]`` into ``u_part0``
   * - SS ``shift``
     - +812.4 ps
     - -220.7 ps (411; -61.0 ps across)
   * - FF ``shift``
     - +1,163.5 ps
     - -211.2 ps (4,645; -65.5 ps, ``cfg_sel[4]_reg`` into ``u_part4``)
   * - SS ``capture``
     - -83.4 ps (3), ``scan_in[73]`` into ``u_part3``
     - -259.9 ps (2,012; -132.8 ps, ``core0_rsp_ready`` into ``u_part0``)
   * - FF ``capture``
     - +284.3 ps
     - -211.2 ps (-112.8 ps across)

6.6 Runs T7a to T7c, judged at global route
-------------------------------------------

Three changes were tried on T6's floorplan and partition views (R6), each
run through placement and the tree to global route alone (``make top-global
TOP_BUILD=build/top_t7 PART_VIEWS=build/part_r6/views THREADS=3``, a target
added here that stops the route stage after global route and writes
reports/global_only.txt).

* Fill broadcast registers. T6's congestion report put 1,627 of its 1,703
  overflow within 14 um east of the top logic region (x 30 to 44 um), and
  ``row_fill_data`` nets crossed 487 of the 1,070 overflowing cells (787 of
  the overflow). Row 1's 256 ``row_fill_data`` registers stood at y 90 to
  196 um (median 168 um), near their source at the north edge, while their
  loads are the four spine ports in the south spine channel. T7a and T7b
  held each row's registers (282 with ``row_fill_addr``) in a block at half
  density at its own end of the region through global placement.
* Delay chains. T6's chains took wire stages of 100 um east through the
  same channel entrance and back. The register port's chain of five wire
  stages was fitted to 468.4 ps at FF, and the routed register port read
  690.7 ps, so that in the test modes, where both top trees take the same
  phase, the register port's flops are clocked about 0.2 ns after the top's
  other flops (the capture hold misses of section 6.5). T7a used delay cells
  alone; T7b and T7c turn the wire stages north or south inside the region,
  on its vertical layers.
* ``test_mode`` repair. The functional constraints hold ``test_mode`` at 0,
  so repair_design left its net alone, and sign-off read 2.17 ns of slew at
  the clock multiplexers' selects (T6). Placement now repeats repair_design
  with the case analysis lifted; in T7c it found that one net and added four
  buffers.

.. list-table::
   :header-rows: 1
   :widths: 14 30 28 28

   * - Run
     - Changes
     - Chains against target, SS / FF
     - Global route
   * - T6
     - (reference)
     - register port 720.8 / 468.4 against 750.1 / 493.4 ps
     - overflow 1,708; WNS -668.7 ps, hold -62.2 ps
   * - T7a
     - row blocks, cells-only chains
     - register port 772.7 / 416.7 against 749.4 / 493.1 ps (8 cells);
       column 0 479.9 / 292.3 against 509.9 / 342.1 ps (12 cells, the cap)
     - not reached: the tree stage's script was edited while the stage
       ran, and the session stopped on a parse error before its report
   * - T7b
     - row blocks, vertical wire stages, ``test_mode`` repair
     - register port 734.4 / 476.7 against 748.4 / 493.0 ps
     - overflow 8,378 (M6 3,409, M4 1,756, M2 1,480); WNS -730.7 ps
   * - T7c
     - vertical wire stages, ``test_mode`` repair
     - register port 792.5 / 485.1 against 749.1 / 493.3 ps
     - overflow 1,683 (M6 1,043, M4 346, M2 203); WNS -603.3 ps, hold
       -71.4 ps

Delay cells alone cannot match both corners: every cell here is about 1.8
times slower at SS than at FF, and the partitions' total latency 1.5 times.
The row blocks made a new hotspot at the region's north end (2,956 overflow
at x 20 to 40 um, y 200 to 220 um, on ``row_fill_data`` and the packet
memory port's ``port_fill_data`` nets, which share that end) and nearly
tripled the overflow at the central channel's entrance (4,355 against 1,523
at x 30 to 40 um, y 80 to 140 um); they were taken out again.

T7c is the committed flow (commit given in the run table). After its tree:
setup -462.5 ps SS and -77.1 ps FF, hold -6.3 and -38.7 ps, 38,481 cells,
2,845 hold buffers (4.92% of cell area); partition clock pins 12.9 ps apart
at SS. Its
global route overflow is T6's: 1,575 of 1,676 in the congestion report lie
at x 30 to 40 um and y 90 to 135 um, around the central channel's entrance
between partitions 0 and 4, where the chains (``scan_in`` at 952 cells) and
configuration nets of partitions 1 to 3 and 5 to 7 enter the channel. The
partition's scan ports lie 13.9 to 43.6 um from its south edge (R6
abstract), which puts those of partitions 0 and 4 at y 130 to 160 um and 61
to 91 um, beside the same entrance. T7c was not routed in detail in this pass, since its detailed route
(24 GB in T6) did not fit beside the partition's route and the sign-off run
on T6.

6.7 Recorded sign-off run on T6
-------------------------------

``signoff run signoff/glu_top.toml --record -j 5`` was run on T6's files as
they stand in build/glu_top (layout scripts of commit e9ff7a2, R6 views, GDS
and sign-off run of the partition), with every check (2 h 28 min, 13.4 GB
peak, beside the partition's route). Verdict SIGNOFF OPEN: 21 checks pass
(lock, size, design, placement, structure, grid, macros, crossings, equiv,
parasitics, corners, coverage, power, bench, gatesim, rtl, mutants,
exceptions, constrained, sdc, goals); open are routing, ir, drc, lvs,
slack, clocks, electrical and levels, with the figures of section 6.5:

* slack: setup -700.7 ps (``scan_in[74]`` into ``u_part3``), hold -795.1 ps
  in ``shift`` (``core2_rsp_ready`` into ``u_part2``), -62.9 ps in
  ``func``, -249.6 ps in ``capture``;
* clocks: port register skew 100.3 ps at SS in ``func`` (20 of 427 port
  registers over 55.6 ps);
* drc: 7,915 s on 373 of the die's 1,863 windows, open on M3 to M7 rules
  at the top logic region's east edge (2,491 M4 bends among them);
* ir: VDD 3.98%, VSS 4.37%; lvs: 1,288 shorts; electrical: 1,617 pins over
  the slew limit at SS;
* levels: the partition's run (R6) is OPEN.

Its 16 figures are the glu_top rows of runs/signoff.csv: power 475.05 mW,
cell area 5,892.2 um2, wire 1,272,420 um, 65,561 timed endpoints. The
top's surviving mutant (the spine's fill data load enable,
``glu_spine_port.sv`` line 51) is the one listed before.

The shift IR variant on the same files (``signoff run signoff/glu_top.toml
--only power,ir -D power_mode=shift -D power_run="test=shift"``, 11 min)
reads 466.72 mW, VDD 3.98% and VSS 4.37%, as in ``func``: the partitions
count with their R6 power in both, and the worst nodes are the partitions'
own (0.672 to 0.682 V, each reported at one point), while the top's cells
read at least 0.6928 V (7.2 mV, 1.0%).

6.8 Run T7c routed
------------------

T7c's route stage then ran beside the partition's sign-off run (``make
top-route TOP_BUILD=build/top_t7 PART_VIEWS=build/part_r6/views
THREADS=5``): no repair at global route with the overflow of 1,683, one
detailed iteration in 112 minutes (24.3 GB) leaving 35,899 violations
(T6: 36,818). ``make top-finish top-clocks`` on it read the following at
the routed, extracted top (no GDS was made).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item, SS / FF
     - T6
     - T7c
   * - Partition clock pins, spread
     - 137.8 / 103.1 ps
     - 85.7 / 68.1 ps
   * - Partitions' total latency (pins and view)
     - 881.7 / 567.6 ps
     - 835.0 / 542.7 ps
   * - Top registers, mean
     - 904.3 / 585.5 ps
     - 903.4 / 585.7 ps
   * - Register port registers, mean
     - 1,007.6 / 690.7 ps
     - 884.7 / 573.7 ps
   * - Setup WNS
     - -705.9 ps
     - -673.7 ps
   * - Hold WNS
     - -55.1 / -71.2 ps
     - -113.0 / -125.0 ps

With its wire stages inside the top logic region, the register port's
registers now sit 19 ps before the top's other registers at SS and 12 ps
at FF, where T6 had them 103 and 105 ps after, so the test-mode hold misses
between the two trees should shrink; the test modes were not timed on T7c.
The trunks to partitions 0 and 4 came out early instead (553.4 and 547.7 ps
at SS against about 600 to 630 ps for the others), so the partitions' mean
total latency fell by 47 ps while the top's registers stayed, and the worst
hold is now at the spine's edge registers, which capture the partitions'
miss requests (``edge_miss_addr[112]_reg``, -113.0 ps at SS), against
T6's ``u_part0/rsp_ready`` (-55.1 ps).

6.9 Runs T8a to T8c, judged at global route
-------------------------------------------

The nets through the hot gcells of T7c's global route were traced on its
tree database. Of the 751 nets that crossed the central channel's entrance
(x = 33 um), 216 were partition ``scan_in`` and ``scan_out`` nets and 50
``cfg_rdata`` nets of partitions 1 to 3 and 5 to 7, with the fill broadcast
(92), the spine's miss requests (63), the miss table's own nets (about 170)
and the scan enable tree (about 55). The timing-driven global placer had
kept more than 300 of its own buffers in the box x 30 to 70 um, y 95 to
126 um (495 cells in all), since it may place none inside the fence or over
a partition. The M6 bands over partitions 0 and 4 carried 1 to 3 nets each.

T8a to T8c change the top's placement (commits after 66f65cd, on the views
of partition run R7h, 3 threads): the placer keeps none of its buffers, so
that the repair after it buffers with the fence in place; every two-pin scan
and configuration net of partitions 1 to 3 and 5 to 7 gets a fixed BUFx6f
repeater in each column channel that it crosses (996 in all), at the height
of an M6 band within 15 um of its pin and at most 12 a band (T8b on); and
T8c keeps placement out of the top logic region's north-east corner, cut
row by row around taps and end caps, until fill. The clock tree work of T7c
is unchanged (partition clock pins 16.2 to 16.6 ps apart at SS in every
run). The figures are given in the following table (setup and hold at SS).

.. list-table::
   :header-rows: 1
   :widths: 12 30 30 28

   * - Run
     - Overflow
     - Where
     - Global route, after the tree
   * - T7c
     - 1,683 (M6 1,043, M4 346, M2 203)
     - x 30 to 40 um, y 90 to 135 um
     - -603.3 / -71.4 ps; -673.7 ps routed
   * - T8a
     - 120 (M6 37, M4 28, M2 23, M3 18)
     - x 20 to 40 um, y 200 to 220 um; none at the entrance
     - -882.8 / -20.0 ps; -562.7 / -146.8 ps
   * - T8b
     - 69 (M6 30, M3 12, M2 9, M4 8)
     - 67 at x 28 to 32 um, y 206 to 220 um, mostly gcells without capacity
     - -748.9 / -50.0 ps; -539.8 / -154.8 ps
   * - T8c
     - 158 (M4 157, M2 1)
     - two gcells in the south spine; the M4 overflow has no location in
       the router's report
     - -746.2 / -22.6 ps; -594.6 / -202.3 ps

The entrance box held 75 cells at placement in T8a, against 495 in T7c.
The committed flow is T8c's. By overflow T8b is the better one, and going
back to it means taking out the corner keep-out and its two-box fence.

The worst setup paths at global route run from the ``scan_in`` ports to
the far partitions' scan inputs, which ``func`` times at the core clock;
each repeater stage on them took 190 to 400 ps, since the router still sends
most of these nets round through the central or spine channels rather than
along the bands (2 to 3 of a band's 37 M6 tracks used). The worst other path
is a clock gate enable in the top logic region fed from ``u_part3``
(-686.2 ps in T8b). A try with a second keep-out at the south-east corner
(T8d) crashed in detailed placement and was taken out. None of T8a to T8c
was routed in detail. The top floorplan check (``make check-floorplan-top
TOP_ODB=build/top_t8/6_cts.odb``) passes on T8c's tree database.

7 Run T9 on the views of partition run R8
=========================================

T9 is the committed top flow (T8c's placement) from synthesis to GDS on the
views, GDS and sign-off run of partition run R8, at 8 threads (``make
top-layout THREADS=8``). One change came with it (commit 342c6cc): the route
stage stopped after the first detailed iteration whenever global route
overflowed at all, and now does so only above an overflow of 500
(``route_overflow_cap``), so that a placement with a few overflowing gcells
gets three iterations, like the partition.

7.1 Placement, tree and route
-----------------------------

The stage figures are given in the following table (SS, ``func``).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Stage
     - T9
     - T6 (R6 views)
   * - Placement setup WNS
     - -153.6 ps, 30,858 cells
     - not comparable (T8c placement not in T6)
   * - After the tree: setup, hold (SS / FF)
     - -430.3 / -65.8 ps, -37.7 / -54.4 ps
     - see section 6.3
   * - Hold buffers after the tree
     - 3,251, 5.00% of cell area
     - 4.78%
   * - Global route overflow
     - 26 (M6 9, M2 5, M4 5, M5 4, M3 2, M7 1)
     - 1,708
   * - Setup WNS at global route
     - -780.1 ps
     - not read
   * - Detailed route markers after each iteration
     - 46,950, 28,104, 26,299 (25,811 in the report)
     - 36,818 after one
   * - Detailed route time, peak memory
     - 2 h 44 min (three iterations), 26.2 GB
     - 1 h 48 min (one iteration), 24 GB
   * - Final setup, hold (SS)
     - -758.5 ps, -59.4 ps
     - -705.9 ps, -55.1 ps

The partitions' clock pins lie 34.9 ps apart at SS and 24.5 ps at FF after
routing (16.5 and 12.5 ps at the tree stage's estimate), and the top's own
registers are clocked at 832.5 ps on average against the partitions' 841.8
ps total latency at SS (538.3 against 544.2 ps at FF).

Global route is nearly clean with the R8 views (T8c on R7h's views read
158), yet detailed routing does not converge. The markers by area after the
third iteration are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Area
     - T6
     - T9
   * - Top logic region, x 0 to 50 um
     - 25,433
     - 22,247
   * - of which y 100 to 150 um, where the central channel enters
     - 13,732
     - 15,100
   * - South spine channel, y 0 to 25 um, x 50 um on
     - 5,469
     - 2,606
   * - North spine channel, y 200 to 225 um, x 50 um on
     - 3,432
     - 793
   * - Central channel, y 100 to 125 um, x 50 um on
     - 2,133
     - 131

The markers are end-of-line keep-outs, shorts and spacing on M2 to M4.
The channels are now nearly clean, and 86% of what is left lies in the top
logic region, which held 14,714 of the top's cells in a 50 um wide strip at
42.9% utilization after placement (before the tree stage added 3,251 hold
buffers across the top), and where every partition's miss, fill, scan and
configuration nets end. The region needs more area or fewer cells before
the next detailed route; where the hold buffers went was not counted. The routed
layout is pictured in runs/glu_top_route_t9.png.

7.2 Sign-off and own checks
---------------------------

The sign-off run on T9 (``signoff run signoff/glu_top.toml --only`` every
check but ``drc``, 8 jobs) was started beside a run of ``drc`` alone at
3 jobs, since the deck takes most of a top run's time. Its results, with
T6's for comparison, are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Check
     - T6 (R6 views)
     - T9 (R8 views)
   * - slack
     - setup -700.7 ps SS ``func``; hold -62.9 ps ``func``, -795.1 ps
       ``shift``, -249.6 ps ``capture``
     - setup -783.4 ps SS ``func`` (805 endpoints) from ``scan_in[72]``
       to ``u_part3/scan_in[0]``, output setup -462.5 ps to
       ``scan_out[183]``; hold -58.0 ps FF ``func`` (2,163) and -771.5 ps
       SS ``shift`` (3,201), both from the core ports into the partitions;
       ``capture`` setup -23.0 ps SS (one endpoint, ``scan_in[72]``) and
       hold -151.9 ps SS, -132.2 ps FF (``scan_in[203]`` into
       ``u_reg_port.hold_wdata[11]_reg/SI``, 2,381 endpoints at FF)
   * - electrical
     - 1,617 slew pins at SS, worst 2.17 ns
     - 1,485 slew pins at SS, worst 1.166 ns at
       ``u_reg_port.part_read_data[173]_reg/D``; 9 ``scan_in`` ports
       without a port buffer
   * - routing
     - open
     - open, 4 of 39 items passing
   * - lvs
     - 1,288 shorts
     - 646 shorts
   * - ir
     - VDD 3.98%, VSS 4.37%
     - VDD 3.29%, VSS 3.60% (each partition at R8's 47.09 mW), the same
       solver limitation as before
   * - crossings
     - pass
     - fail: the stitch by location now ends chain 204 on
       ``u_reg_port.cross_req_reg``, which then reaches ``scan_out[204]``;
       passes (9 of 9) in a run of ``--only crossings`` on the same files
       once that register joins the entry for register port flops at chain
       ends, ahead of the synchronizer entry

The run ended SIGNOFF FAIL with 20 checks passing (its longest check, sdc,
took 5,928 s):
lock, design, bench, coverage, mutants (100% and 95%), gatesim, size, equiv,
rtl, structure, placement, macros, grid, power (397.4 mW in ``func``, each
partition at R8's 47.09 mW), corners, parasitics, sdc, constrained,
exceptions and goals. It failed on crossings (above) and on record, whose
rows in runs/signoff.csv are still T6's (setup -0.700 ns, power 475.1 mW),
since T9's run was not made with ``--record``. The rest is open: routing
(26,160 router markers, 6,612 shorts in the trace), lvs, ir, slack,
electrical, clocks (port register skew 61.1 ps at SS against 55.6 ps, 4 of
431 port registers, in the miss table's queues; clock slew 241 ps at TT at
``u_spine_port7.fill_valid_reg``, 6 pins) and levels (the partition's run
R8 is OPEN). The separate ``drc`` run is given in section 7.4.

The shift IR variant (``--only power,ir -D power_mode=shift``) reads VDD
3.28% and VSS 3.60% at 387.1 mW, because the tool counts each partition at
the power of its whole ``func`` run. Naming the partition's shift run
(``glu_part-shift``, 9.5 mW, power and IR only) as the block's report was
tried and taken back: the tool takes a hardened block's power only from a
whole run, so it counted the partitions at their Liberty power alone (10.3
mW for the whole top) and passed on an estimate that leaves out almost all
of their current.

The project's checks on T9's final files (``CHECKS_DIR=build/checks_t9``)
give the following results.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Result on T9
   * - ``check-cells-top``
     - pass: SLVT 5.58% of 38,501 cells, hold buffers 5.00% of cell area
   * - ``check-floorplan-top``
     - pass: rows and orientations, channels 11.664 and 11.880 um, layers
   * - ``check-chains``
     - pass: 214 chains, 59,929 scan flops, 279 to 282 a chain, two
       lockup latches at the two clock root changes
   * - ``check-shift``
     - pass: every chain shifted a 322-bit pattern intact from an unknown
       state on the four phases (final netlists of T9 and R8)
   * - ``check-ir-top``
     - pass: the partitions alone, each at 47.09 mW with its straps fed in
       5.4 um segments, read VDD 0.35% and VSS 0.32% (top cells left out);
       run with the partition power of the T6 retry run (``--only
       power,ir`` on T6's files), which counts each partition at the same
       47.09 mW
   * - ``check-flat``
     - fails in every mode, as given in section 7.3

7.3 Flat timing on T9
---------------------

``make check-flat`` on T9's netlist and parasitics with eight copies of
R8's, every driver annotated, gives the following figures (ps, violating
endpoints in parentheses). The script now finds the partition copies by
their master, since the top's repeaters for partition nets have names that
begin with ``u_part``.

.. list-table::
   :header-rows: 1
   :widths: 14 26 26 34

   * - Run
     - Setup WNS
     - Hold WNS
     - Worst across the boundary
   * - SS ``func``
     - -938.2 (3,013)
     - -55.7 (349)
     - setup ``u_spine_port2.rst_n_reg`` to ``u_part2/reset_n_reg``,
       hold ``core5_rsp_ready`` into ``u_part5``
   * - FF ``func``
     - -567.6 (116)
     - -64.2 (3,650)
     - setup ``scan_in[72]`` into ``u_part3``, hold
       ``u_part4/miss_addr[5]_reg`` to ``edge_miss_addr[109]_reg``
   * - SS ``shift``
     - +983.8
     - -116.9 (221), -44.5 across
     - hold ``core0_rsp_ready`` into ``u_part0``
   * - FF ``shift``
     - +1,177.7
     - -114.8 (2,962), -65.0 across
     - hold ``u_part4/miss_addr[5]_reg`` to ``edge_miss_addr[109]_reg``
   * - SS ``capture``
     - -62.8 (1)
     - -144.7 (764), -72.3 across
     - setup ``scan_in[72]`` into ``u_part3``, hold ``core0_rsp_ready``
       into ``u_part0``
   * - FF ``capture``
     - +215.3
     - -129.4 (4,748), -67.4 across
     - hold ``core0_req_valid`` into ``u_part0``

The six runs took about 1 h 45 min in all, one after another at 2 threads.
The worst hold paths across the boundary are the core ports into the
partitions and the partitions' miss addresses into the spine's edge
registers; the worst paths inside the top in the test modes were not
traced in this pass.

7.4 DRC on T9
-------------

``signoff run signoff/glu_top.toml --only drc`` at 3 jobs (7,948 s, beside
the main run) drew 373 of the die's 1,863 windows and found 4,722 markers
under 17 rules that stock blocks do not break (T6: 7,440 under 19 rules),
besides 288,599 under the 19 rules that stock blocks break too. The largest
counts are M4 horizontal spacing (1,066), M4 bends (978), M4 vertical
spacing (774), M4 width (679) and M5 spacing (448), and the first places
listed lie in the top logic region (x 10 to 40 um, y 105 to 145 um), where
the router's markers are.


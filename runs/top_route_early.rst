===================================================================
First detailed route of the centre-region top on early views, TR1
===================================================================

1 Run
=====

Run TR1 builds ``glu_top`` on the centre-region floorplan from synthesis
through the route stage, as the first top on that floorplan to be routed in
detail. It ran at commit 004d157 (23 top chains, setup to ``scan_out`` false
in the flow's constraints) in a build folder of its own, at 3 threads and
nice'd, beside the partition's route and eco stages::

  make top-layout PART_VIEWS=<early views> PART_GDS=<early partition GDS> \
    TOP_BUILD=build/top_dr THREADS=3

The partition views are early views. A session outside the repository read
a copy of the tree stage database (``6_cts.odb``) of partition run E12
(commit 7929817, the outline and pins of the current partition), blocked the
route stage's M6 bands on it, and wrote the abstract and the timing views at
SS, TT and FF with placement estimates, one corner a session. Their insertion
delay is 251.6 ps at SS and 157.3 ps at FF (the mean of the clock pin's least
and greatest tree path). A top built on a tree-stage abstract sees about 40
ps more clock latency than on the routed block, so every latency, slack and
hold figure below is an estimate on these views. The early partition GDS for
the GDS stage was streamed from the same database, placed and unrouted.

The route stage ended and the eco stage started on its database, but it
was stopped in its detailed route, so no finish, GDS or clock stage ran
(section 5).

2 Stages
========

The stage figures are given in the following table (times at 3 threads,
timing at SS ``func`` unless given, cells from scripts/top_cells.tcl).

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Stage
     - Time
     - Figures
   * - Synthesis
     - 23 s
     - 17,446 cells, 6,207 flops, 156 clock gates, 6.5% SLVT
   * - Scan
     - 15 s
     - 6,201 scan flops in 23 chains of 269 and 270, 6 excluded
   * - Floorplan
     - 18 s
     - die 826.776 x 220.860 um, region 49.680 um from x 393.768 um
   * - Power grid
     - 213 s
     -
   * - Placement
     - 374 s
     - 31,189 cells (7,248 port buffers, 6,370 repeaters, 17,571 logic),
       setup +2.4 ps, 3.6% SLVT
   * - Tree
     - 1,048 s
     - 36,770 cells (1,950 hold, 3,304 tree); setup -60.9 / +207.2 ps,
       hold +11.3 / +8.4 ps (SS / FF); hold cells 3.10% of cell area
   * - Global route
     - 105 s
     - overflow 0 (M2 29.2%, M3 23.8%, M4 21.4%, M5 13.8%, M6 18.7%, M7 1.3%)
   * - Repair at global route
     - 244 s
     - 230 buffers on 221 slew nets, 40 cells resized; setup -91.2 ps
       before, -92.0 ps after, hold -4.9 ps
   * - Detailed route
     - see section 3
     -

The tree kept the eight partition clock pins within 2.2 ps at SS and 1.9 ps
at FF (490.2 to 492.4 ps at SS). At global route they are reached at 502.0 to
525.5 ps, a spread of 23.5 ps (trunks of 596.8 to 600.8 um in the global
router's count).

The top's own registers came out of the tree at 845.2 ps at SS and 516.1 ps
at FF, against a target of 743.3 and 473.1 ps (the trunks' mean plus the
view's insertion). The leaf balance raised the early leaves to 833.0 ps at SS
with 702 delay cells (345 in FP11), so the chain fit had no room and added no
stage. The worst paths after the tree and at global route are the core inputs
``core<p>_rsp_ready`` and ``core<p>_req_valid`` into the partitions, whose
external delay counts from the top registers' mean latency (920.4 ps at
global route), while the partition's pin is clocked at 441.8 ps::

  u_part7/rsp_ready (glu_part)         1352.18 1444.18  -92.00 (VIOLATED)
  u_part3/rsp_ready (glu_part)         1352.46 1443.91  -91.45 (VIOLATED)
  u_part7/req_valid (glu_part)         1313.41 1392.14  -78.73 (VIOLATED)

The 102 ps by which the top's tree is late at SS therefore appears directly
as the input budget's loss. Why the leaf balance target rose by 68 ps against
FP11 was not traced.

3 Detailed route
================

The detailed route is given in the following table (3 threads, markers as
the router counts them at the end of each iteration).

.. list-table::
   :header-rows: 1
   :widths: 16 16 16 16 36

   * - Iteration
     - Markers
     - Time
     - Peak memory
     - Markers at 10%, 50% and 90% of the workers
   * - 0
     - 29,295
     - 102 min
     - 23.2 GB
     - 1,646, 15,528, 21,759
   * - 1
     - 9,906
     - 100 min
     - 23.7 GB
     - 27,846, 18,609, 12,803
   * - 2
     - 7,905
     - 28 min
     - 23.7 GB
     - 9,768, 8,804, 7,618

The markers fell by two thirds in iteration 1, so the route was left to
run, but by only a fifth in iteration 2, the last that the route stage
allows (``route_iterations`` 2). The stage took 239 minutes, 232 of them in
the detailed route, and wrote ``7_route.odb`` with 7,905 markers.
Before the iterations the router found pin access for the whole die in 29 s
and assigned tracks in 41 s.

The report after iteration 1 (``route_drc.rpt-1.rpt``) places the markers as
the following table gives. The areas are those of the floorplan: the top
logic region over the full die height, the two spine channels outside it,
the central channel, the west and column channels, and the partitions.

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Area
     - Markers
     - Layers and rules
   * - Top logic region
     - 7,582
     - M3 3,751, M2 2,071, M4 859, M5 410, vias 431; end-of-line keep-out
       2,886, shorts 1,834, spacing 1,502
   * - Spine channels
     - 2,188
     - M4 829, M3 660, M2 463; end-of-line keep-out on M4 397, M3 spacing
       318
   * - Column channels
     - 82
     - M3 77
   * - West channel
     - 27
     - M3 22
   * - Central channel
     - 15
     - M4 8
   * - East margin and over the partitions
     - 12
     -

After iteration 2 the region holds 6,251 of the 7,905 markers, the spine
channels 1,619 and the column channels 32, in the same places.

By rule over the die after iteration 1 the markers are end-of-line keep-out 3,644, shorts
2,296, metal spacing 2,057, end-of-line spacing 914, cut spacing 534, recheck
375 and cut shorts 86, and 2,117 of them involve a supply net. Inside the
region they lie between y 80 and 180 um (5,804 of 7,582, 2,259 between y 140
and 160 um) and 10 to 30 um from its west face (5,433), mostly in the
northern half of the miss table's band, which is centred on the clock root
at y 110.7 um. The nets
named most often there are the synthesis nets of the table's logic, repair
buffer nets, the table's compare address bits (``u_miss_table.compare_addr``
bits 0 to 2 in 100 markers) and the fill nets. In the spine channels they
gather beside the partitions' west ends, where the spine flops stand (x 450
to 500 um, 644; x 200 to 300 um, 728; x 650 to 700 um, 187).

Global route saw no overflow in the region, and the route stage gives no
layer of M2 to M7 a capacity adjustment, so global route counts every track
of the region while the detailed router cannot reach the pins of the table's
cells on M2 and M3 at that density. That is the same gap between the two
routers that the partition met over its compare array. A routing capacity
adjustment over the table band, as the partition has over its array, or
placement padding on the table's cells, would let global route see the
demand; neither was tried.

4 Eco stage
===========

4.1 Fault
---------

The eco stage had stopped in the router on copies of global routes (runs EC1
and EC2): signal 11 in ``drt::io::Writer::updateDbAccessPoints`` in
``odb::dbITerm::setAccessPoint``, and ``DRT-0300 Preferred access point is
not found``. Both come after the routing itself, as the router writes the
pin access points back to the database.

The route stage leaves a pin access pattern on every instance. The eco's
swaps keep it, while its new cells (hold cells, repair buffers) have none,
so the database holds both kinds when the eco route runs. A probe outside
the repository took a copy of EC2's database and routed a few nets in the
eco's own way (route_changed, every other net held) after two changes. With
12 cells swapped to another flavour, which keep their patterns, it ended
cleanly (40 markers on 17 nets). With 12 new buffers inserted and legalized,
which have none, the route of their 24 nets ended with 0 markers, and the
session then stopped in heap corruption and hung::

  probe route done: 0 markers
  probe database written
  double free or corruption (!prev)
  Signal 6 received

Two tries gave the same. With every instance's pattern cleared first, the
same probe ended cleanly and wrote its database (``pin access patterns
cleared: 4 on 132 masters``), and the router computed pin access for every
instance afresh in about 10 s.

4.2 Fix
-------

The top's eco stage now clears the pin access patterns of every instance,
the patterns held on each master's pins and the block's access points, after
the global route of the changed nets and before their detailed route
(commit e469ea5). It changes no shape. The partition's eco stage met the
same fault on its routed database (partition seventh route record, run
R13). There the clearing let the route write back, but the nets held as
special nets lost their wires, so from commit 2b5a1af the eco route keeps
every unchanged net's wires and the route stage's pin access, and the top
clears pin access only while it holds unrouted nets.

4.3 Eco stage on TR1
--------------------

The eco stage started on TR1's routed database at commit e469ea5. Its first
extraction of the routed wires read::

  routed database: 7905 markers, SS {hold -20.8 wns -114.4 tns -3444.6} FF {hold -71.6 wns 186.8 tns 0.0} slew 1026 cap 0
  setup pass 1: 105 endpoints, 157 cells faster, WNS -114.4

Six setup passes swapped 220 cells to faster flavours and left WNS at -114.4
ps, and three hold passes slowed 26 cells (hold -64.4 ps at FF). The repair
that followed gave the following figures.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Step
     - Result
   * - repair_design
     - 634 buffers on 501 slew nets, 19 cells resized
   * - Setup repair, ``scan_en`` low
     - 22 cells resized, WNS -114.4 ps at ``u_part4/rsp_ready``, 16
       endpoints left
   * - Hold cells
     - 267 for 257 endpoints (room for 3,263), hold +9.7 ps, RSZ-0064 with
       a few left within the margin
   * - Legalization
     - 936 cells placed, at most 49.7 um from their place
   * - Route
     - 1,667 changed nets, no net left without wires by the route stage;
       ``pin access patterns cleared: 4 on 180 masters``, pin access of 523
       patterns in 9 s

The detailed route of the changed nets, with every other net held, reached
30% of its first iteration in 6.4 minutes at 17.2 GB with 1,272 markers
counted, and was stopped there at the end of the time given to the run.

The extracted figures against those at global route are given in the
following table (ps; hold with ``scan_en`` free, setup with it held low).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Global route, after its repair
     - Routed, extracted
   * - Setup WNS, SS / FF
     - -92.0 / not read
     - -114.4 / +186.8
   * - Setup TNS at SS
     - not read
     - -3,444.6
   * - Hold, SS / FF
     - -4.9 / not read
     - -20.8 / -71.6
   * - Slew violations
     - not read
     - 1,026

The worst setup path after the swaps is still the core input into a
partition (``u_part4/rsp_ready``), as at global route (section 2).

5 Not run and open
==================

The partition views are early views from a tree database, so the trunks'
latencies, the top's target, the slack and every hold figure are estimates.

- Eco stage: stopped in its detailed route (section 4.3), so whether the
  pin access fix carries the route through the writing of the access points
  on a routed top, the eco's markers, its figures after the second
  extraction and ``7_eco.odb`` are not known.
- Finish, GDS and clock stages did not run on TR1. The GDS stage needs a
  partition GDS, and none exists yet for the current partition. TR1 was
  given one streamed from E12's placed tree database, unrouted.
- Detailed route: 7,905 markers after the route stage's three iterations,
  6,251 in the top logic region around the miss table and 1,619 in the spine
  channels beside the partitions' west ends (section 3). Iteration 2 took off
  a fifth. A capacity adjustment or padding there is the next change, to be
  judged at global route and on a detailed route of the region alone.
- The route stage's detailed route takes about 4 hours at 3 threads and peaks
  at 23.7 GB, with a partition route or eco of up to 20 GB beside it. The
  machine had as little as 2 GB free at times.
- Top tree: the top's registers are 102 ps late at SS and 43 ps late at FF
  against their target, and the core inputs into the partitions lose that
  much (section 2). The rise of the leaf balance target against FP11 was not
  traced.
- Slew: 1,026 violations on the routed, extracted top, which the eco
  stage's repair_design is to take up, not yet seen.
- The eco route of TR1 ran with every net held and pin access cleared
  (e469ea5), which on the partition's routed database lost the held nets'
  wires (run R13). The stage's present route (2b5a1af) was not run on a
  routed top.
- The picture runs/glu_top_route_tr1.png is drawn by flow/scripts/gds_picture.py
  from a GDS streamed by flow/scripts/top_gds.py from the route stage's
  database (TR1, commit 004d157), since no final database exists. The
  partitions in it are the early GDS, with cells and no wires.
  flow/scripts/picture.py draws instance boxes from a DEF and no wires, so it
  was not used.
- No sign-off check, flat timing, shift or capture timing was run on TR1.

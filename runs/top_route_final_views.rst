=====================================================
Top on the signed-off partition's views, run TR2
=====================================================

1 Run
=====

Run TR2 builds ``glu_top`` on the centre-region floorplan from synthesis to
its final database, on the views and GDS of partition run R13b (commit
d68a582, SIGNOFF PASS). It ran at commit 1a923ba up to the route stage,
f0aecd8 for the eco stage and 2c8c5f7 from the reroute stage on, in a build
folder of its own at 10 threads::

  make top-layout PART_VIEWS=<R13b views> PART_GDS=<R13b GDS> THREADS=10

The partition views are copies of R13b's ``views/`` folder and final GDS,
the same files that ``make handoff-part`` listed in its manifest. Against
run TR1 the route stage gives M2 to M4 a global-routing reserve of 0.25 and
lets the detailed router run to its eighth iteration, and the eco route
retries on DRT-1231 after unwiring the nets of the pins named.

2 Stages
========

The stage figures are given in the following table (timing at SS in
``func``, cells from scripts/top_cells.tcl on ``7_route.odb``).

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Stage
     - Time
     - Figures
   * - Synthesis, scan, floorplan
     - 49 s
     - 17,446 cells, 6,201 scan flops in 23 chains of 269 and 270; die
       826.776 x 220.860 um, partitions 185.220 x 92.610 um
   * - Power grid
     - 146 s
     -
   * - Placement
     - 358 s
     - 31,214 cells, setup +0.6 ps; table part 10,065 cells at 32.7%
   * - Tree
     - 580 s
     - partition clock pins 487.5 to 490.3 ps SS (2.8 ps), top registers
       828.6 ps mean against a target of 734.4 ps (trunks plus the view's
       245.4 ps), leaf balance to 818.7 ps with 595 delay cells; setup
       -67.1 ps, hold -28.3 ps SS, 1,754 hold cells (2.79%)
   * - Global route
     - 77 s
     - overflow 0 (M2 35.7%, M3 27.6%, M4 27.9%, M5 16.7%, M6 23.1%, M7
       2.5% of the reserved capacity)
   * - Repair at global route
     - 111 s
     - 145 buffers on 141 slew nets; setup -104.9 ps before, -91.4 ps
       after (``u_part7/rsp_ready``, 17 endpoints), hold -17.1 ps
   * - Detailed route
     - 2,722 s
     - 0 markers after seven iterations (section 3)
   * - Eco
     - 3,111 s
     - section 4
   * - Reroute
     - 2,679 s
     - 0 markers after eight iterations (section 5)

After the route stage the top held 36,721 cells: 7,202 port buffers,
6,925 repeaters, 3,269 tree cells, 1,754 hold cells and 17,571 logic
cells, 19,030 of them in the top logic region.

3 Route stage
=============

TR1's global route read no overflow with no reserve on the signal layers,
and its detailed router left 7,905 markers after three iterations, 5,489 of
them in the miss table's band. With 0.25 withheld on M2 to M4, global
route on TR1's own tree left 5 overflowing gcells on the die's east edge
(partial gcells, at the ``scan_in`` ports there), and 0.25 on M2 to M7 left
244, most on M6 and M7 along the channels, so the reserve stands on M2 to
M4 alone. A region adjustment over the table band was tried first and not
kept: the global router then reported the derated resources of M2 to M4 at
six to eight times their original count and went into extra iterations.

On TR2's tree the global route read no overflow. The detailed route then
converged, as the following table gives (10 threads).

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Iteration
     - Markers
     - Time
     - TR1 (3 threads)
   * - 0
     - 14,496
     - 18.2 min
     - 29,295 in 102 min
   * - 1
     - 2,434
     - 19.1 min
     - 9,906 in 100 min
   * - 2
     - 1,799
     - 3.7 min
     - 7,905 in 28 min, last
   * - 3
     - 39
     - 1.9 min
     -
   * - 4, 5
     - 10, 10
     - 0.4 min
     -
   * - 6
     - 0
     - 1.4 min
     -

The detailed route took 44.8 minutes with a peak of 26.0 GB, and the stage
wrote ``7_route.odb`` with no marker.

4 Eco stage
===========

The eco stage's first extraction of the routed wires read::

  routed database: 0 markers, SS {hold -51.9 wns -96.4 tns -3921.1} FF {hold -66.4 wns 210.5 tns 0.0} slew 918 cap 0

Four setup passes swapped 152 cells to faster flavours (WNS -69.9 ps) and
three hold passes slowed 61. repair_design then inserted 640 buffers on 490
slew nets, setup repair left -70.4 ps at ``u_part0/rsp_ready`` (16
endpoints), and hold repair inserted 428 hold cells (room for 3,436), with
-5.8 ps left at ``u_part2/rsp_ready``. 1,095 cells were legalized.

The incremental route of the 1,965 changed nets first stopped on
DRT-1231 at ``fill_data[1831]_reg/SE``, a scan enable pin of a net that the
eco did not change. Its net was unwired and the route ran again, which
passed pin access and routed. It left markers as the following table gives.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Iteration
     - Markers
   * - 0
     - 28,512
   * - 1
     - 6,557
   * - 2
     - 6,110
   * - 3 (the eco's last)
     - 5,643: 4,388 shorts, 835 end-of-line keep-outs, 158 metal spacing;
       M4 1,407, M2 1,287, M5 1,179, M3 828, M6 633; 2,677 in the top logic
       region

The route took 2,738 s and rewired 155 other nets. The second extraction,
on those wires, read SS WNS -97.6 ps, hold +9.6 ps SS and -1.6 ps FF, and 9
slew pins. Since the route stage's full route of the same die had
converged, a reroute stage now follows the eco (section 5).

5 Reroute stage
===============

The reroute stage (flow/scripts/top_reroute.tcl, commit 2c8c5f7) reads the
eco database, and where the eco's route left markers it removes every
signal wire and routes the die again in detail from the guides, which hold
the eco's global route of its changed nets and the route stage's of the
others, with the route stage's limit of iteration 7. On TR2 it read the
following (10 threads, 44.1 minutes, peak 23.7 GB).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Iteration
     - Markers
   * - 0, 1, 2
     - 16,807, 2,506, 1,722
   * - 3, 4, 5, 6
     - 73, 18, 15, 15
   * - 7
     - 0

The finish stage's own timing of the rerouted database, on its extraction,
read setup -92.3 ps and hold +5.2 ps. The clock stage read the
partition clock pins and the top's registers as the following table gives
(ps).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - SS
     - FF
   * - Partition clock pins
     - 433.5 to 494.1 (62.7 apart)
     - 274.2 to 320.2 (46.0 apart)
   * - Trunks' mean plus the view's insertion (245.4 / 162.2)
     - 709.1
     - 458.8
   * - Top registers, mean (least, greatest)
     - 802.1 (724.4, 1,069.8)
     - 485.0 (440.7, 715.8)
   * - Top registers less the partitions' total
     - 92.9
     - 26.2

The partition clock pins left the tree stage 2.8 ps apart at SS and global
route 34.6 ps apart (column 0 latest, column 3 earliest); routed and
extracted, they are 62.7 ps apart, so the trunks'
match by placed length does not hold once they are routed.

6 Sign-off
==========

The sign-off command ran on the final database of the reroute stage at
commit 2c8c5f7, as two runs of its own: every check but ``drc`` and the
bench, coverage, mutant and RTL checks, at 7 jobs, and ``drc`` alone at 8
jobs beside it. Neither is a recorded run. Their results are given in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Check
     - Result on TR2
   * - routing
     - passes every rule item; fails only because the pending row
       ``glu_top:routing`` then has nothing under it (T9: 25,811 markers)
   * - lvs
     - passes every item; fails only on the pending row ``glu_top:lvs``
       (T9: 646 shorts)
   * - drc
     - open in one rule: M4.W.3 (a vertical M4 width that is an even
       multiple of the minimum), 734 markers, 192 of them around (750, 25)
       um and the rest in other 25 um squares at y 25 to 50 and 150 to 200
       um, almost all inside the partitions' outlines, in the deck's sample of 382 of
       1,909 windows (1,463 s); no other rule that stock blocks keep is
       broken (T9: 4,722 markers under 17 rules). Their shapes were not
       traced
   * - slack
     - setup -92.6 ps SS in func, ``core0_rsp_ready`` into
       ``u_part0/rsp_ready``, 105 of 19,246 endpoints; func hold met at
       every corner; shift and capture hold -30.9 ps SS, -34.9 ps TT and
       -42.6 ps FF, ``u_reg_port.cross_ack_reg`` into
       ``u_reg_port.u_ack_sync.stage1_reg`` (41 endpoints in shift at FF)
   * - electrical
     - 37 slew pins at SS in func (worst ``output27486/A``, 0.449 ns), and
       23 ``scan_out`` ports of the top's own chains without a port buffer
   * - ir
     - VDD 3.72% and VSS 4.15% in func (395.2 mW), the ``tool:`` row's
       case, tried again; the shift variant (``make signoff-top-shift``'s
       command, power and IR only) read 3.71% and 4.14% (384.3 mW). The
       excerpts and drop maps are runs/ir/glu_top_func and glu_top_shift
       (``make ir-report-top``)
   * - crossings
     - failed on the entry for register port registers that end a chain at
       a ``scan_out`` port, which matches no crossing on TR2's netlist, whose
       chains end elsewhere; with the entry removed (commit 5b51c6f), a
       run of ``crossings`` alone passes its 8 items
   * - power, gatesim, equiv, grid, macros, placement, structure, design,
       corners, parasitics, size, lock
     - pass
   * - clocks, constrained, exceptions, sdc, levels
     - clocks open in clock slew alone, 102.8 ps at TT at ``_25113_/CLK``
       (8 of 6,211 pins) against 60 ps; port register skew passes in every
       mode and corner (48.0 ps SS, 39.6 ps TT, 35.6 ps FF in func, 393
       registers; T9 61.1 ps). constrained, exceptions and sdc pass. levels
       passes its partition item (R13b's report says PASS) and fails only
       on the pending row ``glu_top:levels``

The main run ended::

   SIGNOFF FAIL glu_top (not signed off): 15 passed; failed: crossings, routing, lvs, levels; open: ir, slack, clocks, electrical; not run: bench, coverage, mutants, rtl, frozen, antenna, drc, rebuilt, goals, faults, record

The worst setup paths are the core inputs into the partitions. The input
delay counts from the top registers' mean latency (802.1 ps at SS), while
each partition's pin is clocked 308 to 369 ps earlier, and a path from a
port gets no reconvergence credit, so the 5% derates fall on the whole of
both latencies. At global route the same paths read -91.4 ps and after the
tree -47.9 ps, so the loss grows with the top tree's latency.

Flat timing (``make check-flat`` on the TR2 top and eight copies of R13b's
partition, with every driver annotated) read the following.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Run
     - Setup
     - Hold
   * - SS func
     - -92.3 ps (240 endpoints), across a boundary -40.3 ps
     - -35.5 ps (12 endpoints), across a boundary -16.0 ps
       (``u_part7/cfg_rdata[18]_reg`` into ``u_reg_port.part_read_data[242]_reg``)
   * - SS shift
     - met (+1,121.4 ps)
     - -30.8 ps (41 endpoints), across a boundary +38.7 ps
   * - SS capture
     - met (+617.4 ps)
     - -67.1 ps (204 endpoints), across a boundary -33.6 ps
   * - FF func
     - met (+194.4 ps)
     - -40.3 ps (192 endpoints), across a boundary -40.3 ps
       (``u_part3/u_miss_queue.miss_valid_q_reg`` into
       ``u_miss_table.gen_queue[3].u_queue.push_reg``)
   * - FF shift
     - met (+1,151.5 ps)
     - -42.6 ps (78 endpoints), across a boundary -14.0 ps
   * - FF capture
     - met (+818.5 ps)
     - -46.5 ps (1,026 endpoints), across a boundary -46.5 ps

T9 read -938.2 ps of setup in func at SS. The top's sign-off, which times
the partitions by their views, met func hold at FF, while flat timing
misses by 40.3 ps from the partitions' miss outputs into the miss table's
queues, so the views' clock-to-output at FF is earlier in flat timing than
in the view. That difference was not traced.

7 Not run and open
==================

- Setup at the core inputs (-92.6 ps): the top's tree is built to the
  trunks plus the view's insertion delay, the middle of its least and
  greatest clock tree path (245.4 ps at SS), while the partition's port
  budgets count from its mean register arrival (322.6 ps at SS in its
  sign-off run). The top registers came out 92.9 ps after that target. A
  shorter tree for the top's registers, or a target from the partition's
  mean arrival, has not been tried.
- Trunks: 62.7 ps apart at SS once routed (2.8 ps after the tree). The
  match by routed length has not been made.
- Hold in shift and capture at the register port's synchronizer: the eco
  repairs hold with the functional constraints only.
- Slew (37 pins) and the 23 unbuffered ``scan_out`` ports of the top's
  chains: the top stitches its chains after placement and gives their
  ports no buffer.
- DRC: M4.W.3, 734 markers, almost all inside the partitions' outlines, not traced.
- IR: the ``tool:`` row stands, with the own check last run on T9.
- The layout is pictured in runs/glu_top_final_tr2.png (drawn by
  flow/scripts/gds_picture.py from TR2's final GDS, M2 to M7).
- The pending rows for top routing, LVS and levels were removed after these runs;
  no recorded sign-off run of the top was made, and ``make handoff`` was not
  run on the top.

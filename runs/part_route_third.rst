=================================
Partition third route, run R7
=================================

Run R7 is the partition from synthesis with the changes that the sign-off
run of R6 called for, at 10 threads beside the top's detailed route. Its
runs R7a to R7e are restarts of the same build, each named by the change
that was taken out or put in.

1 Changes
=========

The changes, each against the R6 miss that it answers, are given in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - R6 miss
     - Change in R7
   * - IR drop 9.42% on the rows above the macros
     - macro grid halo 1.0 um above and below (commit ac7e2ce)
   * - 14 ``scan_out`` ports driven straight from a flop
     - scan ports get port buffers after the second stitch (48 inserted)
   * - setup -40.8 ps through a ``req_addr`` port buffer (BUFx2, nine loads)
     - every port buffer is BUFx4
   * - 73 pins up to 47 ps over the slew limit
     - repair_design after the tree with a slew margin of 20% and a
       capacitance margin of 10%
   * - hold -8.1 ps at FF on two scan paths
     - hold margin 10 ps after the tree (5 ps before)
   * - macro power counted twice (57.1 mW)
     - ``power.macro_mw`` removed, since the SRAM views carry their own power

2 Placement and clock tree
==========================

R7a placed with ``global_placement -routability_driven`` added, to spread
the request queue east of the tag macros where R6's detailed route left 2,436
of its 4,456 markers. The placer's routability mode inflated 10.7 um2 (0.16%
of the cell area), found no better congestion in three more rounds and went
back to its first snapshot. The tree stage then read TNS -9.9 ns at SS, so
the option was taken out and R7b placed as before. The tree stage figures
are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - After the tree (SS / FF)
     - R6
     - R7a
     - R7b
   * - Setup WNS
     - -50.6 / +229.7 ps
     - -67.6 / +187.4 ps
     - -50.7 / +220.3 ps
   * - Setup TNS at SS
     - -0.29 ns
     - -9.95 ns
     - -0.28 ns
   * - Hold
     - +5.0 / +2.6 ps
     - +13.1 / +3.2 ps
     - +12.9 / +7.7 ps
   * - Insertion delay
     - 332.9 / 195.6 ps
     - 333.9 / 196.4 ps
     - 332.9 / 195.6 ps
   * - Skew
     - 71.6 / 52.5 ps
     - 76.5 / 49.1 ps
     - 71.6 / 52.5 ps
   * - Cells, hold cell area
     - 38,615, 2.62%
     - 39,145, 3.19%
     - 39,218, 3.23%

3 Global route and repair
=========================

Global route of R7b found no overflow in 155 to 172 s, after extra
iterations that R6 did not need, and read setup -177.5 ps (TNS -11.5 ns) and
hold +0.9 / -16.3 ps at SS / FF before repair, against R6's -96.6 ps (TNS
-4.6 ns) and -17.0 / -19.5 ps.

At global route each cell that repair adds or resizes has its nets routed
again at once. The attempts, each stopped by hand, are given in the
following table. A stack trace of the running process showed where each one
was.

.. list-table::
   :header-rows: 1
   :widths: 12 48 40

   * - Run
     - Repair at global route
     - State when stopped
   * - R7b
     - slew margin 20%, setup margin 30 ps, hold margin 20 ps
     - repair_design, 18 minutes
   * - R7c
     - setup margin 30 ps, hold margin 20 ps
     - hold repair, 20 minutes
   * - R7d
     - setup margin 30 ps, hold margin 15 ps
     - hold repair, 25 minutes
   * - R7e
     - as R6 (no setup margin, hold margin 5 ps)
     - hold repair, still running after 45 minutes
   * - R7f
     - as R6, with hold repair on placement parasitics inside the
       incremental route
     - 215 hold buffers in about a minute, then the incremental route's
       maze routing, still running 30 minutes into the round
   * - R7g
     - as R7f, with a new global route of every net in place of the
       incremental route
     - overflow 60 after 50 iterations (the first route needs 11), 526,623
       um of wire against 492,536 um; the stage stopped on the overflow
   * - R7h
     - one round of setup repair, legalization and the incremental route;
       no hold repair
     - finished: setup -24.5 ps SS (TNS -0.88 ns), hold -2.6 ps SS and
       -19.7 ps FF

R6's hold repair at the same stage found 159 endpoints and inserted 93
buffers. Why R7's takes so much longer was not found in this pass; the extra
global route iterations suggest a more crowded start, in which every
incremental reroute costs more.

A diagnostic session outside the flow routed each tree database globally
(M2 to M6 at 0.25, without the M6 bands of the route stage) and counted the
endpoints with less than 5 ps of hold slack before any repair. It found 31
at SS and 167 at FF on R6's database (19 and 83 below zero) and 5 and 82 on
R7b's (0 and 45 below zero), so R7 starts with fewer hold misses. The long
hold repair therefore follows the setup repair ahead of it, which starts
from a TNS of -11.5 ns against R6's -4.6 ns; that was not confirmed.

4 Route stage of run R7h
========================

The incremental route after hold repair on placement parasitics (R7f) and a
new global route of every net (R7g) were tried in the route stage (commits
a0b37c2, 83ef788 and b56c9b3) and replaced by one round of setup repair
with legalization and the incremental route, and no hold repair at global
route (commit 69fd947, run R7h, 9 threads, in a separate working tree with
a copy of R7b's build).

* Global route before repair: no overflow after 11 extra iterations;
  setup -177.5 ps SS (TNS -11.5 ns), hold +0.9 ps SS and -16.3 ps FF.
* After the round: setup -24.5 ps SS (TNS -0.88 ns), +186.0 ps FF; hold
  -2.6 ps SS and -19.7 ps FF (R6 after two rounds with hold repair:
  -10.8 ps, hold +13.7 and +5.0 ps).
* Detailed route, three iterations: 20,199, 4,750 and 4,341 markers (R6:
  20,240, 4,795 and 4,456), 106 minutes (18.7 GB peak); the stage took 129
  minutes. Of the 4,341 markers, 2,075 are end-of-line keep-outs and 2,164
  lie on M2; 2,562 lie in the 40 x 40 um at x 120 to 160 um, y 40 to 80 um
  (R6: 2,635 there). None of R7's changes touch that area's demand.

5 Finish, views and sign-off of run R7h
=======================================

``make part-final`` on R7h's routed database (repair stage as a
pass-through, finish, GDS, one timing view a session) and then
``signoff run signoff/glu_part.toml --record -j 5`` (39 min, 8.2 GB peak)
and the shift IR variant (``--only power,ir -D power_mode=shift``) ran on
those files. The repair stage read setup -67.0 ps SS and hold -4.4 ps SS,
-27.5 ps FF on the extracted database, 39,290 cells, 58.59% utilization,
hold cells 3.22% of the area.

Sign-off verdict SIGNOFF OPEN, 22 checks passing (mutants 96.7% and 90%
with the three survivors listed before, coverage 100% and 100%, clocks,
crossings, equivalence and the timing audits among them). Open:

* slack: setup -67.3 ps SS in ``func`` from ``req_addr[500]`` through the
  request queue's compare logic (165 endpoints; a BUFx2 behind the BUFx4
  port buffer drives eight loads and an INVx1 seven, at 0.17 ns slew);
  hold -24.8 ps FF from ``cfg_we`` into ``cfg_rdata[0]_reg`` (28
  endpoints), -4.5 ps SS. R6, with hold repair at global route, read -40.8
  and -8.1 ps;
* electrical: 34 pins over the slew limit at SS, worst 0.344 ns, in the
  same compare logic (R6: 73 scan-in pins and 14 unbuffered scan outputs);
* ir: VDD 2.39%, VSS 2.31% at a tag macro (R6: 9.42% and 3.56%); the shift
  variant reads 0.32% and 0.31% and passes its limit of 0.6%, and that run
  fails only because the pending row that the ``func`` run needs has
  nothing under it there;
* routing and drc: the markers of section 4; lvs: 258 shorts (R6: 280).

Power is 47.0 mW (R6: 57.1 mW, with the planned macro power that the
configuration then added on top of the SRAM views' own). The project's checks on the final files
(``make check-cells-part check-floorplan-part check-chains-part
check-shift-part CHECKS_DIR=build/checks_r7h``) pass: SLVT 6.85%, hold
buffers 3.24% of cell area, outline and pins, 24 chains of 279 to 280
flops, and the shift of a 320-bit pattern through every chain from an
unknown state. The layout is pictured in runs/glu_part_final_r7h.png.

The top's runs of this pass still read R6's views, GDS and sign-off run.

=================================
Partition second route, run R6
=================================

Run R6 is the partition from synthesis to its GDS and views at commit
666230b, with the RTL change of review R28 (commit d566b34) and the repair
stage passing the routed database on. It ran at 10 threads beside the top's
route and three other jobs.

1 Global route reserve with the M6 bands
=========================================

R6 first started its route stage with 0.5 on M2 and 0.4 on M3. Global route
was still removing overflow after 25 extra iterations and 40 minutes and was
stopped. Two global routes outside the flow on R6's databases, with the M6
bands drawn as in route.tcl, gave the following.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Database and reserve (M2, M3, others)
     - Overflow
     - Time
   * - Placed, no tree: 0.5, 0.4, 0.25
     - 0
     - 334 s
   * - Clock tree: 0.4, 0.3, 0.25
     - 96 (94 on M5)
     - 1,428 s
   * - Clock tree: 0.25 flat (route stage)
     - 0
     - 124 s

The tree and its hold cells use the margin that the larger reserve needs, so
the flat 0.25 stays and R6 routed with it.

2 Stage figures
===============

The stage figures of R6 are given in the following table, beside those of
R4 and R5 (old RTL). Timing is at SS in ``func`` unless named otherwise.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - R4 and R5
     - R6
   * - Placement, setup (ideal clocks), cells, utilization
     - +0.7 ps, not read, not read
     - +2.8 ps, 34,474, 54.68%
   * - After the tree, setup, hold SS and FF
     - -45.5 ps, +8.7 and +3.1 ps
     - -50.6 ps, +5.0 and +2.6 ps
   * - Insertion and register skew, SS and FF
     - 332/195 ps, 92.4/51.3 ps
     - 332.9/195.6 ps, 71.6/52.5 ps
   * - Global route, setup before and after two repair rounds
     - -134.4 and -187.1 ps
     - -96.6 and -10.8 ps
   * - Detailed route markers after iterations 0, 1 and 2
     - 20,240, 4,905, 4,477
     - 20,240, 4,795, 4,456
   * - Detailed route time (threads)
     - 90 min (13 and 14)
     - 94.5 min (10), peak 19 GB
   * - Extracted setup (TNS), hold SS and FF
     - -205.8 ps (-5.70 ns), +15.5 and +0.6 ps
     - -40.4 ps (-1.30 ns), +12.0 and -8.1 ps
   * - Final cells, hold cell area, utilization
     - not finished
     - 38,870, 2.88%, 58.15%

The worst setup path is the same request address path as before, now with
the port buffer driving eight loads::

   req_addr[316] (in)                        4.3 ps    855.5 ps
   port_buffer5690/Y (BUFx2_ASAP7_75t_R)    21.9 fF    936.4 ps
   _36709_/Y (INVx1_ASAP7_75t_R)            12.0 fF   1099.6 ps
   u_req_queue.entry[0][1289]_reg/D                   slack -40.4 ps

The markers stand where R5's stood: 2,436 of the 4,456 lie in the 40 x 30 um
east of the tag macros (x 120 to 160 um, y 40 to 70 um), where the request
queue's entries and their port buffers sit. End-of-line keep-outs on M2
(1,386), M4 (402) and M3 (285) are the largest groups, and 584 markers
involve a supply net (most of them M3 spacing to the rail vias).

3 Repair stage
==============

The repair stage's crash was looked into on copies of R5's database at 2 to
4 threads. Repair without the incremental router crashes in its cell-swap
callback (the router is not initialised), so the incremental router must run
around repair, as eco.tcl does. The two other crashes did not recur at 4
threads up to about 16% of the first iteration, so their cause is unknown.
A reroute of the 326 changed nets on a routed database loads every net of
the die into the router's workers and needs 15 to 20 GB, whatever the thread
count. One round of resizing on R5's extracted parasitics, rerouted with the
other nets hidden from the router, left -57.2 ps, so one round on this
block does not hold once its nets are rerouted. The stage stays a
pass-through in R6.

4 Finish and sign-off
=====================

The finish stage, GDS and the three timing views ran on R6's routed
database in 4, 1 and 4 minutes. The first finish, at commit 666230b, took
the database from the repair stage after that stage's extraction, which
drops the detailed router's patches. Sign-off's router check then found
28,360 markers (14,803 of them minimum area on M2) against the router's
4,456, and DRC found corner spacing on M2 and M3 as well. Since commit
4bc769a the pass-through saves the database before extracting it, and the
second finish, GDS, views and sign-off run (``signoff run
signoff/glu_part.toml --record``, 35 minutes at ``-j 6``) give the
following.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Result
     - Checks
   * - Pass
     - lock, design, bench, coverage, mutants (96.7% and 90%), gatesim,
       size, equiv, rtl, structure, crossings, placement, macros, grid,
       power (57.1 mW), corners, parasitics, clocks, sdc, constrained,
       exceptions, goals
   * - Open
     - routing (4,077 markers, 1,386 of them end-of-line keep-outs on M2),
       drc (spacing on M4 and M5 and via spacing, in the same area),
       lvs (280 shorts), slack (setup -40.8 ps SS ``func``, hold -8.1 ps
       FF), ir (VDD 9.42%, VSS 3.56%), electrical (73 scan-in pins over
       the slew limit at SS, 14 scan outputs without a port buffer)
   * - Not applicable
     - antenna (the kit has no rules), levels, frozen, rebuilt, faults,
       record (written to runs/signoff.csv)

The shift IR variant (``make signoff-part-shift``, the shift test at 10 ns)
gave 19.6 mW and a VDD drop of 2.06% at the same rail, with VSS within
its limit. The drop in both runs sits on the rails of the row just above
the return buffer and tag macros (VDD worst at 96.5, 82.9 um). The core
grid's M5 straps stop 2 um from every macro, so those rails and the ones
above the west banks reach no strap. At the grid stage alone, a macro grid
halo of 1.0 um above and below puts 93 VDD and 86 VSS vias on those rails
where there were 27 and 14; it has not been run through the flow.

The project's own checks passed on the final netlist and database: scan
chains (24 chains of 279 and 280 flops, no step to a later phase) and a
shift of every chain from an unknown state, the floorplan check, 7.43%
SLVT cells and 2.91% hold buffer area.

==================================
Partition fourth route, run R8
==================================

Run R8 is the partition from synthesis at 8 threads with three changes that
the sign-off run of R7h called for (commit 94fb9cf to the route stage,
commit dc1837d for the eco stage and after). The figures of R7h come from
runs/part_route_third.rst.

1 Changes
=========

The changes, each against the R7h miss that it answers, are given in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - R7h miss
     - Change in R8
   * - IR drop 2.39% VDD at the tag macros, with one core strap pair over
       each register file's thin M4 supply pins
     - a macro grid of their own for the register files, M5 straps 0.216 um
       wide at a 2.16 um pitch, joined to their M4 pins and to the M6 straps
   * - 2,562 of 4,341 markers in the 40 x 40 um of the request queue east of
       the tag macros
     - a partial blockage of 70% over x 126 to 168 um, y 36 to 81 um during
       global placement only
   * - setup -67.3 ps at SS, with no repair after routing
     - the eco stage swaps threshold-voltage flavours on the routed database
   * - the shift IR variant failed on the pending row that the ``func`` run
       needs
     - the runs are named ``glu_part-func`` and ``glu_part-shift``, and the
       row names the ``func`` run

Both layout changes were judged before the run. For the grid, the solver was
run on R7h's floorplan with the macros' power alone (40.2 mW of the 47.0 mW)
and with each grid built by pdngen. The register file grid was chosen from
these figures.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Register file straps
     - VDD
     - VSS
   * - none (R7h grid, same probe)
     - 2.40%
     - 2.31%
   * - 0.12 um at 2.16 um
     - 0.66%
     - 0.65%
   * - 0.12 um at 1.62 um
     - 0.63%
     - 0.63%
   * - 0.12 um at 1.08 um
     - 0.48%
     - 0.48%
   * - 0.216 um at 2.16 um
     - 0.27%
     - 0.29%
   * - 0.216 um at 1.08 um
     - 0.28%
     - 0.29%

The wider straps take multi-cut vias to the M4 pins and the M6 straps,
which the narrow ones do not, so width counts for more than pitch.

For the blockage, global placement was run alone on R7h's floorplan and
then routed globally with reserves of 0.6 on M2 and 0.5 on M3 (0.25 in
the flow), a probe in which the stock placement overflows. The overflow
after 10 extra iterations is given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Global placement
     - Overflow
     - In the box
     - Wire (demand)
   * - stock
     - 124
     - 105
     - 603,777
   * - 30% over the box
     - 93
     - 23
     - 641,323
   * - 50%
     - 50
     - 32
     - 632,151
   * - 70%
     - 32
     - 23
     - 619,682
   * - 80%
     - 42
     - 37
     - 613,242
   * - 70% over x 118 to 168 um, y 30 to 81 um
     - 37
     - 25
     - 620,649

The placer fills a partial blockage to about half of its maximum density
(cell area 29 to 35% of the box at 70%, against 40 to 52% stock). The
legalizer takes a partial blockage as a hard one, so the blockage is
removed after global placement.

2 Placement, tree and global route
==================================

The tree stage figures of R8 and of R7's tree (R7b) are given in the
following table (SS / FF).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - After the tree
     - R7b
     - R8
   * - Setup WNS
     - -50.7 / +220.3 ps
     - -31.7 / +210.7 ps
   * - Setup TNS at SS
     - -0.28 ns
     - -0.19 ns
   * - Hold
     - +12.9 / +7.7 ps
     - +7.7 / +5.5 ps
   * - Insertion delay, skew
     - 332.9 / 195.6 ps, 71.6 / 52.5 ps
     - 335.9 / 197.6 ps, 74.2 / 46.6 ps
   * - Cells, hold cell area
     - 39,218, 3.23%
     - 39,144, 3.21%

After the tree, the request queue's box holds cells over 29 to 35% of its
area (R7b: 29 to 48%), with 3,772 pins in its densest 20 um square (R7b:
5,398). The cells went south and west, and the densest square south of it
rose from 53% to 65%.

Global route found no overflow in 282 s and read setup -86.7 ps at SS (TNS
-9.21 ns) and hold -0.1 / -24.2 ps before repair (R7h: -177.5 ps, -11.5 ns).
Setup repair reached +0.05 ps, but legalization then moved cells up to
17.8 um, and after the incremental route the stage read -169.2 ps (TNS -3.90
ns) and hold +3.6 / -20.5 ps (R7h: -24.5 ps). The worst path then ran from
``u_req_queue.read_pointer_reg`` to ``tag_rd_addr[1]_reg`` with two wires of
203 and 240 ps. Comparing the tree and routed databases, 916 cells moved and
the eight that moved 11.8 to 17.8 um are NAND2x1 cells from the north-east
corner above the east bank (x 178 to 181 um, y 87 to 91 um), where the
``req_addr`` port buffers of the last lanes sit, each moved west to x 165 to
168 um.

3 Detailed route
================

Three iterations left 20,574, 4,648 and 3,738 markers (R7h: 20,199, 4,750
and 4,341) in 127 minutes at 8 threads (18.8 GB peak). The markers by area
are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Area
     - R7h
     - R8
   * - Request queue box, x 120 to 160 um, y 40 to 80 um
     - 2,563
     - 1,488
   * - South of it, x 80 to 160 um, y 0 to 40 um
     - 810
     - 1,122
   * - Whole block
     - 4,341
     - 3,738

End-of-line keep-outs are still the largest kind (1,744, R7h 2,075), and M2
holds 2,186 of the markers (R7h 2,164). The blockage moved part of the
demand south rather than removing it.

4 Eco stage
===========

The eco stage now swaps cells between the kit's three threshold-voltage
flavours, which share one layout, so no wire changes. Setup misses at SS in
``func`` take faster flavours, within a budget of 25% SLVT cells; hold misses
take slower ones where the cell keeps 30 ps of setup slack. Flops, clock
gates, clock tree cells and macros keep their masters. The wires are kept
across extraction, which would otherwise drop the router's patches.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Eco stage (SS / FF)
     - R7h's routed database
     - R8
   * - Setup WNS before
     - -67.0 / +170.6 ps
     - -171.7 / +119.8 ps
   * - Setup WNS after
     - +0.7 / +190.1 ps
     - -79.3 / +139.3 ps
   * - Setup TNS at SS, before and after
     - -2.07 ns, 0
     - -7.72 ns, -0.43 ns
   * - Hold after
     - -4.4 / -27.5 ps
     - +9.5 / -18.2 ps
   * - Cells faster, slower
     - 385, 2
     - 1,154, 1
   * - SLVT cells
     - 2,640
     - 2,652

R7h's run was a trial on a copy of its database (build/eco9). On R8 the
swaps stop at -79.3 ps, on a path from ``req_addr[108]`` in which a BUFx2
drives 43.1 fF at 243 ps of slew into an INVx1 (235 ps). Only a larger
driver mends that, and a resize needs a new route. The hold misses lie on
cells that are already the slowest flavour or lack the setup slack.

A form of the stage that repairs by resizing and buffering, and then
reroutes, was tried on R7h's database at 4 threads and not kept. Its
repair took 4.5 to 6 minutes (131 hold buffers, 48 slew buffers, 79 cells
resized, one endpoint left at -1.5 ps). Every changed cell's nets lost
their wires, 505 nets in all, whose guides touched 70% of the die's worker
tiles. One detailed route pass over 65% of the die took 50 minutes, and
the markers there rose from 1,173 to 2,248, so the pass over the whole die
was estimated at about 100 minutes an iteration and 17 to 18 GB.

5 Finish, views and sign-off of run R8
======================================

``make part-final THREADS=8`` ran every stage from synthesis in one call
(place 5 min, tree 10 min, route 2 h 22 min with its global route and repair,
eco 4.5 min, then finish, GDS and one timing view a session). The finish stage
read setup -79.3 ps at SS, hold +9.5 ps SS and -18.2 ps FF, insertion delay
321.5 / 191.1 ps and skew 82.4 / 61.8 ps, 39,254 cells, 58.29% utilization
and hold cells 3.22% of the area.

``signoff run signoff/glu_part.toml --record -j 5`` (37 min) passed 22
checks, among them grid, macros, power (47.1 mW), parasitics, corners,
coverage, mutants (the three survivors listed before), gatesim, equivalence
and crossings, and read IR drop 0.35% (2.48 mV, limit 0.6%) where R7h read
2.39%. Its verdict was SIGNOFF FAIL only because the pending row for IR had
nothing under it any more. With the row removed, the run repeated without
``--record`` (37 min) ended SIGNOFF OPEN with 24 checks passing, ir and
record among them. The shift IR variant (``make signoff-part-shift``) passed at
0.32% and 9.5 mW. The open items are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Check
     - R7h
     - R8
   * - slack
     - setup -67.3 ps SS (165 endpoints), hold -24.8 ps FF (28)
     - setup -68.1 ps SS (9 endpoints, -0.33 ns in all), hold -18.2 ps FF
       (46) and -6.2 ps TT
   * - electrical
     - 34 slew pins, worst 0.344 ns
     - 113 slew pins, worst 0.918 ns at the scan input of
       ``u_rsp_queue.data[0][621]_reg``, one QN pin at 49.9 fF
   * - routing, drc
     - 4,341 router markers
     - 3,738 router markers
   * - lvs
     - 258 shorts
     - 245 shorts

The setup miss after the swaps is the request address buffer tree of
section 4. The hold misses run from the request queue's entries into the
scan input of its valid flag, a scan path that the tree stage repaired with
a 10 ps margin and that routing took below zero. The slew misses were not
traced in this pass; the worst lie on scan inputs, whose chains were
stitched again after the tree. The project's checks on R8's final files
(``make check-cells-part check-floorplan-part check-chains-part
check-shift-part CHECKS_DIR=build/checks_r8``) pass: SLVT 7.05%, hold
buffers 3.22% of cell area, outline and pins, 24 chains of 279 to 280
flops, and the shift of a 320-bit pattern through every chain from an
unknown state. The layout is pictured in runs/glu_part_final_r8.png.

6 Cause of the request queue's markers
======================================

The cells in the request queue's box were traced on R8's tree database with
``scripts/pair_cones.tcl``, which follows the fan-in cones of the queue's 240
lane-pair flops (bits 533 to 652 of each 653-bit entry) back to registers and
ports. The cones hold 5,586 cells, and they fill the box, as the following
table shows.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Box (R8, tree stage)
     - Lane-pair cones
     - All cells
   * - Request queue, x 120 to 160 um, y 40 to 80 um
     - 3,470 cells, 428.8 um2
     - 3,702 cells, 473.3 um2
   * - South of it, x 80 to 160 um, y 0 to 40 um
     - 802 cells, 107.6 um2
     - 9,723 cells, 1,799.0 um2

The box holds 69 of the queue's own flops. Its cells are the 120 comparators
of 26-bit line addresses that the queue computes on the way in, one for each
pair of the 16 lanes, and their input buffers. Each lane's line address
reaches 15 comparators, so 416 address bits fan out all to all inside 40 um,
while the cells cover only 30% of the box. The markers follow this wiring
rather than the cell density, which is why a lower density there (section 1)
moved the demand south rather than removing it. Any further change to
placement density alone is expected to do the same. What is left is a
change of structure.

One such change was tried at global route only, on a copy of R8's tree
database and with the flow's reserves. The 3,958 cone cells that serve one or
two lane pairs were moved by a scratch script (not kept) into a triangular grid, comparator
(i, j) in column j and row i (3.2 by 3.0 um a comparator, x 112 to 163 um,
y 39 to 84 um), the 1,628 shared cells were left in place, and the block was
legalized (largest move 29.9 um). Global route then overflowed by 18,590 and
the wire demand rose from 742,527 to 881,057 tracks, where the unchanged
database overflowed by none. A grid of that density, fed by the shared
buffers at their old places, is worse than the placer's own arrangement.
A looser grid that also moves the shared buffers, and a change of the
comparison itself in the RTL, are the options left; neither was tried.

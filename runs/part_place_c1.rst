=====================================
Partition placement, run C1 (7119723)
=====================================

1 Result
========

Run C1 is the continuous integration flow on a clean clone of commit 7119723:
synthesis, scan flop swap, floorplan, power grid, global placement, repair and
detailed placement of ``glu_part`` at BANKS = 4, with 8 threads. The partition
meets the placed timing target of the specification's period less 5% (worst
setup slack no worse than -55 ps) at SS in ``func``, with scan flops, clock
gates, 5% OCV and 35 ps setup uncertainty. The figures of the run are given
in the following table.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - Worst setup slack
     - -44.9 ps (target -55 ps)
   * - Total negative slack
     - -167.5 ps
   * - Worst hold slack, ideal clocks
     - -9.6 ps (hold is repaired after the clock tree)
   * - Cells after synthesis
     - 33,224 (23,068 logic cells without buffers, 3,299 buffers, 141 clock gates)
   * - Flops
     - 6,716, all swapped to scan flops
   * - Cells after placement and repair
     - 34,416
   * - SLVT share after placement
     - 5.8%
   * - Die and core
     - 185.76 x 92.88 um and 183.60 x 91.80 um, 2:1
   * - Utilization
     - 53.87% as synthesized, 54.58% placed with taps and repair
   * - Global route overflow
     - 0 on M1 to M6
   * - Runtime
     - synthesis 71 s, scan 14 s, floorplan 16 s, power grid 47 s, placement 341 s

The layout picture is runs/glu_part_place_7119723.png. The banks stand in pairs
at the west and east ends with their pin edges facing the centre (west pair
MY), the tags and the return buffer in one row under the north strip, and the
1,119 signal pins along the north edge in the order of the Gather Load Unit
Interface, section 7.

2 Worst paths
=============

The five worst setup paths are given below as the report prints them::

   Startpoint: miss_ready (input port clocked by clk)
   Endpoint: u_miss_queue.state[0][0]_reg
                                -44.9   slack (VIOLATED)
   Startpoint: miss_ready (input port clocked by clk)
   Endpoint: u_miss_queue.state[0][1]_reg
                                -44.6   slack (VIOLATED)
   Startpoint: miss_ready (input port clocked by clk)
   Endpoint: u_miss_queue.state[0][2]_reg
                                -44.1   slack (VIOLATED)
   Startpoint: u_req_queue.read_pointer_reg
   Endpoint: tag_rd_addr[1]_reg (rising edge-triggered flip-flop clocked by clk)
                                -16.2   slack (VIOLATED)
   Startpoint: miss_ready (input port clocked by clk)
   Endpoint: u_miss_queue.state[6][0]_reg
                                 -7.1   slack (VIOLATED)

The worst group starts at ``miss_ready``, whose 550 ps budget leaves 526 ps
for the miss queue's next-state logic (OR4 chains into the entry state). The
register path from the request queue's read pointer to the tag read address
is at -16.2 ps. Both are the next RTL work, ahead of the clock tree, which
adds the SRAM clock tap and moves every macro path.

3 Congestion
============

Usage of each layer after a global route is given below, from the report::

   route  M2              457355        175123           38.29%             0 /  0 /  0
   route  M3              610980        225571           36.92%             0 /  0 /  0
   route  M4              474175        104139           21.96%             0 /  0 /  0
   route  M5              516723         36934            7.15%             0 /  0 /  0
   route  M6              412307          8043            1.95%             0 /  0 /  0

4 Not checked
=============

No clock tree was built, so hold and every clock-related figure are ideal. The
scan chains are not stitched (each scan input is tied to its own flop's
output), so chain lengths and balance were not judged. No routing, GDS, IR
drop, DRC or LVS was run. The shift and capture modes were judged only by the
early sign-off run (lock, placement, sdc, constrained and exceptions pass).

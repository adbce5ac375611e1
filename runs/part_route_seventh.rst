==================================
Partition seventh route, run R13
==================================

Run R13 is the partition of run R12b built again from synthesis and taken
through its detailed route to the eco stage, finish, GDS, views and sign-off.
It ran at 12 threads in one build folder. The stages up to the route stage
ran at commit a5584f7; the eco stage was changed four times while the route
stage ran and was rerun from the routed database each time (section 2). The
synthesis, scan, floorplan, placement, tree and route stages have the same
inputs at every one of these commits, so the run stands for commit
42568c6, where a swap stage follows the eco stage (section 3).

1 Route stage
=============

Every figure up to the route stage's global route repeats runs E12 and R12b
exactly, at 12 threads against their 6 and 7. After the tree, setup read
-5.7 ps at SS (TNS -0.015 ns) and hold +12.8 ps SS and +5.6 ps FF with 41,934
cells and 3.48% of the cell area in hold cells. The global route had no
overflow after 506 s, and its repair left setup at -25.5 ps SS (TNS
-1.31 ns) and hold at -17.2 ps SS and -17.6 ps FF, with 41 pins over the
slew limit, once legalization had moved the repair's cells (HPWL +2%, at
most 10.3 um).

The detailed route converged. Its markers after each iteration are given in
the following table, with the time of each iteration at 12 threads (R12b's
at 7 threads beside them).

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Iteration
     - R13 markers
     - R12b markers
     - R13 minutes
     - R12b minutes
   * - 0
     - 19,804
     - 19,804
     - 15.0
     - 26.7
   * - 1
     - 3,691
     - 3,691
     - 18.9
     - 35.1
   * - 2
     - 2,977
     - 2,977
     - 15.5
     - 28.7
   * - 3
     - 93
     - 93
     - 9.1
     - 15.0
   * - 4
     - 18
     - 18
     - 5.3
     - 5.3
   * - 5
     - 11
     - 11
     - 2.1
     - 1.9
   * - 6
     - 11
     - 11
     - 1.7
     - 1.3
   * - 7
     - 0
     - not reached
     - 8.9
     -

The eleven markers of iterations 5 and 6 were M3 spacing and shorts between
signal wires and the rails, one M2 spacing on a clock net and M2 end-of-line
keep-outs between two signal nets, spread over the die. The eighth
iteration cleared them. The route stage took 5,429 s, 4,619 s of it in the
detailed route (peak 21.9 GB, the eighth iteration with the router's closing steps 8.9 minutes), and ended with::

   [INFO DRT-0198] Complete detail routing.
   Total wire length = 413822 um.
   Total number of vias = 525868.
   drc_violations               0

2 Eco stage
===========

On the routed database the eco stage's first extraction read::

   routed database: 0 markers, SS {hold -2.4 wns -62.6 tns -4100.6} FF {hold -7.2 wns 176.4 tns 0.0} slew 56 cap 0
   setup pass 1: 178 endpoints, 594 cells faster, WNS 2.6
   [INFO RSZ-0038] Inserted 36 buffers in 29 nets.
   [INFO RSZ-0032] Inserted 123 hold buffers.
   eco cells placed: 160
   changed nets: 309, 0 of them from the route's markers

So setup was met after one pass of threshold-voltage swaps, and repair_design
and hold repair added 159 cells, whose 309 nets were routed again. This was
the stage's first run on a routed partition. Its incremental route was
tried four ways, each from the routed database, as given in the following
table.

.. list-table::
   :header-rows: 1
   :widths: 10 40 50

   * - Try
     - Incremental route
     - Result
   * - 1
     - other nets held as special nets, the route stage's pin access kept
       (commit 673bcee)
     - 658, 79, 42 and 18 markers after four iterations, then signal 11 in
       ``odb::dbITerm::setAccessPoint`` from ``updateDbAccessPoints``, the
       fault that the top's eco met on its test copies
   * - 2
     - held nets, pin access cleared on every instance (15acbdc)
     - 658, 79, 42, 18, 17, 17, 10 and 10 markers after eight iterations
       (637 s), written back, but the 41,451 held nets came back without
       wires, which the finish stage's wire check stopped on
   * - 3
     - every other net's wires kept, pin access cleared (8b7b51f)
     - 1,950 and 573 markers, then ``DRT-1231`` (no access point on
       ``u_lane_state.mask[9][0]_reg/SE``, a scan enable pin of a cell the
       eco did not touch)
   * - 4
     - wires kept, the route stage's pin access kept, and a full route from
       the guides if DRT-1231 comes (2b5a1af)
     - 1,950 and 573 markers, then DRT-1231 on the same pin; the full route
       from the eco's own global route then left 20,245, 4,329, 3,705, 739,
       596, 580 and 564 markers, and 564 through its last six iterations
       (5,201 s in all)

The fourth try's database went on. Its eco summary reads::

   markers_before               0
   markers_after                564
   other_nets_rewired           20590
   after_wns_SS_ps              -6.6
   after_tns_SS_ps              -40.1
   after_hold_SS_ps             12.3
   after_hold_FF_ps             7.3
   after_slew_violations        0
   cells                        42342
   hold_area_pct                3.67
   utilization_pct              60.31

Of the 564 markers, 518 are metal spacing and 29 shorts, 443 on M2 and 94
on M1, and 300 name a clock net, mostly the root nets of the gated clocks
(``clknet_0_*``) beside a rail. These nets have the tree's double-spacing
rule, which sign-off's routing check does not apply (its note: nets with a
non-default rule were held to the LEF's spacing), and sign-off's routing,
DRC and LVS checks passed on this database (section 3). The incremental
route's DRT-1231 is the failure that 'signoff help closing' describes for
an eco route on a routed block, where the fix is to remove the wires of the
named pin's net as well and route again. That needs the pin's name from the
router's log and was not tried. The full route from the eco's own global
route plateaued where the route stage's own converged, so the fallback is
kept only so that the stage ends with a routed database.

3 Finish, views and sign-off
============================

The first sign-off run on the eco database (commit 2b5a1af, not recorded)
failed only in setup, by -6.6 ps at SS in func at 9 endpoints (TNS
-0.040 ns, ``u_req_queue.entry[0][772]_reg/QN`` to
``u_req_queue.head_select[14]_reg/D``), and in port register skew, 74.6 ps at
SS against 55.6 ps. Every other check passed or had nothing to judge,
routing, DRC, LVS and electrical among them, so their pending rows were
removed. The IR check read 0.308% on VDD and 0.397% on VSS against 0.6%
in func.

The swap stage (commit 7595aa7, ``flow/scripts/swap.tcl``) extracts the eco
database and swaps threshold-voltage flavours for setup at SS and for hold
at both corners, which changes no wire. On R13 it read::

   eco database: SS {hold 12.3 wns -6.6 tns -40.1} FF {hold 7.3 wns 215.0 tns 0.0} slew 0 cap 0
   setup pass 1: 9 endpoints, 8 cells faster, WNS 2.1
   after swaps: SS {hold 12.3 wns 2.1 tns 0.0} FF {hold 7.3 wns 215.0 tns 0.0} slew 0 cap 0

The recorded sign-off run on the swap stage's final database (commit
42568c6, ``signoff run signoff/glu_part.toml --record``, 12 jobs, 733 s)
ended::

   PASS  slack        54 of 54 items passed, 255 s
   PASS  routing, drc, lvs, electrical, ir, power, gatesim, equiv, bench ...
   OPEN  clocks       13 of 15 items passed, 731 s
         fail port_skew/func/SS/clk: 0.074603 ns (at most 0.05555), u_rsp_queue.data[0][256]_reg/CLK at 0.3985, mean 0.3239; 200 of 1988 port registers over
         fail port_skew/func/TT/clk: 0.060289 ns (at most 0.05555), u_rsp_queue.data[0][256]_reg/CLK at 0.2995, mean 0.2392; 71 of 1988 port registers over
   figures: ... cell_area_um2=6108.3 wire_length_um=4.139e+05 power_mw=46.832 period_ns=1.111 setup_slack_ns=0.00209 hold_slack_ns=0.00732 ...
   SIGNOFF OPEN glu_part-func (not signed off): 27 passed; open: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures are in runs/signoff.csv. The shift IR variant (``make
signoff-part-shift``, power and IR only) passed with 14.31 mW. The IR
figures of both modes are given in the following table, from
scripts/ir_report.py on the two runs, whose excerpts and drop maps are in
runs/ir/ (glu_part_func.txt and .png, glu_part_shift.txt and .png).

.. list-table::
   :header-rows: 1
   :widths: 16 16 17 17 34

   * - Mode
     - Power (mW)
     - VDD drop
     - VSS drop
     - Worst node
   * - func
     - 46.83
     - 0.308%
     - 0.397%
     - VSS at (67.8, 82.6) um, ``delaybuf_18_clk``; VDD at ``sram_clk_tap_9``
   * - shift
     - 14.31
     - 0.088%
     - 0.090%
     - VSS at (67.8, 82.6) um

The limit is 0.6% per rail. The macros draw 40.20 mW of the 46.83 mW in
func, from their Liberty views, so the figures are estimates (the views are
the platform's fake SRAMs). The layout is pictured in
runs/glu_part_final_r13b.png (drawn by flow/scripts/gds_picture.py from the
final GDS of run R13b, section 4).

4 Port register clock balance, run R13b
=======================================

Run R13b is R13's eco database taken again through the swap stage, finish,
GDS and views at commit 5c21c81, where the swap stage first brings the
registers on port paths into sign-off's window (flow/scripts/clock_balance.tcl).
The stages up to the eco stage are R13's, with the same inputs.

Read in a separate OpenROAD session on R13's final database with its SS
parasitics, the 1,961 registers reached from the partition's data inputs
(clock gates aside) lay between 44.0 ps early and 74.6 ps late against the
mean register arrival, the same worst figure that sign-off read. The 256 registers over 40 ps late were all the
registers of one gate, ``_53504_`` (ICGx1_ASAP7_75t_R), the return queue's
first data entry ``u_rsp_queue.data[0]``. Its clock path at SS::

   clkbuf_0_clk            BUFx12f_ASAP7_75t_L   out  74.1 ps
   delaybuf_38_clk         BUFx12f_ASAP7_75t_L   out 100.7 ps
   clkbuf_2_1_0_clk        BUFx12f_ASAP7_75t_L   out 134.8 ps
   clkbuf_leaf_21_clk      BUFx12f_ASAP7_75t_L   out 179.7 ps   (782 sinks below)
   _53504_                 ICGx1_ASAP7_75t_R     out 271.3 ps   (256 registers)
   clkbuf_0__26433_        BUFx12f_ASAP7_75t_L   out 307.1 ps
   clkbuf_1_0__f__26433_   BUFx12f_ASAP7_75t_L   out 339.4 ps
   clkbuf_leaf_17__26433_  BUFx12f_ASAP7_75t_L   out 396.0 ps

The cells above the gate also clock port registers on the early side, so
only the gate and the cells under it could be made faster without pushing
those out. A flavour swap keeps a cell's footprint and pins, so the routed
database needs no new wire. The swap stage now takes, for every port
register outside the mean plus or minus 45.6 ps (sign-off's 55.6 ps less 10
ps for the typical corner, which the flow does not load) at SS or FF, the
clock cell nearest the port on its path that clocks no port register on the
other side of the mean, one flavour faster (or slower for an early register),
and measures again. Its log::

   port registers: 2023
   clock balance pass 1: _53504_ to ICGx1_ASAP7_75t_L, 256 port registers
   clock balance pass 1: port registers from -43.2 to 54.9 ps of the mean
   clock balance pass 2: _53504_ to ICGx1_ASAP7_75t_SL, 256 port registers
   clock balance pass 2: port registers from -42.7 to 43.9 ps of the mean
   setup pass 1: 41 endpoints, 85 cells faster, WNS 2.1
   hold pass 1: 1 endpoints, 0 cells slower, hold -0.2 FF, 16.0 SS
   launching flop u_rsp_queue.data\[0\]\[455\]_reg to SDFHx1_ASAP7_75t_R
   launch hold pass 1: 1 endpoints, 1 flops slower, hold 0.9 FF, 16.8 SS

The 2,023 registers are those on port paths in func and the chain ends on
the scan ports; sign-off counts 1,988 in func and 2,023 in shift. The one hold
miss that the faster gate made was a scan hop with no gate between its
flops, from ``u_rsp_queue.data[0][455]_reg`` under ``_53504_`` into
``u_rsp_queue.data[0][714]_reg`` under ``_53502_``, -0.2 ps at FF. The
data-path swaps find no cell on such a hop, so its launching flop took the
slower flavour, which left +0.9 ps. The first version of that step took the
capture flop, since a path's pins run from its end to its start, and that
was corrected before the run.

The first sign-off run on R13b (commit 5c21c81, not recorded) passed every
port skew item and failed only because the pending row ``glu_part:clocks``
then had nothing under it. With the row removed, the recorded run (commit
d68a582, ``signoff run -j 12 signoff/glu_part.toml --record``, 688 s) ended::

   PASS  slack        54 of 54 items passed
   PASS  clocks       15 of 15 items passed
         port_skew/func/SS/clk: 0.043896 ns (at most 0.05555), u_rsp_queue.data[0][256]_reg/CLK at 0.3665, mean 0.3226; 0 of 1988 port registers over
         port_skew/func/TT/clk: 0.042256 ns (at most 0.05555), mean 0.2384
         port_skew/func/FF/clk: 0.042853 ns (at most 0.05555), mean 0.1934
   figures: ... cell_area_um2=6108.3 wire_length_um=4.139e+05 power_mw=46.833 period_ns=1.111 setup_slack_ns=0.00209 hold_slack_ns=0.000907 ...
   SIGNOFF PASS glu_part-func: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures are in runs/signoff.csv. Hold is met by 0.9 ps at FF on that
scan hop, so the partition leaves almost no hold margin for the engine's
flat timing there.

The shift IR variant (``make signoff-part-shift``, power and IR only) passed
again with 14.31 mW, VDD 0.088% and VSS 0.090%. In func the IR check read
VDD 0.308% and VSS 0.398% (46.83 mW). The excerpts and drop maps in runs/ir/
are now those of R13b (``make ir-report-part``).

5 Not run and open
==================

- The eco route does not yet end clean. Its incremental route stopped on
  DRT-1231 in both forms tried, and its fallback left 564 router markers
  (mostly clock nets with the double-spacing rule beside the rails on M1
  and M2), which sign-off's routing, DRC and LVS checks pass. The fix
  that 'signoff help closing' gives (remove the named pin's net's wires too
  and route again) was not tried.
- The DRC deck ran on 38 of the die's 190 windows, as sign-off draws them.
- The views and GDS for the top and the hand-off were written from this
  database, but no top was built on them, and ``make handoff`` was not run.
- No scan shift or BIST simulation was run on this run's netlist.

====
Runs
====

The runs of the implementation flow are given in the following table. Runs P1
to K4 were made from working trees during RTL development and are recorded in
the partition placement development record. Run C1 is the continuous
integration flow on a clean clone of commit 7119723 and is recorded in the
partition placement record. Run C2 is the same on a clean clone of commit
85c535d, where every step of ``make ci`` passed in about 27 minutes beside a
routing job, with placement at 8 threads giving the figures of P5 and the
mutant scores of C1. Run C3 is the same on a clean clone of commit 0d3dbc4
(port buffers), where every step passed in about 64 minutes, run at low
priority beside two detailed routes; its placement at 8 threads gave +2.8 ps
setup, -1.1 ps hold, 35,600 cells and 55.23% utilization. Run C4 is the
same on a clean clone of commit c277153, where every step passed in about 23
minutes with the machine otherwise idle. Run C5 is the same on a clean clone
of commit 4bc769a, where every step passed in about 40 minutes beside the
partition's sign-off run and the top's detailed route; its placement at 8
threads gave +2.9 ps setup, -1.4 ps hold, 35,738 cells and 55.29%
utilization. Run C6 is the same on a clean clone of commit ac7e2ce (macro
grid halo), where every step passed in about 27 minutes beside the top's
sign-off run, with the same placement figures as C5. Run C7 is the same on
a clean clone of commit 25b573e (BUFx4 port buffers), where every step passed
in about 30 minutes beside two detailed routes; its placement at 8 threads
gave +3.1 ps setup, -1.4 ps hold, 35,736 cells and 55.43% utilization. Run
C8 is the same on a clean clone of commit 77bd96e (flat timing in the test
modes), where every step passed in about 29 minutes beside the top's
sign-off run and flat timing. Run C9 is the same on a clean clone of commit
998e1bf (partition run R7h and the recorded sign-off runs), where every
step passed in about 31 minutes beside the top's detailed route; its
placement at 8 threads gave the figures of C7. Run C10 is the same on a
clean clone of commit 345efdd (partition run R8, the register file grid and
the request queue blockage in its placement), where every step passed in
1,336 s beside the partition's sign-off run. Run C11 is the same on a clean
clone of commit f02310e (the top route stage's iteration rule), where every
step passed in about 22 minutes beside the top's detailed route. Run C12 is
the same on a clean clone of commit 199f3e2 (T9's sign-off configuration and
the flat timing fix), where every step passed in about 18 minutes beside the
top's DRC run. Runs P5 to B1 are recorded in the record of scan
stitching and hold cells, runs R1 to R5 in the partition first route record,
run R6 in the partition second route record, runs R7 to R7h in the
partition third route record, run R8 in the partition fourth route record, runs E9 to E10a in the
comparator array record, run R9 in the partition fifth route record, runs R10a, E11, E12, R11, R12 and R12b in the partition sixth route record, runs R13 and R13b in the partition seventh route record,
runs T1 to T9, L1, L2 and G1 in the top level first pass record, runs FP1
to FP3 in the record of the centre region, and runs FP4 to FP10, EC1 and EC2 in the record of the top eco stage and trunks, run TR1 in the record of the first detailed route of the centre-region top, run TR2 in the record of the top on the signed-off partition's views, runs R13c and TR3 in the record of the top boundary trim, run R14 in the record of the macro pin stream, run TR4 in the record of the top on the mended partition stream, runs R15a and R15 in the record of the response port margins, runs R16r, R17 and R17b in the record of the response port ECO, and run R16 in this table alone. Timing is at SS in ``func`` with 5% OCV and 35 ps setup uncertainty,
with ideal clocks up to placement and propagated clocks after the tree. Hold
is the worse of SS and FF after the tree. Overflow is from a global route.
R6, R7h, R8, R13, R14, T9, TR1, TR2 and TR3 have finished detailed routing, R13, R14, TR2 and TR3 with no marker left. The DRC column
gives the detailed router's markers where it ran. Area is the standard cell
area without macros, partitions, taps and fill, in um2, read from the final
database; earlier runs' areas were not kept.

.. list-table::
   :header-rows: 1
   :widths: 6 11 9 9 9 9 8 10 9 20

   * - Run
     - Stage
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
     - State
   * - P1
     - placement
     - -368
     - -297
     - not read
     - 0
     - not run
     - not read
     - not read
     - partial RTL
   * - P2
     - placement
     - -235.4
     - -324.4
     - +8.8
     - 0
     - not run
     - 40,090
     - not read
     - full RTL, first version
   * - P3
     - placement
     - -155.0
     - -6.87
     - +17.9
     - 0
     - not run
     - 44,786
     - not read
     - coalescer compare out of the loop
   * - K0
     - placement
     - -166.8
     - -0.65
     - +18.1
     - 0
     - not run
     - not read
     - not read
     - later RTL edits
   * - K1
     - placement
     - -164.1
     - -0.48
     - +17.9
     - 0
     - not run
     - 45,316
     - not read
     - replay flags, early lane masks
   * - K2
     - placement
     - -780.4
     - -3.23
     - +18.1
     - 0
     - not run
     - not read
     - not read
     - response details registered
   * - K3
     - placement
     - -668.4
     - -4.09
     - +18.1
     - 0
     - not run
     - not read
     - not read
     - lane-pair compares at queue entry
   * - K4
     - placement
     - -931.1
     - -3.55
     - +18.1
     - 0
     - not run
     - 44,768
     - not read
     - BIST selects per macro side
   * - C1
     - placement
     - -44.9
     - -0.17
     - -9.6
     - 0
     - not run
     - 34,416
     - not read
     - commit 7119723, clean clone
   * - P5
     - placement
     - +2.8
     - 0
     - -9.6
     - 0
     - not run
     - 34,474
     - not read
     - commit ad1b94d, chains stitched
   * - D1
     - clock tree
     - not kept
     - not kept
     - not kept
     - not run
     - not run
     - not kept
     - not read
     - placement-order chains, 8.2% hold cells
   * - B1
     - global route
     - +0.7
     - 0
     - +5.0
     - 0
     - 3,978 after pass 1
     - 37,331
     - not read
     - chains re-stitched after the tree
   * - T1
     - top placement
     - -241.1
     - -7.48
     - not read
     - not run
     - not run
     - 31,381
     - not read
     - estimated partition views
   * - T2
     - top global route
     - -633
     - not read
     - -145
     - 195,062
     - not run
     - not read
     - not read
     - abstract blocks M6
   * - T3
     - top global route
     - -756
     - not read
     - -277
     - 13,785
     - not run
     - not read
     - not read
     - abstract leaves M6 open
   * - C2
     - placement
     - +2.8
     - 0
     - -9.6
     - 0
     - not run
     - 34,474
     - not read
     - commit 85c535d, clean clone, 8 threads
   * - R1
     - partition global route
     - -142.8
     - -1.51
     - -4.3
     - 0
     - not run
     - 37,361
     - not read
     - M2 0.5, M3 0.4 reserve, stopped (DRT-0509)
   * - R2
     - partition global route
     - -130.4
     - -2.93
     - +2.3
     - 0
     - not run
     - not read
     - not read
     - M6 bands, 0.25 reserve, stopped for port buffers
   * - R3
     - partition clock tree
     - not read
     - not read
     - not read
     - not run
     - not run
     - not read
     - not read
     - buffer_ports, stopped by ORD-2018 after the second stitch
   * - R4
     - partition detailed route
     - -187.1
     - -3.75
     - +5.0
     - 0
     - 4,477 after 3 iterations
     - 38,368
     - not read
     - port buffers, commit 77163fe, stopped in the fourth iteration
   * - L1
     - top global route
     - -164 placed
     - not read
     - not read
     - 43,587
     - not run
     - not read
     - not read
     - fence without the row registers
   * - L2
     - top global route
     - -519 placed
     - not read
     - -6.8
     - 13,891
     - not run
     - 31,054 placed
     - not read
     - fence with the row registers
   * - G1
     - top clock tree
     - -243.1
     - not read
     - -92.6
     - not run
     - not run
     - 40,409
     - not read
     - leaf clock gates, hold repair at its cap
   * - T4
     - top global route
     - -853.5
     - not read
     - -88.8
     - 30,257
     - stopped after 80 minutes, no count
     - 30,784 placed
     - not read
     - views of R4's tree, commit 2158486
   * - R5
     - partition repair stage
     - -205.8 extracted
     - -5.70
     - +0.6
     - 0
     - 4,477 after 3 iterations
     - not read
     - not read
     - commit 0d3dbc4, route stage repeats R4; repair stage crashed in its detailed route
   * - T5
     - top global route
     - -801.1
     - not read
     - -111.7
     - 2,568
     - first iteration stopped at 20 GiB, half done
     - 39,049 after the tree
     - not read
     - views of R4's tree, global route to M8, grown fence, commit 666230b
   * - R6
     - partition, routed and extracted
     - -40.4
     - -1.30
     - -8.1
     - 0
     - 4,456 after 3 iterations
     - 38,870
     - not read
     - R28 RTL, commits 666230b (to the route stage) and 4bc769a (finish), GDS, views and sign-off run
   * - R7b
     - partition clock tree
     - -50.7
     - -0.28
     - +7.7
     - not run
     - not run
     - 39,218
     - not read
     - scan port buffers, BUFx4 port buffers, margins after the tree, commit 4d6daed; the route stage's repair did not end (R7c to R7e)
   * - T6
     - top, routed and extracted
     - -705.9
     - not read
     - -55.1
     - 1,708
     - 36,818 after one iteration
     - 38,396
     - not read
     - R6 views, grid halo 0.108 um, route stage at commit e9ff7a2
   * - R7h
     - partition, routed and extracted
     - -67.0
     - -2.07
     - -27.5
     - 0
     - 4,341 after 3 iterations
     - 39,290
     - not read
     - route stage at commit 69fd947 on R7b's tree, one setup repair round at global route and no hold repair there; finish, GDS, views and sign-off run
   * - T7c
     - top, routed and extracted
     - -673.7
     - not read
     - -125.0
     - 1,683
     - 35,899 after one iteration
     - 38,481 after the tree
     - not read
     - R6 views, wire stages inside the top logic region, ``test_mode`` repair, commit 66f65cd; global route at -603.3 ps; T7a and T7b in the record
   * - T8c
     - top, global route
     - -746.2
     - not read
     - -22.6
     - 158
     - not run
     - not read
     - not read
     - R7h views, the placer keeps no buffers, repeaters for the partitions' scan and configuration nets on the M6 bands, a keep-out at the top logic region's corner, commit 0fc5c66; T8a (120) and T8b (69) in the record
   * - R8
     - partition, routed and extracted
     - -79.3
     - -0.43
     - -18.2
     - 0
     - 3,738 after 3 iterations
     - 39,254
     - 5,827
     - register file grid and request queue blockage, commit 94fb9cf; threshold-voltage eco stage (-171.7 ps before it), commit dc1837d; finish, GDS, views and sign-off run
   * - E9
     - partition, placement of the moved compares, global route
     - not read
     - not read
     - not read
     - 0 (1,773 with the box's reserve)
     - 3,794 in one iteration of the box's nets
     - not read
     - not read
     - working tree after commit 2b0a3c9 with the compares off the request port; record of the comparator array
   * - E10
     - partition, same with each compare mapped apart
     - not read
     - not read
     - not read
     - 0 (0 with the box's reserve)
     - 3,036 in one iteration of the box's nets with the reserve, 3,974 without
     - not read
     - not read
     - commit 1ba58bf; the triangle of compares (E9a, E9b, E10a) overflowed and is in the record
   * - R9a
     - partition, global route and its repair
     - -12.7
     - not read
     - +6.3 SS, -0.9 FF before repair
     - 268
     - not run
     - 41,049 after the tree
     - not read
     - commit 270498b from synthesis, scan stitch of 1d24df0; stopped in the incremental route; partition fifth route record
   * - R9b
     - partition, global route
     - -225.6 before repair
     - -16.32 before repair
     - +3.7 SS, -7.2 FF before repair
     - 209
     - not finished
     - 40,961 after the tree
     - not read
     - commit 02a4252 from placement (R8's stitch order); its detailed route was lost with the machine before it ended
   * - R10a
     - partition, global route
     - -225.6 before repair
     - -16.32 before repair
     - +3.7 SS, -7.2 FF before repair
     - 209
     - not run
     - 40,961 after the tree
     - not read
     - commit c45f379 from synthesis at 6 threads, R9b's figures again; stopped in the repair at global route
   * - E11
     - partition, global route (5 extra iterations)
     - -54.6 after the tree
     - -0.58 after the tree
     - +20.5 SS, +8.9 FF after the tree
     - 90 (R10a's tree: 273)
     - not run
     - 41,711 after the tree
     - not read
     - north pins ending at 0.88 of the width (commit e9ccac6); no overflow left at the north-east corner
   * - E12
     - partition, global route (5 extra iterations)
     - -5.7 after the tree
     - -0.015 after the tree
     - +12.8 SS, +5.6 FF after the tree
     - 69
     - not run
     - 41,934 after the tree
     - not read
     - north pins between 0.12 and 0.88 of the width (commit 7929817); all overflow in the compares' box
   * - R11
     - partition, global route
     - -54.6 after the tree
     - -0.58 after the tree
     - +20.5 SS, +8.9 FF after the tree
     - not read
     - not run
     - 41,711 after the tree
     - not read
     - commit e9ccac6 from synthesis, E11's tree again; stopped in global route for R12
   * - R12
     - partition, global route
     - -5.7 after the tree
     - -0.015 after the tree
     - +12.8 SS, +5.6 FF after the tree
     - not read
     - not run
     - 41,934 after the tree
     - not read
     - commit 7929817 from E12's tree; global route with the box's reserve stopped after 75 minutes of extra iterations
   * - R12b
     - partition, global route
     - -157.6 before repair
     - -34.51 before repair
     - +7.0 SS, -3.0 FF before repair
     - 0
     - 11 after seven iterations, still routing
     - 41,934 after the tree
     - not read
     - commit 18fef9b (no reserve over the compares' box) from E12's tree; -25.5 ps SS after the repair at global route
   * - R13
     - partition, routed, extracted (sign-off)
     - +2.1
     - 0.0
     - +12.3 SS, +7.3 FF (sign-off +7.3)
     - 0
     - 0 after the route stage's eight iterations; 564 router markers after the eco, sign-off routing, DRC and LVS pass
     - 42,342
     - 6,108.3
     - commit 42568c6 from synthesis at 12 threads; recorded sign-off SIGNOFF OPEN, only port register skew open (74.6 ps SS against 55.6 ps)
   * - R13b
     - partition, routed, extracted (sign-off)
     - +2.1
     - 0.0
     - +16.8 SS, +0.9 FF (sign-off +0.9)
     - 0
     - as R13 (the swap stage changes no wire)
     - 42,342
     - 6,108.3
     - R13's eco database through the swap stage with the port register clock balance at commit 5c21c81 (gate ``_53504_`` R to SL); port register skew 43.9 ps SS, 42.3 ps TT, 42.9 ps FF; recorded sign-off at d68a582 SIGNOFF PASS
   * - R13c
     - partition, R13b restreamed
     - +2.1
     - 0.0
     - as R13b (sign-off +0.9 FF)
     - 0
     - as R13
     - 42,342
     - 6,108.3
     - R13b's final DEF streamed again at commit def3ac1, which draws the fake SRAM cells' LEF pins; no stage rerun; recorded sign-off at def3ac1 SIGNOFF PASS, 28 checks; record of the top boundary trim, section 6
   * - R14
     - partition, routed, extracted (sign-off)
     - +1.6
     - 0.0
     - +16.6 SS, +1.0 FF (sign-off +0.98 FF)
     - 0
     - 0 after the route stage's eight iterations; 564 router markers after the eco's second incremental try, sign-off routing, DRC (38 of 190 windows) and LVS pass, M4.S.2 and M4.W.3 0 over the whole die
     - 42,342
     - 6,108.3
     - from synthesis at 12 threads, commits 84d636f and e126f58 (same partition inputs), GDS and sign-off at cf2cdbb; repeats R13 through the route stage; port register skew 44.0 ps SS; recorded sign-off SIGNOFF PASS, 28 checks; record of the macro pin stream, sections 2 and 3
   * - R15a
     - partition, global route (stopped)
     - +0.001 after repair (margins)
     - not read
     - +5.0 after repair (margins)
     - 0
     - not run
     - not read
     - not read
     - from synthesis at 12 threads, commit a802899: rsp_ready margins (580 ps setup, -15 ps hold) in every flow stage; 842 hold buffers at global route, cells moved up to 22.8 um, incremental global route stopped after 70 minutes; record of the response port margins
   * - R15
     - partition, routed, eco, finish (not signed off)
     - -23.0 (finish)
     - not read
     - +19.7 SS, +4.6 FF
     - 0
     - 0 after the route stage; 816 router markers after the eco's incremental route
     - 43,197
     - 6,247.1
     - from synthesis at 12 threads, commit efed861: rsp_ready margins in the placement and tree stages only; tree -35.1 ps SS against the margins; eco 12 slew pins and 1 capacitance pin; the margins are not in the flow; record of the response port margins
   * - R16
     - partition, routed, extracted (sign-off)
     - +1.6
     - 0.0
     - +16.6 SS, +1.0 FF (sign-off +0.98 FF)
     - 0
     - 0 after the route stage; sign-off routing, DRC (38 of 190 windows) and LVS pass
     - 42,342
     - 6,108.3
     - make signoff-part THREADS=12 on a clean clone of commit 97b9968 (R14's partition inputs); tree, global route and finish figures equal R14's; stage times route 4,412 s, eco 3,897 s; sign-off (not recorded) SIGNOFF PASS, 28 checks, record figures within 2%
   * - R16r
     - partition, response port ECO on R16's swap database (stopped in its detailed route)
     - +1.6 before the edits
     - 0.0 before the edits
     - +16.6 SS, +1.0 FF before the edits
     - not read
     - 662 after the first iteration
     - not read
     - not read
     - a working tree's scripts ahead of commit 762510d at 4 threads: 6 clock gates, 813 gated registers, 63 cells added and 11 removed, the planner's check passed; the run ended with its session in the second iteration; record of the response port ECO
   * - R17
     - partition with the response port ECO, finished, GDS and views (not signed off)
     - +1.6
     - 0.0
     - +16.3 SS, +0.8 FF
     - 0
     - 0 after the route stage; 564 after the eco's route; 0 after the rsp stage's route
     - 42,394
     - not read
     - PART_FINISH_FROM=7_rsp make part-final selftest-rsp THREADS=12 on a clean clone of commit ed2e44d, going on at e7c4ba5; every figure to the swap stage equals R14's; rsp_ready setup 38.19 ps SS, hold 39.50 ps FF; 13 slew pins on reset_n_reg's QN net (327.6 ps against 320 ps); record of the response port ECO
   * - R17b
     - partition, R17's swap database, rsp stage again (running)
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
     - commit dc9cdb1 (a buffer on each register net that the ECO's logic reads); record of the response port ECO
   * - TR1
     - top, routed, on early partition views
     - -114.4 extracted
     - -3.44
     - -20.8 SS, -71.6 FF
     - 0
     - 29,295, 9,906 and 7,905 after three iterations
     - 36,770 after the tree
     - not read
     - commit 004d157 at 3 threads; eco stage stopped in its detailed route
   * - TR2
     - top, rerouted, extracted (sign-off), on R13b's views
     - -92.6
     - -4.77
     - met in func; -42.6 FF in shift and capture
     - 0
     - 0 after the route stage's seven iterations; 5,643 after the eco's route; 0 after the reroute stage's eight
     - 37,667
     - 6,664.4
     - commits 1a923ba to 2c8c5f7 at 10 threads; sign-off (not recorded) FAIL on stale pending rows, open in slack, clocks (clock slew), electrical, IR and DRC (M4.W.3)
   * - TR3
     - top, TR2 trimmed, patched and rerouted, extracted (sign-off), on R13b's views
     - +1.7 flow; met in func (sign-off)
     - 0.0
     - func met; -9.1 FF in shift, -25.9 SS in capture
     - 0
     - 0 after the patch stage's full detailed route (seven iterations)
     - 38,016
     - 6,700.9
     - commits 7080ec5 to d3c6475 at 8 threads from TR2's reroute database; top multiplexer to SLVT, 22 trunk swaps, 53 shift hold cells, 23 scan_out buffers, 8 clock leaf buffers; sign-off (not recorded) open in test-mode hold, 3 slew pins and IR; record of the top boundary trim
   * - TR4
     - top, current RTL on R14's views, patched, mended, boundary and fixup stages, streamed; signed off (recorded), SIGNOFF OPEN in IR only
     - +0.18 (sign-off, every mode and corner); flat -25.3 SS
     - 0.0
     - +1.5 (sign-off, every mode and corner); -15.6 FF after the patch, before the mend; flat -9.2 FF
     - 0
     - 0 after the route stage's seven iterations; 2 after the reroute; 0 after the patch stage's full route; 0 after the mend, boundary and fixup routes
     - 38,626
     - 6,787.1
     - from synthesis at 11 threads in R14's build, commit cf2cdbb with the fence edges of 5a66c03, mend stage of 120c640, boundary and fixup stages of 18316e3; eco -169.2 ps at the mem_fill_id decode (hold cells); top multiplexer to SLVT, 18 and 7 trunk swaps, 86 shift hold cells, 22 scan_out buffers, 4 clock leaf buffers; mend: 108 delay cells on 70 endpoints, 30 slew buffers; boundary: 200 delay cells on 199 repair pins from flat timing, 5 clock leaf buffers, 2 slew buffers; fixup: 3 delay cells, 12 slew buffers; flat timing after the fixup: func setup -25.3 ps SS, func hold -4.8 ps FF, shift met, capture hold +8.1 ps SS and -9.2 ps FF; record of the top on the mended partition stream
   * - T9
     - top, routed and extracted
     - -758.5
     - not read
     - -59.4
     - 26
     - 25,811 after 3 iterations
     - 38,501
     - 6,625
     - R8 views, placement of T8c, three detailed iterations where global route overflows by at most 500, commit 342c6cc; finish, GDS and sign-off run
   * - FP1
     - top, placement, centre region
     - -581.3
     - not read
     - not read
     - not run
     - not run
     - not read
     - not read
     - R8 views, working tree after commit 2b0a3c9; one buffer drove six partitions' cfg_addr; record of the centre region
   * - FP2
     - top, global route, centre region
     - -20.5
     - not read
     - not read
     - 455
     - not run
     - not read
     - not read
     - R8 views, commit 1b4c95b; overflow at the region's north corners
   * - FP3
     - top, global route, centre region
     - -92.5 after repair (-165.8 before)
     - not read
     - -25.0 SS, -45.7 FF after the tree
     - 0
     - not run
     - 36,822 after the tree
     - not read
     - R8 views, commit af54687; placement WNS -24.8 ps; hold cells 3.41%
   * - FP8
     - top, global route, centre region
     - -451.2 after repair (-257.9 before)
     - not read
     - -119.6 SS, -161.2 FF after the tree
     - 0
     - not run
     - not read
     - not read
     - early partition views from R10a's tree, commit 6758bcd; equal-length trunks, fanned top chains; hold cells 5.33% at the resizer's count cap
   * - FP10
     - top, global route, centre region
     - -82.7 after repair (-155.6 before)
     - not read
     - -119.8 SS, -160.9 FF after the tree
     - 0
     - not run
     - not read
     - not read
     - early views, commit 31dd735, on FP8's placement with the clock multiplexers held; trunks 26.2 ps apart at SS on global route

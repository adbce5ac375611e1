=====================================================
Top boundary trim, shift hold and patch, run TR3
=====================================================

1 Run
=====

Run TR3 continues run TR2 from its rerouted database (``7_reroute.odb``,
commit 2c8c5f7) through three new stages, ``top_trim``, ``top_test_hold``
and ``top_patch``, and then the finish and GDS stages, in a build folder
holding a copy of TR2's at 8 threads::

  make top-layout PART_VIEWS=<R13b views> PART_GDS=<R13c GDS> THREADS=8

The stages up to the reroute were not rerun, since their stamps were
unchanged. The partition views are R13b's. The partition GDS is R13c's,
which differs from R13b's only in the fake SRAM cells (section 6). The run
was made at commit 7080ec5 for the trim and shift hold stages and at
d3c6475 from the patch stage on.

2 Cause
=======

TR2's worst setup paths were the core inputs into the partitions, -92.6 ps
at SS from ``core0_rsp_ready`` into ``u_part0/rsp_ready``. The top's input
delay counts from the register nearest the top registers' mean arrival
(``u_miss_table.entry_addr[3][5]_reg``, 861.1 ps late at SS), while the
partition pin is captured at its clock pin (378.1 ps early), and the 5%
derates fall on both latencies with no reconvergence credit between them.
The partition's own budget for ``rsp_ready`` (550 ps from its mean register
arrival) leaves the top 50 ps over the core's 500 ps, which the derates on
about 1.3 ns of latency use up once the clock pins are not later than the
top registers by the partition's own insertion. The routed trunks spread
62.7 ps at SS, so each column had its own shortfall.

The same ports bound hold at FF, where the core's minimum input delay of 0
counts from the same register. Every change to a column's clock moves its
setup at SS and its hold at FF in opposite directions, so each column has a
window, and the stage centres it. The figures for the four columns on TR2,
as the trim stage reads them, are given in the following table (ps, core
and top register paths into and out of the column's two partitions).

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Column
     - Setup in, SS
     - Hold in, FF
     - Setup out, SS
     - Hold out, FF
   * - 0
     - -92.9
     - 44.8
     - 112.5
     - 18.8
   * - 1
     - -57.2
     - 24.3
     - 235.3
     - 20.3
   * - 2
     - -38.5
     - 8.8
     - 213.9
     - 25.5
   * - 3
     - -68.8
     - 39.9
     - 253.8
     - 7.7

Sign-off read -92.6 ps for column 0's setup in. The stage reads the
constraints after the extraction, as sign-off does, because the budgets'
reference register is picked from the arrivals when the file is read. Read
before the extraction, the same database gave -73.7 ps. With SS and FF
loaded together the reference register is picked for both corners, 0.2 ps
from the mean at SS and 0.3 ps at FF, and the stage corrects the input
slacks by those offsets.

3 Trim stage
============

The top multiplexer (``u_clocks.u_top_mux.u_cell``, AO22x2) is driven at
140 ps of slew by the clock port buffer. Its fastest flavour took 56 ps off
the top registers at SS and 17 ps at FF, which widened every column's
window by about 30 ps. The trunk buffers were then swapped a flavour step
at a time towards the short side of each window while its least slack grew
(17 swaps), after which setup swaps took 66 cells faster. The windows after
the stage are given in the following table (ps).

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Column
     - Setup in, SS
     - Hold in, FF
     - Setup out, SS
     - Hold out, FF
   * - 0
     - 6.1
     - 6.8
     - 13.7
     - 55.6
   * - 1
     - 5.5
     - 4.7
     - 170.6
     - 40.9
   * - 2
     - 1.5
     - -1.5
     - 176.3
     - 38.6
   * - 3
     - 10.9
     - 11.6
     - 171.3
     - 36.5

Column 2 has the narrowest window. Its own shortfall at setup and its hold
at FF are both at ``u_part6/rsp_ready`` and ``u_part2/rsp_ready``. The stage
left SS WNS at -20.3 ps in the miss table's compare paths
(``u_miss_table.compare_addr[0]_reg`` into
``u_miss_table.u_issue_queue.write_ptr[3]_reg``), whose cells were all SLVT
already.

4 Shift hold
============

In shift the register port's two clock domains share one phase, so its
crossings, which the flow's functional constraints time as asynchronous,
have hold checks. The stage repairs hold with the shift constraints, one
corner a session, since that file reads the partition clock pins' arrivals
and the view's insertion when it is read. At FF it read -53.5 ps
(``u_reg_port.cross_ack_reg`` into ``u_reg_port.u_ack_sync.stage1_reg``;
TR2's -42.6 ps less the faster top multiplexer) and 41 endpoints below 0:
34 register port crossings, two ``port_state`` flops and six core inputs
into the partitions (``rsp_ready``, at most -4.9 ps). At a margin of 3 ps,
53 hold cells took it to +3.2 ps. At the functional margin of 10 ps, 278
were needed, most of them on core inputs that are short of setup in func.
At SS it read +23.8 ps and added none.

Capture is not repaired by the flow, because OpenSTA passes no edge through
the kit's clock gates with their enable held at 1, so a flow session with
the kit's views leaves capture untimed. TR2's capture misses were the same
register port endpoints as its shift misses.

5 Patch stage
=============

The patch stage reads the shift hold stage's database and adds what needs
new cells: buffers on the 23 ``scan_out`` ports of the top's own chains,
leaf buffers for the clock pins over 75 ps of slew at SS (8 buffers, among
them the net of TR2's ``_25113_/CLK``), slew repair (71 buffers on 87 nets),
setup repair (30 cells resized, 2 buffers removed, -9.8 ps left at
``u_part5/rsp_ready``) and hold repair at the functional margin (74 hold
cells, -0.4 ps left at ``u_part6/rsp_ready``). 186 cells were legalized and
464 nets were routed again.

The first version routed the changed nets alone. It stopped on DRT-1231 at
``fill_data[1831]_reg/SE``, a scan enable pin of an unchanged flop, as TR2's
eco route had, unwired that net, and after two iterations (6,160 and 1,461
markers) stopped again at ``fill_data[409]_reg/SE``. It was stopped there,
and the stage now removes every signal wire after the global route of the
changed nets and routes the die in detail from the guides, as the reroute
stage does (commit d3c6475). That route ended clean, as the following table
gives (8 threads, 74 minutes, peak 26.2 GB).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Iteration
     - Markers
   * - 0, 1, 2
     - 16,852, 2,726, 1,720
   * - 3, 4, 5
     - 56, 7, 7
   * - 6
     - 0

On the routed wires the windows moved again, most in column 1, where the
shift hold cells on ``rsp_ready`` had taken setup, and the stage's trunk
swaps (5) and setup swaps (74 cells) gave the figures of the following table
(ps). SS WNS went from -58.7 ps to +1.7 ps, and hold at FF is 0.0 ps, at the
same column 2 port.

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Column
     - Setup in, SS
     - Hold in, FF
     - Setup out, SS
     - Hold out, FF
   * - 0
     - 5.3
     - 10.0
     - 13.1
     - 49.0
   * - 1
     - 2.9
     - 4.0
     - 153.1
     - 37.2
   * - 2
     - -0.7
     - 0.0
     - 175.7
     - 34.4
   * - 3
     - 9.4
     - 10.5
     - 150.8
     - 30.9

The input slacks in the table are corrected by the reference register's
distance from the mean (2.4 ps at SS), so column 2 reads +1.7 ps uncorrected.
The partition clock pins now spread 28.3 ps at SS (TR2 62.7 ps), and the top
registers' mean arrival is 751.5 ps (TR2 802.1 ps). The final database holds
38,016 standard cells without fill and taps (TR2 37,667), 6,700.9 um2, of
which 2,309 hold cells take 235.9 um2 (3.52%) and 1,932 cells are SLVT
(5.1%, counted without fill and decap cells).

6 DRC and the fake SRAM cells (R13c)
====================================

TR2's 734 M4.W.3 markers lay on the partition's own power via pads
(``via4_5_216_96_2_1_250_58``), which the register file grid drops on the
M4 supply pins of the return buffer and tag macros. The kit's fake SRAMs
ship no layout, so their GDS cells were empty. The partition's sign-off
fills an empty macro cell with its LEF pins, so there the pads merge into
the pins and pass. At the top the macros sit two levels down and are not
filled, so each pad stood alone as an M4 shape of 0.216 by 0.096 um. Since
commit def3ac1 the partition's stream draws each empty macro cell's LEF pins
on the kit's drawing layers. Restreamed from R13b's final DEF with no stage
rerun, as run R13c, the partition GDS differs only in those three cells, and
the rule run alone over the whole die gives the figures of the following
table.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Die
     - M4.W.3 before
     - M4.W.3 after
   * - Partition, R13b to R13c
     - 1,448
     - 0
   * - Top, TR2's DEF merged with each
     - 11,584
     - 0

The partition's recorded sign-off on the R13c GDS (commit def3ac1) ends
SIGNOFF PASS with 28 checks, as R13b's did, and its LVS now reports the
three macros as traced to their pins.

7 Sign-off
==========

Sign-off ran on TR3's final database at commit d3c6475 as two runs of
their own, neither recorded: every check but ``drc`` and the bench,
coverage, mutant and RTL checks at 6 jobs, and ``drc`` alone at 4 jobs
beside it. Their results are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Check
     - Result on TR3
   * - slack
     - ``func`` setup and hold met at SS, TT and FF (TR2 setup -92.6 ps);
       ``shift`` hold -9.1 ps FF and -3.3 ps TT
       (``u_reg_port.hold_wdata[1]_reg`` into
       ``u_reg_port.command_wdata[1]_reg``, 25 endpoints at FF);
       ``capture`` hold -25.9 ps SS, -24.1 ps TT and -21.3 ps FF from the
       ``reg_wdata`` ports into ``u_reg_port.hold_wdata`` (25 to 30
       endpoints)
   * - electrical
     - 3 slew pins at SS (``u_part4_cfg_rdata_24_repeater1/A`` 0.369 ns,
       ``wire33194/A`` 0.336 ns), 2 at TT and FF; every ``scan_out`` port
       is buffered (TR2 37 slew pins and 23 unbuffered ports)
   * - ir
     - VDD 3.72% and VSS 4.15%, as on TR2 (section 9)
   * - clocks, exceptions, constrained, sdc, levels
     - not finished when this record was written (the run's audit of the
       capture constraints at SS was still going after an hour)
   * - drc
     - M4.W.3 clear; one rule open, M4.S.2 (horizontal M4 spacing under
       40 nm), 194 markers in the deck's sample of 382 of 1,909 windows,
       the first at (461.27, 125.10) um inside ``u_part2``'s outline, not
       traced (3,346 s). TR2's sample broke no M4.S.2, so the drawn macro
       pins of R13c or TR3's full route bring them
   * - routing, lvs, power, gatesim, equiv, crossings, grid, macros,
       placement, structure, design, corners, parasitics, size, lock
     - pass

The shift hold misses are at the crossings that the shift hold stage had
taken to +3.2 ps at FF, which the patch stage's full detailed route moved
again. The capture misses start at the ``reg_wdata`` input ports, whose
paths the flow times only in ``func``, where they count from ``reg_clk``.

8 Flat timing and the views
===========================

Flat timing (``make check-flat`` on TR3 and eight copies of R13b's
partition, every driver annotated) read the figures of the following table
(ps).

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Run
     - Setup
     - Hold
   * - SS func
     - -17.8 (44 endpoints), ``core2_rsp_ready`` into the clock gate
       enable ``u_part2/_53503_``; TR2 -92.3
     - met (+16.8, across a boundary +26.0)
   * - SS shift
     - met
     - -13.4, ``reg_wdata[5]`` into ``u_reg_port.hold_wdata[5]_reg``;
       across a boundary +12.2
   * - SS capture
     - met
     - -48.8, the same port path; across a boundary +5.3; TR2 -67.1
   * - FF func
     - met (+200.9)
     - -11.9 (28 endpoints), ``core6_rsp_ready`` into ``u_part6``; TR2 -40.3
   * - FF shift
     - met
     - -15.6, ``core6_rsp_ready`` into ``u_part6``; across a boundary +0.4; TR2 -42.6
   * - FF capture
     - met
     - -29.7 (159 endpoints); across a boundary -19.2 (``u_part3`` ``miss_valid_q_reg`` into ``u_miss_table.gen_queue[3].u_queue.push_reg``); TR2 -46.5

In flat timing the core ports' reference register is picked among the
partitions' flops as well, so the budgets start elsewhere than in the
top's sign-off on the views, and column 2's narrow window reads -17.8 ps
there.

The partition's timing views hide part of the hold across the boundary.
OpenROAD's ``write_timing_model`` writes one clock-to-output table an output,
from the late path, so ``miss_valid`` takes the arc of ``reset_n_reg``
(420.6 ps at FF) while its shortest path starts at ``miss_valid_q_reg``
(311.6 ps), and the gap reaches 90 ps on ``rsp_valid``. Its input hold
checks leave out the partition's derates, 9.6 to 17.2 ps short. On TR2 the
views gave +18.4 ps on the path from ``u_part3`` ``miss_valid`` into
``u_miss_table.gen_queue[3].u_queue.push_reg`` at FF where flat timing gave
-40.3 ps, and capture at FF -42.6 ps against -46.5 ps flat. A view with the
shortest clock-to-output arcs and derated hold checks, written beside each
corner's view, reproduced flat timing within -1.4 to +3.0 ps on the 372
paths from the partitions into the top registers at FF in a trial outside
the flow. It is not yet built by the flow or read by the top's stages.

9 IR
====

The top's sign-off IR on TR2, tried again at signoff 1.6d, reads VDD 3.72%
and VSS 4.15% (limit 1.8%). The solver joins each of a partition's supply
pin shapes to the grid at its centre and ties them to one node, where the
partition's 46.83 mW is drawn, so each copy's current enters the top
through the M7 straps beside its centre line (43.2 of u_part0's 66.9 mA down
one strap). Abstracts with the M6 pins split into 5.4 um segments, or drawn
only at the top's M7 landings, passed the check at 1.03% and 1.38%, and
0.96% and 1.31%, in trials with the top's configuration reading the DEF.
They were not kept, because the tied node then draws the current wherever
the top's grid is stiffest. A study outside the flow with each partition's
own load map, fed at the top's landings, read 2.37% VDD and 2.26% VSS at
u_part3 and u_part7, so the top misses its share in fact, not only in the
solver's model. The project's own check, ``make check-ir-top``, adds its
segments to the same pins and reads low for the same reason, so it does not
stand in. Denser M7 landings, more bumps or wider M8 and M9 over the heavy
band of each copy (y 55 to 77 um in the partition) are the fixes not yet
made.

10 Open
=======

- Test-mode hold at the register port: ``shift`` -9.1 ps FF after the full
  route, ``capture`` -25.9 ps SS from the ``reg_wdata`` ports, which the
  flow does not time in the test modes. A hold stage on the routed wires
  after the patch's route, and test-mode constraints for those ports in
  the flow, are the fixes not yet made.
- Three slew pins left by the full route.
- The boundary windows: column 2 reads -0.7 ps setup and 0.0 ps hold in
  the flow, -17.8 ps setup in flat timing. A shorter top tree (751.5 ps at
  SS) would shrink the derates that take the window. The top tree was not
  rebuilt.
- The views' late clock-to-output arcs (section 8) and IR (section 9).
- The engine scan chain, shift and BIST simulations passed on TR3's final
  netlist with R13b's (``make check-chains check-shift check-bist``, zero
  delay). Their bad-input runs were not repeated on TR3.
- No recorded sign-off run of the top was made.

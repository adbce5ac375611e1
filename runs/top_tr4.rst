=====================================================
Top on the mended partition stream, run TR4
=====================================================

1 Run
=====

Run TR4 builds ``glu_top`` from synthesis on the views and GDS of partition
run R14 (SIGNOFF PASS, record of the macro pin stream, section 3), with the
miss table's grant rule of RTL change 4 (RTL changes after freeze). It runs
in R14's build folder at commit cf2cdbb with the fence edge change of
commit 5a66c03 (section 2), at 11 threads::

  make top-layout THREADS=11

The partition views and GDS are the files of that build
(``build/glu_part/views`` and ``build/glu_part/final.gds``). Against run
TR3 (record of the top boundary trim) the inputs differ in the miss table
RTL, the partition build (R14 for R13b, R14's stream for R13c's) and the
fences' edges; every stage from synthesis on is run again, the trim, shift
hold and patch stages included.

2 Placement fault and the fences' edges
=======================================

The stage's first try stopped in the detailed placement after the
placement repair, as FP7 had (record of the top eco stage and trunks,
section 5) and N2 had (record of the netlist simulations)::

  [INFO DPL-0005] Max displacement: +/- 555 sites horizontally, +/- 222 rows vertically.
  Signal 11 received
   2# odb::dbInst::getMaster() const
   4# dpl::PlacementDRC::checkPadding(...)
  10# dpl::Opendp::placeGroups2()

OpenROAD's detailed placer (``groupInitPixels2``) puts a placeholder cell
that has no instance on every site that a region's edge cuts, and its
padding check, run with the stage's padding of one site on each side,
reads the master of the cell on each site beside the one tried. The top
logic fences span the gap between columns 1 and 2, whose edges (the
partitions' outlines at x 393.732 and 443.520 um) lie 0.018 and 0.036 um
off the 0.054 um site grid that starts at the core's edge (1.080 um), so
each fence had a column of cut sites along its west and east edges. Whether
a group cell is tried beside one of them depends on the course of the
placement, which is why the fault came and went with small changes of the
netlist. Commit 5a66c03 rounds the fences' west and east edges inward to
whole sites (393.768 and 443.502 um). Their north and south edges were on
the rows already. The cut sites lie under the partitions' outlines, so no
free site is lost. With the change the stage placed in 191 s.

3 Stages
========

The stage figures are given in the following table (timing at SS in
``func`` unless given, from each stage's log).

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Stage
     - Time
     - Figures
   * - Synthesis, scan, floorplan
     - 41 s
     - 17,442 cells (TR2 17,446), 6,207 flops, 6,201 scan flops in 23
       chains of 269 and 270, 7 lockup latches
   * - Power grid
     - 115 s
     -
   * - Placement
     - 191 s
     - 31,136 cells, setup +1.7 ps; table part 10,118 cells at 32.8%,
       north 2,170 at 21.2%, south 1,979 at 17.3%; 2,488 of 2,538 spine
       flops in the spine channels
   * - Tree
     - 665 s
     - partition clock pins 487.5 to 489.3 ps SS (1.8 ps), top registers
       816.8 ps mean against a target of 736.5 ps (trunks plus the view's
       247.8 ps), leaf balance to 808.1 ps with 619 delay cells; setup
       -30.9 ps, hold -3.1 ps SS and +8.6 ps FF, 1,864 hold cells (2.97%)
       (TR2 -67.1 ps, -28.3 ps, 1,754)
   * - Global route and its repair
     - 135 s and 234 s
     - overflow 0; 311 buffers on 292 slew nets; setup -69.2 ps after
       repair at ``u_part2/rsp_ready`` (16 endpoints; TR2 -91.4 ps)
   * - Detailed route
     - 3,708 s for the stage
     - 14,657, 2,115, 1,483, 74, 2, 2 and 0 markers after iterations 0 to
       6 (peak 26.2 GB)
   * - Eco
     - 3,137 s of route in the stage
     - routed database: 0 markers, setup -70.3 ps SS, hold -19.5 ps SS and
       -62.0 ps FF, 777 slew pins (TR2 -96.4 ps, -51.9 ps, -66.4 ps, 918);
       6 setup passes (159 cells faster), 5 hold passes (108 slower), 499
       hold buffers (566 endpoints, -12.5 ps left at
       ``u_miss_table.port_fill_data[69]_reg``), 1,169 cells legalized;
       incremental route of 2,097 nets: 22,439, 769, 477 and 8 markers;
       extracted after it: setup -169.2 ps SS (TR2 -97.6 ps), hold +12.9 ps
       SS and -15.8 ps FF, 9 slew pins; 37,928 cells, 2,363 hold cells
       (section 4)
   * - Reroute
     - 3,429 s
     - every signal wire removed and the die routed again from the guides:
       15,345, 2,305, 1,600, 72, 16, 16, 2 and 2 markers after iterations
       0 to 7, so 2 markers (M3 metal spacing) are left (TR2 0)
   * - Trim
     - 1,505 s
     - on the rerouted wires: setup -180.7 ps SS, hold -11.2 ps FF, 16
       slew pins; top multiplexer to SLVT, 18 trunk swaps, 115 cells faster
       and 12 slower; after it setup +0.7 ps SS, hold +5.4 ps SS and -16.0
       ps FF (39 endpoints) (section 5)
   * - Shift hold, FF and SS
     - 62 s and 41 s
     - FF: -55.9 ps to +3.0 ps with 86 hold cells (TR3 -53.5 ps, 53
       cells); SS: +24.4 ps, none added
   * - Patch
     - 3,920 s
     - 22 ``scan_out`` port buffers, 4 clock leaf buffers, slew repair on
       65 pins, setup repair -117.6 to -11.0 ps (``u_part5/rsp_ready``), 63
       hold cells (-9.4 ps left at ``u_miss_table.port_fill_data[62]_reg``),
       136 cells placed; full detailed route from the guides: 15,339, 2,304,
       1,487, 74, 9, 9 and 0 markers (3,108 s); then setup -29.8 ps to +1.2
       ps SS after 7 trunk swaps and 20 cells faster, hold +19.7 ps SS and
       -15.6 ps FF (36 endpoints), 6 slew pins; 38,144 cells (section 6)

4 Eco stage: the fill identifier inputs
=======================================

The eco's second extraction reads its worst setup paths at SS from the
``mem_fill_id`` input ports into the miss table's fill select registers
(``u_miss_table.port_fill_select[0..31]_reg``), all 32 of them from -105.4
to -179.6 ps (an OpenROAD session of its own on ``7_eco.odb`` with
``eco_after.spef``, functional constraints, scan enable held low). The
worst path is the following (SS, ps)::

  mem_fill_id[4] (in)                  input delay 550.0 from 854.1 (fill_data[1382]_reg/CLK)
  hold34416/Y  HB4xp67_ASAP7_75t_R     107.0
  input25104/Y BUFx2_ASAP7_75t_R        52.8
  hold36759/Y  HB4xp67_ASAP7_75t_R     195.3  (slew 170.6 ps, 9.2 fF)
  _18681_/Y    INVx1                    62.9
  _18682_/Y    BUFx2                    68.9  (10 loads)
  _18685_/Y    AND5x1                   80.3
  u_miss_table.port_fill_select[15]_reg/D   arrival 1973.8, required 1794.2
  capture clock 750.4 ps after its edge, slack -179.6

``hold34416`` stands on the port's own net ahead of the input buffer, and
``hold36759``, which the eco's hold repair added, drives the identifier
decoder (``_18681_``, ``_18703_`` and a further hold cell), so both hold
cells lie on every decode path. The budget counts the input's 550 ps from
the reference register's arrival (854.1 ps) while the select registers are
clocked at 750.4 ps, about 100 ps earlier, and the two hold cells add about
300 ps at SS. The minimum input delay of 0 from the same reference is what
brings the hold repair to these nets. TR2's eco read -97.6 ps at this point
at other endpoints, and TR3's final database met setup in ``func``; the
decode paths were not listed among TR2's or TR3's worst.

At FF the same session, with the FF corner alone, reads the decode paths'
hold at +69.7 to +86.7 ps with both hold cells in place. The FF reference
register is another one (``row_fill_data[406]_reg``, 454.0 ps), and the
select registers are clocked about 108 ps after it, so at FF they are late
against the budget where at SS they are early. ``hold36759`` gives 76.5 ps
of that margin at FF, so without it the decode paths would miss hold by
about 7 ps, while it costs 195.3 ps at SS. The eco's hold repair runs with
both corners loaded in one session, and whether its setup guard saw the
same reference registers as these one-corner sessions was not checked.
The trim, shift hold and patch stages follow on the reroute stage's
database (section 5).

5 Trim stage
============

The trim stage reads the rerouted database and its windows, as in TR3
(record of the top boundary trim, section 3). The figures it prints for
each column are given in the following table (ps, before the stage, after
the top multiplexer's SLVT flavour, and after the trunk swaps).

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Column
     - Setup in SS / hold in FF, before
     - After the multiplexer
     - After the trunk swaps
   * - 0
     - -83.8 / 55.2
     - -27.6 / 37.6
     - 19.9 / 14.5
   * - 1
     - -20.3 / 8.2
     - 35.9 / -9.4
     - 5.1 / 2.9
   * - 2
     - -55.5 / 34.5
     - 0.8 / 17.0
     - 15.6 / 9.9
   * - 3
     - -53.2 / 38.2
     - 3.1 / 20.7
     - 14.1 / 15.4

Its two setup passes then read WNS -34.2 ps and +0.7 ps (115 cells
faster in all), so the fill identifier paths of section 4 are within the
stage's setup figure after the swaps; which swaps moved them was not read
from the log. Hold at FF stayed at -16.0 ps on 39 endpoints, which the
patch stage's hold repair is for.

6 Patch stage
=============

The patch stage's column windows after its route and swaps are given in
the following table (ps).

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Column
     - Setup in, SS
     - Hold in, FF
     - Setup out, SS
     - Hold out, FF
   * - 0
     - 14.9
     - 12.6
     - 143.8
     - 49.3
   * - 1
     - 1.0
     - -1.5
     - 158.3
     - 35.2
   * - 2
     - 10.6
     - 10.0
     - 124.8
     - 28.9
   * - 3
     - 11.0
     - 8.3
     - 149.8
     - 34.7

The flow reads setup +1.2 ps at SS and hold -15.6 ps at FF on 36 endpoints
at its end. The endpoints of the FF hold miss were not listed from this
database before the work was recorded; the repair before the route had
left -9.4 ps at ``u_miss_table.port_fill_data[62]_reg``, an input from the
``mem_fill_data`` ports.

7 Finish, GDS and the macro pin rules
=====================================

The finish stage (61 s) read setup +1.2 ps and hold +15.0 ps in its own
report, and the GDS stage streamed ``final.def`` with R14's GDS (266
cells). ``scripts/drc_rules.py`` on every window of that GDS (the command
of ``make check-drc-rules-top``, 4 threads, 96 s) read M4.S.2 0 markers and
M4.W.3 0 markers, where TR3's sign-off sample had found 194 of M4.S.2.
runs/glu_top_final_tr4.png is drawn from this GDS by
flow/scripts/gds_picture.py.

8 State at this commit
======================

* TR4's layout and GDS exist in its build; its clock latency reports were
  being written when this record was made. No sign-off of TR4 has been
  run, so the whole deck, timing in all modes, IR and the other checks are
  not judged on it. The figures above are the flow's own, from two-corner
  sessions, except those of section 4, which come from one-corner
  sessions.
* ``signoff run signoff/glu_top.toml --only size`` on the top's synthesis
  with R14's Liberty passed (17,442 cells; cells inside ``glu_part`` are
  not counted), the check that could not run before R14's views existed.

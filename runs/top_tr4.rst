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

8 Sign-off of the patched top
=============================

``signoff run -j 6 signoff/glu_top.toml`` on TR4's finish and GDS stages
(the patch stage's database), in R14's build at commit 036df90, with the
checks that a session end cut short run again with ``--only`` (clocks,
sdc, constrained, exceptions, levels, rtl, mutants, faults, goals) and
``--only drc``, each with its own ``--out``. Not recorded. Open items:

* slack: hold in ``func`` -9.5 ps FF (``mem_fill_data[69]`` into
  ``u_miss_table.port_fill_data[69]_reg``, 34 endpoints), in ``shift``
  -7.0 ps TT and -9.6 ps FF (``reg_wdata[14]`` into
  ``u_reg_port.hold_wdata[14]_reg``), in ``capture`` -23.9 ps SS,
  -27.1 ps TT and -24.2 ps FF (25, 25 and 61 endpoints, the register port's
  ``hold_*`` registers, ``port_fill_data`` and ``port_fill_beat``). Setup
  met everywhere (+1.2 ps ``func`` SS).
* electrical: six pins over the 0.32 ns slew limit at SS, worst
  ``wire32382/A`` 0.369 ns, each at the end of a two-pin net of 130 to
  160 um from a BUFx16f.
* clocks: clock pin slew 71.0 ps at TT against 60 ps at
  ``u_spine_port7.fill_valid_reg/CLK``, 5 of 6,210 clock pins.
* ir: VDD 3.72% and VSS 4.15%, as on TR3.

DRC passed (3 of 3 items on the deck's sample of 382 of 1,909 windows;
the run failed only because the pending row had nothing left under it).
Routing, LVS, crossings, equiv, rtl, mutants, sdc, constrained,
exceptions, levels and the rest passed.

In the register port's capture paths the input budget refers to the mean
arrival of ``test_clk`` at the top's registers (0.478 ns at FF), while the
``hold_*`` registers sit behind the register clock's delay chain (0.584 ns
at FF), so the input needs about 106 ps of data delay there; two hold
cells gave about 86. No stage of the flow timed capture or TT before this.

9 Mend stage
============

Commit 120c640 adds the mend stage between patch and finish
(``flow/scripts/top_mode_timing.tcl``, ``top_mend.tcl``,
``top_mend_route.tcl``), run by ``make top-layout THREADS=11`` in R14's
build on TR4's patch database:

* Timing of every mode at SS, TT and FF with the sign-off constraints, one
  session each (about a minute each), on the patch route's extracted wires.
  The kit's clock gate arcs carry the condition ENA + SE, through which
  OpenSTA passes no edge when the enable is held at 1; the sessions read
  run-time copies of the sequential views without it. On TR4's patch and
  final databases they read the figures of section 8 to 0.1 ps, with the
  same endpoint counts (func FF 34, shift TT 20, shift FF 35, capture 25,
  25 and 61) and the same slew pins.
* Slew: 30 nets whose extracted wires gave over 288 ps at SS (the limit
  less the eco slew margin) got a BUFx12f halfway between driver and the
  slow loads; among them the two ``test_mode`` trees to the partitions
  (815 and 1,448 ps, untimed by sign-off as constants) and the six pins of
  section 8. A first try with ``repair_design`` on placement estimates
  (the stage's first version) changed none of the six.
* Hold: 70 endpoints under 2 ps of hold in some mode and corner got 108
  delay cells in front of their pins (one HB4xp67 on each of 22, two HB1xp67
  on each of 23, one to three HB2xp67 on 5, one or two BUFx2 on 20). Each endpoint's kind and count
  is the cheapest in setup that brings every mode and corner to 10 ps with
  15 ps of setup kept, or else the most balanced. The 39
  ``port_fill_data`` endpoints have 58 to 114 ps of setup at SS ``func``
  against up to 15.5 ps of hold needed at FF, and 27 of them got the
  balanced choice (BUFx2, about 12 ps at FF and 36 ps of setup at SS).
  ``reports/mend_cells.tsv`` lists them.
* Placement of the 138 cells with every other cell locked, then an
  incremental route of the 238 changed nets: 617 markers after the first
  iteration, 0 after the fourth (2,034 s), 12 other nets rewired.
* Timing of every mode and corner on the mended route's extraction:

  - ``func``: setup +0.2, +137.0 and +209.6 ps at SS, TT and FF; hold
    +19.6, +11.8 and +3.9 ps; one slew pin at SS and TT.
  - ``shift``: setup +1,120.8, +1,147.9 and +1,160.1 ps; hold +19.6,
    +11.7 and +3.0 ps; one slew pin.
  - ``capture``: setup +565.7, +704.1 and +790.0 ps; hold +18.8, +11.8 and
    +2.1 ps; one slew pin.

  The one slew pin is ``u_reg_port.part_read_data[239]_reg/D`` (328.4 ps
  SS), whose net was not among the 30.
* Finish: setup +0.2 ps and hold +15.2 ps in its own report; GDS 268
  cells; ``make check-drc-rules-top``: M4.S.2 0 and M4.W.3 0 over every
  window (90 s at 4 threads).

10 Sign-off after the mend
==========================

``signoff run -j 8 signoff/glu_top.toml --record`` at commit 120c640:
SIGNOFF OPEN, 27 checks passed, open ir, clocks and electrical, each on
its pending row; figures in runs/signoff.csv.

* slack: 54 of 54 items; setup +0.18 ps, hold +2.1 ps over every mode and
  corner.
* drc: passed on the deck's sample; routing, LVS, equiv, rtl, gatesim,
  crossings, sdc, constrained, exceptions, levels, goals, faults passed.
* electrical: the one pin of section 9 (0.328 ns SS, 0.322 ns TT).
* clocks: the five clock pins of section 8 (71.0 ps TT); the mend stage
  routes no clock net and adds no clock leaf buffer.
* ir: VDD 3.72% and VSS 4.15%, unchanged.
* power 395.2 mW, cell area 6,767.2 um2, 38,282 cells.

Flat timing (``make check-flat``, eight copies of R14's final netlist and
parasitics) fails: ``func`` setup -27.0 ps SS (59 endpoints, worst
``core5_rsp_ready`` into a clock gate enable of ``u_part5``), ``func``
hold -22.5 ps FF (15 endpoints), ``shift`` hold -14.3 ps FF (2),
``capture`` hold -4.6 ps SS (2) and -33.3 ps FF (151), the worst across
the boundary from ``u_part1``'s ``miss_valid_q_reg`` into the miss table's
queue push register. Sign-off on the partition views passes the same paths.

11 Boundary stage
=================

The flat timing check of section 10 reads the boundary on the partitions'
own cells, wires and derates, and with the port budgets' reference taken
over every register, where the flow's stages and sign-off read it through
the partition views. The boundary stage (``flow/scripts/top_bound.tcl``,
``top_bound_route.tcl``, ``top_flat_tables.tcl``, ``top_netlist.tcl``,
commit 18316e3) repairs hold against both, run by ``make top-layout`` on
the mend route:

* Flat tables: the mend database's netlist with eight copies of R14's
  final netlist and parasitics, timed by the flat check itself
  (``scripts/flat_timing.tcl`` with ``top_flat_tables.tcl`` through its
  case hook), one session for each mode at SS and FF (about 12 minutes
  each, three at a time at 5 threads). Each table gives the worst setup and
  hold slack at every repair pin under 30 ps of hold or 150 ps of setup: a
  top endpoint's own pin, or for a path that ends inside a copy, the
  copy's input pin that the path last crosses. The tables read the check's
  figures of section 10: ``func`` setup -27.0 ps SS and hold -22.5 ps FF,
  ``shift`` hold -14.3 ps FF, ``capture`` hold -4.6 ps SS and -33.3 ps FF.
* Hold: 244 repair pins under 2 ps of hold in a flat or view table; each
  gets the kind and count of delay cell that costs setup least while it
  brings every table to 5 ps with 10 ps of setup kept in both, else the one
  whose worse side is best, and none that would leave a view table short.
  199 pins got 200 cells (194 single BUFx2, one pair, two HB2xp67 on
  ``u_reg_port.port_state[0]`` and ``u_spine_port4.credit_count[0]``, two
  HB4xp67 on the miss table's queue push registers 1 and 5, at -33.3 and
  -32.1 ps): 69 top endpoints, 59 of them ``port_fill_data``, and 130
  partition pins, 111 of them ``req_addr`` of ``u_part1`` and ``u_part5``
  at up to -2.4 ps in ``capture`` at FF. 45 pins, 41 of them
  ``port_fill_data`` with 28 to 53 ps of flat setup at SS, took no cell,
  and 90 pins are short of the margin or the keep
  (``reports/bound_cells.tsv``).
* Setup: 15 repair pins read negative flat setup at SS, the worst
  ``u_part5/rsp_ready`` (-27.0 ps) and ``u_part1/rsp_ready`` (-26.4 ps)
  into the copies' clock gate enables. The stage may take out a hold buffer
  on the fanout-free chain ahead of such a pin where that raises the pin's
  worse side, keeps every view hold at zero or more and makes no hold
  slack negative or worse. It took out none: at ``u_part1/rsp_ready`` flat
  hold reads -6.4 ps (``func``) and -9.3 ps (``capture``) at FF and the
  views +8.1 ps, against 19.1 ps at SS for its hold buffer
  (``reports/bound_setup.tsv``). The pin's flat setup at SS and hold at FF
  sum to -32.8 ps, so no delay on the top's side of it meets both.
* Clock pins: five leaf buffers for 15 clock pins over 57 ps at SS on the
  mend route's wires, among them the five of section 10
  (``u_spine_port7.fill_valid_reg/CLK`` at 74.7 ps SS).
* Slew: two nets over 288 ps at SS got a buffer. The scan matched each pin
  by a name pattern built from the database's name, which keeps a bus bit's
  brackets escaped, and so read no pin of such an instance; the mend
  stage's scan has the same fault, which is why it missed
  ``u_reg_port.part_read_data[239]_reg/D``.
* Placement of the 207 cells with every other cell locked; incremental
  route of the 413 changed nets: 480 markers after the first iteration,
  0 at the end (2,599 s), 27 other nets rewired.
* Timing on the boundary route's extraction, every mode at SS, TT and FF:
  setup +0.2 ps SS ``func``; hold +19.6 / +11.8 ps at SS / TT and -6.2 ps
  at FF in every mode, at ``fill_data[1756]_reg/SI``, a register behind one
  of the clock gates that got a leaf buffer; the one slew pin of section 9
  at 328.4 ps SS. A session outside the flow (``top_mode_timing.tcl`` at TT
  with a report of register clock pins) read no clock pin over 55 ps at TT.

12 Fixup stage
==============

``flow/scripts/top_fixup.tcl`` reads the boundary route's timing of every
mode at SS, TT and FF and repairs it in one session, run by ``make
top-layout`` (commit 18316e3):

* Hold: 3 endpoints under 2 ps, ``fill_data[1756]_reg/SI`` at -6.2 ps FF
  (one HB2xp67) and ``fill_data[1777]_reg/D`` and ``fill_data[1784]_reg/D``
  at +0.1 and +1.3 ps (one BUFx2 each), chosen for 5 ps of hold with 15 ps
  of setup kept (``reports/fixup_cells.tsv``).
* Slew: the scan takes the database's escapes off a bus bit's brackets
  before it matches the name, and looks a partition's bus bit up among its
  instance's pins; it read 69,039 load pins and buffered 12 nets over
  288 ps at SS, ``u_reg_port.part_read_data[239]_reg/D`` (328 ps) among
  them, the other 11 at 288 to 303 ps.
* Placement of the 15 cells; incremental route of 30 nets: 0 markers after
  the last iteration (2,484 s), 4 other nets rewired.
* Timing on the fixup route's extraction, every mode at SS, TT and FF:
  setup +0.2 ps SS ``func``, +135.1 ps TT and +208.8 ps FF; hold +19.2,
  +11.7 and +1.5 ps at SS, TT and FF in every mode; no slew pin over.
* Finish and GDS (268 cells) at the same commit.

13 Sign-off after the fixup
==========================

``signoff run -j 8 signoff/glu_top.toml --record`` at commit 18316e3 on
the fixup stage's finish and GDS: SIGNOFF OPEN, 29 checks passed, open ir
only; figures in runs/signoff.csv.

* slack: 54 of 54 items; setup +0.18 ps, hold +1.471 ps over every mode
  and corner.
* electrical: 19 of 19 items, the pin of section 9 among them.
* clocks: 18 of 18 items; the five pins of section 8 pass after the
  boundary stage's leaf buffers.
* drc: 3 of 3 items on the deck's sample; routing, LVS, equiv, rtl,
  gatesim, crossings, sdc, constrained, exceptions, levels, goals and
  faults passed.
* ir: VDD 3.7179% at ``u_part0`` and VSS 4.155% at ``u_part5`` against
  1.8%, as before the two stages.
* power 395.279 mW, cell area 6,787.05 um2, 38,626 placed cells, wire
  length 1.10554e6 um, 463,452 vias.

Flat timing (``make check-flat CHECK_THREADS=2``, eight copies of R14's
final netlist and parasitics on the fixup route) fails:

* ``func``: setup -25.3 ps SS (39 endpoints, worst ``core5_rsp_ready``
  into a clock gate enable of ``u_part5``); hold -4.8 ps FF (8 endpoints,
  worst ``core1_rsp_ready`` into
  ``u_part1/u_rsp_queue.data[0][260]_reg``).
* ``shift``: met at SS and FF (hold +1.0 ps FF).
* ``capture``: hold +8.1 ps SS (met) and -9.2 ps FF (61 endpoints, the
  same ``core1_rsp_ready`` path).

Against the figures listed for TR3 (``func`` setup -17.8 ps SS, ``func``
hold -11.9 ps FF, ``capture`` hold -29.7 ps FF), every figure is better
except ``func`` setup. The remaining misses are at the ``rsp_ready`` pins
of section 11, whose flat setup at SS and hold at FF sum negative, so no
delay on the top's side of the pin meets both.

14 Own checks on the final netlists
===================================

Each check was run by its make target at commit 18316e3 on the final
files of TR4 (fixup stage) and R14:

* ``make check-cells-part``: passes; hold buffers 3.69% of cell area
  (225.7 of 6,108.3 um2), SLVT 4.98% of cells (2,027 of 40,704).
* ``make check-cells-top``: passes; hold buffers 4.11% (278.7 of
  6,787.1 um2; 2,820 hold buffers, the mend and boundary stages' delay
  cells counted; 621 other delay cells not counted), SLVT 4.45% (1,717 of
  38,626).
* ``make check-chains-part``: passes; 24 chains, 6,493 flops, 270 to 271
  flops a chain (0.4%).
* ``make check-chains``: passes; 215 chains, 58,145 flops, 269 to 271
  (0.7%), 5 lockup latches.
* ``make check-shift-part``: passes.
* ``make check-shift``: passes; 215 chains, 4 phases, 6 roots skewed
  (803 s, 5.6 GB).
* ``make check-bist``: passes; 80 macros, 5,180 to 5,558 cycles (409 s,
  5.6 GB).
* On the same netlists the BIST check and the engine shift check fail on
  their bad inputs (``make selftest-bist``, ``selftest-shift-engine-broken``);
  the shift check's other bad inputs (lockup, phase) were not run again.
* ``make check-drc-rules-top``: M4.S.2 0 and M4.W.3 0 over every window.
* ``make check-floorplan-top`` fails: the region between ``u_part1`` and
  ``u_part2`` (and ``u_part5`` and ``u_part6``) is 49.788 um against
  49.680 um, as on the floorplan stage; and the pin edge check finds that
  ``scan_in[156]`` reaches no partition pin through its port buffer and
  the BUFx16f (``wire36638``) that a repair stage put after it, which it
  also reads on the mend and boundary databases and not on the floorplan
  stage's.

15 State at this commit
=======================

* The layout signed off in section 13 is the flow output of commit 18316e3
  (``make top-layout``), through the boundary and fixup stages;
  runs/glu_top_final_tr4.png is drawn from its GDS by
  ``flow/scripts/gds_picture.py``. Sections 8 to 10 describe the same run
  before those two stages.
* The mend and boundary stages' slew scans (``top_mend.tcl``,
  ``top_bound.tcl``) read no pin of an instance with a bus bit in its name
  (section 11); the fixup stage's scan reads every load pin. The two
  scripts are stamp inputs of their stages and are left as they ran.
* ``signoff run signoff/glu_top.toml --only size`` on the top's synthesis
  with R14's Liberty passed (17,442 cells; cells inside ``glu_part`` are
  not counted).

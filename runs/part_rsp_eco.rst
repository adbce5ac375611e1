=====================================================================
Response port ECO in the partition, runs R16r, R17 and R17b
=====================================================================

1 The stage
===========

Flat timing of run TR4 on R14 fails at the partitions' ``rsp_ready`` pins
(record of the response port margins, section 1): the pin feeds the
enables of the response queue's clock gates, which sit early in the
partition's tree, and the data selects of the registers behind them, which
sit at its leaves, so one pin carries a setup check and a hold check about
170 ps of clock apart. Margins on the pin in the partition's own stages
(runs R15a and R15) did not finish within the budget. The response port
ECO changes the path instead, on the routed database of the swap stage
(``flow/scripts/rsp.tcl``, with the planner ``flow/scripts/rsp_plan.py``):

* Every clock gate whose enable cone holds ``rsp_ready`` gets the enable
  ``rsp_ready ? X : Y``, where X and Y are the enable's two cofactors in
  ``rsp_ready``, functions of registers only. The pin's port buffer then
  drives one inverter and the AO22 cells that feed the gates.
* Every select net in the data cones of the gated registers that depends
  on ``rsp_ready`` and registers only is driven by a function of the
  registers alone that equals it wherever the register's gate is enabled.
  A gated register loads its data only then, so its next state is
  unchanged, and ``rsp_ready`` no longer reaches its data pin.
* X, Y and the select functions are mapped by Yosys and ABC on the RVT
  views at SS. The cells are placed with every other cell locked, the
  changed nets alone are routed again, globally and in detail, and the
  database is extracted and timed again.
* The planner's check (``--verify``) compares netlist dumps taken before
  and after the edits: every gate's enable, every gated register's next
  state (enable ? D : Q) over every assignment of its support, and every
  other endpoint of a changed net. It fails if ``rsp_ready`` still reaches
  a gated register's data pin, if a cell master is not in the views, or if
  a cell outside the cone changed. ``make selftest-rsp`` gives it the dump
  after the edits with the first new enable cell's AO22 read as an AOI22,
  and expects the failure ``check: enable of ... differs``.

The clock gates, the registers, the tree and the port budget are not
changed. The finish stage reads the ECO's database with
``PART_FINISH_FROM=7_rsp``; by default it reads the swap stage's, which
builds R14's partition.

2 Run R16r: the stage on R16's swap database
============================================

R16r ran a working tree's version of the two scripts, ahead of commit
762510d, at 4 threads on the swap stage's database and parasitics of run
R16 (the same as R14's).

* Before the edits: setup +1.6 ps at SS, hold +16.6 ps at SS and +1.0 ps
  at FF. From ``rsp_ready`` alone the worst slacks were 18.72 ps setup
  and 65.67 ps hold at SS, 231.92 ps setup and 18.28 ps hold at FF; the
  worst setup endpoint was a gate enable (``_53503_``), reached through
  OR2, AOI21 and INV cells in 274 ps from the pin.
* Planner: 6 clock gates (three gating 256 data registers each, three
  gating 15 meta registers each), 813 gated registers, 7 select points,
  51 mapped cells. Edits: 63 cells added, 11 removed. The check passed on
  819 functions, and ``rsp_ready`` reached no gated register's data pin;
  the same check with the AO22 of ``rsp_eco_enable_0`` read as an AOI22
  failed with ``check: enable of _53499_ differs``.
* Placement: 63 cells placed, the largest move 3.5 um. 82 nets routed
  again: the first detailed route iteration took about 28 minutes and
  left 662 markers; the run ended in the second iteration, with the
  session that ran it. No timing after the edits was read.

Other inputs of the partition reach clock gate enables as well
(``req_valid`` two gates, ``fill_valid`` one, ``miss_ready`` one); the
stage leaves them as they are, since flat timing has not failed there.

3 Run R17: the partition from synthesis with the ECO
====================================================

R17 builds the partition from synthesis on a clean clone of commit
ed2e44d at 12 threads::

  PART_FINISH_FROM=7_rsp make part-final selftest-rsp THREADS=12

It went on at commit e7c4ba5, which changes the rsp stage alone (flavour
swaps after its extraction, markers judged against the eco stage's), before
that stage started. Up to the swap stage its inputs are R14's and R16's.
The figures that it has given are in the following table (SS and FF, from
each stage's summary).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - R17
     - R14
   * - After the tree: setup SS, hold SS and FF, cells
     - -5.7 ps, +12.8 ps, +5.6 ps, 41,934
     - -5.7 ps, +12.8 ps, +5.6 ps, 41,934
   * - Global route: overflow, setup SS after repair, hold SS and FF, slew pins
     - 0, -25.5 ps, -17.2 ps, -17.6 ps, 41
     - 0, -25.5 ps, -17.2 ps, -17.6 ps, 41
   * - Detailed route: markers at the end
     - 0
     - 0
   * - Eco: setup SS, hold SS and FF after its route; router markers; cells
     - -0.9 ps, +15.4 ps, +8.0 ps; 564; 42,342
     - -0.9 ps, +15.4 ps, +8.0 ps; 564; 42,342
   * - Swap: setup SS, hold SS and FF; cells faster
     - +1.6 ps, +16.6 ps, +1.0 ps; 63
     - +1.6 ps, +16.6 ps, +1.0 ps; 63
   * - Stage times: place, tree, route, eco, swap
     - 327 s, 894 s, 9,028 s, 8,077 s, 230 s
     - 288 s, 461 s, 5,677 s, 4,624 s, 119 s

The eco stage's incremental route stopped on DRT-1231 at R14's pin
(``u_lane_state.mask[9][0]_reg/SE``) in its first try and ended its second
with 564 markers (7,701 s), as R14's did. The stages took 1.1 to 1.9 times
as long as R14's.

The rsp stage then read the same port figures as R16r before its edits,
and its planner gave the same figures: 6 gates, 813 gated registers, 7
select points, 5 register nets, 51 mapped cells, 63 cells added and 11
removed; its check read ``819 functions equal; 6 enables, 813 gated
registers, 0 other endpoints; the ready input reaches 0 gated data pins``
and passed. The 63 cells were placed with a largest move of 3.5 um, and 82
nets were routed again. The stage's figures (``reports/rsp_summary.txt``
and ``finish_summary.txt``):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Before the edits
     - After the edits and route
   * - Setup SS; hold SS and FF (ps)
     - +1.6; +16.6, +1.0
     - +1.6; +16.3, +0.8
   * - From ``rsp_ready``: setup SS and FF (ps)
     - 18.72, 231.92
     - 38.19, 279.79
   * - From ``rsp_ready``: hold SS and FF (ps)
     - 65.67, 18.28
     - 64.05, 39.50
   * - Router markers over the die
     - 564 (the eco stage's)
     - 662, 402, 361, 3 and 0 after iterations 0 to 4
   * - Slew pins
     - 0
     - 13
   * - Cells
     - 42,342
     - 42,394 (finish)

The route took 3,668 s and rewired 241 other nets, and the stage 4,038 s;
no flavour swap was needed. The finish stage (173 s) read the same timing,
an insertion delay of 323.2 ps and skew of 91.3 ps at SS; the GDS and the
three views were written, and ``make selftest-rsp`` failed its bad input
as expected (``check: enable of _53499_ differs for _00003_=0, ...``).

The 13 slew pins are inputs of new cells on the net of ``reset_n_reg``'s
QN, which took 13 of them: 327.6 ps against the limit of 320 ps at SS
(``finish_electrical.rpt``). The partition sign-off's electrical check
would fail on them, so it was not run. Commit dc9cdb1 gives each register
net that the mapped logic reads a BUFx4f of its own beside the register,
so that a register's net gains one load; on R17's swap database the
planner then adds 68 cells and removes 11, and its check passes on the
same 819 functions. The enable paths from the registers had 39.6 to
71.6 ps of setup slack at SS on R17's final database, which the buffers
take a part of.

4 Run R17b: the rsp stage again at commit dc9cdb1
=================================================

R17b runs the same command in R17's build at commit dc9cdb1, so the rsp
stage, finish, GDS and views run again from R17's swap database. Its
planner added 68 cells (the five register net buffers among them) and
removed 11, its check passed on the same 819 functions, the largest move
was 3.5 um, and 87 nets were routed again; the first detailed route
iteration left 738 markers over the die. When this record was written the
route was in its second iteration: its timing, slew, finish, GDS and views
are not given here, no sign-off has been run on either layout, and no top
has been laid out on this partition.

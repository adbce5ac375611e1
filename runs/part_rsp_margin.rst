===============================================================
Response port margins in the partition, runs R15a and R15
===============================================================

Both runs build the partition from synthesis at 12 threads with ``make
part-final THREADS=12``, in a build folder that had been emptied, so every
stage ran. The RTL, settings and scripts are those of R14 except the
changes named below.

1 Cause
=======

Flat timing of run TR4 on R14 after the fixup stage (record of the top on
the mended partition stream, section 13) read ``func`` setup -25.3 ps at
SS from ``core5_rsp_ready`` into a clock gate enable of ``u_part5``, and
``func`` hold -4.8 ps and ``capture`` hold -9.2 ps at FF from
``core1_rsp_ready`` into ``u_part1``'s ``u_rsp_queue.data[0]`` registers.
At ``u_part1/rsp_ready`` the boundary stage's tables read flat setup at SS
and hold at FF that sum to -32.8 ps, so no delay on the top's side of the
pin meets both.

Inside the partition, ``rsp_ready`` feeds ``pop`` (``valid[0] &
rsp_ready``), which feeds both the enables of the clock gates of the
response queue's data registers and, through the entry select logic and a
buffer tree, the selects of those registers' data inputs. The gates sit
early in the partition's tree and the registers at its leaves: on the
tree stage's database of R15a, the gate ``_53504_`` is clocked at
1,288.3 ps and ``u_rsp_queue.data[0][291]_reg`` at 1,459.5 ps (SS, next
edge, placement parasitics). Timed flat, the port budget counts from a
reference register of the top, and the derates fall on the whole latency
of both clocks, so the window that the budget leaves at the partition pin
is narrower than the one that the partition alone sees.

The mend widens that window inside the partition, where the two branches
part: the partition's flow stages time ``rsp_ready`` with an input delay
of 580 ps for setup (the budget's 550 ps less 30 ps) and -15 ps for hold
(15 ps more than the budget's 0), while sign-off and the timing views keep
the budget (flow/sdc/glu_part_func.sdc).

2 Run R15a: margins in every flow stage (commit a802899)
=========================================================

* Placement and tree as in R15 (section 3), whose stages they equal.
* Route stage, global route: overflow 0; before repair setup -124.0 ps at
  SS and hold -49.3 ps at SS and -29.7 ps at FF. The setup repair reached
  +0.001 ps with 277 buffers and 435 resized cells, the hold repair
  +5.0 ps with 842 hold buffers, the worst at
  ``u_rsp_queue.data[0][489]_reg/D``. Legalization moved cells up to
  22.8 um (wire length 356,135 um to 378,322 um, +6%).
* The incremental global route that follows ran for 70 minutes on one
  thread without ending, and the stage was stopped. R13's route
  stage, with the same scripts and the budget's constraints, moved cells at
  most 10.3 um (+2%) and took 506 s to its global route.

A probe of the tree stage's database at FF (``report_checks -path_delay
min -from rsp_ready``, placement parasitics, 598 endpoints) read every
hold path from ``rsp_ready`` met by 23.5 ps or more against the -15 ps
margin, so the hold buffers of the route stage were set on what global
route's parasitics read there.

3 Run R15: margins in the placement and tree stages (commit efed861)
=====================================================================

``place.tcl`` and ``cts.tcl`` set ``::glu_rsp_margin``, under which the
SDC gives the margins; the route, eco and swap stages repair against the
budget.

* Placement: repair from -83.2 ps to +0.9 ps at SS (ideal clocks), 36,623
  cells legalized.
* Tree: setup -35.1 ps at SS against the margins (R14: -5.7 ps against the
  budget), hold +12.8 ps SS and +7.5 ps FF, 42,068 cells, hold cells
  3.48% of cell area. The worst ``rsp_ready`` path on placement
  parasitics runs through ``pop``, the entry select logic and a
  three-buffer tree into ``u_rsp_queue.data[0][291]_reg/D`` (-58.3 ps
  against 580 ps).
* Route stage, global route: overflow 0; before repair setup -142.5 ps SS,
  hold -47.5 ps SS and -19.6 ps FF. Repair: 159 buffers on 74 slew nets;
  setup to +0.05 ps with 249 buffers and 389 resized cells (the last
  endpoint the clock gate enable ``_53509_/ENA``); hold with 11 hold
  buffers (RSZ-0064: not every hold check repaired within the margin).
  Legalization moved cells up to 15.2 um (+3%). After the incremental
  global route, setup read -242.9 ps at SS, the worst from
  ``u_req_queue.entry[0][875]_reg/QN`` driving 51.2 fF at 666 ps of slew,
  with 157 slew pins and 3 capacitance pins; hold -13.0 ps SS and -6.8 ps
  FF. R13 read -25.5 ps, 41 slew pins, at the same point.
* Detailed route: 16,209 markers after the first iteration (R13: 19,804).

* Detailed route: 0 markers after its last iteration, 7,423 s; the route
  stage took 9,673 s in all.
* Eco stage (6,981 s): before its repair, setup -265.4 ps at SS, hold
  -0.8 ps at SS and -3.1 ps at FF, 197 slew pins. After the repair, setup
  -134.5 ps at SS, hold +19.7 ps at SS and +7.9 ps at FF, 12 slew pins and
  one capacitance pin; 351 cells placed, 686 nets rerouted incrementally
  (6,560 s), 816 router markers after that route, 501 other nets rewired;
  43,197 cells, hold cells 4.48% of cell area.
* Swap stage: setup -23.0 ps at SS (total -196.2 ps), hold +19.7 ps at SS
  and +4.6 ps at FF; port register clock skew 49.9 ps to 31.2 ps.
* Finish stage: setup -23.0 ps at SS, hold +19.7 ps at SS and +4.6 ps at
  FF, insertion delay 329.3 ps and skew 87.8 ps at SS, utilization 60.86%;
  GDS and views written. No sign-off and no flat timing were run on it.

R14, with the budget in every stage, finished at +1.6 ps setup at SS,
hold +16.6 ps at SS and +1.0 ps at FF, with 42,342 cells.

The margins of the placement and tree stages left the route stage's global
route repair with a net (``u_req_queue.entry[0][875]_reg/QN``, 51.2 fF,
666 ps of slew) at -242.9 ps and 157 slew pins, which the eco stage did not
recover, and the partition ended 23 ps short of its own budget.

4 State of the flow
===================

The margins are not in the flow: ``flow/sdc/glu_part_func.sdc``,
``place.tcl`` and ``cts.tcl`` equal R14's, so ``make part-final`` builds
R14's partition. The flat timing miss at ``rsp_ready`` that section 1
describes stays open on R14 and TR4.

==============================================================
Macro pin stream and partition rebuild, run R14
==============================================================

1 Macro supply pins against signal pins (rule M4.S.2)
======================================================

The partition's stream draws the LEF pins of the kit's empty macro cells
(``fakeram_256x64``, ``fakeregfile_32x46``, ``fakeregfile_64x64``) onto the
drawing layers, since commit def3ac1 (record of the top boundary trim,
section 6). In the kit's ``fakeram_256x64`` LEF, 35 signal pins face the end
of a VDD or VSS strip 24 nm away on M4; ``rd_out[28]`` (x 0.000 to 0.024 um,
y 8.112 to 8.136 um) beside the VDD strip from x 0.048 um (y 8.064 to
8.160 um) is one. The flow's KLayout deck asks 40 nm of horizontal M4
spacing (M4.S.2). The register files have no such pair. These are the
markers that run TR3's top sign-off found in its DRC sample (194 in 382 of
1,909 windows, the first at (461.27, 125.10) um, the east end of that strip
in ``u_part2``'s west bank stack, placed MY).

Commit 67329e2 cuts each supply shape back in x to 40 nm from every signal
pin that it faces and draws the signal pins as the LEF gives them. A supply
shape that would need a cut in y, or that touches a signal pin, stops the
stream. The gds log reads::

   gds: supply shapes cut back from signal pins: fakeram_256x64 35, fakeregfile_32x46 0, fakeregfile_64x64 0

``scripts/drc_rules.py`` (``make check-drc-rules-part`` and
``check-drc-rules-top``) runs chosen rules of the same deck on every window
of a die. Its markers are edges, in the coordinates of the cell variant that
holds them, so one pair gives two and each orientation of a macro is
counted once. The runs of the following table streamed two DEF files with
the stream script of commit 84d636f (before) and of commit 67329e2 (after),
2 threads, about 30 s each on the partition.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - DEF streamed
     - Before (M4.S.2, M4.W.3)
     - After (M4.S.2, M4.W.3)
   * - Test DEF, two ``fakeram_256x64`` (N and FN) and both register files
     - 140, 0
     - 0, 0
   * - Partition, run R14's routed database (``7_route.odb``, DEF written
       by OpenROAD), four banks (two MY, two R0)
     - 140, 0 (first at (0.048, 37.248) um in ``fakeram_256x64``, mirrored)
     - 0, 0

The 140 markers on the partition are the 35 pairs in each of the two
variants of the bank macro, and 140 pairs in each partition copy flat, as
in every copy of the top. The partition's recorded sign-off runs (R13b and
R13c) sampled 38 of 190 windows and found none. R13c's GDS itself was not
rerun through the script, since its database is not in this build; it was
streamed by the script of commit def3ac1, whose drawing of this cell is the
"before" column. The top's GDS has not been streamed with the new script,
since the top has no layout of the current RTL (section 3), so the rule has
not been run on a top die with the mend.

2 Run R14: the partition from synthesis
========================================

R14 builds the partition again from synthesis at 12 threads, with
``make part-finish part-views THREADS=12``, started at commit 84d636f and
going on at e126f58, whose partition inputs are the same (the stream
script changed, whose stage was not in the goal). Every figure up to the
end of the route stage repeats run R13 exactly (partition seventh route
record, section 1), as the following table gives.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - R14
     - R13
   * - After the tree: setup SS, hold SS and FF, cells
     - -5.7 ps, +12.8 ps, +5.6 ps, 41,934
     - -5.7 ps, +12.8 ps, +5.6 ps, 41,934
   * - Global route: overflow, setup SS after repair, hold SS and FF, slew pins
     - 0, -25.5 ps, -17.2 ps, -17.6 ps, 41
     - 0, -25.5 ps, -17.2 ps, -17.6 ps, 41
   * - Detailed route: markers at the end
     - 0
     - 0
   * - Stage times: place, tree, route
     - 288 s, 461 s, 5,677 s
     - not given, not given, 5,429 s

The eco stage's first extraction and repair read as R13's (309 changed
nets, 123 hold buffers). Its incremental route, which since commit 1a923ba
unwires the nets of a pin that DRT-1231 names and tries again up to four
times before it routes the whole die from the guides, stopped its first try
on DRT-1231 at ``u_lane_state.mask[9][0]_reg/SE``, R13's pin. The second
try passed pin access and ended with 564 router markers, as R13's eco did
(4,331 s for both tries, 441 other nets rewired), so no full route from the
guides followed. The later stages read as the following table gives (SS
and FF, ps, from each stage's log).

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Stage (seconds)
     - Setup SS, TNS
     - Hold SS, FF
     - Slew pins, cells
   * - Eco, routed database before repair
     - -62.6, -4,100.6
     - -2.4, -7.2
     - 56, not read
   * - Eco, extracted after its route (4,624)
     - -0.9, -0.9
     - +15.4, +8.0
     - 0, 42,342
   * - Swap (119): port register clock balance, gate ``_53504_`` to SL,
       63 cells faster
     - +1.6, 0.0
     - +16.6, +1.0
     - 0, 42,342
   * - Finish (106)
     - +1.6, 0.0
     - +16.6, +1.0
     - 0, 42,342

The views (one session a corner, 26 to 38 s each) and the GDS (11 s)
followed. The GDS log gives the 35 supply shapes of section 1 cut back in
``fakeram_256x64`` and none in the register files.

3 Sign-off of run R14
=====================

In R14's build at commit cf2cdbb, with the two changes of this commit to
files that the partition's stages do not read (the top placement script
and the recipe of the rule check):

* ``make check-drc-rules-part`` over all windows of R14's GDS: M4.S.2 0
  markers, M4.W.3 0 markers.
* ``signoff run -j 4 signoff/glu_part.toml --record``: SIGNOFF PASS,
  28 checks passed (not applicable: frozen, antenna, rebuilt, levels,
  faults, record), 1,206 s. The figures in the following table come from
  its report.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - R14 sign-off
   * - Setup, worst mode and corner
     - +1.6 ps SS ``func``, ``u_req_queue.head_select[7]_reg`` to
       ``u_coalescer.pending[11]_reg/D``
   * - Hold, worst
     - +0.98 ps FF (+16.6 ps SS, +6.5 ps TT), the scan hop
       ``u_rsp_queue.data[0][455]_reg`` to ``u_rsp_queue.data[0][714]_reg/SI``
   * - Port register skew (limit 55.6 ps in ``func``)
     - 44.0 ps SS, 37.0 ps TT, 37.5 ps FF, 1,988 port registers
   * - Clock slew (limit 60 ps)
     - 52.2 ps TT
   * - Data slew and capacitance
     - 0 pins over; worst slew 0.292 ns SS (limit 0.32 ns)
   * - IR drop (limit 0.6%)
     - VDD 0.308%, VSS 0.396% (``func``); VDD 0.088%, VSS 0.090% in
       ``shift`` (``--only power,ir`` with ``power_mode=shift``, partial by
       design); excerpts runs/ir/glu_part_func.txt and glu_part_shift.txt
   * - DRC
     - 0 in the judged rules on 38 of 190 windows; the GDS holds every
       wire, via and pin of the database
   * - Routing
     - 0 opens, 0 shorts, 0 rule violations; wire 413,978 um, 527,351 vias
   * - Power
     - 46.83 mW

R13b's recorded sign-off read +2.1 ps setup and +0.9 ps hold. R14's eco
stage ran with the retry of commit 1a923ba, which R13b's did not have, and
its GDS with the stream of commit 67329e2; whether its wires equal R13b's
was not compared.

4 State of the levels
=====================

At this commit:

* The partition is signed off on run R14: SIGNOFF PASS with the figures
  written to runs/signoff.csv, and its GDS passes M4.S.2 and M4.W.3 over
  the whole die.
* The top's RTL changed after run TR3 (RTL changes after freeze, section
  4, the miss table's grant), so TR3's layout, GDS and sign-off figures are
  of the earlier RTL and the earlier partition stream. A new top run on
  R14's views and GDS is needed. The top's logic checks on the new RTL
  were run: ``signoff run signoff/glu_top.toml
  --only lock,design,bench,coverage,size`` at commit e126f58 passed lock,
  design, bench (17 runs) and coverage (99.81% lines, 99.77% branches),
  and size did not run, since it needs the partition's Liberty; ``--only
  mutants`` at commit 93205f3 gave 100% (30 of 30) and 95% (19 of 20), and
  ``--only faults`` at commit cc0d34a caught the planted miss table fault
  (RTL changes after freeze, section 4).
* runs/glu_part_final_r14.png is drawn from R14's GDS by
  flow/scripts/gds_picture.py.

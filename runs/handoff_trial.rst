========================================
Hand-off target trial, runs H1 to H3
========================================

No final layout of either level existed when ``make handoff`` was written, so
its parts were tried on placed databases in a worktree of commit cdfb40e with
the hand-off files of commits 2419384 to 9c834aa (build folder ``build_h2``, 4
threads at low priority). Run H1 is the partition from synthesis to placement
(``make part-place``). Run H2 is the top from synthesis to placement on timing
views and an abstract of H1's placed partition, written by a scratch script
with placement parasitics and not kept. Run H3 is the top's floorplan stage
at commit 8a6e2cc on the same views. Nothing here is a figure of the
design, except the partition outline of section 2.

1 Hand-off scripts
==================

The mode constraints were written from H1's placement for ``func``, ``shift``
and ``capture`` at SS, and for ``shift`` at TT and FF, each in about 23 s. The
files keep the port delays' reference registers (2,440 ``-reference_pin``
options in ``func``), the derates, the case analysis and the driving cells
that sign-off reads. On H2's placement the make rules of the top's views and
of its mode constraints ran with ``STAGE=5_place`` and placeholder final files
(``make -o build/glu_top/final.odb``), in 580 s for three views and nine
constraint files::

   top_views_SS 124 s
   handoff_sdc_func_SS 37 s
   handoff_sdc_shift_SS 27 s
   handoff_sdc_capture_SS 16 s

The shift constraints of SS and FF differ in the latency that they set on the
virtual phase clocks, which is why each corner gets its own file. The
collection step then failed on the partition's 19 missing views and wrote no
manifest::

   FAIL handoff: build/glu_part/final.gds is missing
   FAIL handoff: 19 problems, no manifest written

and passed on the top's 19 files alone (``PASS handoff: 19 views of
glu_top``), with the checkout reported clean once the worktree stood at commit
8272ae9. ``make handoff`` with ``PART_VIEWS`` at the scratch views stopped
before the collection::

   FAIL handoff: the top was built on build/part_est_views/glu_part.lef, not on the partition's own

Two faults were found on the way and fixed, as the following table gives.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - Before
     - After
   * - Top shift constraints in the hand-off session
     - ``[ERROR UTL-0102] Unable to start new log redirect while another is
       active``, from ``read_constraints`` around the file's own report
     - read as sign-off reads them, warnings searched in the log between
       two marks; no warning in any of the nine sessions
   * - Top abstract, SS session
     - 338 MB, every grid shape (``-bloat_factor 0``)
     - 9.1 MB, each used layer blocked whole (``-bloat_occupied_layers``)

The self-test (``make handoff-selftest``) passes its two good cases and fails
each of its nine bad inputs: a missing view, an empty view, a timing model's
constraints with a driving cell, a view named twice, no views, a folder that
is no checkout, and session logs with a warning, without the end mark and
missing.

2 Partition outline of the current RTL
======================================

The floorplan stage sizes the partition from the synthesized cells at 54%.
Since the line compares moved into the coalescer (commit b63aec8) it gives
185.22 x 92.61 um, as does the floorplan of the partition's current full run,
where R8 had 185.76 x 92.88 um. H1 placed at +2.7 ps with 37,540 cells and
56.39% utilization, as R9a did. The width is no multiple of 0.432 um, and on
it the top's floorplan stage of commit cdfb40e failed::

   [INFO MPL-0035] Macro u_part3 placed. Bounding box (640.368um, 116.400um), (825.588um, 209.010um). Orientation R0
   Error: top_floorplan.tcl, 62 illegal macro placement: u_part3 outside the core; u_part7 outside the core

The die became 826.632 um wide with its core ending at 825.552 um, and the
copies of columns 1 to 3 were set 0.036 to 0.072 um off the positions that the
channel widths give. Commit 04cab0f widens the east margin by one 0.144 um
step for this, and on it H3's floorplan stage passed on the same outline::

   [INFO IFP-0100] Die BBox:  (  0.000  0.000 ) ( 826.776 220.860 ) um
   [INFO MPL-0035] Macro u_part3 placed. Bounding box (640.368um, 116.400um), (825.588um, 209.010um). Orientation R0

with the copies at x 11.664, 208.512, 443.520 and 640.368 um and y 116.400
(R0) and 11.910 um (MX), channels of 11.628 um between the columns and 49.788
um for the top logic region. H2 ran before that commit, with the abstract's
size set to R8's outline, and its floorplan put the copies at x 11.664,
209.088, 444.528 and 641.952 um and y 116.640 (R0) and 11.880 um (MX). Its
placement read -17.7 ps with 31,259 cells and its 22 top chains held 282
flops each.

3 Not run
=========

No GDS, abstract, timing view, netlist or parasitics of a final layout was
handed off, and ``make handoff`` did not run through on real views. The views
stage of the partition (``views.tcl``) was not run by the target. The
parasitics and constraints of a routed top were not read, so the run time of
its sessions on a final database is not known. ``top_clocks.tcl`` fails in
``shift`` with the same UTL-0102 error on H2's database, because it reads the
shift constraints through ``read_constraints``. The placeholder final files of
the top were removed from ``build_h2`` after the trial, and the scratch views
left there are not views of the design. The partition's full run of the
current RTL had not reached its detailed route when the trial ended, so its
final layout was not handed off.

4 Partition of run R13
======================

``make handoff-part`` ran on the final database of run R13 (partition
seventh route record) in a checkout of commit 42568c6 whose renewed
runs/signoff.csv and IR excerpts were not yet committed, so the manifest
marks the checkout as modified. The self-test passed its 11 cases, the
constraints of the three modes were written at SS, TT and FF, and the target
ended::

   PASS handoff: 19 views of glu_part at 42568c6070b1 (modified(2)), build/handoff/manifest.txt

The manifest lists the GDS (77,587,186 bytes), the LEF abstract, the
Liberty models at SS, TT and FF, the netlist, the parasitics at three
corners, the timing models' constraints and the nine constraint files of the
modes and corners, each with its checksum. The top's part of the target was not
run, because no top was built on R13's views.

5 Partition of run R13b
=======================

``make handoff-part`` ran again on the final database of run R13b, whose
swap stage balances the port register clocks (partition seventh route
record, section 4), in a checkout of commit d68a582. Its first pass marked
the checkout modified by the renewed records, which were then set back, and
the collection step (``make handoff-part-views``) ran again and ended::

   PASS handoff: 19 views of glu_part at d68a5826933e (clean), build/handoff/manifest.txt

The GDS is now 77,628,514 bytes. The TT parasitics are the SS file, since
one set of RC rules serves every corner (as in sign-off). The top's part
was not run in this pass, since the top on these views was still being
built.

6 Both levels, runs R13b and TR2
================================

The top's views and constraints (``views/views.txt`` and
``handoff_sdc/sdc.txt`` of the top's build) were built on run TR2's final
database at commit 5b51c6f, with the partition views that TR2 was laid
out on, and the collection step (``make handoff-views``) then ran in the
TR2 checkout at commit 9ccc226, with R13b's partition build beside the
top's. It ended::

   PASS handoff: 38 views of glu_part, glu_top at 9ccc2261034b (clean), build/handoff/manifest.txt

The manifest lists 19 views of each level: the GDS (the top's 153,173,568
bytes), LEF abstract, Liberty models at SS, TT and FF, the netlist, the
parasitics at three corners (TT and FF the SS file, as for the partition),
the timing models' constraints and the nine constraint files of the modes
and corners, each with its checksum. Its commit column gives the checkout
that collected the views, not the commits that built them, which are named
above. The top is not signed off (record of the top on the signed-off
partition's views).

# Oxheart-GLU: gather load unit

The gather load unit serves the eight SIMT cores of one SmartNIC engine. Each
core has its own partition, `glu_part`, which coalesces a 16-lane warp request
into 64-byte line requests, looks them up in an 8 KB four-way cache with ten
SRAM macros and returns the gathered words eight lanes a cycle. The top level,
`glu_top`, places eight partition copies beside the shared 32-entry miss table,
the packet-memory port, the 100 MHz register port and the test clocking. The
design is implemented in ASAP7 at 900 MHz for the functional, scan shift and
scan capture modes.

![Partition final layout, run R14, GDS at commit cf2cdbb: M2 blue, M3 green, M4 orange, M5 magenta, M6 red](runs/glu_part_final_r14.png)

![Top layout, run TR4, GDS after its fixup stage at commit 18316e3, M2 to M7](runs/glu_top_final_tr4.png)

## Targets and results

Each figure names its run and commit. The runs are listed in runs/runs.rst,
which points to the record of each.

| Target (specification)                      | Limit                  | Measured                                   | Run, commit  |
|---------------------------------------------|------------------------|--------------------------------------------|--------------|
| Hit latency, one-line hit                   | at most 10 cycles      | 9 (partition and top benches)              | C1, 7119723  |
| Contiguous warp that hits                   | at most 2 cycles       | 2                                          | C1, 7119723  |
| Warp over 16 lines, all hits                | at most 16 cycles      | 16                                         | C1, 7119723  |
| Miss issue over a burst from all partitions | at most 1.0 cycle      | 1.0                                        | C1, 7119723  |
| Coverage, lines and branches                | 90% each               | partition 100% and 100%, top 99.81% and 99.77% | R7h 69fd947; top RTL at e126f58 |
| Mutants caught, partition and top           | 85% and 70%            | partition 96.7% and 90%, top 100% and 95%  | R7h 69fd947; top RTL at 93205f3 |
| Partition outline                           | 17,253.4 um2 within 1%, 2:1 | 185.22 x 92.61 um (-0.58%), 53.88% on the synthesized basis | R12, 7929817 |
| Partition congestion                        | no overflow            | 0 at the route stage's global route        | R13 42568c6, R14 e126f58 (the same) |
| Partition detailed route                    | no violation           | 0 after the route stage's eight iterations; sign-off routing, DRC (38 of 190 windows) and LVS pass after the eco, whose own route left 564 router markers; M4.S.2 and M4.W.3 0 over the whole GDS (`make check-drc-rules-part`) | R14, cf2cdbb |
| Partition setup and hold, routed, extracted | met at SS and FF       | setup +1.6 ps SS, hold +0.98 ps FF (sign-off, all modes) | R14, cf2cdbb |
| Partition port register skew                | at most 55.6 ps        | 44.0 ps SS, 37.0 ps TT, 37.5 ps FF         | R14, cf2cdbb |
| Partition sign-off                          | SIGNOFF PASS           | SIGNOFF PASS, 28 checks, recorded in runs/signoff.csv | R14, cf2cdbb |
| Top channels and congestion                 | at most 12 um, no overflow | 11.664 um and 11.880 um; overflow 0 at global route (centre region, R8's views) | FP3, af54687 |
| Top detailed route                          | no violation           | 0 markers after the fixup stage's incremental route; sign-off routing, LVS and DRC (the deck's sample) pass; M4.S.2 and M4.W.3 0 over the whole GDS (`make check-drc-rules-top`) | TR4, 18316e3 |
| Top setup and hold, routed, extracted       | met at SS and FF       | met in `func`, `shift` and `capture` at SS, TT and FF (sign-off): setup +0.18 ps, hold +1.5 ps | TR4, 18316e3 |
| Scan chains                                 | at most 300, within 2% | engine 215 chains of 269 to 271 flops (0.7%), partition 24 of 270 and 271 (0.4%), on the final netlists; engine shift and BIST simulations and the partition's shift simulation pass | TR4 with R14, 18316e3 |
| Hold buffers                                | under 8% of cell area  | partition 3.69% (225.7 of 6,108.3 um2), top 4.11% (278.7 of 6,787.1 um2, the mend and boundary stages' delay cells counted), `make check-cells-part` and `check-cells-top` on the final databases | R14 cf2cdbb, TR4 18316e3 |
| SLVT share                                  | at most 32% of cells   | partition 4.98% (2,027 of 40,704 cells), top 4.45% (1,717 of 38,626), physical-only cells not counted | R14 cf2cdbb, TR4 18316e3 |
| IR drop, sign-off                           | partition 0.6%, top 1.8% per rail | partition 0.396% `func`, 0.090% `shift`; top 3.72% and 4.15% `func` (TR4 after the fixup stage, as TR3 and TR2), 3.71% and 4.14% `shift` (TR2), a miss in fact as well (section 9 of the TR3 record); excerpts in runs/ir/ | R14 cf2cdbb, TR4 18316e3, TR2 2c8c5f7 |
| Flat timing across the hierarchy            | met at SS and FF       | `func` setup -25.3 ps SS, hold -4.8 ps FF; `shift` met (hold +1.0 ps FF); `capture` hold met at SS (+8.1 ps), -9.2 ps FF | TR4 with R14, 18316e3 |

## Status

The partition is signed off at the current commit; the top is not.

The partition `glu_part` is signed off on run R14, built from synthesis
with the current partition inputs (GDS and sign-off at commit cf2cdbb):
SIGNOFF PASS with 28 checks passing, its figures in runs/signoff.csv.
`make check-drc-rules-part` reads 0 markers of M4.S.2 and M4.W.3 over every
window of its GDS, whose stream cuts the fake SRAM's supply strips back from
its signal pins (commit 67329e2).

The flow's partition and top inputs are those that built R14 (at 12
threads) and TR4 (at 11 threads), and their open sign-off items are the
rows of `signoff/pending`. Run R16, `make signoff-part THREADS=12` on a
clean clone of commit 97b9968 (the same partition inputs), repeats R14:
setup +1.6 ps at SS and hold +1.0 ps at FF in the finish stage, 42,342
cells, and SIGNOFF PASS with 28 checks, all 18 record figures within 2%
of runs/signoff.csv (setup slack 1.597 ps, wire length 413,980 um). The
top has not been rebuilt from a clean checkout and compared with TR4.

The top `glu_top`, and so the engine, is **not signed off**. Run TR4 lays
out the current RTL on R14's views and GDS from synthesis to GDS, through
the mend stage of commit 120c640 and the boundary and fixup stages of
commit 18316e3 (runs/top_tr4.rst, sections 8 to 13). Its recorded sign-off
at 18316e3 is SIGNOFF OPEN: 29 checks pass, among them timing (setup
+0.18 ps, hold +1.5 ps in every mode at SS, TT and FF), clocks,
electrical, DRC on the deck's sample, routing and LVS; IR drop (VDD 3.72%
and VSS 4.15% against 1.8%) stays open on its row in `signoff/pending`.
The figures are in runs/signoff.csv. The project's flat timing check and
top floorplan check fail on this layout, each on its pending row.

Done: the specification, interface and review documents; the protocol and
reference models; the full RTL of both levels, frozen at commit 13ab9d1
with the later changes of runs/rtl_after_freeze.rst; both testbenches with
coverage and mutants; the constraints of both levels in three modes; scan
stitching with lockup latches; the partition and top flows to GDS and
timing views; the partition routed and extracted with setup, hold, slew
and IR met (runs/part_route_seventh.rst, IR excerpts and drop maps in
runs/ir/); the hand-off target (`make handoff`), whose views of both levels were
collected from R13b and TR2 (runs/handoff_trial.rst); the project's own checks, each seen to fail on a bad input,
among them the engine scan shift and memory BIST simulations, which fail
on their bad inputs (runs/test_netlist_sims.rst); on the final files of
TR4 and R14 at commit 18316e3 the cell, chain, shift and BIST checks of
both levels pass (runs/top_tr4.rst, section 14). Both benches time the
memory BIST against the specification's run time (5,124 cycles after the
drain): the partition's from an idle start, to within 8 cycles, and the
top's no sooner after each start write; the deliberate fault
`tests/faults/bist_element_down.patch` (the March element stepped down)
fails both benches in `make faults`.

Open:

- Top setup is met by 0.2 ps at SS in `func` and hold by 1.5 ps at FF on
  the flow's timing of the fixup route, and the miss table's
  `port_fill_data` endpoints sit in a window of about 60 ps between SS
  setup and FF hold, where the mend and boundary stages took their
  balanced choice (41 of them took no boundary cell).
- The mend and boundary stages' slew scans read no pin of an instance with
  a bus bit in its name (the database escapes the brackets, which the scan
  escaped again); the fixup stage's scan reads every load pin. The two
  scripts stay as they ran, since they are their stages' inputs.
- `make check-floorplan-top` fails on the final top: the region between
  `u_part1` and `u_part2` (and `u_part5` and `u_part6`) is 49.788 um
  against 49.680 um, as on the floorplan stage, and `scan_in[156]` reaches
  no partition pin through the two buffers ahead of it.
- The top eco stage's hold repair put a hold cell of 195 ps at SS on the
  `mem_fill_id` decode paths, where about 7 ps of hold was short at FF
  (runs/top_tr4.rst, section 4); later stages absorbed it.
- Partition: hold is met by 0.98 ps at FF on one scan hop (run R14), which
  leaves almost no margin for flat timing. The partition's eco route stops
  on DRT-1231 in its first try; the second try, after unwiring that pin's
  net, leaves 564 router markers, which sign-off passes.
- Top IR drop: 3.72% and 4.15% against 1.8%. The solver feeds each
  partition at its centre, and a study with the partition's own load map
  reads 2.37% and 2.26% at the top's landings, so the top misses its share
  in fact. The own check `make check-ir-top` reads low for the same reason
  and no longer stands in. The partition's M6 drop between the top's M7
  landings reads 1.08% and 1.09% against 0.6% (`make check-ir-landings`).
- The partition timing views give each output the late clock-to-output
  path and their input hold checks no partition derate, so the top's
  sign-off reads the boundary better than flat timing does. The boundary
  stage repairs hold against flat timing itself; no early view is built.
- Flat timing fails on TR4 with R14 after the fixup stage: `func` setup
  -25.3 ps at SS (39 endpoints, `core5_rsp_ready` into a clock gate enable
  of `u_part5`), worse than the -17.8 ps listed for TR3; `func` hold
  -4.8 ps and `capture` hold -9.2 ps at FF (from `core1_rsp_ready` into
  `u_part1`'s response queue). At `u_part1/rsp_ready` and
  `u_part5/rsp_ready` flat setup at SS and hold at FF sum negative, so no
  delay on the top's side meets both; the path from the core port to the
  clock gate enable, or the clocking of that gate, has to change. The
  partition's response port ECO stage changes that path (below, and
  runs/part_rsp_eco.rst): on run R17 (commit e7c4ba5) it took
  `rsp_ready`'s setup slack at SS from 18.7 ps to 38.2 ps and its hold
  slack at FF from 18.3 ps to 39.5 ps within the partition, and left 13
  slew pins over the limit on a register net that its logic loads; the
  stage now buffers each such net, which no finished run has tried yet.
  No partition built with the stage has been signed off, and no top laid
  out on one. Margins on `rsp_ready` in the partition's placement
  and tree stages (run R15, runs/part_rsp_margin.rst) left the partition
  23.0 ps short of its own setup budget at SS, with 12 slew pins over, so
  the flow keeps the budget in every stage.
- The release run from a clean clone and `signoff run --release` have not
  been made, and no release is named.
- Three partition mutants and one top mutant survive within the bars; the
  top's is the spine port's fill registers loaded in every cycle, which the
  partition does not read without `fill_valid`.
- The SRAM simulation models under `sim/macros/` set no timescale, so a
  simulation that compiles them after a file without one counts their
  delays in seconds; the netlist simulations copy them with a timescale.

## Using the repository

`make ci` is the test command. It runs what continuous integration runs:
reference model tests, four-state reset checks, the self-tests of the
project's own checks, `signoff run --only lock,design,bench`, `--only
faults` (each deliberate fault of the configuration's `[[fault]]` list
must fail its bench) and `--only mutants` at both levels, the partition flow through placement with its
floorplan check, and `signoff run --early` at both levels.

`make part-final` builds the partition to its GDS and views (the stages synthesis, scan, floorplan, pdn, place, cts, route, eco, swap and finish); with
`PART_FINISH_FROM=7_rsp` on every make command the response port ECO stage
(`flow/scripts/rsp.tcl`) runs between swap and finish, and `make
selftest-rsp` shows its netlist check failing on a bad input. `make
top-layout` the top on those views (synthesis, scan, floorplan, pdn, place,
cts, route, eco, reroute, trim, shift hold, patch, mend with its timing of
every mode at SS, TT and FF, the boundary stage with flat timing of the
mended top in every mode at SS and FF, fixup, finish and GDS), `make handoff` the hand-off views with
their manifest, and `make signoff` both levels, their sign-off runs and
the project's own checks. `make check-drc-rules-part` and
`check-drc-rules-top` run chosen rules of the flow's KLayout deck
(`DRC_RULES`, M4.S.2 and M4.W.3 by default) over every window of a level's
GDS, where sign-off's DRC runs the whole deck on a sample. Build outputs go
to `build/`.

Tools required on the path: `signoff` (the sign-off command, which judges
every level), Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog,
KLayout's Python module (`$PYTHON_EXE`) and its `klayout` command, Rumur (Debian package `rumur`, for
`make model`), and the ASAP7 platform under `$FLOW_HOME/platforms/asap7`.

| Folder        | Contents                                                   |
|---------------|------------------------------------------------------------|
| `rtl/`        | SystemVerilog of both levels, one module per file          |
| `sim/`        | simulation models of the SRAM macros and wrapped kit cells |
| `tb/`         | partition, top, BIST and four-state reset testbenches      |
| `model/`      | transaction-level reference model and Murphi models        |
| `flow/`       | synthesis and OpenROAD stage scripts, settings, SDC files  |
| `designs/`    | design descriptions read by `signoff`                      |
| `signoff/`    | sign-off configurations, locked limits and open items      |
| `scripts/`    | the project's own checks                                   |
| `doc/`        | specification, interface, integration notes and review     |
| `runs/`       | run table, run records, layout pictures                    |

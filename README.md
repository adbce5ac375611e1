# Oxheart-GLU: gather load unit

The gather load unit serves the eight SIMT cores of one SmartNIC engine. Each
core has its own partition, `glu_part`, which coalesces a 16-lane warp request
into 64-byte line requests, looks them up in an 8 KB four-way cache with ten
SRAM macros and returns the gathered words eight lanes a cycle. The top level,
`glu_top`, places eight partition copies beside the shared 32-entry miss table,
the packet-memory port, the 100 MHz register port and the test clocking. The
design is implemented in ASAP7 at 900 MHz for the functional, scan shift and
scan capture modes.

![Partition final layout, run R13b, commit 5c21c81: M2 blue, M3 green, M4 orange, M5 magenta, M6 red](runs/glu_part_final_r13b.png)

## Targets and results

Each figure names its run and commit. The runs are listed in runs/runs.rst,
which points to the record of each.

| Target (specification)                      | Limit                  | Measured                                   | Run, commit  |
|---------------------------------------------|------------------------|--------------------------------------------|--------------|
| Hit latency, one-line hit                   | at most 10 cycles      | 9 (partition and top benches)              | C1, 7119723  |
| Contiguous warp that hits                   | at most 2 cycles       | 2                                          | C1, 7119723  |
| Warp over 16 lines, all hits                | at most 16 cycles      | 16                                         | C1, 7119723  |
| Miss issue over a burst from all partitions | at most 1.0 cycle      | 1.0                                        | C1, 7119723  |
| Coverage, lines and branches                | 90% each               | partition 100% and 100%, top 99.81% and 99.77% | R7h 69fd947, T6 a0b37c2 |
| Mutants caught, partition and top           | 85% and 70%            | partition 96.7% and 90%, top 100% and 95%  | R7h 69fd947, T6 a0b37c2 |
| Partition outline                           | 17,253.4 um2 within 1%, 2:1 | 185.22 x 92.61 um (-0.58%), 53.88% on the synthesized basis | R12, 7929817 |
| Partition congestion                        | no overflow            | 0 at the route stage's global route        | R13, 42568c6 |
| Partition detailed route                    | no violation           | 0 after the route stage's eight iterations; sign-off routing, DRC (38 of 190 windows) and LVS pass after the eco, whose own route left 564 router markers on nets with the clock tree's spacing rule | R13, 42568c6 |
| Partition setup and hold, routed, extracted | met at SS and FF       | setup +2.1 ps SS, hold +0.9 ps FF (sign-off, all modes) | R13b, d68a582 |
| Partition port register skew                | at most 55.6 ps        | 43.9 ps SS, 42.3 ps TT, 42.9 ps FF         | R13b, d68a582 |
| Partition sign-off                          | SIGNOFF PASS           | SIGNOFF PASS, 28 checks (recorded run)     | R13b, d68a582 |
| Top channels and congestion                 | at most 12 um, no overflow | 11.664 um and 11.880 um; overflow 0 at global route (centre region, R8's views) | FP3, af54687 |
| Top detailed route                          | no violation           | 7,905 markers after three iterations (centre region, early partition views; T9's west region 26,299) | TR1, 004d157 |
| Top setup and hold, routed, extracted       | met at SS and FF       | `func` setup -580.2 ps SS, hold -58.0 ps FF; `shift` hold -129.8 ps SS; `capture` hold -95.8 ps FF (constraints of 8097e77 on T9) | T9, 8097e77 |
| Scan chains                                 | at most 300, within 2% | partition 24 of 279 and 280, top 22 of 281 and 282 | R8, T1 |
| Hold buffers                                | under 8% of cell area  | partition 3.67% final, top 3.10% after the tree | R13 42568c6, TR1 004d157 |
| SLVT share                                  | at most 32% of cells   | partition 4.79% final (2,027 of 42,342 cells), top 5.58% (final) | R13b 5c21c81, T9 |
| IR drop, sign-off                           | partition 0.6%, top 1.8% per rail | partition 0.398% `func`, 0.090% `shift` (runs/ir/); top 4.28% and 3.82% `func` (a `tool:` row); own check 0.98% and 1.30% | R13b d68a582, T9 c1571e5 |
| Flat timing across the hierarchy            | met at SS and FF       | `func` setup -938.2 ps SS (reset into partition 2) | T9 with R8, dcd9abb |

## Status

The partition `glu_part` is signed off: its recorded sign-off run (R13b,
commit d68a582) ends SIGNOFF PASS with 28 checks passing, among them
routing, DRC, LVS, slack in all three modes, clocks, electrical and IR. The
top `glu_top`, and so the engine, is **not signed off**: it has no sign-off
run on final partition views. Each open item stands in `signoff/pending`
with its best figure and cause.

Done: the specification, interface and review documents; the protocol and
reference models; the full RTL of both levels, frozen at commit 13ab9d1
with the later changes of runs/rtl_after_freeze.rst; both testbenches with
coverage and mutants; the constraints of both levels in three modes; scan
stitching with lockup latches; the partition and top flows to GDS and
timing views; the partition routed and extracted with setup, hold, slew
and IR met (runs/part_route_seventh.rst, IR excerpts and drop maps in
runs/ir/); the hand-off target (`make handoff`), run on the partition's final
database alone (runs/handoff_trial.rst); the project's own checks, each seen to fail on a bad input,
among them the engine scan shift and memory BIST simulations, so far run
on placed and unplaced netlists only (runs/test_netlist_sims.rst).

Open:

- Partition: hold is met by 0.9 ps at FF on one scan hop (run R13b), which
  leaves almost no margin for flat timing. The partition's eco route stops
  on DRT-1231 and falls back to a full route that leaves 564 router
  markers, which sign-off passes; the retry on the named pins' nets
  (commit 1a923ba) has not run on the partition.
- Top routing, DRC, LVS, slack, clocks and electrical: the centre-region
  top on early partition views (TR1) routed to 7,905 markers after three
  iterations, most of them in the top logic region around the miss table
  and in the spine channels; the top has not been built on R13's views.
- Top IR drop: a `tool:` row, with the own check `make check-ir-top`
  standing in; the partition's M6 drop between the top's M7 landings reads
  1.08% and 1.09% against 0.6% (`make check-ir-landings`).
- Flat timing fails in every mode on T9.
- Three partition mutants and one top mutant survive within the bars.
- The SRAM simulation models under `sim/macros/` set no timescale, so a
  simulation that compiles them after a file without one counts their
  delays in seconds; the netlist simulations copy them with a timescale.

## Using the repository

`make ci` is the test command. It runs what continuous integration runs:
reference model tests, four-state reset checks, the self-tests of the
project's own checks, `signoff run --only lock,design,bench` and `--only
mutants` at both levels, the partition flow through placement with its
floorplan check, and `signoff run --early` at both levels.

`make part-final` builds the partition to its GDS and views (the stages synthesis, scan, floorplan, pdn, place, cts, route, eco, swap and finish), `make
top-layout` the top on those views, `make handoff` the hand-off views with
their manifest, and `make signoff` both levels, their sign-off runs and
the project's own checks. Build outputs go to `build/`.

Tools required on the path: `signoff` (the sign-off command, which judges
every level), Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog,
KLayout's Python module (`$PYTHON_EXE`), Rumur (Debian package `rumur`, for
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

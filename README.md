# Oxheart-GLU: gather load unit

The gather load unit serves the eight SIMT cores of one SmartNIC engine. Each
core has its own partition, `glu_part`, which coalesces a 16-lane warp request
into 64-byte line requests, looks them up in an 8 KB four-way cache with ten
SRAM macros and returns the gathered words eight lanes a cycle. The top level,
`glu_top`, places eight partition copies beside the shared 32-entry miss table,
the packet-memory port, the 100 MHz register port and the test clocking. The
design is implemented in ASAP7 at 900 MHz and is to be signed off in the
functional, scan shift and scan capture modes.

![Partition final layout, run R8, commit dc1837d: M2 blue, M3 green, M4 orange, M5 magenta, M6 red](runs/glu_part_final_r8.png)

![Top after three detailed route iterations, run T9, commit 342c6cc, partition GDS of run R8: M7 grey](runs/glu_top_route_t9.png)

The design is **not signed off**. The RTL and both testbenches are complete at
full size, and the RTL is frozen, with one later change for a review finding
(R28, the partition's handshake outputs now gated by its registered reset).
The partition goes from RTL to GDS and timing views with `make part-final`,
and `signoff run signoff/glu_part.toml --record` judges it (run R8, recorded
as `glu_part-func`, SIGNOFF OPEN with 24 checks passing): function, coverage, mutants, equivalence, crossings,
structure, placement, grid, macros, power, IR drop (0.35% against 0.6%;
the shift variant 0.32%), parasitics and corners pass. Five items stay open,
each in `signoff/pending`: detailed routing, which leaves 3,738 markers after
three iterations, most of them in and south of the request queue east of the
tag macros, with the DRC and LVS shorts that follow from them; setup at SS
(-68.1 ps from a request address port into the request queue, after the eco
stage's threshold-voltage swaps took it from -171.7 ps) and hold at FF
(-18.2 ps), since the eco stage does not reroute; and 113 pins over the slew
limit. The request queue's box holds the 120 line-address comparators that
the queue computes between every pair of lanes (3,470 of its 3,702 cells),
so its markers follow all-to-all wiring rather than cell density.

The top is laid out on the R8 partition's views and GDS (run T9) with
`make top-layout`. Its global route overflows by 26, yet three detailed
iterations leave 25,811 markers (2 h 44 min at 8 threads, 26.2 GB), 86% of
them in the top logic region at the west end, where every partition's miss,
fill, scan and configuration nets end. Its sign-off run (`signoff run
signoff/glu_top.toml`, every check but `drc`, which ran on its own) passes
function, coverage, mutants, equivalence, structure, placement, macros,
grid, power, corners, parasitics, sdc, constrained, exceptions and goals, 20
checks in all (SIGNOFF FAIL, on crossings and record). It leaves open routing, DRC (4,722 markers in the deck's sample, from a
separate `--only drc` run), LVS (646 shorts), IR drop (3.29% and 3.60% with each
partition fed at its pins' centres, against 1.8%; 0.35% and 0.32% in the
project's own check with the partitions' straps fed along their length),
setup (-783.4 ps from the scan input ports in `func`), hold (-58.0 ps in
`func` and -771.5 ps in `shift` from the core ports into the partitions,
-151.9 ps in `capture` from a scan input into the register port), port
register skew (61.1 ps against 55.6 ps), clock and data slew, and levels.
Crossings failed in that run, because the stitch now ends a chain on the
register port's request flop; with that flop added to the entry for
chain-end registers it passes in a run of its own. Record failed because
runs/signoff.csv still holds T6's figures, since T9's run was not made
with `--record`.

## Targets and results

The figures below name the run and commit that made them. Runs are listed in
runs/runs.rst with their records. C1 is the CI flow on a clean clone of commit
7119723, P5 the partition placement at commit ad1b94d, B1 the partition clock
tree and global route from the working tree after commit de4d1d1 (record
runs/part_scan_hold.rst), R4 the port-buffered partition through its route
stage at commit 77163fe and R5 its route and repair stages at commit 0d3dbc4
(record runs/part_route_first.rst), C3 the CI flow on a clean clone of
commit 0d3dbc4, T1 to T3 the top
on estimated partition views and T4 the top on the views of R4's clock tree
stage at commit 2158486, and T5 the top on the same views at commit 666230b
(record runs/top_first_pass.rst). R6 is the partition from RTL to its GDS
and sign-off run, with its route stage at commit 666230b and its finish,
GDS, views and sign-off run at commit 4bc769a (record
runs/part_route_second.rst). R7 is the partition again with the fixes that
R6's sign-off run called for, at commits 4d6daed to 25b573e, to its clock
tree (R7b), and R7h the same tree through the route stage of commit 69fd947
to its GDS, views and recorded sign-off run (record
runs/part_route_third.rst). T6 is the top on R6's views with the grid halo
fix at commit e9ff7a2, and its recorded sign-off run; T7c the committed top
flow at commit 66f65cd to global route; C7 the CI flow on a clean clone of
commit 25b573e. R8 is the partition from RTL with the register file grid
and the request queue's placement blockage (commit 94fb9cf) and the
threshold-voltage eco stage (commit dc1837d) to its GDS, views and recorded
sign-off run (record runs/part_route_fourth.rst); T8a to T8c the top's
placement changes on R7h's views to global route (commit 0fc5c66, record
runs/top_first_pass.rst, section 6.9); T9 the committed top flow on R8's
views to its GDS and sign-off run (commit 342c6cc for the route stage,
dcd9abb for the sign-off configuration; section 7 of that record); C11 the
CI flow on a clean clone of commit f02310e.

| Target (specification)                      | Limit                  | Measured                                   | Run, commit  |
|---------------------------------------------|------------------------|--------------------------------------------|--------------|
| Hit latency, one-line hit                   | at most 10 cycles      | 9 (partition and top benches)              | C1, 7119723  |
| Contiguous warp that hits                   | at most 2 cycles       | 2                                          | C1, 7119723  |
| Warp over 16 lines, all hits                | at most 16 cycles      | 16                                         | C1, 7119723  |
| Miss issue over a burst from all partitions | at most 1.0 cycle      | 1.0                                        | C1, 7119723  |
| Coalescer loop                              | one cycle              | one cycle in RTL, loop paths met placed    | C1, 7119723  |
| Coverage, lines and branches                | 90% each               | partition 100% and 100%, top 99.81% and 99.77% | R7h 69fd947 (partition), T6 record a0b37c2 (top) |
| Partition placed setup at SS, `func`        | no worse than -55 ps   | +3.1 ps at 8 threads                       | C7, 25b573e  |
| Partition setup and hold at global route    | met at SS and FF       | setup -169.2 ps SS after one repair round and legalization, hold +3.6 ps SS, -20.5 ps FF (no hold repair there) | R8, 94fb9cf |
| Partition setup and hold, routed, extracted | met at SS and FF       | setup -68.1 ps SS `func` (9 endpoints), hold -18.2 ps FF (46 endpoints) (sign-off, after the eco stage's threshold-voltage swaps) | R8, dc1837d |
| Partition utilization and outline           | 54%, 2:1, long edge N  | 53.83% synthesized, 58.29% final, 185.76 x 92.88 um | R8, dc1837d |
| Partition congestion                        | no overflow            | 0 on M2 to M6 at global route, M6 bands for the top | R8, 94fb9cf |
| Partition detailed route                    | no violation           | 20,574, 4,648 and 3,738 markers after three iterations (127 min at 8 threads) | R8, 94fb9cf |
| Top channels and congestion                 | at most 12 um, no overflow | 11.664 and 11.880 um, overflow 26 at global route (T9; 1,708 in T6) | T9, 342c6cc |
| Scan chains                                 | at most 300, within 2% | partition 24 of 279 and 280 (final netlist), top 22 of 281 and 282 | R8, T1 |
| Top detailed route                          | no violation           | 46,950, 28,104 and 26,299 markers after three iterations (2 h 44 min at 8 threads) | T9, 342c6cc |
| Hold buffers                                | under 8% of cell area  | partition 3.22% final, top 5.00% final with hold misses left | R8, T9 |
| SLVT share                                  | at most 32% of cells   | partition 7.05% final, top 5.58% final     | R8, T9       |
| Partition cells (planned 24,000)            | ceiling 48,000         | 33,186 synthesized, 39,254 final          | R8, dc1837d  |
| Top's own cells (planned 14,000)            | ceiling 28,000         | 17,446 synthesized, 30,858 placed, 38,501 routed | T9, 342c6cc  |
| Top setup and hold, routed, extracted       | met at SS and FF       | setup -783.4 ps SS `func` (805 endpoints); hold -58.0 ps FF `func`, -771.5 ps SS `shift`; `capture` setup -23.0 ps SS, hold -151.9 ps SS (sign-off) | T9, dcd9abb |
| Mutants caught, partition                   | 85% and 70%            | 96.7% and 90%                              | R7h, 69fd947 (R8: mutants pass) |
| Mutants caught, top                         | 85% and 70%            | 100% and 95%                               | T6 record, a0b37c2 |
| Flat timing across the hierarchy            | met at SS and FF       | `func` setup -938.2 ps SS, -567.6 ps FF, hold -55.7 / -64.2 ps; `shift` setup met, hold -116.9 / -114.8 ps; `capture` setup -62.8 ps SS, hold -144.7 ps SS | T9 with R8, dcd9abb |
| IR drop, sign-off                           | partition 0.6%, top 1.8% per rail | partition `func` 0.35% (2.39% in R7h), shift variant 0.32%; top VDD 3.29%, VSS 3.60% with each partition fed at its pins' centres (shift variant 3.28% and 3.60%), 0.35% and 0.32% from the partitions with their straps fed along their length (own check) | R8 dc1837d, T9 dcd9abb |

## Status

Closed at this commit: the specification, interface and review documents;
both Rumur protocol models (`make model`); the reference model; the full RTL
of both levels; both testbenches with `lock`, `design`, `bench`, `mutants`
and `coverage` passing at both levels; the four-state reset check; the
constraints of both levels in three modes; scan stitching by location with
lockup latches and a second stitch after the clock tree; the partition's
port buffers, clock tree with the SRAM tap and M6 bands for the top; the
partition's route, threshold-voltage eco stage, finish, GDS and views, and
its recorded sign-off run in all three modes (run R8) with the items named
above passing, its IR drop and its shift IR variant under the limit; the top's fenced logic region, leaf clock gates
and global route to M8; the top's route, finish and GDS on R8's views (run
T9) and its sign-off run in all three modes; flat timing in all three modes; the project's own checks (`flow/checks.mk`), each seen to fail
on a bad input.

Open, each listed in `signoff/pending` with its figure:

- Partition detailed route: 3,738 markers after three iterations (R8,
  4,341 in R7h). A partial blockage over the request queue during global
  placement took the markers in its 40 x 40 um from 2,563 to 1,488, but
  those south of it rose from 810 to 1,122. Global route at the platform's
  reserve sees no overflow there. The box holds the fan-in cones of the
  queue's 120 lane-pair comparators, whose 416 address bits fan out all to
  all; a regular grid of them, placed by script, overflowed global route by
  18,590, so the comparison itself is the next thing to change. DRC and LVS
  shorts follow from these markers.
- Partition timing after routing: the eco stage swaps threshold-voltage
  flavours, which changes no wire (R7h's database: -67.0 to +0.7 ps). On R8
  it took setup from -171.7 to -68.1 ps at SS, where a BUFx2 of the request
  address buffer tree drives 43 fF and only a resize with a new route helps.
  A reroute after resizing and buffering was tried on R7h's database and
  dropped, since one pass over 65% of the die took 50 minutes and left more
  markers than it found. Hold reads -18.2 ps at FF on cells that are already
  the slowest flavour, since hold is repaired only after the tree. R8's
  legalization after setup repair at global route moved cells up to 17.8
  um and lost 169 ps there, which R7h did not.
- Partition slew: 113 pins over the limit at SS (R8, 34 in R7h), worst
  0.918 ns at a scan input.
- Top detailed route: with the placement of T8c (no placer buffers kept,
  repeaters for partition scan and configuration nets on the M6 bands, a
  keep-out at the top logic region's north-east corner), global route on
  R8's views overflows by 26 (1,708 in T6), yet three detailed iterations
  leave 25,811 markers, 22,247 of them in the 50 um wide top logic region
  (14,714 cells and 42.9% at placement, before the tree and its 3,251 hold
  buffers), most where the central channel enters it. The region needs more area or fewer cells. DRC
  and LVS shorts (646) follow from these markers.
- Top timing: setup misses come from the `scan_in` ports into the far
  partitions, which `func` times at the core clock, and from the far
  partitions into leaf clock gate enables in the top logic region; hold
  misses come from the core ports into the partitions (-58.0 ps in `func`,
  -771.5 ps in `shift`, where the ports are timed against the shift phase)
  and from the partitions into the spine's edge registers; in `capture`
  from a scan input into the register port's held command registers
  (-151.9 ps at SS). No repair runs after routing. Flat timing fails in every
  mode, worst -938.2 ps at SS in `func` on the reset from the spine port
  into partition 2.
- Top IR drop: sign-off reads 3.29% and 3.60% on T9 against the limit of
  1.8%, the worst at the partitions (each taken at R8's 47.09 mW, in the
  shift variant too, since the tool takes a block's power from its whole
  run only). This item is a `tool:` row. The solver that sign-off runs ties
  a partition's supply pin shapes together and feeds each one only at its
  centre, and the partition's M6 straps span its width, so each partition's
  whole current enters the top along one vertical line. The project's own
  check `make check-ir-top` (scripts/ir_spread.py) stands in: on T9's
  database, with each strap fed in 5.4 um segments, the partitions alone
  read 0.35% and 0.32%. The top's own cells, which read up to 1.0% (VDD) and
  1.55% (VSS) in sign-off's run on T6, are left out of the own check.
- Top slew: 1,485 pins over the limit at SS (T9), worst 1.166 ns in the
  register port's read data; 9 `scan_in` ports without a port buffer.
- Levels: the top's sign-off run reads the partition run R8, which is OPEN.
- Three partition mutants and one top mutant survive within the bars (the
  pseudo-LRU update of another set at victim choice, a forced BIST read
  enable, the reset of the response queue's metadata, and the spine's fill
  data load enable, which no port shows).

RTL freeze is declared at commit 13ab9d1 (specification, section 1.2). Later
RTL changes need a cause from a report, a review finding or a failing test;
the one made so far is recorded in runs/rtl_after_freeze.rst.

## Using the repository

`make ci` is the test command: it runs what continuous integration runs
(reference model tests, four-state reset checks, the project's own check
self-tests, `signoff run --only lock,design,bench` and `--only mutants` at
both levels, the partition flow through placement with its floorplan check,
and `signoff run --early` at both levels). `make model` runs the Rumur
protocol models (outside CI). `make part-final` builds the partition to its
GDS and views (stages part-place, part-cts, part-route, part-eco,
part-finish, part-gds, part-views), `make top-layout` the top to its GDS on
those views (`PART_VIEWS` names another folder of views; `make top-global`
stops after global route, to judge a change), and `make signoff`
both levels, the sign-off runs and the project's own checks. Build outputs
go to `build/`.

Tools required on the path: `signoff` (the sign-off command, which judges
every level), Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog,
KLayout's Python module (`$PYTHON_EXE`), Rumur (Debian package `rumur`, for
`make model`), and the ASAP7 platform under `$FLOW_HOME/platforms/asap7`.

| Folder        | Contents                                                   |
|---------------|------------------------------------------------------------|
| `rtl/`        | SystemVerilog of both levels, one module per file          |
| `sim/`        | simulation models of the SRAM macros and wrapped kit cells |
| `tb/`         | partition, top and four-state reset testbenches            |
| `model/`      | transaction-level reference model and Murphi models        |
| `flow/`       | synthesis and OpenROAD stage scripts, settings, SDC files  |
| `designs/`    | design descriptions read by `signoff`                      |
| `signoff/`    | sign-off configurations, locked limits and open items      |
| `scripts/`    | the project's own checks                                   |
| `doc/`        | specification, interface and design review                 |
| `runs/`       | run table, run records, layout picture                     |

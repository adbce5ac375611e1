# Oxheart-GLU: gather load unit

The gather load unit serves the eight SIMT cores of one SmartNIC engine. Each
core has its own partition, `glu_part`, which coalesces a 16-lane warp request
into 64-byte line requests, looks them up in an 8 KB four-way cache with ten
SRAM macros and returns the gathered words eight lanes a cycle. The top level,
`glu_top`, places eight partition copies beside the shared 32-entry miss table,
the packet-memory port, the 100 MHz register port and the test clocking. The
design is implemented in ASAP7 at 900 MHz and is to be signed off in the
functional, scan shift and scan capture modes.

![Placed partition, run C1, commit 7119723](runs/glu_part_place_7119723.png)

The design is **not signed off**. The RTL and both testbenches are complete at
full size, and the partition is placed on its floorplan. Clock trees, routing,
GDS and the full sign-off runs are not done yet.

## Targets and results

The figures below name the run and commit that made them. Bench figures come
from `signoff run --only lock,design,bench,mutants` in the CI flow on a clean
clone of commit 7119723 (run C1); the placed figures from the same run's
partition flow; the top's count from `make top-synth` at commit f387416.

| Target (specification)                      | Limit                  | Measured                                   | Run, commit  |
|---------------------------------------------|------------------------|--------------------------------------------|--------------|
| Hit latency, one-line hit                   | at most 10 cycles      | 9 (partition and top benches)              | C1, 7119723  |
| Contiguous warp that hits                   | at most 2 cycles       | 2                                          | C1, 7119723  |
| Warp over 16 lines, all hits                | at most 16 cycles      | 16                                         | C1, 7119723  |
| Miss issue over a burst from all partitions | at most 1.0 cycle      | 1.0                                        | C1, 7119723  |
| Coalescer loop                              | one cycle              | one cycle in RTL, loop paths met placed    | C1, 7119723  |
| Partition placed setup at SS, `func`        | no worse than -55 ps   | -44.9 ps (TNS -0.17 ns)                    | C1, 7119723  |
| Partition utilization and outline           | 54%, 2:1, long edge N  | 53.9% sized, 54.6% placed, 185.76 x 92.88 um | C1, 7119723 |
| Partition congestion after placement        | no overflow            | 0 on M1 to M6                              | C1, 7119723  |
| SLVT share                                  | at most 32% of cells   | partition 5.8% placed, top 6.6% synthesized | C1, 7119723; f387416 |
| Partition cells (planned 24,000)            | ceiling 48,000         | 33,224 synthesized                         | C1, 7119723  |
| Top's own cells (planned 14,000)            | ceiling 28,000         | 17,456 synthesized                         | f387416      |
| Mutants caught, partition                   | 85% and 70%            | 96.7% and 90%                              | C1, 7119723  |
| Mutants caught, top                         | 85% and 70%            | 100% and 95%                               | C1, 7119723  |
| Hold buffers, IR drop, sign-off in three modes | specification's limits | not measured: no clock tree or routing yet | none       |

## Status

Closed at this commit: the specification, interface and review documents;
both Rumur protocol models (`make model`, each under a minute); the reference
model; the full RTL of both levels; both testbenches (twelve runs each) with
`lock`, `design`, `bench` and `mutants` passing at both levels; the four-state
reset check; constraints of both levels in `func`, `shift` and `capture`, with
`signoff run --early` reaching SIGNOFF PARTIAL with no failure at both levels;
the partition placed on its floorplan within the setup target.

Open, each listed in `signoff/pending`: the clock trees (with the SRAM clock
tap), scan chain stitching and lockup latches, routing, GDS, the partition's
timing views, the top floorplan and power grid with its bump map, and every
sign-off check that needs them. The top's chain count (`TOP_CHAINS` = 16) gives
388 flops a chain, over the 300-flop limit, and is to be set from the stitched
flop counts. Three partition mutants and one top mutant survive within the
bars: the pseudo-LRU update of another set at victim choice, a forced BIST read
enable, the reset of the response queue's metadata, and the spine's fill data
load enable, which no port shows.

RTL freeze has not been declared.

## Using the repository

`make ci` is the test command: it runs what continuous integration runs
(reference model tests, four-state reset checks, the project's own check
self-tests, `signoff run --only lock,design,bench` and `--only mutants` at
both levels, the partition flow through placement with its floorplan check,
and `signoff run --early` at both levels). `make model` runs the Rumur
protocol models (outside CI), and `make part-place`, `make top-synth` build
the flow stages. Build outputs go to `build/`.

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

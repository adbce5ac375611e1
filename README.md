# Oxheart-GLU: gather load unit

The gather load unit serves the eight SIMT cores of one SmartNIC engine. Each
core has its own partition, `glu_part`, which coalesces a 16-lane warp request
into 64-byte line requests, looks them up in an 8 KB four-way cache with ten
SRAM macros and returns the gathered words eight lanes a cycle. The top level,
`glu_top`, places eight partition copies beside the shared 32-entry miss table,
the packet-memory port, the 100 MHz register port and the test clocking. The
design is implemented in ASAP7 at 900 MHz and is to be signed off in the
functional, scan shift and scan capture modes.

![Placed partition](runs/PICTURE)

The design is **not signed off**. The RTL and both testbenches are complete at
full size, and the partition is placed on its floorplan. Clock trees, routing,
GDS and the full sign-off runs are not done yet.

## Targets and results

TABLE

## Status

STATUS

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

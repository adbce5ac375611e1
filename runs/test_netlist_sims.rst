======================================
Shift and BIST simulations of netlists
======================================

The engine is checked at gate level by two simulations of the top netlist
with eight copies of the partition netlist. ``make check-shift`` shifts a
random pattern through every chain on the four staggered shift phases from an
unknown state (``scripts/scan_shift.py``), and ``make check-bist`` starts March
C- in all eight partitions through the register port and reads every
partition's STATUS back (``scripts/bist_sim.py`` with the testbench in
``tb/bist``). ``make selftest-shift-engine`` and ``make selftest-bist`` run
them on bad copies of the same netlists, and all four targets run with the
checks of ``make signoff``. No final layout existed when they were written, so
every figure below comes from development netlists, and the run on the final
netlists is still to be made.

1 Netlists
==========

The partition was built with ``make part-place THREADS=4`` at commit cdfb40e,
and its placed database, with the chains of the first stitch, was written out
as a netlist. The top's scan stage reads the partition's abstract and timing
view, which exist only after the partition's final stage. Stand-in views were
therefore written from the placed partition (``write_abstract_lef`` and
``write_timing_model`` on the placement parasitics estimate), and ``make
top-synth top-scan`` ran on them at the same commit. The top's chains are
stitched in its placement stage, so ``flow/scripts/scan_stitch.tcl`` was run
on the unplaced scan database instead. Its chains follow no placement order,
but they change clock root and carry lockup latches as the flow makes them.
The top's floorplan stage on the stand-in views stopped with ``u_part3`` and
``u_part7`` 0.036 um outside the core. These two builds are called N1 below.
The partition's full run then in progress (commit c45f379, the same design)
had reached its clock tree, and that database was also written out as a
netlist, without writing into its build.

With the top's die widened for that outline (commit 04cab0f), ``make
top-place`` ran on the same stand-in views at commit c048efb. Global
placement and the stitch, which cuts the top's chains as fans around their
ports (commit 16dd5c0), completed, and the stage then stopped with a
segmentation fault in detailed placement (``dpl::Opendp::placeGroups2``). A
run-time copy of the stage script that ends after the port buffers wrote the
netlist of this top, called N2 below.

The netlists used are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - Netlist
     - Stage
     - Chains
   * - ``glu_part``, N1
     - placement, commit cdfb40e
     - 24 chains of 270 and 271 flops (6,493 scan flops), no lockup latch
   * - ``glu_part``, tree
     - clock tree stage of the full run, commit c45f379
     - second stitch, by clock leaf, 24 chains of 270 and 271 flops, no
       lockup latch
   * - ``glu_top``, N1
     - scan stage on the stand-in views, stitched unplaced, commit cdfb40e
     - 22 chains of 281 and 282 flops, 3 lockup latches (chains 201, 212 and
       213), both synchronizer pairs in sequence
   * - ``glu_top``, N2
     - global placement, stitch and port buffers on the stand-in views,
       commit c048efb
     - 22 chains of 281 and 282 flops, 6 lockup latches (two on chain 197)

``scan_chains.py`` on either top with either partition traces 214 chains and
58,145 scan flops, with a lockup latch at each change of clock root (three
on N1, six on N2) and no step to a later phase. It fails chain balance (270
to 282 flops, 4.3%), because the top's chain count was set for the
partition's final flop count.

2 Scan shift
============

2.1 Method
----------

The simulation runs in Icarus on the kit's cell models, copied at run time
with the RVT models renamed for LVT and SLVT. The delay mode is zero delay.
The models' timing is not read, and only flop and latch outputs get 10 ps, so
that a flop on a deeper clock branch never takes its neighbour's new value.
Every input but ``test_mode``, ``scan_en`` and ``test_clk`` stays unknown, and
so does every flop. Two ``test_clk`` edges with ``scan_en`` low clear the
phase counter. Each chain's bit is then driven for one test clock cycle
around the edge of its own phase and is unknown otherwise, so a chain clocked
on a wrong phase shifts in X. The test clock runs at 10 ns in the simulation.

In zero delay every clock root switches in the same time step, and a change
of root along a chain passes with or without its lockup latch. The check
therefore makes one of the top's clock roots (the six mode multiplexers) 0.5
ns late in each round of four phases, in turn. A change of root then meets a
capture clock later than its launch clock in one round of six, and only the
lockup latch keeps the bit.

Left to static timing are the setup and hold of every scan hop and lockup
latch at both corners, skew beyond 0.5 ns and skew between the leaves of one
root, the 2.5 ns stagger of the phases, and the scan port budgets.

2.2 Results
-----------

The check prints its mode and its verdict::

   NOTE delay mode: zero delay (kit cell models without their timing), flop and latch outputs 10 ps, each clock root 0.5 ns late in turn
   NOTE 6 clock roots skewed in turn: u_clocks.u_column_mux0.u_cell, ..., u_clocks.u_reg_mux.u_cell, u_clocks.u_top_mux.u_cell
   PASS scan_shift: 214 chains of up to 282 flops shifted a 322-bit pattern intact from an unknown state on 4 phases

The bad inputs are made by editing a run-time copy of the netlists
(``--bad``). The broken chain fails as follows::

   NOTE bad input (broken): scan input of glu_part/u_miss_queue.line[1][12]_reg tied low (was _05464_)
   FAIL scan_shift: trace: scan_in[181] in u_part7: broken after 61 elements (u_part7.u_miss_queue.line[3][8]_reg); scan_in[181] to scan_out[181]: bit 2 of the pattern came out as 1, expected 0; ...

Each run and its result are given in the following table. The runs use the
script of commit fb0a79e on the N1 netlists unless the input says otherwise.
The last but one row is the check as it stood before, without the skew.

.. list-table::
   :header-rows: 1
   :widths: 20 34 32 14

   * - Input
     - Edit
     - Result
     - Run time
   * - clean
     - none
     - passes, 214 chains
     - 968 s, 5.0 GB
   * - ``broken``
     - scan input of ``u_miss_queue.line[1][12]_reg`` tied low in the
       partition
     - fails, since in all eight copies the chain of that flop
       (``scan_in[13]`` + 24p) breaks in the trace after 61 elements and its
       ``scan_out`` gives bit 2 of the pattern wrong
     - 974 s
   * - ``lockup``
     - lockup latch ``scan_lockup_201_0`` removed
     - fails, since bit 1 of the pattern leaves ``scan_out[201]`` as 1, not 0
     - 987 s
   * - ``phase``
     - enables of ``u_phase_gate1`` and ``u_phase_gate2`` swapped, so the
       phases come as 0, 2, 1, 3
     - fails, since the 96 chains of columns 1 and 2 never leave the unknown
       state
     - 667 s
   * - ``lockup``, roots not skewed
     - as above, on a run-time copy of the script with the skew set to 0
     - passes, so the missing latch is not seen
     - 1,014 s
   * - clean, partition at its tree with the N1 top
     - none
     - passes, 214 chains
     - 1,062 s

The N2 top with the partition at its tree was run with the checks' make
targets at commit c048efb, as given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 20 34 32 14

   * - Target
     - Edit
     - Result
     - Run time
   * - ``check-shift``
     - none
     - passes, 214 chains
     - 1,003 s, 5.2 GB
   * - ``selftest-shift-engine-broken``
     - scan input of ``u_miss_queue.line[1][12]_reg`` tied low in the
       partition
     - fails, since the same eight chains break in the trace after 44
       elements and give bit 2 of the pattern wrong
     - 1,057 s
   * - ``selftest-shift-engine-lockup``
     - lockup latch ``scan_lockup_194_0`` removed
     - fails, since bit 2 of the pattern leaves ``scan_out[194]`` as 0, not 1
     - 1,007 s
   * - ``selftest-shift-engine-phase``
     - enables of ``u_phase_gate1`` and ``u_phase_gate2`` swapped
     - fails, since the 96 chains of columns 1 and 2 never leave the unknown
       state
     - 711 s

``make selftest-shift-bad`` makes the same three edits on the small engine of
``tests/cases/scan_engine.v`` in about 2 s, and runs with the self-tests of
continuous integration. A chain that did not trace also stopped the check
before the simulation until this change. Each bad input takes one simulation of the whole engine,
so ``selftest-shift-engine`` takes about three times as long as
``check-shift`` unless make runs its three targets in parallel.

3 Memory BIST
=============

3.1 Method
----------

The testbench holds ``test_mode`` and ``scan_en`` low, asserts both resets
from the start, releases ``reg_rst_n`` after 8 ``reg_clk`` cycles and
``rst_n`` after 64 ``clk`` cycles, and reads ID. It then writes CONTROL with
``32'h0000_00FF``, which starts BIST in every partition, and reads
PART_STATUS of partitions 0 to 7 in turn until each done bit is set. All
accesses are four-phase transfers on ``reg_clk`` (10 ns) against ``clk``
(1.111 ns). The delay mode is that of the shift check, and the macro models
have no delay.

The macros are the project's own models, copied at run time under the name
``glu_model_<macro>`` and given the testbench's timescale, since they carry
none. A wrapper with the macro's name and ports, written beside each copy,
passes the read data through ``glu_bist_fault``. It counts the macros and
holds one read data bit stuck in the single macro that ``+fault_part``,
``+fault_macro`` (the STATUS fail bit less 16) and ``+fault_bit`` name. The
check fails unless 80 macros are found at four banks, and every partition
reports done and not busy, with no unknown bit and no fail bit.

3.2 Results
-----------

Both runs on the N1 pair are given in the following table, with the scripts
of commit eb39526. STATUS ``00000012`` is done and idle. Cycles are counted
from the CONTROL write to the read that found the done bit, so the later
partitions include the reads of the earlier ones.

.. list-table::
   :header-rows: 1
   :widths: 16 24 24 36

   * - Partition
     - STATUS, clean
     - STATUS, fault
     - Cycles
   * - 0 to 2
     - ``00000012``
     - ``00000012``
     - 5,180, 5,234, 5,288
   * - 3
     - ``00000012``
     - ``00800012``
     - 5,342
   * - 4 to 7
     - ``00000012``
     - ``00000012``
     - 5,396 to 5,558

The clean run passes in 467 s (5.0 GB). With the partition at its clock
tree it passes with the same STATUS and cycles in 496 s beside the N1 top
and in 473 s beside the N2 top, where the fault run of ``make selftest-bist``
also fails on partition 3 macro 7 alone (510 s). With bit
12 of return buffer macro 1 of partition 3 stuck at 0 (``+fault_part=3
+fault_macro=7 +fault_bit=12``) the check fails on that macro alone::

   NOTE bad input: read data bit 12 of macro 7 in partition 3 stuck at 0
   FAIL bist: partition 3 macro 7 (return buffer macro 1, STATUS bit 23)

4 Final netlists
================

The checks ran at commit 2c8c5f7 on the final netlists: the top of run TR2
(``final.v`` of its eco stage, whose cells the reroute stage keeps) and the
partition of run R13b (``final.v``, signed off), with the checks' make
targets and ``TOP_NETLIST`` and ``PART_NETLIST`` set to copies of the two.
Their results are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Target
     - Result
   * - ``check-chains``
     - passes: 215 chains, 58,145 scan flops chained once each, 269 to 271
       flops a chain (0.7%, limit 2.0%), 6 clock root changes with 6
       lockup latches, no chain ending on a synchronizer's first stage
   * - ``check-shift``
     - passes: 215 chains of up to 271 flops shifted a 311-bit pattern
       intact from an unknown state on the four phases, in zero delay with
       each of the 6 clock roots 0.5 ns late in turn
   * - ``selftest-shift-engine-broken``
     - fails as it must: the chain of ``scan_in[178]`` in ``u_part7`` breaks
       after 215 elements and its ``scan_out`` gives bit 2 wrong
   * - ``selftest-shift-engine-lockup``
     - fails as it must: bit 6 of the pattern leaves ``scan_out[194]`` as 1,
       not 0
   * - ``selftest-shift-engine-phase``
     - fails as it must: with the enables of ``u_phase_gate1`` and
       ``u_phase_gate2`` swapped, chains never leave the unknown state (the
       check names ``scan_in[163]`` to ``scan_in[167]`` first)
   * - ``check-bist``
     - passes: March C- ran in the 8 partitions (5,180 to 5,558 cycles) and
       every one of the 80 macros passed
   * - ``selftest-bist``
     - fails as it must, on partition 3 macro 7 alone (return buffer macro
       1, STATUS bit 23), with read data bit 12 of that macro stuck at 0

The shift simulation runs with zero delay, so the setup and hold of every
scan hop and lockup latch, the tree's skew beyond 0.5 ns, the phase stagger
and the scan port budgets are left to static timing. The TR2 top is not
signed off (record of the top on the signed-off partition's views).

5 Open
======

The following are not covered by these simulations:

* capture mode, and shift with the clock tree's delays, since no SDF is read
* BIST at eight banks, BIST started under traffic and the clearing of the
  cache after BIST, which the RTL benches cover
* memory faults other than a stuck read data bit, such as address or
  coupling faults

The shift self-tests take any ``FAIL scan_shift`` line as the bad input's,
so they prove something only where ``check-shift`` passes on the same
netlists, as it does in every pair above. The BIST self-test names its
partition and macro.

=========================
RTL changes after freeze
=========================

The RTL was frozen at commit 13ab9d1. Each later change is given here with
the report or finding that caused it and the tests run on it.

1 Partition handshake outputs behind the registered reset (review R28)
=======================================================================

The partition drove ``req_ready``, ``miss_valid`` and ``rsp_valid`` as the
``rst_n`` pin AND its registered state. After the top's clock tree on the
partition's clock-tree-stage views (run T4), the worst top path ran from the
top's reset distribution flop through that gate to the miss arbiter and the
top's clock gate enables, -853.5 ps at SS, with 582 ps of it in the
partition's ``rst_n`` to ``miss_valid`` arc. The three outputs are now gated
by the partition's registered reset copy ``reset_n`` instead, so they are low
in exactly the cycles in which the units are held in reset, and the ``rst_n``
pin reaches only that flop.

The outputs now fall one partition edge later than before when ``rst_n`` is
asserted. A transfer in that cycle is accepted by units that are not yet in
reset and is lost with everything else in flight when the reset arrives, as
the Gather Load Unit Specification, section 6.1, allows. The specification's
sections 6.3 and 7.2 were changed to say so. The partition testbench already
waited two edges into a reset before it checked the outputs. The top
testbench's shift test, which sees the distribution flop's phase through
``req_ready``, now expects each partition's output to fall at the next edge of
its own column after the distribution flop's edge (edges 9 to 12 instead of
8).

The following table gives the tests run on the change.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Command
     - Result
   * - ``make bench`` (partition and top testbenches)
     - partition 15 of 15 and top 17 of 17 after the shift test change;
       before it the top's ``bist`` test failed at the old expectation
   * - ``make xcheck`` (four-state reset, both levels)
     - pass

2 Lane-pair compares from the queue head (run R8, review S4)
=============================================================

The 120 lane-pair equalities of the line addresses were compared on the
request port's input path and stored with the queue entry. In partition run
R8 that path failed setup after routing, -171.7 ps at SS before the eco
stage's threshold-voltage swaps and -68.1 ps after them, from ``req_addr[108]``
into the request queue, where each address bit fanned out to fifteen compares
inside the 500 ps input budget. The compares are now made in the coalescer
from the queue head's registered addresses and feed the group select beside
leader select. The queue entry shrinks from 653 to 533 bits. The change was
made in three commits.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Commit
     - Change and cause
   * - 2143246
     - Compares from the head entry; in a warp's first cycle they feed the
       group, and a 120-bit pairs register held them for later cycles.
       Seventeen copies of the read pointer select the head, one for each
       lane's 32 address bits and one for the mask and slot, because one
       flop buffered out to 533 selects took 181 ps of the first-cycle path
       at placement.
   * - 1ba58bf
     - Each compare is an instance of ``glu_line_compare``, mapped on its own
       and flattened after mapping. Mapped flat, ABC drove each head address
       bit in true and complement form to all fifteen compares of its lane,
       82 to 94 nets a compare, which R8's box of compares could not route
       (record of the comparator array, runs E9 to E9b). Mapped apart, each
       compare makes its own complements and takes 54 to 55 nets.
   * - b63aec8
     - The pairs register goes. The head entry cannot change while a warp
       is started, so the register always equalled the compares of the head,
       and timing sees the compare path in every cycle, so the register
       gained no slack (design review, finding C1).

The following table gives the placed slack at SS (ideal clocks, placement
parasitics) of the paths concerned, from R8's placement report and from
probes of the placements at 2143246 (4 threads, before the read pointer
copies and with them) and at b63aec8 (run R9, 8 threads).

.. list-table::
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - Path
     - R8
     - 2143246, one pointer
     - 2143246, copies
     - b63aec8 (R9)
   * - ``req_addr`` into the request queue
     - +3.1 ps
     - +451.7 ps
     - +448.6 ps
     - +484.2 ps
   * - Compares into ``u_coalescer.pending``
     - (loop only)
     - +26.6 ps
     - +37.6 ps
     - +71.5 ps
   * - Into ``u_coalescer.started``
     - not read
     - +30.8 ps
     - +72.2 ps
     - +74.5 ps
   * - Into the queue's valid and read pointer
     - not read
     - +32.1 ps
     - +52.0 ps
     - +73.2 ps
   * - Design (worst, ``rsp_ready`` into the response queue)
     - +3.1 ps
     - +0.6 ps
     - +4.2 ps
     - +2.7 ps

The following table gives the tests run on the change.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Command
     - Result
   * - ``make bench-part`` and ``make bench-top`` at 2143246 without the
       copies
     - partition 15 of 15 (hit latency 9, contiguous warp 2, scattered warp
       16 cycles), top 17 of 17 (hit latency 9)
   * - ``signoff run --only coverage,mutants`` (partition) at 2143246
       without the copies
     - pass, mutants 96.7% and control mutants 90.0%, with the three
       survivors listed in the README
   * - ``make xcheck`` (four-state reset, both levels) at 2143246 with the
       copies
     - pass
   * - ``make bench-part`` at 2143246, 1ba58bf and b63aec8
     - 15 of 15 each, same figures

3 Top chain count from the partition's flop count (chain balance)
=================================================================

Every chain of the engine must lie within 2% of the longest (specification,
section 5.1). The compare change of section 2 removed the partition's
pairs register, so its 24 chains fell to 270 and 271 flops (6,493 scan
flops), while the top's 22 chains kept 281 and 282, a spread of 4.3% that
the engine chain check (scripts/scan_chains.py) reported on the placed
partition and the top's scan netlist. ``TOP_CHAINS`` in ``glu_pkg`` goes
from 22 to 23, as its comment says the chain counts follow the flop counts,
so the top's 6,199 scan flops make chains of 269 and 270. The top's
``scan_in`` and ``scan_out`` grow from 214 to 215 bits, the top's stitch
settings (``scan_chains``) follow, and the BIST netlist testbench takes the
new width. No logic changes.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Command
     - Result
   * - ``make bench-top THREADS=4`` with ``TOP_CHAINS`` = 23
     - 17 of 17, hit latency 9 cycles, miss issue 1 cycle
   * - ``bash scripts/reset_xcheck.sh glu_top``
     - pass, 19 outputs, 11,034 checks

The top has not been rebuilt with 23 chains, so the chain check on the
engine's netlists is still to be made.

4 Miss table grant into the last free entry
===========================================

The miss table's arbiter may grant a miss only while a free entry is certain
to be left for it when it reaches the compare stage. The flop
``grant_allowed`` was loaded with ``free_count > compare_valid + 1``, where
the constant stood for a grant in the current cycle whether one was made or
not. With one free entry and an empty compare stage the test read 1 > 1, so
after the table had been full, the first entry freed let no waiting miss in
until a second entry was freed, and then two misses went at once (Gather Load
Unit Specification, section 3.1; Gather Load Unit Interface, section 6.1,
miss table full). The constant is now the cycle's grant, ``grant_any``:
``free_count`` counts the entries free at the start of the cycle, the compare
stage and this cycle's grant each take at most one before the next grant
reaches the compare stage, so that grant still finds a free entry.

The top testbench's ``table_full`` run now first uses and frees all 32
entries, so that its full case allocates entries that hold a finished
fill's state, and goes on to a refill case: every
core sends one warp over 16 lines that no partition holds (even cores in sets
0 to 15, odd cores in sets 16 to 31), the memory holds every fill until all
32 entries are issued and 40 cycles pass with no request, then returns both
beats of the oldest id alone. One request must follow within 24 cycles, and
no second within the next 60; then a second id is freed with the same test.
The fault entry ``miss_table_last_entry`` of the top's sign-off configuration
plants the old constant, and the bench must fail on it.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Command
     - Result
   * - ``+test=table_refill`` on the old RTL (Verilator, the bench's files)
     - BENCH FAIL: no request within 24 cycles after the first entry was
       freed, none in the next 60, and two after the second was freed
   * - the same on the new RTL
     - BENCH PASS: one request 8 cycles after each freed entry
   * - ``make bench-top THREADS=3``
     - 17 of 17 items, hit latency 9 cycles, miss issue 1 cycle, bench
       cycles 3,529 (as before)
   * - ``signoff run signoff/glu_top.toml --only faults``
     - pass: ``miss_table_last_entry`` caught by ``test=table_full``
   * - ``bash scripts/reset_xcheck.sh glu_top``
     - pass, 19 outputs, 11,034 checks
   * - ``make mutants-top THREADS=3``, before the entries were first used
     - 100% (30 of 30), 90% (18 of 20); survivors 92 (the spine port's fill
       registers loaded in every cycle) and 105 (``entry_state`` not set to
       waiting on allocation)
   * - the same after (commit 93205f3)
     - 100% (30 of 30), 95% (19 of 20); 105 caught (FILL_DROPS 32 for 64
       beats, ids reused), 92 survives: the partition reads the fill
       registers only with ``fill_valid``, so no port shows it

No formal proof of the rule was made. The benches' check that no
``mem_req_id`` is reused while its fill is outstanding, in every run, is
what would see a grant that found the table full.

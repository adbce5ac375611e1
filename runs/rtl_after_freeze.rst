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

==========================================
Partition placement during RTL development
==========================================

1 Runs
======

The partition was placed nine times while its RTL was completed and its long
paths were fixed. Every run used the stage scripts under ``flow/`` on the full
RTL at BANKS = 4, the functional constraints at SS with 5% OCV and 35 ps setup
uncertainty, scan flops and ideal clocks. The runs were made from working
trees between commits f538e93 and f387416, so none of them can be rebuilt from
one commit. Their figures are kept as the history of the fixes, and the
placement of commit 7119723 is recorded as run C1. The runs are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 8 22 12 12 12 34

   * - Run
     - RTL state
     - WNS (ps)
     - TNS (ns)
     - Overflow
     - Worst path
   * - P1
     - partial RTL
     - -368
     - -297
     - 0
     - ``rst_n`` to ``rsp_valid``, ``miss_valid``, ``req_ready``
   * - P2
     - full RTL, first version
     - -235.4
     - -324.4
     - 0
     - ``rst_n`` feedthrough, then the coalescer loop at -229.3
   * - P3
     - coalescer compare out of the loop
     - -155.0
     - -6.87
     - 0
     - ``rst_n`` feedthrough; register paths -46.4
   * - K0
     - as P3, later edits
     - -166.8
     - -0.65
     - 0
     - ``rst_n`` feedthrough; register paths -27.0
   * - K1
     - replay flags, early lane masks
     - -164.1
     - -0.48
     - 0
     - ``rst_n`` feedthrough; register paths +9.6
   * - K2
     - response details from the registered slot
     - -780.4
     - -3.23
     - 0
     - ``scan_en`` slew into the macro enables; register paths +1.2
   * - K3
     - lane-pair compares stored at queue entry
     - -668.4
     - -4.09
     - 0
     - ``scan_en`` slew into the macro enables; register paths +1.7
   * - K4
     - BIST selects per macro side
     - -931.1
     - -3.55
     - 0
     - ``scan_en`` slew into the macro enables; register paths +11.4

2 Reset feedthrough
===================

The partition gates ``req_ready``, ``rsp_valid`` and ``miss_valid`` with
``rst_n`` in the same cycle, so that no port takes a transfer while the logic
behind it is in reset. With ``rst_n`` budgeted at 600 ps, like the ``cfg_*``
pins, and the outputs at 500 and 550 ps, the port-to-port path could never
close (P1 to K1). Registering the reset inside the partition was tried and
rejected, because a request was then taken at the first reset edge and lost
(partition testbench run ``test=ways``). The top's last reset distribution
flop is placed beside each partition's west pins instead, and the partition's
``rst_n`` budget is 300 ps. K4 shows the reset paths at +146 to +155 ps.

3 Coalescer loop and priority selects
=====================================

P2 showed the single-cycle coalescer loop at -229.3 ps after placement::

   Startpoint: head_mask[1]_reg (rising edge-triggered flip-flop clocked by clk)
   Endpoint: head_mask[12]_reg (rising edge-triggered flip-flop clocked by clk)
                               -229.3   slack (VIOLATED)

The line compares were first taken out of the loop as a lane-pair matrix (P3)
and then computed as a request enters the queue and stored with it (K3), so
the loop holds only leader select and mask update. Each queue entry grew from
533 to 653 bits. The replay select, the lane mask load and the response beat
details were moved off their priority chains in K1 and K2. The register paths
went from -46.4 ps (P3) to +11.4 ps (K4).

4 Scan enable tree
==================

From K2 on, six macro enable endpoints failed by up to 931 ps. The worst path
in K4 shows a NOR2 output with a slew that no cell gives::

   _73579_/Y (NOR2x1_ASAP7_75t_SL)      0.7 fF  17545.3 ps slew
   place5241/Y (BUFx3_ASAP7_75t_SL)                        1817.8 ps delay
   u_tag_ram0.u_macro/wen_in (fakeregfile_32x46)  -931.1 ps slack

The NOR2 takes ``~scan_en``, which holds the macro enables off in shift. The
scan stage joins about 6,700 scan enable pins to the ``scan_en`` port, and
repair left that net unbuffered because the functional constraints hold it at
0 by case analysis. The timer still carried the net's slew of about 70 ns
through the gate. From commit f387416 placement reads the functional
constraints with ``scan_en`` free and an input delay of 444 ps, so repair
builds its tree, and the reports are then made with the case analysis back in
place.

5 Not checked
=============

Hold was read with ideal clocks only (+17.9 to +18.1 ps). Congestion was read
from a global route after placement. No run was routed.

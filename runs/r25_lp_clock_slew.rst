.. =============================================================================
.. r25_lp_clock_slew.rst : clock tree slew aim and clock layers
.. =============================================================================

=============================================
Run r25: clock tree slew aim and clock layers
=============================================

1 Cause
=======

Release 2.1's sign-off power (build/signoff/release, per instance) was sorted by clock tree
(lp160/clock_report.tcl and a walk of the tree from each clock pin). The ungated clk_core tree,
306 cells above every gate and the 1,572 ungated flops, drew 6.81 mW of the 10.12 mW of clock
power; the 867 cells behind clock gates drew 0.19 mW, the 177 gates 0.44 mW, clk_mem's ungated
tree 1.52 mW and the three rck trees 0.9 mW together. The clk_core tree was 12 levels deep, with
110 sg13g2_buf_16 and 206 sg13g2_inv_16, because the tree was built for 0.12 ns at the slow
corner. Sign-off read 81 ps of clock slew at the typical corner against its limit of 150 ps. The
flops' clock pin energy in the kit's Liberty is flat up to about 0.3 ns of edge (0.0107 pJ a
rising edge at 0.097 ns and at 0.174 ns).

2 Change
========

The tree is aimed at 0.19 ns at the slow corner (``CTS_TREE_ARGS`` in lp160/config.mk), about
128 ps at the typical corner by 2.1's ratio of 1.5. A second change routed every clock net on
Metal4 and Metal5 (``set_net_routing``), the layers of least capacitance per length.

3 Results
=========

All runs are on patch 7f5fe159 or its equal netlists. Power is the estimate of
``make lp-clock-report STAGE=final`` (typical corner, extracted wires, every cell above the gates
at the full clock rate); the gated trees are left out of it, since they run only while open.

.. list-table:: Tree slew and clock layers
   :header-rows: 1

   * - Run
     - Change
     - clk_core depth
     - clk_core cells above gates
     - Estimate, ungated trees and gates (mW)
     - Setup / hold (flow)
   * - base
     - release 2.0's settings
     - 12
     - 180
     - 7.19
     - +0.234 / +0.076
   * - C
     - 0.19 ns and Metal4-Metal5
     - 8
     - 156
     - 5.97
     - +0.181 / +0.048
   * - F1 (patch b9bfe24b)
     - 0.19 ns, layers free
     - 10
     - 135
     - 5.72
     - +0.181 / +0.044
   * - E (patch b9bfe24b)
     - 0.19 ns and Metal4-Metal5
     - 10
     - 135
     - 5.73
     - +0.184 / +0.076

The slew aim cut the estimate by 17%. The layer rule gained nothing measurable (F1 against E,
the same tree: 5.72 against 5.73 mW, clock routes were already mostly on Metal4 and Metal5), so
it was taken out again. A trial without the 16x cells in the tree (F2, root cells only) gave
5.58 mW above the gates but 1,264 cells behind them against 1,060 and 962 leaves against 820, so
it was not kept either.

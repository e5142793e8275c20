.. =============================================================================
.. r30_lp_power_h.rst : sign-off power of layout H
.. =============================================================================

==============================================
Run r30: power of release 2.2's layout (run H)
==============================================

1 What was run
==============

Layout H (patch 319095e7, lp160/config.mk with the 0.19 ns tree, macro clock buffers, spare room
and the 0.07 ns ECO hold margin; final DEF md5 b6306910b80c5142b837e20a2b6bdfdb) was measured
by sign-off's power check over the whole workload (``make lp-power``, build/signoff/lp_power)
and over the sustained-read window, 120,034 to 151,704 ns (``make lp-power-window``,
build/signoff/lp_power_window). Release 2.1's figures are run r20's (build/signoff/eco2_r3) and
its window run (build/signoff/eco2_power_window).

2 Results
=========

.. list-table:: Power at the typical corner, mW
   :header-rows: 1

   * - Figure
     - 2.1 whole run
     - 2.2 whole run (H)
     - 2.1 window
     - 2.2 window (H)
   * - Total
     - 30.02
     - 19.16
     - 41.01
     - 33.10
   * - Clock network
     - 10.12
     - 6.36
     - 10.63
     - 8.01
   * - Sequential
     - 17.79
     - 10.71
     - 20.74
     - 15.46
   * - Combinational
     - 1.26
     - 1.24
     - 2.70
     - 2.67
   * - Macros
     - 0.85
     - 0.85
     - 6.95
     - 6.96

The locked goals (at most 26.0 mW and 8.0 mW of clock power over the whole run) are met, and
``make lp-power-target`` gives 19.3% less power and 24.6% less clock power in the window, against
the project's targets of 10% and 15%. Both figures hold the RTL's gates and the layout's tree
together; the share of the tree is measured against release 2.0's settings on the same RTL in run
r31.

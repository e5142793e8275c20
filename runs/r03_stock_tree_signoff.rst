.. =============================================================================
.. r03_stock_tree_signoff.rst : stock clock tree to GDS, first whole sign-off
.. =============================================================================

============================================
Run r03: stock clock tree, first sign-off run
============================================

1 Run
=====

The layout of r01 was taken through the stock clock tree, timing repair with
the SDC read again behind the tree, global and detailed routing, fill and the
GDS merge, with eight threads. Each stage took under 20 s. The whole sign-off
then ran on it (``-j 6``, 19 minutes), from a copy of the tree that had a
single list of open items.

2 Clock trees
=============

The stock builder spends skew on timing unless it is bounded, and it built
every clock from its port. The trees are summarized below from its report.

.. list-table:: Stock trees, placement estimate
   :header-rows: 1
   :widths: 16 12 22 16 14 20

   * - Clock
     - Sinks
     - Latency (ps)
     - Skew (ps)
     - Buffers
     - Depth
   * - clk_core
     - 5,567
     - 1,225 to 1,812
     - 587
     - 1,735
     - 19 to 24
   * - clk_mem
     - 668
     - 976 to 1,022
     - 47
     - 189
     - 14 to 15
   * - rck0
     - 357
     - 505 to 515
     - 11
     - 60
     - 5 to 6
   * - rck1
     - 357
     - 775 to 787
     - 12
     - 71
     - 11 to 12
   * - rck2
     - 357
     - 569 to 580
     - 11
     - 65
     - 8 to 9
   * - hclk
     - 96
     - 497 to 505
     - 8
     - 32
     - 7

rck1 is twelve levels deep because the placer had put lane 1's capture
registers and FIFO at x = 250 um, 850 um west of its pins (x = 1,040 to 1,154
um). The clk_mem tree has no branch point shared by the command and lane
registers. Both go against plan section 9 and were taken up in r04.

3 Sign-off
==========

The verdict was SIGNOFF FAIL with 23 checks passed. Every physical and timing
check passed: placement, antenna, grid, parasitics, electrical, slack, corners,
routing, clocks, constrained, exceptions, sdc, lvs, macros, power, drc and ir.

.. code-block:: text

   figures: synth_cells=36476 placed_cells=45594 cell_area_um2=8.1384e+05
     setup_slack_ns=0.71934 hold_slack_ns=0.008456 power_mw=57.569 ir_drop_pct=0.099
     wire_length_um=2.8985e+06 router_violations=0 drc_violations=0

The failures and what followed are listed below.

.. list-table:: Failed checks of the first sign-off run
   :header-rows: 1
   :widths: 20 45 35

   * - Check
     - Failure
     - Action
   * - bench, coverage, mutants, gatesim
     - every run but one stops at ``tb/mctl_tb_axi.sv:229: Null pointer
       dereferenced``
     - testbench, for its engineer
   * - structure
     - ``ahb_trans[0]`` unread
     - listed under ``[[allow]]``: the register port starts a transfer on
       HTRANS bit 1 alone, as an AHB-Lite slave without bursts may
   * - rtl
     - 12 of 7,412 registers' next states differ: ``u_rpath.tag_retry``,
       ``e3_retry``, ``lres_log_class[0]``, ``lres_source``
     - ``make equivalence`` proves the same netlist equal to the RTL from reset;
       listed under ``[[retimed]]`` with that reason
   * - record
     - ``runs/signoff.csv`` has no row
     - the next whole run is made with ``--record``

Not run in this record: the kit's extra DRC rules (``extra_rules = false``
above 10,000 cells) and the density rules.

.. =============================================================================
.. r06_clock_slew.rst : fuller clock tree leaves, stage stamp of the tree
.. =============================================================================

==========================================
Run r06: fuller clock leaves, sign-off run
==========================================

1 Cause
=======

In r05 the clock trees held 1,593 buffers, 1,282 of them on clk_core for
4,892 registers, and the clock took 16.3 of the block's 54.0 mW. The tree
builder aimed at the libraries' own slew of 84 ps at the registers, so most
clk_core leaves drove four or five registers although eight are allowed. The
tree step's log gave a target slew of 83.6 ps at the registers, with at most 8
pins a leaf, and this fan-out distribution:

.. code-block:: text

   [INFO CTS-0016] Fanout distribution for the current clock = 1:10, 2:34, 3:83, 4:470, 5:408, 6:48, 7:35, 8:14..

The stamp of the clock tree stage also missed its own settings: a section
name with a space (``Clock tree``) was split into two words, so a change of
``CTS_TREE_ARGS`` alone did not rebuild the tree.

2 Fix
=====

The tree aims at 120 ps at the slow corner (``-max_slew 0.12``), which keeps
the clock slew at typical under sign-off's 150 ps. Settings sections with a
space in their name are passed to the stamp with ``_`` in its place.

3 Results
=========

Both layouts are of the same RTL and settings but the slew aim. The figures
are from the two sign-off runs and the tree builder's report.

.. list-table:: Before and after
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - r05
     - r06
   * - Clock buffers (all trees)
     - 1,593
     - 1,113
   * - clk_core latency by the tree builder
     - 981 to 1,265 ps
     - 738 to 983 ps
   * - Placed cells, cell area
     - 41,122, 742,295 um2
     - 39,716, 725,183 um2
   * - Power, of it clock
     - 53.98, 16.30 mW
     - 49.67, 12.23 mW
   * - Clock latency, skew, slew (sign-off)
     - 1.225 ns, 0.100 ns, 54 ps
     - 1.107 ns, 0.097 ns, 82 ps
   * - Setup WNS, slow (crossings; clk_core)
     - +0.471; +1.009
     - +0.841; +1.109
   * - Hold WNS, fast (clk_core)
     - +0.036
     - +0.021
   * - Global-route overflow, router violations, DRC
     - 0, 0, 0
     - 0, 0, 0

The clk_core leaves now drive mostly seven or eight registers
(``6:85, 7:386, 8:204``). Hold at the fast corner lost 15 ps but passes;
the ECO stage, which reads nominal parasitics, saw 0.048 ns and so made no
round.

4 Timing by clock
=================

Worst slack by clock from the sign-off run is given below in ns.

.. list-table:: Sign-off slack of r06, func
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - Clock
     - Setup, slow
     - Hold, slow
     - Setup, fast
     - Hold, fast
   * - clk_core
     - +1.109
     - +0.145
     - +3.168
     - +0.021
   * - clk_mem
     - +2.023
     - +0.352
     - +3.933
     - +0.078
   * - lane0_ck, lane1_ck, lane2_ck
     - +0.829, +0.879, +0.814
     - +3.37
     - +1.06
     - +3.40
   * - rck0, rck1, rck2
     - +3.997, +3.995, +4.014
     - +0.477
     - +4.42
     - +0.157
   * - hclk
     - +8.159
     - +0.386
     - +9.582
     - +0.125
   * - path (crossings)
     - +0.841
     - 
     - +5.175
     - 
   * - asynchronous (recovery, removal)
     - +1.574
     - +0.710
     - +3.576
     - +0.244

In shift every clock's own setup slack was over 8.8 ns, the crossings' +0.841
ns, and the worst hold slack +0.021 ns (clk_core, fast).

5 Sign-off
==========

The whole run took 16 minutes at ``-j 6`` and replaced ``runs/signoff.csv``.

.. code-block:: text

   figures: synth_cells=32238 die_area_um2=2.8386e+06 cell_area_um2=7.2518e+05
     wire_length_um=2.4361e+06 power_mw=49.669 setup_slack_ns=0.81428 hold_slack_ns=0.02071
   SIGNOFF OPEN mctl (not signed off): 28 passed; open: mutants

The open item is the bench's mutant score, now 77% (at least 85), in
``signoff/pending``. Not run: the kit's extra DRC rules and the density rules.

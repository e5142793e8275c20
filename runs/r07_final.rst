.. =============================================================================
.. r07_final.rst : whole sign-off of the frozen RTL
.. =============================================================================

=====================================
Run r07: whole sign-off, SIGNOFF PASS
=====================================

1 Run
=====

The frozen RTL (commit 804392e) at QUEUE_DEPTH 8 was built by ``make gds`` from its content
stamps with eight threads, from synthesis through the ECO stage to the GDS, in about eleven
minutes. The constraints then gave the lane delays that set the read-to-write turnaround their
own crossing bound. The whole sign-off ran on the tree of commit bb0a3f4 with ``-j 12`` and
``--record``, in ten minutes, after the bench had been made to catch 28 of the 30 drawn mutants.
The project's own checks ran on the same layout with ``make checks``.

2 Verdict
=========

Every check passed, and four had nothing to judge: frozen (no ECO freezes anything), rebuilt (no
committed view is compared), levels (no hardened block inside) and faults (none listed). The
record check wrote ``signoff.csv`` from this run. The sign-off report's verdict lines follow.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 8 s
   PASS  structure    7 of 7 items passed, 22 s
   PASS  placement    3 of 3 items passed, 55 s
   PASS  bench        19 of 19 items passed, 66 s
   PASS  antenna      1 of 1 items passed, 80 s
   PASS  grid         7 of 7 items passed, 84 s
   PASS  equiv        6 of 6 items passed, 84 s
   PASS  crossings    17 of 17 items passed, 90 s
   PASS  parasitics   3 of 3 items passed, 108 s
   PASS  electrical   19 of 19 items passed, 108 s
   PASS  slack        39 of 39 items passed, 111 s
   PASS  corners      12 of 12 items passed, 114 s
   PASS  coverage     3 of 3 items passed, 130 s
   PASS  constrained  19 of 19 items passed, 265 s
   PASS  clocks       40 of 40 items passed, 265 s
   PASS  sdc          27 of 27 items passed, 266 s
   PASS  exceptions   3 of 3 items passed, 267 s
   PASS  gatesim      22 of 22 items passed, 286 s
   PASS  macros       19 of 19 items passed, 295 s
   PASS  power        8 of 8 items passed, 297 s
   PASS  routing      6 of 6 items passed, 333 s
   PASS  ir           2 of 2 items passed, 373 s
   PASS  mutants      2 of 2 items passed, 472 s
   PASS  rtl          7 of 7 items passed, 512 s
   PASS  lvs          13 of 13 items passed, 578 s
   PASS  drc          3 of 3 items passed, 606 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS mctl: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

3 Figures
=========

The main figures of the run and of the project's own checks are listed below.

.. list-table:: Run r07
   :header-rows: 1
   :widths: 45 55

   * - Item
     - Value
   * - Setup slack, func, slow / typical / fast
     - +0.830 / +0.972 / +1.055 ns
   * - Setup slack, shift, slow / fast
     - +1.433 / +5.068 ns
   * - Hold slack, func and shift, fast / slow
     - +0.040 / +0.187 ns
   * - Synthesized and placed cells
     - 32,294 and 39,725, 6,754 registers
   * - Cell area, SRAM area
     - 730,790 um2, 541,564 um2
   * - Die
     - 2,063.5 x 1,375.9 um
   * - Power at the workload, IR drop
     - 52.4 mW, 0.18% (2.1 mV)
   * - Wire length, router markers, DRC markers
     - 2.43 m, 0, 0
   * - Coverage, lines and branches
     - 96.9%, 96.1%
   * - Mutants caught, all and control
     - 28 of 30 (93.3%), 19 of 20 (95%)
   * - Clock skew, clk_core / clk_mem / rck (slow, make clock-trees)
     - 0.097 / 0.094 / 0.019 to 0.029 ns
   * - Insertion, clk_core / clk_mem / rck (slow, make clock-trees)
     - 0.982 / 1.125 / 0.473 to 0.639 ns
   * - Lane pin spread, slow (make lane-spread)
     - 0.278, 0.294, 0.277 ns
   * - Gray bus spread, worst (make gray-spread)
     - 0.153 ns
   * - Scan shift (make scan-shift)
     - 8 chains, 9 of 9 checks passed
   * - Four-state reset check (make reset-xcheck)
     - 29 of 29 passed

4 Rebuild from a clean checkout
===============================

A clean clone of commit 97f4e42 then ran ``make signoff THREADS=6`` in 18 minutes: the flow from
synthesis to GDS, ECO stage included, took about three minutes, the whole sign-off gave SIGNOFF PASS
with 30 checks passed (the record check now compared with ``signoff.csv``), and the project's own
checks passed (scan_shift 9, reset_xcheck 29, clock_trees 20, lane_spread 6 and gray_spread 18
passed, none failed).

5 Not run
=========

The kit's extra DRC rules are left out above 10,000 cells (``[decks] extra_rules = false``) and
the density rules were not run. Hold at the fast corner has 40 ps of margin.

Three drawn mutants survive, within the bars. Two are lost resets that no port can show:
u_scrub.owner_stage1 reloads its reset value at every clock edge while the reset synchroniser holds
the unit in reset, and the CE table's read register is used only after a fresh read has loaded it.
The third (u_sched.wdone_hit stuck at 1) needs two write-buffer line numbers to meet in one cycle,
which no bench run brings about through the ports; it is a known weakness of the bench.

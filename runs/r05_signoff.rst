.. =============================================================================
.. r05_signoff.rst : queue depth 8 to GDS, whole sign-off with the record
.. =============================================================================

=================================================
Run r05: queue depth 8, lane 2 strip, sign-off run
=================================================

1 Cause
=======

QUEUE_DEPTH 8 became the RTL default (see ``queue_depth.rst``), so the die
shrank to 2,063.0 x 1,375.9 um. On it, global routing again left single
gcells over the reduced capacity at the west edge of lane 2's strip
(overflow 6 to 8, all with free tracks beneath), where all 256 FIFO words
of lane 2 left a strip 43 to 116 um wide. The whole sign-off of r03 had also
failed the shift-mode ``other`` crossing entry, which named the launcher's
lane clear in a mode that sign-off does not search.

2 Fix
=====

Lane 2's fence now holds its capture, output and control registers and its
clock mux, but not its FIFO words, which lie inward toward the alignment, as
plan section 9 puts only lane 2's registers along the notch wall. Lanes 0 and
1 keep their FIFOs under their pins. The global-route reserves are 0.35 on
Metal2 and 0.25 on Metal3. The shift ``other`` entry names the three reset
ports alone, and its reason covers the lane clear.

3 Layout
========

The figures of the layout are listed below, from the sign-off run.

.. list-table:: Layout of r05
   :header-rows: 1
   :widths: 45 55

   * - Item
     - Value
   * - Synthesized cells
     - 32,238, of them 6,754 registers
   * - Placed cells (no fill)
     - 41,122
   * - Cell area, SRAM area
     - 742,295 um2, 541,564 um2
   * - Utilization
     - 55.5% of the notched core (52.0% at the floorplan)
   * - Die
     - 2,063.0 x 1,375.9 um, notch 721.9 x 551.9 um
   * - Global-route overflow
     - 0
   * - Router violations, KLayout DRC
     - 0, 0
   * - Wire, vias
     - 2.446 m, 311,286
   * - Power, of it clock
     - 53.98 mW, 16.30 mW
   * - IR drop
     - 0.21%
   * - Clock latency, skew, port skew, clock slew
     - 1.225 ns, 0.100 ns, 0.050 ns, 54 ps

The routed layout is shown below.

.. image:: route_r05.png

The clk_mem groups were padded from the first to the last line below, and the
fences came out as listed.

.. code-block:: text

   Clock groups: launcher 1.381, lane0 0.867, lane1 0.846, lane2 0.815, command 0.842 ns
   Clock groups: launcher 1.381, lane0 1.399, lane1 1.360, lane2 1.334, command 1.367 ns
   Region: lane0     410 cells in 653 x 66 um at (18, 19), 60% full
   Region: lane1     410 cells in 589 x 73 um at (671, 19), 60% full
   Region: lane2     154 cells in 43 x 374 um at (1280, 19), 60% full
   Region: command    20 cells in 20 x 116 um at (1303, 393), 55% full

4 Timing by clock
=================

Worst slack by clock from the sign-off run (extracted, 5% derates, the
specification's uncertainty) is given below in ns. ``path`` is the group of
crossings bounded by ``set_max_delay 7.5``.

.. list-table:: Sign-off slack, func
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - Clock
     - Setup, slow
     - Hold, slow
     - Setup, fast
     - Hold, fast
   * - clk_core
     - +1.009
     - +0.198
     - +3.108
     - +0.036
   * - clk_mem
     - +2.099
     - +0.219
     - +3.960
     - +0.045
   * - lane0_ck, lane1_ck, lane2_ck
     - +0.875, +0.927, +0.828
     - +3.31
     - +1.07
     - +3.39
   * - rck0, rck1, rck2
     - +3.992, +3.973, +4.004
     - +0.465
     - +4.41
     - +0.159
   * - hclk
     - +8.215
     - +0.389
     - +9.597
     - +0.129
   * - path (crossings)
     - +0.471
     - 
     - +5.038
     - 
   * - asynchronous (recovery, removal)
     - +1.545
     - +0.692
     - +3.455
     - +0.243

In shift the worst setup slack was +0.471 ns (the same crossing path) and
every clock's own setup slack over 8.4 ns; the worst hold slack was +0.036 ns
(clk_core, fast). The project's own checks on this layout gave clock skew at
most 0.099 ns and insertion at most 1.245 ns (slow), lane pin spread 0.259,
0.205 and 0.270 ns against 0.8, and Gray bus spread at most 0.122 ns.

At placement, with ideal clocks, the same netlist had setup slack of +0.563
(clk_core), +1.741 (clk_mem), +0.412 to +0.562 (lane clocks), +3.989 to
+4.008 (rck) and +8.254 ns (hclk) at the slow corner, all well inside the 5%
of each period that placement may miss by; in shift every clock had over
8.0 ns.

The closest path is the AHB read-data crossing, from the held address
(``u_regs.u_ahb.hold_addr``, hclk) through the register read mux to
``u_regs.ack_rdata`` (clk_core): 6.69 ns against the 7.5 ns bound, with a
``nand4_1`` driving 110 fF (1.97 ns slew) across the spread register file.

5 Sign-off
==========

The whole run took 19 minutes at ``-j 6`` and wrote ``runs/signoff.csv``.

.. code-block:: text

   figures: synth_cells=32238 die_area_um2=2.8386e+06 cell_area_um2=7.4229e+05
     wire_length_um=2.4458e+06 power_mw=53.976 setup_slack_ns=0.4705 hold_slack_ns=0.03627
   SIGNOFF OPEN mctl (not signed off): 28 passed; open: mutants

Every layout, timing, equivalence, crossing, bench and gate-level check
passed. The one open item is the bench's mutant score (70%, at least 85),
which stands in ``signoff/pending``. Not run: the kit's extra DRC rules and
the density rules.

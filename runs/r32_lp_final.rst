.. =============================================================================
.. r32_lp_final.rst : release 2.2's layout handed to sign-off
.. =============================================================================

==========================================
Run r32: release 2.2's layout for sign-off
==========================================

The layout is ``build/lp160/flow/final.def`` (md5 010ad3b5f2d92ce85a0d173f39585761, patch
319095e7, ``make lp-gds`` at FLOW_THREADS=4), results in
``build/lp160/flow/results/ihp-sg13g2/mctl/base``. It equals run H but for the names of the three
macro clock buffers (clkbuf_lead_1 to 3), so run H's power and layout checks hold for it.

.. list-table:: Figures of the layout
   :header-rows: 1

   * - Figure
     - Release 2.2
     - Release 2.1 (r20)
   * - Setup, func slow / shift slow (sign-off)
     - +0.352 / +0.550
     - +0.192 / +0.644
   * - Hold, func fast / shift fast (sign-off)
     - +0.087 / +0.080
     - +0.047 / +0.047
   * - Placed cells, cell area
     - 35,757, 731,604 um2 (975 spare)
     - 35,476, 724,220 um2
   * - Utilization (make lp-check-floorplan)
     - 51.5%, 51.1% without spares
     -
   * - Wire, vias, router markers
     - 2,484,065 um, 281,815, 0
     - 2,541,596 um
   * - Global route overflow
     - 1 track on 1 gcell edge
     -
   * - clk_core skew and insertion, slow
     - 0.349 and 1.254 ns
     - 0.313 and 1.277 ns
   * - clk_mem skew and insertion, slow
     - 0.299 and 1.536 ns
     - 0.439 and 1.706 ns
   * - rck skew and insertion, slow
     - 0.156 to 0.230 and 0.770 to 0.922 ns
     - 0.077 to 0.271 and 0.757 to 0.923 ns
   * - Clock slew at the typical corner (sign-off clocks)
     - 112.6 ps
     - 80.6 ps
   * - Macro clock lead over its DOUT registers, slow
     - 0.361 to 1.064 ns
     - 0.23 to 0.93 ns
   * - Lane spread, slow
     - 0.371, 0.583, 0.515 ns
     - 0.439, 0.326, 0.274 ns
   * - Spare clusters with clock room within 120 um
     - 75 of 75, both corners
     - not asked
   * - Power, whole run / window
     - 19.16 / 33.10 mW
     - 30.02 / 41.01 mW
   * - Clock power, whole run / window
     - 6.36 / 8.01 mW
     - 10.12 / 10.63 mW

Checks run on it or on run H: sign-off's slack, electrical, clocks, placement, routing, antenna
and frozen groups (build/signoff/lp_slack_3, lp_slack_4, lp_layout_1), every project check of
``make lp-checks`` (scan shift 11, reset four-state 50, clock trees 290 with ECO 2's registers
and the spare room, lane spread 9, Gray spread 18, token delay 6, delay lines, floorplan with 75
spare clusters and release 2.1's 603 pins), and ``make lp-equivalence`` (EQUIVALENT). Not run
here: DRC and LVS, IR drop, the bench, gate-level simulation and the rest of the whole sign-off.

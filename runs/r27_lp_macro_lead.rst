.. =============================================================================
.. r27_lp_macro_lead.rst : macro clock lead and hold margin
.. =============================================================================

=========================================
Run r27: macro clock lead and hold margin
=========================================

1 Cause
=======

Sign-off's slack group on run E (``build/signoff/lp_slack_1``) gave +0.145 ns of setup at the slow
corner, under the level's floor of +0.15 ns, on the event log's read::

   clkbuf_leaf_43_clk_core/X (sg13g2_buf_16)          0.948
   u_scrub.u_event_log.u_ram/A_CLK                     0.970
   u_scrub.u_event_log.u_ram/A_DOUT[22]                6.567   access 5.597
   rdata[22]/CLK, behind u_rdata_gate                  7.355   (next edge)
   slack                                              +0.145

The patch puts the DOUT registers behind a gate and three more levels, and release 2.0's macro
clock step could not move the macro's pin higher, because the net above it had 8 loads. The macro
led its registers by 0.135 ns only.

2 Fix
=====

``lp160/macro_lead.tcl`` runs after release 2.0's macro clock step: a macro clock pin that still
leads its DOUT registers by less than ``MACRO_CLOCK_LEAD`` gets a sg13g2_buf_8 of its own beside
the macro, fed from the lowest net above it that has room and is early enough. The lead is 0.4 ns
at placement (lp160/config.mk), since the routed clock of the gated DOUT registers came about
0.2 ns earlier than its placement estimate. Three macros took a buffer (rbuf_hi A, event log A,
wbuf_tag A).

The layout then read +0.037 ns of hold at the fast corner at sign-off (``lp_slack_2``), into
``u_wpath.u_wbuf_hi.u_ram/A_DIN[7]`` (library hold 0.368 ns), where the flow read +0.054 ns.
The ECO stage on the routed database repairs hold to 0.07 ns for the level
(``LP_ECO_HOLD_MARGIN``), not 0.03 ns: it routed 359 nets again and read +0.094 ns after.

3 Results
=========

.. list-table:: Worst slack, func, sign-off's slack group unless marked
   :header-rows: 1

   * - Run
     - Change
     - Setup, slow
     - Hold, fast
     - Macro lead at the slow corner (clock check)
   * - E (lp_slack_1)
     - none
     - +0.145
     - +0.049
     - 0.22 to 1.06 ns
   * - G (lp_slack_2)
     - macro clock buffers
     - +0.352
     - +0.037
     - 0.36 to 1.06 ns
   * - H (lp_slack_3)
     - hold margin 0.07 ns
     - +0.352
     - +0.087 (shift +0.080)
     - as G

Shift mode in run H: setup +0.550 ns (slow), hold +0.080 ns (fast). The electrical group passed
(19 of 19) on every layout.

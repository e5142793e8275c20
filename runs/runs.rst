.. =============================================================================
.. runs.rst : layout runs of mctl and their main figures
.. =============================================================================

=========
mctl runs
=========

1 Table
=======

Each run that decided something has a record beside this file. Slack is at the
slow corner for setup and the fast corner for hold, in func mode, in ns. Placed
figures use ideal clocks and the placement estimate; routed figures are
sign-off's where the run went through it, else the extraction of
``make timing-report``. Overflow is global routing's, in tracks over the
adjusted capacity; DRC counts the router's markers and, where sign-off ran,
the kit's deck.

.. list-table:: Runs
   :header-rows: 1
   :widths: 8 14 11 8 12 10 9 14 14

   * - Run
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - r01
     - placement
     - +0.539
     - 0
     - -0.461 (no tree)
     - 
     - 
     - 788,854
     - ``r01_flow_constraints.rst``
   * - r02
     - placement
     - +0.539
     - 0
     - -0.461 (no tree)
     - 
     - 
     - 788,854
     - ``r02_first_synthesis.rst``
   * - r03
     - GDS, sign-off
     - +0.719
     - 0
     - +0.008
     - 0
     - 0
     - 813,840
     - ``r03_stock_tree_signoff.rst``
   * - r04
     - GDS
     - +0.705
     - 0
     - +0.069
     - 2
     - 0
     - 813,486
     - ``r04_lanes_and_trunk.rst``
   * - r05
     - GDS, ECO, sign-off
     - +0.471 (+1.009 clk_core)
     - 0
     - +0.036
     - 0
     - 0
     - 742,295
     - ``r05_signoff.rst``
   * - r06
     - GDS, ECO, sign-off
     - +0.814 (+1.109 clk_core)
     - 0
     - +0.021
     - 0
     - 0
     - 725,183
     - ``r06_clock_slew.rst``
   * - r07
     - GDS, ECO, sign-off PASS
     - +0.830
     - 0
     - +0.040
     - 0
     - 0
     - 730,790
     - ``r07_final.rst``
   * - r08
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 
     - ``r08_clock_gating.rst``
   * - r09
     - GDS, ECO, sign-off groups
     - +0.720
     - 0
     - +0.043
     - 1
     - 0
     - 709,775
     - ``r09_token_delay_lines.rst``
   * - r10
     - GDS, ECO, sign-off PASS
     - +0.720
     - 0
     - +0.043
     - 1
     - 0
     - 709,775
     - ``r10_signoff.rst``
   * - r11
     - hand-off views of r10, model check
     - +0.720
     - 0
     - +0.043
     - 
     - 
     - 709,775
     - ``r11_handoff_models.rst``
   * - r12
     - release from a clean clone, sign-off PASS
     - +0.720
     - 0
     - +0.043
     - 
     - 0
     - 709,775
     - ``r12_release.rst``
   * - r13
     - ECO 1 on the r12 layout, sign-off PASS
     - +0.720
     - 0
     - +0.042
     - 
     - 0
     - 710,241
     - ``r13_eco1.rst``
   * - r14
     - release 1.1 from clean clones, sign-off PASS; extra DRC rules on both layouts
     - +0.720
     - 0
     - +0.042
     - 
     - 0
     - 710,241
     - ``r14_release.rst``
   * - r15
     - release 1.1's layout timed at 6.25 ns
     - -0.159
     - 
     - +0.042
     - 
     - 0
     - 710,241
     - ``r15_g160_baseline.rst``
   * - r16
     - 160 MHz grade, five attempts to the routed layout
     - +0.161
     - 0
     - +0.072
     - 2
     - 0
     - 
     - ``r16_g160_layout.rst``
   * - r17
     - 160 MHz grade, sign-off PASS
     - +0.171
     - 0
     - +0.046
     - 2
     - 0
     - 724,220
     - ``r17_g160_signoff.rst``
   * - r18
     - release 2.0 from clean clones, sign-off PASS with the release bars; extra DRC rules
     - +0.171
     - 0
     - +0.046
     - 2
     - 0
     - 724,220
     - ``r18_g160_release.rst``
   * - r19
     - release 2.1, metal-only ECO 2 on release 2.0's routed layout, nine attempts
     - +0.192
     - 0
     - +0.047
     - 
     - 0
     - 724,220
     - ``r19_eco2_layout.rst``
   * - r20
     - release 2.1, every tie kept on a load, sign-off PASS
     - +0.192
     - 0
     - +0.047
     - 
     - 0
     - 724,220
     - ``r20_eco2_signoff.rst``
   * - r21
     - release 2.1 from clean clones, sign-off PASS with the release bars; extra DRC rules
     - +0.192
     - 0
     - +0.047
     - 
     - 0
     - 724,220
     - ``r21_eco2_release.rst``
   * - r22
     - release 2.1, one clean make signoff of all four levels at the tag, SIGNOFF PASS
     - +0.192
     - 0
     - +0.047
     - 
     - 0
     - 724,220
     - ``r22_v21_signoff.rst``
   * - r23
     - release 2.1, sign-off's power check over the sustained-read window
     - +0.192
     - 0
     - +0.047
     - 
     - 0
     - 724,220
     - ``r23_power_baseline.rst``
   * - r24
     - release 2.2, flow brought up on 2.1's RTL and on the first power patch
     - +0.139
     - 0
     - +0.072
     - 
     - 0
     - 
     - ``r24_lp_bringup.rst``
   * - r25
     - release 2.2, clock tree slew aim and clock layers
     - +0.181
     - 0
     - +0.048
     - 1
     - 0
     - 
     - ``r25_lp_clock_slew.rst``
   * - r26
     - release 2.2, clock room at the spare clusters
     - +0.124
     - 0
     - +0.081
     - 
     - 0
     - 
     - ``r26_lp_spare_room.rst``
   * - r27
     - release 2.2, macro clock lead and hold margin, sign-off slack
     - +0.352 (s)
     - 0
     - +0.087 (s)
     - 1
     - 0
     - 
     - ``r27_lp_macro_lead.rst``
   * - r28
     - release 2.2, power recovery by downsizing, on the tree database (estimate)
     - +0.394
     - 0
     - +0.20
     - 
     - 
     - 
     - ``r28_lp_power_recovery.rst``
   * - r29
     - release 2.2, clock gates at their loads and looser skew
     - +0.369
     - 0
     - +0.054
     - 
     - 0
     - 
     - ``r29_lp_gates_and_skew.rst``
   * - r30
     - release 2.2, sign-off power of layout H in both windows
     - +0.352 (s)
     - 0
     - +0.087 (s)
     - 1
     - 0
     - 
     - ``r30_lp_power_h.rst``
   * - r31
     - release 2.2, the clock tree's share of the saving (release 2.0's settings)
     - +0.094
     - 0
     - 
     - 
     - 0
     - 
     - ``r31_lp_tree_share.rst``
   * - r32
     - release 2.2, layout for sign-off
     - +0.352 (s)
     - 0
     - +0.080 (s)
     - 1
     - 0
     - 731,604
     - ``r32_lp_final.rst``
   * - r33
     - release 2.2, sign-off PASS, own checks, power in both windows, hand-off views
     - +0.352
     - 0
     - +0.080
     - 1
     - 0
     - 731,604
     - ``r33_lp_signoff.rst``
   * - r34
     - release 2.2 from clean clones, release bars, extra DRC rules, CI
     - +0.352
     - 0
     - +0.080
     - 1
     - 0
     - 731,604
     - ``r34_lp_release.rst``
   * - r35
     - release 2.3, first layouts of the repairs, sign-off of the first
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - 0
     - not recorded
     - ``r35_lp_repair_layout.rst``
   * - r36
     - release 2.3, review mends, gates at their registers, one net routed again, sign-off,
       own checks, power in both windows, hand-off views
     - +0.170
     - 0
     - +0.063
     - 0
     - 0
     - 799,960
     - ``r36_lp_repairs.rst``
   * - r37
     - release 2.3, release bars, clean clones, CI
     - +0.170
     - 0
     - +0.063
     - 0
     - 0
     - 799,960
     - ``r37_lp_release.rst``
   * - r38
     - release 2.3 rebuilt on a new machine, extra DRC rules, sign-off and release run again,
       failing side of defect 1's test
     - +0.170
     - 0
     - +0.063
     - 0
     - 0
     - 799,960
     - ``r38_lp_rebuild.rst``

Runs r01 to r04 are at QUEUE_DEPTH 16, r05 to r07 at 8. The WNS of r05 and r06 is that of
the crossings bounded by ``set_max_delay``; clk_core's own is in brackets.
Pictures of the placed and routed layouts are ``place_r01.png`` (r01),
``place_r04.png`` and ``route_r04.png`` (r04), ``place_r05.png`` and
``route_r05.png`` (r05), ``route_r06.png`` (r06), ``route_r07.png`` (r07) and
``route_r10.png`` (r10) and ``route_r13.png`` (r13). Run r08 is synthesis only, r10 signs off the
layout of r09, r11 writes and checks the hand-off views of that layout, and r12 rebuilds it
byte for byte from a clean clone for release 1.0. Run r13 changes that layout by ECO 1 into
release 1.1's, and r14 rebuilds both layouts from clean clones for release 1.1. Runs r15 to r18 are the 160 MHz grade (clk_core at 6.25 ns): r15 times release
1.1's layout with the grade's constraints, r16 builds the grade's layout (its WNS and hold are the
flow's extraction), r17 signs it off, and r18 releases it from clean clones; the picture of its
layout is ``route_r17.png``. Runs r19 to r21 are release 2.1, ECO 2 made in the metal and via layers
of release 2.0's routed layout from its spare cells: r19 maps and routes the change (its figures are
sign-off's on its final attempt, in r20's first run), r20 keeps every tie cell on a load and signs
the layout off, and r21 releases it from clean clones; the picture of its layout is
``route_r20.png``. The ECO runs route only the touched nets, so they have no overflow figure of
their own. Run r22 is release 2.1's one clean ``make signoff`` at its tag, and r23
measures release 2.1's power over the sustained-read window. Runs r24 to r34 are release 2.2, a
new base-layer layout of release 2.1's function with power changes: r24 to r31 try one lever of
the layout each (their WNS and hold are the flow's extraction, or sign-off's slack group where
marked (s); r28 is a placement estimate on the tree database), r32 is the layout handed to
sign-off, r33 signs it off and r34 releases it from clean clones; the picture of its layout is
``route_r33.png``. Runs r35 to r37 are release 2.3, the repairs of release 2.2's RTL laid out
afresh: r35 lays out the first repair patch, r36 the review's mends and the layout changes, and
signs the last layout off, r37 releases it, and r38 rebuilds it on a new machine, runs the kit's
extra DRC rules on it and signs it off again after a comment of the repair patch was corrected;
the picture of its layout is ``route_r36.png``. ``signoff.csv`` holds the figures of r10's sign-off
run under ``mctl``, of r13's under ``mctl_eco1``, of r17's under ``mctl_160``, of r20's under
``mctl_160_eco2`` and of r36's under ``mctl_160_lp``, against which the record check holds later
runs of each level; r33's row for release 2.2 is at tag ``v2.2``.

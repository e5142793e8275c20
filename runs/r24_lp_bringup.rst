.. =============================================================================
.. r24_lp_bringup.rst : first layouts of release 2.2
.. =============================================================================

======================================
Run r24: release 2.2's flow brought up
======================================

1 What was run
==============

The level's stages (``make lp-gds``, lp160/lp160_flow.mk) were run at four threads with release
2.0's settings (flow/config_160.mk through lp160/config.mk) and the level's constraints
(constraints/\*_160_lp.sdc, with crossings_160_lp.tcl for ECO 2's monitors as RTL registers),
first on release 2.1's RTL alone (``LP_PATCH=``, run A), then on the first power patch (patch md5
1c4d72ab, run B). Pins come from release 2.1's final DEF. Each run took about 2.5 minutes from
synthesis to GDS. Slack is the flow's extraction at the slow corner (func and shift together),
before the ECO stage.

2 Results
=========

.. list-table:: Release 2.0's flow on release 2.2's sources
   :header-rows: 1

   * - Run
     - RTL
     - Setup
     - Hold
     - Scan flops
     - Gated clk_core sinks
     - Spare clusters with clock room
   * - A
     - 2.1 alone
     - +0.216
     - +0.061
     - 6,843
     - 3,363
     - not counted
   * - B
     - patch 1c4d72ab
     - +0.139
     - +0.072
     - 6,865
     - 3,388
     - 0 of 75

ECO 2's 46 registers went on the chains as ordinary flops (chain 0 ends at
``u_rpath.lane_dead_return``). Spares came back as 75 clusters (south 32, corridor 24, arm 19,
975 cells). The clock-tree check (``CHECK_SPARE_ROOM=120``) failed every cluster of run B at both
corners: its 84 ungated clk_core leaves all had 8 loads, and 24 clusters had no register on an
ungated clk_core leaf within 120 um at all (nearest up to 388 um), because the coarse gates cover
whole units.

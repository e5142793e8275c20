.. =============================================================================
.. r04_lanes_and_trunk.rst : lane fences, clk_mem trunk, routed-database ECO
.. =============================================================================

===============================================
Run r04: lane fences, clk_mem trunk and the ECO
===============================================

1 Cause
=======

r03 met timing, but its layout did not follow plan section 9. Lane 1's capture
registers and FIFO lay 850 um from their pins, so its rck tree was twelve
levels deep, and the lane output registers spread over 750 um of the south
arm. The stock clk_mem tree had no branch point shared by the command and
lane registers, and the stock builder spent 587 ps of clk_core skew on timing.

2 Fix
=====

The changes are listed below.

.. list-table:: Changes of this run
   :header-rows: 1
   :widths: 30 70

   * - File
     - Change
   * - ``flow/lane_regions.tcl``
     - Before the first global placement, fences each lane's rck registers,
       output registers and clock mux under its pins (lanes 0 and 1 in bands
       along the south edge, lane 2 in a strip up the notch wall), and the
       command registers beside their pins. Members are found by query from
       the ports and clocks, and each fence is sized to its members at 60%.
   * - ``flow/clock_trunks.tcl``
     - Before the tree, puts a clk_mem branch buffer at the middle of the
       leaf groups' centres, one buffer per group (command, lane 0 to 2,
       launcher) behind it, and has the tree built below those nets and from
       the other clocks' pins, with a skew bound of 0.3 ns.
   * - ``flow/post_cts.tcl``
     - Before repair, pads the earlier clk_mem groups with buffers behind
       their trunk buffer until each group's mean arrival is within 50 ps of
       the latest group's.
   * - ``flow/eco.tcl``, ``make eco``
     - Extracts the routed and filled database, and only where setup or hold
       (margin 0.03 ns) is missed repairs it, reroutes the touched nets,
       repairs antennas and fills again. Finishing and the GDS take its result.
   * - ``flow/fastroute.tcl``
     - Reserves of 0.45 on Metal2 and 0.35 on Metal3, in place of 0.65 and
       0.50 (see section 3).

3 Fences and global routing
===========================

The placer keeps every other cell out of a region, which a first count of
cells inside each fence showed (lane 0: 410 cells inside, all 410 of them
members, 21% of the area). Fixed-size fences therefore left most of their area
empty and crowded the logic around them. Sizing each fence to its members
fixed that. The remaining overflow was only against the reduced capacity
(``GRT-9010 ... all have free tracks``), at single gcells on the west edge of
lane 2's strip, where the FIFO words leave it. Smaller reserves on Metal2 and
Metal3 removed it, and detailed routing still took 4 s.

.. list-table:: Global-route overflow by step (tracks, at the end of global routing)
   :header-rows: 1
   :widths: 55 20 25

   * - Layout
     - Overflow
     - Router violations
   * - r03, no fences
     - 0
     - 0
   * - fences of fixed size, 160 um band, 150 um strip
     - 233
     - 0
   * - fences of fixed size, 180 um band, 250 um strip
     - 424
     - not routed
   * - fences sized at 60%
     - 1 to 17 (by RTL of the hour)
     - 0
   * - fences sized at 50%
     - 73
     - 0
   * - fences at 60%, reserves 0.45 and 0.35
     - 0
     - 0

4 Clock trees
=============

The group padding on the layout of 06:41 went as below (mean clk_mem arrival
at the group's sinks, slow corner, placement estimate).

.. code-block:: text

   Clock groups: launcher 1.368, lane0 0.874, lane1 0.926, lane2 0.830, command 0.821 ns
   Clock groups: launcher 1.368, lane0 1.410, lane1 1.332, lane2 1.347, command 1.363 ns

The project's own checks on that routed layout, at both corners, gave the
figures below.

.. list-table:: Trees and pin spread on the routed layout (slow / fast, ns)
   :header-rows: 1
   :widths: 30 25 25 20

   * - Item
     - Value
     - Limit
     - Result
   * - clk_core skew, insertion
     - 0.081 / 0.060, 1.245 / 0.588
     - 0.7, 2.7
     - pass
   * - clk_mem skew, insertion
     - 0.186 / 0.084, 1.090 / 0.483
     - 0.5, 3.5
     - pass
   * - rck0 to rck2 skew, insertion
     - up to 0.034, 0.489 to 0.595
     - 0.5, 3.5
     - pass
   * - hclk insertion
     - 0.357 / 0.167
     - none
     - 
   * - lane 0, 1, 2 pin spread
     - 0.401, 0.382, 0.416 / up to 0.176
     - 0.8
     - pass
   * - Gray bus spread, worst
     - 0.396 (wr_driven) / 0.156
     - 1.0
     - pass

clk_core latency fell from 1,225 to 1,812 ps (stock) to 959 to 1,291 ps with
the skew bound, for the same wire.

5 ECO
=====

The ECO round was tried with forced hold margins on a copy. At 0.4 ns it
stopped at the repair's buffer limit (9,219 hold buffers), which shows the
margin is far beyond need; at 0.12 ns it added 424 hold buffers, routed 882
nets again and ended with no router violation and no antenna fault. In the
flow (margin 0.03 ns) it ran on the layout of 07:00:

.. code-block:: text

   ECO before: worst setup slack 0.823 ns, worst hold slack 0.028 ns
   ECO: 20 nets routed again
   ECO after: worst setup slack 0.823 ns, worst hold slack 0.091 ns

6 Timing
========

Slack of the routed layout of 06:41 by clock, extracted with the kit's
nominal rules (sign-off scales them by 1.12 and 0.88), is below.

.. list-table:: Routed timing, func (ns)
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - Clock
     - Setup, slow
     - Hold, slow
     - Setup, fast
     - Hold, fast
   * - clk_core
     - +1.061
     - +0.165
     - +3.069
     - +0.069
   * - clk_mem
     - +2.537
     - +0.324
     - +3.917
     - +0.100
   * - lane0_ck to lane2_ck
     - +0.705 to +0.733
     - +3.53
     - +0.99
     - +3.49
   * - rck0 to rck2
     - +3.917 to +3.973
     - +0.469
     - +4.38
     - +0.163
   * - hclk
     - +8.018
     - +0.390
     - +9.488
     - +0.132

In shift the worst setup slack was 8.58 ns and the worst hold slack 0.069 ns.

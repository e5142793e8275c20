.. =============================================================================
.. r19_eco2_layout.rst : metal-only layout of release 2.1 (ECO 2)
.. =============================================================================

==============================================
Run r19: metal-only layout of release 2.1
==============================================

1 What was run
==============

Release 2.1 was built on release 2.0's routed database (final DEF md5
3e3280b327603a1c9e40967e7df829b4) by the ECO stage alone (``make eco2 eco2-gds`` at four threads):
the ECO logic (``eco/mctl_eco2_logic.sv``) mapped onto the spare masters, its cells assigned to
spares by ``scripts/eco_spares.py`` from the hook table, and the edits made and the touched nets
routed again by ``flow/eco_metal.tcl``. Every attempt kept the base layers: 0 cells added,
removed, moved or resized, which the stage itself checks. Each attempt changed what the one before
it showed to be the cause, and was judged first by the flow's extraction
(``make timing-report FLOW_BUILD=build/eco2/flow STAGE=fill MODE=func_160_eco2``, func, slow
corner), later by sign-off's own slack, electrical and crossing groups on the finished layout
(``signoff run signoff/mctl_160_eco2.toml --only slack,electrical,crossings``), whose slow corner
takes the extracted capacitance 1.12 times and cost the long ECO wires up to 0.6 ns more than
the flow's figure. Each stage took about 40 s, and each sign-off check about 4 minutes.

2 Attempts
==========

The attempts that decided something are listed below. Setup is the worst slack of func at the
slow corner.

.. list-table:: Attempts on the metal-only layout
   :header-rows: 1
   :widths: 5 45 12 38

   * - No
     - Change
     - Setup, ns
     - Cause shown
   * - 1
     - First map: the logic mapped for area, each cell at the mean of its neighbours, E0's pop
       and the backstop combinational, the pop's root net driven by the ECO
     - -3.241 (flow)
     - irq_status[4] at the end of ten spare gates from a FIFO level (10.0 ns); E0's pop -0.77;
       the class force gate 300 um from its flop
   * - 2
     - The backstop reads the FIFO levels and E0's valid one cycle late; E0's released AND gate
       stays and takes one mux per lane; released pins weigh six times
     - -0.447 (flow)
     - The return unit's head registers through e3_retry's moved loads (a mux 100 um away)
   * - 3
     - e3_retry and the bypass changed at their D pins, from line_stopped's next state
     - +0.021 (flow)
     - The class force gate still away from its flop
   * - 4
     - Repeaters on ECO nets over 350 um, flops held near the cells they serve
     - +0.161 (flow)
     - Whole sign-off (section 3): ECO flops on full clock leaves, 20 bench runs, three unlisted
       crossings, -0.349 ns at sign-off
   * - 5
     - Clock leaves, reset nets and input copies kept to the fan-out limit of 8 (the level above
       the leaves where no leaf has room); crossings listed; backstop two cycles behind
     - -0.870 (sign-off)
     - ECO paths of nine gates across 600 um of spare clusters (one flop per cluster)
   * - 6
     - The monitors' and the backstop's verdicts registered; a linear feedback count
       (LANE_WAIT = 31) in place of the binary one
     - -0.708 (sign-off)
     - A far flag to E0's mux; the order of the flops' groups scattered them
   * - 7
     - All flops assigned at once at the least total weighted distance from their place lines
     - -0.196 (sign-off)
     - The delayed flag spread to six units across the die through repeaters put at the mean of
       far loads in different directions
   * - 8
     - Every changed released register takes one mux beside it (released next state on A0),
       repeaters per group of nearby loads
     - -2.581 (sign-off)
     - The flag's broadcast to the muxes' selects, with 3.4 ns slews
   * - 9
     - The delayed flag has one copy beside each unit that reads it (decoder, return unit, scrub
       walk, then the line result), so every long ECO wire runs from a flop to a flop
     - +0.192 (sign-off)
     - Final layout: slack, electrical and crossings pass

Attempts 1 to 4 are three different ways of placing the same logic (neighbour means, then weighted
anchors, then repeaters and place lines), and attempts 5 to 9 change the logic's form so that the
spread of the spares costs no timing. No attempt needed a base-layer cell, so the metal-only goal
was kept.

3 Sign-off of attempt 4
=======================

The whole sign-off of attempt 4 (``--out build/signoff/eco2_r1``, stopped after 16 groups) showed
what the flow's figures did not: ``design`` failed on 20 bench runs where sign-off allows 12 (the
scenarios were then made tails of release 1.1's runs), ``crossings`` failed on the three rck
toggles into their synchronisers, which had no [[crossing]] entry, ``electrical`` failed on 41
pins over the fan-out limit of 8 (clock leaves and reset buffers that had taken ECO flops), and
``slack`` failed by 0.349 ns on a backstop path. frozen, placement, antenna, grid, bench, power,
parasitics, corners, routing and coverage passed.

4 Final layout
==============

The final DEF's md5 is a58d4fc3764df4436c1d75218b4d7588. Run r20 later kept every tie cell on a
load, which changed this layout's tie nets alone (runs/r20_eco2_signoff.rst). The ECO used 199 spare cells: 46 flops
(43 registers of the logic and three copies of the delayed flag), 37 inverters, 35 buffers (34
repeaters and one for fan-out), 32 NOR2, 25 NAND2, 13 MUX2 and 11 A21OI. It moved 24 released pins
(15 D pins of changed registers, the AND gate's 4 inputs, 5 loads of the line result's valid at
the scrubber) and routed 377 nets again. 32 of the 46 flops take the net of the buffer level above
the leaves, because no leaf within 120 um of their spare has room for another load.

.. list-table:: Spare cells used and left by region (left in brackets)
   :header-rows: 1
   :widths: 16 12 12 12 12 12 12 12

   * - Region
     - inv_1
     - nand2_1
     - nor2_1
     - a21oi_1
     - mux2_1
     - buf_2
     - dfrbpq_1
   * - South arm
     - 15 (49)
     - 12 (52)
     - 19 (45)
     - 7 (25)
     - 10 (22)
     - 20 (12)
     - 27 (5)
   * - Corridor
     - 20 (28)
     - 13 (35)
     - 13 (35)
     - 4 (20)
     - 3 (21)
     - 13 (11)
     - 15 (9)
   * - Narrow arm
     - 2 (36)
     - 0 (38)
     - 0 (38)
     - 0 (19)
     - 0 (19)
     - 2 (17)
     - 4 (15)

551 of the 750 logic spares are left, 29 of them flops, and so are the 225 tie cells (in this run the
ties that lost every load kept their place with their output open; run r20 gave each of them a load).

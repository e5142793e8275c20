.. =============================================================================
.. integration.rst : hand-off views of mctl for the chip top
.. =============================================================================

================================
Carnlough-MCTL integration notes
================================

1 Block
=======

``mctl`` is the SDRAM controller of the chip, hardened as one flat block in IHP SG13G2 with seven
SRAM macros inside it. Its outline is a rectangle of 2063.52 x 1375.92 um whose southeast corner
is notched by 722.40 x 551.88 um, from x = 1341.12 um to the east edge and from the south edge to
y = 551.88 um. The notch is left to the top for the PROM and I/O controller. Coordinates in this
document are in microns from the block's lower left corner, with the block unrotated.

Signals are routed inside the block on Metal1 to Metal5, and its power grid uses Metal1, Metal5,
TopMetal1 and TopMetal2. No signal of the top may cross the block on any layer.

2 Views
=======

``make handoff`` writes the views below into ``build/handoff/`` from the final routed database.
They follow that layout only, so they are written again after every change of it.

.. list-table:: Hand-off views
   :header-rows: 1
   :widths: 26 74

   * - File
     - Content
   * - ``mctl.gds``
     - Layout with the SRAM macros merged, a copy of the flow's final GDS
   * - ``mctl.lef``
     - Abstract, every layer in use blocked over the outline, pins with antenna data
   * - ``mctl.v``
     - Flat netlist without fill cells and without supply connections
   * - ``mctl_slow.spef``, ``mctl_fast.spef``
     - Parasitics of the routed nets, extracted with the platform's rules
   * - ``mctl_func.sdc``, ``mctl_shift.sdc``
     - Constraints of the two modes as read on the final layout
   * - ``mctl_slow.lib``, ``mctl_typ.lib``, ``mctl_fast.lib``
     - Timing models of the functional mode, one cell ``mctl`` in each
   * - ``mctl_pins.csv``
     - Pin list with layer, position, edge, clock and interface
   * - ``lane_skew.rpt``
     - Per-lane pin timing from the project's lane check

2.1 Abstract
------------

The LEF gives the bounding rectangle as the size of the macro. Its obstructions cover the notched
outline and not the notch, and the outline is repeated on the OVERLAP layer. A tool that checks
overlap by bounding rectangles alone will still count the notch as part of the block.

2.2 Netlist and parasitics
--------------------------

The netlist keeps the 59 antenna diodes and the tie cells, because the SPEF names their pins. It
links with the kit's standard cells and the four SRAM macros (``RM_IHPSG13_2P_256x32_c2_bm_bist``,
``RM_IHPSG13_2P_256x16_c2_bm_bist``, ``RM_IHPSG13_1P_256x16_c2_bm_bist`` and
``RM_IHPSG13_1P_256x48_c2_bm_bist``). The kit's extraction rules hold one nominal set of wire
models, so both SPEF files hold the same extraction, 353 pF of net capacitance in all. Sign-off
extracts with the same rules (343 pF in all) and scales the wire capacitance by 1.12 at the slow
corner and by 0.88 at the fast one. Flat timing with these files is therefore slightly optimistic
on wires at the slow corner and pessimistic at the fast one. The timing models of section 6 rest
on the nominal extraction too.

2.3 Constraints
---------------

The two SDC files are written by the timer after the project's constraints were read on the final
layout with the clock tree built. The port budgets count from the mean clock arrival at the port
registers, so each names one register clock pin inside the block as its reference pin. They serve
flat analysis with the netlist and SPEF. The functional file holds the specification's port driver
(``sg13g2_buf_4``) and load (10 fF).

3 Pins
======

3.1 Signal pins
---------------

Every signal pin is a 0.20 x 0.72 um shape at the outline, on Metal2 along the north and south
edges and on Metal3 along the west edge and the notch's west wall. The pins of the notch wall end
0.21 um inside it, so the top's wires must reach across that strip. The pins of each edge are
listed below.

.. list-table:: Signal pins by edge
   :header-rows: 1
   :widths: 18 10 8 40 24

   * - Edge
     - Layer
     - Pins
     - Interfaces
     - Span (um)
   * - North
     - Metal2
     - 252
     - AXI4 slave (250), clk_core, rst_core_n
     - x 743.52 to 1521.12
   * - South
     - Metal2
     - 148
     - Lane 0 and lane 1 (74 each)
     - x 27.36 to 1212.00
   * - Notch west wall
     - Metal3
     - 96
     - Lane 2 (74), SDRAM command (20), clk_mem, rst_mem_n
     - y 20.16 to 498.96
   * - West
     - Metal3
     - 107
     - AHB-Lite slave (87), hclk, hresetn, scan_en, test_mode, scan_in, scan_out
     - y 20.58 to 531.30

A lane holds 32 read data, 32 write data, 4 output enable and 4 mask pins, its forwarded clock
``laneN_ck`` and its return clock ``rckN``. Lane 0 lies at x 27.36 to 664.80 and lane 1 at x 676.32
to 1212.00 on the south edge. Lane 2 lies at y 20.16 to 388.08 on the notch wall, and the command
pins above it at y 403.20 to 498.96.

``mctl_pins.csv`` lists one row for each pin shape. Its columns are given below.

.. list-table:: Columns of the pin list
   :header-rows: 1
   :widths: 16 84

   * - Column
     - Meaning
   * - pin
     - Port name, one bit of a bus per row
   * - direction
     - input, output or inout
   * - layer
     - Metal layer of the shape
   * - x_um, y_um
     - Centre of the shape
   * - edge
     - north, south, west or notch west wall, and area for supply straps
   * - clock
     - Clock that the pin is timed against, or the clock itself for a clock port
   * - interface
     - Interface or function of the pin

3.2 Supply pins
---------------

The supply pins ``VDD`` and ``VSS`` are horizontal TopMetal2 straps over the core, 2.2 um wide,
18 for each net. Straps of one net repeat every 75.6 um, and each VSS strap lies 37.8 um below a
VDD strap. The lowest strap is VSS at y = 32.5 um and the highest is VDD at y = 1355.5 um. The
22 straps above the notch run from x = 17.76 to 2045.76 um, and the 14 beside it end at
x = 1339.12 um. The block has no other supply pin. The top joins its grid to these straps.

3.3 Scan chains
---------------

Each of the eight scan chains stays inside one clock, as listed below. The chains are timed only
by ``mctl_shift.sdc``, in which every clock runs at 40 ns.

.. list-table:: Scan chains
   :header-rows: 1
   :widths: 40 60

   * - Chains (scan_in, scan_out bit)
     - Clock
   * - 0, 1, 2
     - clk_core
   * - 3
     - clk_mem
   * - 4, 5, 6
     - rck0, rck1, rck2
   * - 7
     - hclk

4 Clocks
========

Each clock tree starts at its own pin. The latencies below are the mean late arrival at the
flip-flops of each tree, as the project's clock check measured them on the final layout with the
specification's port driver and the 5% derate. Macro clock pins are left out of these figures.

.. list-table:: Clock roots and latencies
   :header-rows: 1
   :widths: 12 26 12 16 16 18

   * - Clock
     - Pin (um)
     - Period (ns)
     - Latency slow (ns)
     - Latency fast (ns)
     - Skew slow, fast (ns)
   * - clk_core
     - North (1040.16, 1375.56)
     - 7.5
     - 1.36
     - 0.63
     - 0.199, 0.108
   * - clk_mem
     - Notch wall (1340.55, 393.12)
     - 10
     - 1.31
     - 0.57
     - 0.163, 0.076
   * - rck0
     - South (315.36, 0.36)
     - 10
     - 0.99
     - 0.44
     - 0.073, 0.037
   * - rck1
     - South (997.92, 0.36)
     - 10
     - 0.76
     - 0.33
     - 0.208, 0.092
   * - rck2
     - Notch wall (1340.55, 201.60)
     - 10
     - 0.77
     - 0.34
     - 0.227, 0.108
   * - hclk
     - West (0.36, 461.58)
     - 20
     - 0.55
     - 0.24
     - 0.037, 0.017

clk_core comes from the chip clock network, and its latency is the one that the top's tree must
allow for. If the top's tree reaches the block's clk_core pin together with the top's own
registers, the block's AXI registers are clocked about 1.36 ns (slow) after them. The timing
models give this latency as clock tree paths, so the top's tree can be balanced against them. The
other clocks are asynchronous to clk_core. The SDRAM pins are timed against the block's own pins,
and the AHB budgets of 9 ns in a 20 ns period leave ample room for the latency of hclk.

The forwarded clocks ``lane0_ck`` to ``lane2_ck`` are clk_mem inverted and leave through cells whose
delay matches the output registers. They are generated clocks on their ports, with clk_mem as
their master.

The read token margin of specification 13.6 counts the clocks' 0.3 ns setup uncertainty as the
whole of the return clocks' jitter against clk_mem and of clk_mem's duty-cycle error. The board
and the clk_mem source must stay within it, or the margin left after calibration shrinks by the
excess.

5 Lane pin timing
=================

``lane_skew.rpt`` gives for every lane pin its early and late times after the clk_mem edge that
launches it, at the slow and fast corners. The spread of each lane, forwarded clock included, is
summarized below. The specification's limit is 0.8 ns.

.. list-table:: Lane spread on the layout of run r10
   :header-rows: 1
   :widths: 25 25 25 25

   * - Lane
     - Slow (ns)
     - Fast (ns)
     - Result
   * - 0
     - 0.229
     - 0.098
     - pass
   * - 1
     - 0.400
     - 0.155
     - pass
   * - 2
     - 0.252
     - 0.105
     - pass

The command pins have no limit of their own. Their spread with each forwarded clock is reported,
at most 0.284 ns (slow) with lane1_ck.

6 Timing models
===============

Each model was written in a session with only its own corner's libraries loaded, from the
functional constraints without their port drivers. A driver in the constraints would otherwise be
counted into every arc of the model, and a session with several corners would give every model the
slow corner's clock-to-output times. The corners are listed below.

.. list-table:: Model corners
   :header-rows: 1
   :widths: 22 26 26 26

   * - File
     - Standard cells
     - SRAM macros
     - Parasitics
   * - ``mctl_slow.lib``
     - 1.08 V, 125 C
     - 1.08 V, 125 C
     - nominal
   * - ``mctl_typ.lib``
     - 1.20 V, 25 C
     - 1.20 V, 25 C
     - nominal
   * - ``mctl_fast.lib``
     - 1.32 V, -40 C
     - 1.32 V, -55 C
     - nominal

Every model holds setup and hold arcs from each clock to its input ports, clock-to-output arcs that
include the block's clock tree, combinational arcs from clk_mem to the forwarded clocks, setup arcs
of the reset ports against every clock, and minimum and maximum clock tree paths of the six clock
pins. The scan ports have no arcs, because the functional mode holds them by case analysis. The
clock-domain crossings inside the block are not part of the models. Note that the setup and hold
arcs already carry the block's 5% derate, while the clock-to-output arcs carry none and take the
top's derate like any cell.

The models of run r07 were read back into OpenSTA, each in a top that holds the block as its only
instance, and a few arcs were compared with flat timing of the netlist and SPEF. The models of the
r10 layout are written by ``make handoff`` in the same way, and their comparison with flat timing
was not repeated. The clock-to-output arcs
matched flat timing within 1 ps at every corner, and the setup and hold arcs matched flat timing
with the 5% derate exactly. A few of the compared figures are listed below in ns.

.. list-table:: Model arcs against flat timing
   :header-rows: 1
   :widths: 40 20 20 20

   * - Arc
     - Slow
     - Typical
     - Fast
   * - clk_core to axi_rdata[0], 10 fF
     - 1.554
     - 0.989
     - 0.665
   * - clk_mem to sd_cs_n, 10 fF
     - 1.465
     - 0.931
     - 0.626
   * - Hold of axi_wdata[0] after clk_core at the pin
     - 0.358
     - 0.233
     - 0.167

This comparison is not repeated by ``make handoff``.

7 Power and IR drop
===================

The static IR drop of the block is 0.18% of the supply on VDD and 0.09% on VSS in the sign-off
run r10, which reported 25.8 mW for the block at the workload (typical corner), 8.0 mW of it in
the clock network. The chip's limit is 3% per rail, shared between the levels because their drops
add. About 2.8% of the supply on each rail is therefore left for the top's grid and package up to
the block's straps.

8 Sign-off status
=================

The block is signed off only when one sign-off run gives SIGNOFF PASS at every level and the
project's own checks pass. Every miss until then stands as a row in ``signoff/pending``. While any
row stands there, the block is not signed off, and these views are of a block that may still
change.

.. =============================================================================
.. integration.rst : integration notes of mctl for the chip top
.. =============================================================================

================================
Carnlough-MCTL integration notes
================================

1 Block
=======

``mctl`` is the main-memory controller of the chip. It takes 64-byte line requests from the L2
cache over AXI4 on clk_core, keeps the lines in twelve x8 SDR SDRAMs on a 96-bit bus in three
lanes, and is configured over an AHB-Lite port on hclk. It is hardened as one flat block in IHP
SG13G2 with seven SRAM macros inside it, and it has no pads. Its ports and registers are specified
in the Carnlough-MCTL interface document and its design in the Carnlough-MCTL specification. Both
are cited below by section.

The outline is a rectangle of 2063.52 x 1375.92 um whose southeast corner is notched by
722.40 x 551.88 um, from x = 1341.12 um to the east edge and from the south edge to y = 551.88 um.
The PROM and I/O controller is placed in the notch. Coordinates in these notes are in microns from
the block's lower left corner, with the block placed unrotated (R0).

Signals are routed inside the block on Metal1 to Metal5, and its power grid uses Metal1, Metal5,
TopMetal1 and TopMetal2. No signal of the chip may cross the outline on any layer, because the
block was extracted and signed off with nothing above it but its own grid. The abstract obstructs
Metal1 to Metal5 only and leaves TopMetal1 and TopMetal2 open for the chip's supply grid
(section 5.3), so the chip needs a routing blockage for signals on those two layers over the
outline.

2 Hand-off views
================

``make handoff`` writes the views below into ``build/handoff/`` from the layout of release 1.1,
which ECO 1 made from the layout that run r10 signed off (run r13). They follow that layout only,
and they are written again after any change of it.

ECO 1 changed only the scrub walk's next-state logic. It added 94 cells and removed 45, moved no
cell, and kept the ports, pins, outline, clock trees and scan chains as they were. The figures of
the r10 layout in these notes therefore hold for release 1.1 unless a table names another run.
Release 1.0's views can still be made with ``make handoff HANDOFF_SOURCE=build/flow
HANDOFF_BUILD=build/handoff_v10``.

.. list-table:: Hand-off views
   :header-rows: 1
   :widths: 34 66

   * - File
     - Content
   * - ``mctl.gds``
     - Layout with the SRAM macros merged, as the flow wrote it
   * - ``mctl.lef``
     - Abstract with the notched outline, obstructions on Metal1 to Metal5, signal pins with
       antenna data and supply pins on the two top metals
   * - ``mctl.v``
     - Flat netlist without fill and decap cells and without supply connections
   * - ``mctl_slow.spef``, ``mctl_typ.spef``, ``mctl_fast.spef``
     - Parasitics of the routed signal nets at the three RC corners of section 7.1
   * - ``mctl_func.sdc``, ``mctl_shift.sdc``
     - Constraints of the two modes as read on the final layout
   * - ``mctl_func_slow.lib``, ``mctl_func_typ.lib``, ``mctl_func_fast.lib``
     - Timing models of the functional mode
   * - ``mctl_shift_slow.lib``, ``mctl_shift_typ.lib``, ``mctl_shift_fast.lib``
     - Timing models of scan shift
   * - ``mctl_pins.csv``
     - Pin list
   * - ``lane_skew.rpt``
     - Pin timing of each lane at the slow, typical and fast corners, write and read sides

2.1 Abstract
------------

The abstract gives the outline's bounding rectangle as its size. Its obstructions cover the
notched outline on Metal1 to Metal5 and leave the notch free, and the notched outline is repeated
on the OVERLAP layer. A placer that checks overlap by bounding rectangles alone counts the notch as
part of the block, so the notch's contents must be placed and checked against the OVERLAP shapes.
Every signal pin carries the antenna data of its net inside the block. The supply pins are given
in section 5.2.

2.2 Netlist
-----------

The netlist keeps the 58 antenna diodes and the tie cells, because the SPEF names their pins.
Instance names keep the block's hierarchy as escaped names with dots. The netlist links with the
kit's standard cells and the four SRAM masters listed below.

.. list-table:: SRAM instances
   :header-rows: 1
   :widths: 40 60

   * - Master
     - Instances
   * - RM_IHPSG13_2P_256x32_c2_bm_bist
     - u_wpath.u_wbuf_lo.u_ram, u_wpath.u_wbuf_hi.u_ram, u_rpath.u_return.u_rbuf_lo.u_ram,
       u_rpath.u_return.u_rbuf_hi.u_ram
   * - RM_IHPSG13_2P_256x16_c2_bm_bist
     - u_wpath.u_wbuf_tag.u_ram
   * - RM_IHPSG13_1P_256x16_c2_bm_bist
     - u_scrub.u_ce_table.u_ram
   * - RM_IHPSG13_1P_256x48_c2_bm_bist
     - u_scrub.u_event_log.u_ram

2.3 Constraints
---------------

The two SDC files are written by the timer after the project's constraints were read on the final
layout with the clock tree built. The port budgets count from the mean clock arrival at the
registers, so each one names a register clock pin inside the block as its reference pin. The
files hold the specification's port driver and load, and they serve to time the block alone with
its netlist and SPEF.

A flat analysis of the chip with ``mctl.v`` and the SPEF replaces the block's port budgets,
drivers and loads with the chip's own. It must keep the block's internal exceptions, which are the
bounds of the clock-domain crossings with their hold checks cut, the disabled first stage of each
of the six lane delay segments, and the case analysis of the mode. Without them the timer reports
the crossings and the delay segments' stage chains as violations.

2.4 Pin list
------------

``mctl_pins.csv`` has one row for each pin shape. Its columns are listed below.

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
     - north, south, west or notch west wall, and area for a supply strap
   * - clock
     - Clock that the pin is timed against, or the clock itself for a clock port
   * - interface
     - Interface or function of the pin
   * - budget
     - The specification's budget of the port (interface, section 1.7)

3 Pins
======

3.1 Signal pins
---------------

Every signal pin is a 0.20 x 0.72 um shape at the outline. Pins on the north and south edges are on
Metal2 and leave the block vertically, and pins on the west edge and the notch's west wall are on
Metal3 and leave it horizontally. The pins of the notch wall end 0.21 um inside the wall, so the
chip's wires must reach across that strip. The pins are grouped along the edges as listed below.

.. list-table:: Signal pins by edge
   :header-rows: 1
   :widths: 16 40 10 34

   * - Edge
     - Pins
     - Count
     - Place (um)
   * - North
     - AXI R channel (axi_r*)
     - 73
     - x 741.60 to 909.60
   * - North
     - clk_core
     - 1
     - x 1020.96
   * - North
     - rst_core_n
     - 1
     - x 1246.56
   * - North
     - AXI AW, W, B and AR channels
     - 177
     - x 1351.20 to 1534.56
   * - South
     - Lane 0 with rck0 (x 377.76) and lane0_ck (x 368.16)
     - 74
     - x 20.64 to 664.80
   * - South
     - Lane 1 with rck1 (x 1115.04) and lane1_ck (x 1260.00)
     - 74
     - x 676.32 to 1265.76
   * - Notch west wall
     - Lane 2 with rck2 (y 201.60) and lane2_ck (y 206.64)
     - 74
     - y 20.16 to 388.08
   * - Notch west wall
     - clk_mem
     - 1
     - y 393.12
   * - Notch west wall
     - rst_mem_n
     - 1
     - y 398.16
   * - Notch west wall
     - SDRAM command (sd_*)
     - 20
     - y 403.20 to 498.96
   * - West
     - AHB-Lite slave (ahb_*)
     - 87
     - y 20.58 to 511.14
   * - West
     - hresetn
     - 1
     - y 413.70
   * - West
     - hclk
     - 1
     - y 427.98
   * - West
     - scan_en, test_mode, scan_in, scan_out
     - 18
     - y 32.34 to 531.30

A lane holds 32 read data, 32 write data, 4 output enable and 4 mask pins, its forwarded clock and
its return clock. The east edge and the notch's north wall carry no pin.

3.2 Notch
---------

The wires of the 96 pins on the notch's west wall leave eastward into the notch and must reach the
memory pad bank that the block shares with the PROM and I/O controller. The PROM and I/O controller
must therefore leave a routing channel along the wall for them. Over the notch the chip's grid can
continue the block's short TopMetal2 straps, which end 2 um inside the wall (section 5.2).

4 Clocks
========

4.1 Sources
-----------

The six clock ports and the three forwarded clocks are listed below. Their names are the SDC
clock names.

.. list-table:: Clocks
   :header-rows: 1
   :widths: 16 11 11 62

   * - Clock
     - Func (ns)
     - Shift (ns)
     - Source and relationship
   * - clk_core
     - 7.5
     - 40
     - Chip clock network, synchronous to the AXI master and asynchronous to every other clock of
       the block
   * - clk_mem
     - 10
     - 40
     - Pad, asynchronous to every other clock
   * - lane0_ck, lane1_ck, lane2_ck
     - 10
     - 40
     - Generated on the block's output port as clk_mem inverted (180 degrees), through a cell
       whose delay matches the output registers' clock-to-output
   * - rck0, rck1, rck2
     - 10
     - 40
     - Return clock of one lane from the board, at exactly the frequency of clk_mem, with a phase
       against clk_mem that is unknown and found by calibration
   * - hclk
     - 20
     - 40
     - AHB fabric clock, asynchronous to every other clock

A Liberty model cannot define a clock. The chip's constraints must create lane0_ck to lane2_ck as
generated clocks on the block's lane clock pins, inverted from clk_mem at the clk_mem pin, as the
block's own constraints do. In shift the tester drives every clock port, rck0 to rck2 included.

4.2 Latency and skew
--------------------

Each tree starts at its own pin. The latencies below are the mean late arrival at the flip-flops of
each tree, as the project's clock check measured them on the layout of run r10 with the
specification's port driver and the 5% derate. Macro clock pins are left out.

.. list-table:: Clock latency and skew (run r10)
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Clock
     - Latency slow (ns)
     - Latency fast (ns)
     - Skew slow (ns)
     - Skew fast (ns)
   * - clk_core
     - 1.360
     - 0.626
     - 0.199
     - 0.108
   * - clk_mem
     - 1.313
     - 0.573
     - 0.163
     - 0.076
   * - rck0
     - 0.993
     - 0.440
     - 0.073
     - 0.037
   * - rck1
     - 0.759
     - 0.331
     - 0.208
     - 0.092
   * - rck2
     - 0.774
     - 0.340
     - 0.227
     - 0.108
   * - hclk
     - 0.547
     - 0.238
     - 0.037
     - 0.017

The timing models give these latencies as clock tree paths, so that the chip's tree can be
balanced against them. If the chip's clk_core tree reaches the block's pin together with the AXI
master's registers, the block's registers are clocked about one latency later than the master's.

4.3 Chip-level jitter and skew
------------------------------

The block was signed off with a setup uncertainty on each clock and 50 ps of hold uncertainty on
every clock. The chip must keep each clock's jitter at the block's pin within that setup
uncertainty, and it may add the skew and delay that the table below allows.

.. list-table:: Chip-level allowances
   :header-rows: 1
   :widths: 14 26 60

   * - Clock
     - Jitter at the pin
     - Skew and delay that the chip may add
   * - clk_core
     - 0.25 ns
     - Any insertion, provided that the chip's AXI paths meet the AXI budget, which counts from
       the block's registers. The chip's timing with the models checks this.
   * - clk_mem
     - 0.3 ns, duty-cycle error included
     - Any insertion, because every SDRAM pin and the forwarded clocks are timed against clk_mem
       inside the block. The duty cycle counts because the forwarded clocks rise at the falling
       edge of clk_mem.
   * - lane0_ck to lane2_ck
     - as clk_mem
     - The paths from the block's pins to the balls of a lane's DQ, DQM and output enable pins,
       of the command pins and of its forwarded clock add to the lane spread of section 7.3, and
       must be matched.
   * - rck0 to rck2
     - 0.3 ns against clk_mem, with the duty-cycle error of clk_mem
     - Any phase at calibration. After calibration the phase may drift by at most 1 ns, the drift
       of the chip's pad paths on the forwarded clock and rck included. The board's round trip,
       the chip's pad paths included, must lie in the capture delay range of the specification
       (section 12.7). The paths from the balls to the block's pins of rckN and laneN_dq_i must
       be matched within the capture slack of section 7.3.
   * - hclk
     - 0.5 ns
     - Any insertion, provided that the chip's AHB paths meet the AHB budget.

The jitter of rck against clk_mem and the duty-cycle error of clk_mem share one allowance,
because the read token margin counts it once for both (specification, section 13.6). The board
and the clk_mem source must stay within it, or the margin left after calibration shrinks by the
excess.

5 Supplies and power grid
=========================

5.1 Supplies
------------

The block has one supply domain, with no power switch and no level shifter, at the voltages of
the corners in section 7.1. The supply nets are listed below.

.. list-table:: Supply nets
   :header-rows: 1
   :widths: 14 16 70

   * - Net
     - Use
     - Connects inside the block
   * - VDD
     - power
     - Standard cells, and both the periphery (VDD!) and the array (VDDARRAY!) supply of every SRAM
   * - VSS
     - ground
     - Standard cells and every SRAM (VSS!)

5.2 Supply pins
---------------

The grid has Metal1 rails under the rows, tied straight up to vertical TopMetal1 straps through
stacked vias, and horizontal TopMetal2 straps that cross them. Over every SRAM, Metal5 straps
cross the macro's supply pins and reach up to TopMetal1. The supply pins ``VDD`` and ``VSS`` are
every strap on TopMetal1 and TopMetal2, as listed below, with k counting from 0.

.. list-table:: Supply straps
   :header-rows: 1
   :widths: 13 11 9 32 35

   * - Layer
     - Direction
     - Width
     - Centre lines (um)
     - Extent (um)
   * - TopMetal1
     - vertical
     - 2.2 um
     - VSS x = 31.36 + 75.6 k, VDD x = 69.16 + 75.6 k, k up to 26, 27 straps of each net
     - From 18 to 22 um above the south edge, or from 9 to 27 um above the notch's north wall
       east of x = 1341.12, to 18 to 20 um below the north edge
   * - TopMetal2
     - horizontal
     - 2.2 um
     - VSS y = 32.5 + 75.6 k, VDD y = 70.3 + 75.6 k, k up to 17, 18 straps of each net
     - x 17.76 to 2045.76 for the 22 straps above y = 551.88, and x 17.76 to 1339.12 for the 14
       straps beside the notch

Each VDD strap therefore lies 37.8 um above or east of a VSS strap. The exact shape of every strap
is in the abstract and the pin list.

5.3 Joining the chip's grid
---------------------------

The block has no ring and no pads, and its current enters only through these straps. The chip's
grid must meet the following rules.

- It joins every TopMetal2 strap of both nets, because the block's IR drop was found with each of
  them held at the supply over its whole length.
- It has the block's strap pitch and the same spacing between VSS and VDD, and the block is
  placed so that its straps fall on the chip's tracks. Otherwise every joint needs a jog in the
  margin between the outline and the strap ends.
- It joins a strap either by continuing it or from above. A continuing strap has the same layer,
  width and centre line and runs into the outline until it overlaps the strap's end. A TopMetal2
  strap of the chip laid over the block between the block's own TopMetal2 straps joins the
  block's TopMetal1 straps of its net through TopVia2 where it crosses them, and must keep the
  kit's spacing to the block's TopMetal2 straps.
- It adds no supply wire on Metal1 to Metal5 over the outline, which the abstract obstructs.

5.4 Power and IR drop
---------------------

Run r10 found 25.8 mW for the block at the workload (typical corner), 8.0 mW of it in the clock
network, which is about 21.5 mA on each rail. The static drop inside the block was found with
ideal supplies on the TopMetal2 straps. The chip's limit is shared between the levels as listed
below, because their drops add.

.. list-table:: IR drop budget per rail (typical corner, 1.20 V)
   :header-rows: 1
   :widths: 52 24 24

   * - Item
     - VDD
     - VSS
   * - Limit of the chip
     - 3% (36 mV)
     - 3% (36 mV)
   * - Share of the block
     - 0.5% (6 mV)
     - 0.5% (6 mV)
   * - Drop inside the block, run r10
     - 0.18% (2.12 mV)
     - 0.09% (1.05 mV)
   * - Share of the chip, from its supply pads to the block's straps
     - 2.5% (30 mV)
     - 2.5% (30 mV)

Note that the drop along the block's own TopMetal2 straps is in the chip's share, because the
block's figure held them ideal. The chip's analysis therefore takes the straps from the block's
layout, not from the abstract.

6 Resets
========

The three reset inputs are active low. Each is asserted asynchronously in every domain whose
registers it clears, which acts at once and needs no clock, and is released there through a
two-flop reset synchroniser. A domain that only needs to know of another domain's reset sees it two
or three of its own clock edges later, through a two-flop synchroniser. The domains of each reset
are listed below.

.. list-table:: Reset ports
   :header-rows: 1
   :widths: 16 84

   * - Port
     - Domains
   * - rst_core_n
     - clk_core, the launcher's flags on clk_mem and the calibration results in each rck domain,
       and through synchronised levels the launcher's flush on clk_mem and the register port's
       ERROR response on hclk
   * - rst_mem_n
     - clk_mem and, through the launcher's lane clears, the three rck domains, and through a
       synchronised level the core's hold and replay on clk_core
   * - hresetn
     - hclk (the AHB front end), and through a synchronised level the register request on
       clk_core

The resets may be released in any order (interface, section 5). A domain leaves reset at the
second edge of its own clock after the release, and the clk_core side of the crossings then waits
for the launcher's flush on clk_mem, so every clock must run before software starts. What a reset
of one domain alone does is given in the specification (section 6) and at the ports in the
interface (section 6). The rules that concern the chip are these.

- ahb_readyout stays low for the first two hclk edges after hresetn rises, so a transfer driven
  there is held and taken at the third edge. A register access before the hclk side has seen
  rst_core_n released ends with ERROR (interface, section 6). Reading ID until it returns its
  reset value with OKAY covers both.
- ahb_readyout is low while hresetn is asserted, unlike the AHB-Lite rule (specification,
  section 6). If hresetn can be asserted while the AHB fabric runs, a transfer to the block in
  that time waits until the front end leaves reset.
- No refresh is issued while rst_core_n or rst_mem_n is asserted, nor after rst_core_n until
  software enables the controller again. The SDRAM keeps its data only within the retention time
  of the specification (section 12.10).
- Read calibration runs only in the first enable after rst_core_n and in an enable that changes
  CL, so a board whose return clock phase has drifted beyond the allowance of section 4.3 needs
  rst_core_n and a new enable.
- In test_mode every reset synchroniser is bypassed, and the reset ports reach the registers
  directly (section 9).

7 Timing views
==============

7.1 Corners and parasitics
--------------------------

Every view was made from the layout of release 1.1 at the three corners listed below. The kit's
extraction rules hold one nominal set of wire models. The typical SPEF is that extraction, and
the slow and fast SPEF scale its wire capacitance by 1.12 and 0.88 as the sign-off's maximum and
minimum RC corners do, with the resistance unscaled. Each model was written in a session with
only its own corner's libraries and SPEF loaded.

.. list-table:: Corners of the views
   :header-rows: 1
   :widths: 12 20 20 24 24

   * - Corner
     - Standard cells
     - SRAM macros
     - Parasitics
     - Models
   * - slow
     - 1.08 V, 125 C
     - 1.08 V, 125 C
     - ``mctl_slow.spef``, capacitance x 1.12
     - ``mctl_func_slow.lib``, ``mctl_shift_slow.lib``
   * - typical
     - 1.20 V, 25 C
     - 1.20 V, 25 C
     - ``mctl_typ.spef``, nominal
     - ``mctl_func_typ.lib``, ``mctl_shift_typ.lib``
   * - fast
     - 1.32 V, -40 C
     - 1.32 V, -55 C
     - ``mctl_fast.spef``, capacitance x 0.88
     - ``mctl_func_fast.lib``, ``mctl_shift_fast.lib``

The kit's fast SRAM views are characterized at -55 C, the nearest to the cells' -40 C. Sign-off
times both modes at all three corners. The files hold 34,657 nets. Summed over the nets, with
each coupling capacitance counted at both of its nets, they hold 345.1 pF (typical), 386.5 pF
(slow) and 303.7 pF (fast). The sign-off's own extraction of the same layout sums to 336.3 pF at
the typical corner, 2.6% less, so flat timing with these files is slightly pessimistic on wires.

7.2 Timing models
-----------------

Each model holds one cell ``mctl``. It was written from its mode's constraints without the port
drivers, because a driver in the constraints would be counted into every arc. A functional model
holds the arcs below.

- Setup and hold arcs from each clock to its input ports.
- Clock-to-output arcs that include the block's clock tree.
- Combinational arcs from clk_mem to the three forwarded clocks.
- Setup arcs of each reset port against the clocks of its domains, from the bound on the reset
  paths, and no hold or removal arc.
- Minimum and maximum clock tree paths, minimum pulse widths and minimum periods of the clock
  pins.

The shift models hold the same kinds of arc for scan shift, the scan ports included. The models
leave the following out.

- Every path inside the block, the clock-domain crossings included. These rest on the block's
  sign-off.
- The scan ports in the functional models, which the functional mode holds by case analysis.
- The forwarded clocks as clocks (section 4.1), the lane spread and the read token margin.
- Power. The models carry no power data, and section 5.4 gives the block's power.
- Crosstalk, which neither the block's sign-off nor the models analyse, and the scaling of wire
  resistance between corners.

The setup and hold arcs carry the block's 5% derate, and the clock-to-output arcs carry none.
They take the chip's derate like any cell, so a chip that times the block with a 5% derate counts
it once. Run r11 showed this on the slow functional model. With the chip's derate taken away, the
output groups moved by 54 to 165 ps and the input groups by 15 ps at most.

7.3 Lane pin timing
-------------------

``lane_skew.rpt`` gives for every lane pin its early and late times after the clk_mem edge that
launches it, at the slow, typical and fast corners. The report times the nominal extraction at
every corner. The spread of each lane, its forwarded clock included,
is summarized below. The specification's limit is 0.8 ns.

.. list-table:: Write side of each lane (run r10 layout)
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Lane
     - Spread slow (ns)
     - Spread typical (ns)
     - Spread fast (ns)
     - Result
   * - 0
     - 0.229
     - 0.144
     - 0.098
     - pass
   * - 1
     - 0.400
     - 0.237
     - 0.155
     - pass
   * - 2
     - 0.252
     - 0.154
     - 0.105
     - pass

The command pins have no spread limit of their own. Their spread with each forwarded clock is
reported, at most 0.284 ns (slow) with lane1_ck. The chip's paths from the block's pins to the
balls add to these spreads.

The read side gives, for each lane and corner, the rck insertion to the capture registers against
the DQ input paths, and the setup and hold slack of the capture against the input window at the
pins. The specification derives the bound on that difference (section 12.4), which is about
1.3 ns. The worst figures of each lane are listed below.

.. list-table:: Read side of each lane (run r10 layout)
   :header-rows: 1
   :widths: 16 16 28 20 20

   * - Lane
     - Corner
     - Late insertion less early DQ path, largest (ns)
     - Setup slack (ns)
     - Hold slack (ns)
   * - 0
     - slow
     - 0.863
     - 5.538
     - 0.829
   * - 1
     - slow
     - 0.605
     - 5.238
     - 1.080
   * - 2
     - slow
     - 0.614
     - 5.292
     - 1.059
   * - 0
     - typical
     - 0.563
     - 5.438
     - 1.040
   * - 1
     - typical
     - 0.393
     - 5.251
     - 1.207
   * - 2
     - typical
     - 0.397
     - 5.280
     - 1.197
   * - 0
     - fast
     - 0.386
     - 5.368
     - 1.160
   * - 1
     - fast
     - 0.265
     - 5.242
     - 1.280
   * - 2
     - fast
     - 0.267
     - 5.258
     - 1.276

The hold slack of a lane is the most that the chip's paths may delay its rck against its DQ
inputs, and the setup slack the most that they may delay the DQ inputs against its rck.

7.4 Model check
---------------

``make model-check`` times the port arcs of each model with the specification's budgets, in a
top that holds the block as its only instance, and compares the worst slack of each port and port
group with the block's own timing of the routed layout at the same corner and with the same SPEF.
``make handoff`` runs it for both modes. The tolerance is 30 ps at every port. It covers the
model's input pins, each of which is one lumped capacitance where the block has the RC net behind
the port driver, and the interpolation of the load between table points. A model written from the
wrong extraction misses by up to 139 ps, and one of a neighbouring corner by at least 582 ps.

Run r11 compared the six models of the r10 layout. Every group matched at every corner, with
72 rows passed in func and 84 in shift. The largest difference of one port, model less block,
is listed below for each mode (ps, worst of the three corners and of setup and hold).

.. list-table:: Models against the block (run r11)
   :header-rows: 1
   :widths: 40 30 30

   * - Port group
     - Func (ps)
     - Shift (ps)
   * - AXI inputs, outputs
     - -21.7, -15.1
     - -21.7, -15.1
   * - AHB inputs, outputs
     - -5.2, -3.5
     - -5.2, -3.4
   * - Read data, lanes 0 to 2
     - -5.8, -3.2, -4.5
     - -5.8, -3.2, -4.5
   * - Write outputs, lanes 0 to 2
     - -3.7, -2.6, -2.5
     - -9.3, -9.6, -9.5
   * - Command outputs
     - -2.4
     - -9.6
   * - Resets
     - +11.3
     - +10.8
   * - Scan inputs, outputs
     - untimed
     - -13.3, -15.2

The check counts the budgets from the clocks at the block's pins, because a model cannot give the
mean arrival at the registers that the specification counts from. The hold slack of the AXI, AHB
and scan inputs there is negative (-0.86 ns on AXI at the slow corner) and is no miss of the
specification's budgets. A chip whose clk_core tree reaches the block's pin early by the model's
clock tree path sees the budgets as the specification states them. The models also give up the
common clock path of the forwarded clocks, so they are pessimistic by 92 to 111 ps on the lane
write outputs and by 24 ps on the command outputs at the slow corner. A failing case of the check,
a slow model with 0.3 ns more setup on the lane 1 read pins and no arcs at axi_bready, fails the
two groups that it changed (``make model-check-fails``).

8 Software bring-up
===================

Software starts the block in the steps below. The registers and their fields are given in the
interface (sections 4.1 and 4.2), the rules for writing them in section 4.3, and the sequence at
the SDRAM pins in section 3.3.

.. list-table:: Bring-up
   :header-rows: 1
   :widths: 6 34 30 30

   * - Step
     - Action
     - Registers
     - Done when
   * - 1
     - Hold scan_en and test_mode at 0 and start clk_core, clk_mem and hclk. The return clocks
       follow clk_mem through the board.
     - none
     - every clock runs
   * - 2
     - Release rst_core_n, rst_mem_n and hresetn, in any order.
     - ID
     - ID reads its reset value with OKAY
   * - 3
     - Write the SDRAM timing, the scheduler and scrub settings, the fill range and the
       interrupt enables.
     - TIMING0, TIMING1, TIMING2, SCHED, SCRUB, FILL_LINES, IRQ_ENABLE
     - STATUS.LAUNCH_IDLE is 1 while the timing and fill registers are written
   * - 4
     - Set ENABLE, with COLD and FILL after power-up and with PATROL and HOTSPOT as wanted. The
       launcher then runs the power-up wait, the initialization, calibration and the fill.
     - CTRL
     - none
   * - 5
     - Wait for initialization, calibration and fill.
     - STATUS.INIT_DONE, CAL_DONE, FILL_DONE, READY
     - STATUS.READY is 1
   * - 6
     - Check calibration. A lane that failed, with or without rck, is declared dead by the end
       of calibration or at the first read, and its reads then end with SLVERR, so software treats
       CAL_FAIL as a fault of the board.
     - STATUS.CAL_FAIL, STATUS.DLINE_FAIL, CAL_RESULT
     - CAL_FAIL is 0 and every lane's fail bit is 0
   * - 7
     - Start AXI traffic and serve the interrupts.
     - IRQ_STATUS, LOG_STATUS, LOG_DATA_LO, LOG_DATA_HI, LOG_POP, CE_INDEX, CE_DATA
     - none

The SDRAM holds random data after power-up, which decodes as errors on first reads and under
patrol, so FILL must be set in the first enable after power-up (specification, section 13.2). The
fill covers lines 0 to FILL_LINES - 1, and software's time-out for READY must allow for it. Note
that the timing and fill settings, COLD and FILL are taken only while the launcher idles, so they
are written before ENABLE is set. CAL_RESULT shows for each lane the chosen delay, the token edge,
the fail flag and the devices that matched, so a dead device shows at once.

After rst_core_n software repeats steps 3 to 6 with COLD clear, which runs a warm initialization
and calibration, and leaves FILL clear unless the data is to be discarded. After rst_mem_n or
hresetn alone software does nothing, because the block recovers by itself and the configuration
is kept. The one exception is a memory reset during a start-up with FILL: when STATUS.FILL_DONE
reads 0 once READY returns, software asserts rst_core_n and repeats the start-up with FILL, because
the patrol retires the regions of lines that were never filled. Clearing ENABLE is allowed only while no AXI request is outstanding, and setting it again
runs a warm initialization without fill, which calibrates again only when TIMING0 now gives
another CL (interface, section 4.3).

9 Scan and test
===============

9.1 Test ports
--------------

The test ports lie on the west edge. Their use is listed below.

.. list-table:: Test ports
   :header-rows: 1
   :widths: 18 16 16 50

   * - Port
     - Func
     - Shift
     - Use
   * - scan_en
     - 0
     - 1
     - Shift enable of every chain, and the test enable of every clock gate
   * - test_mode
     - 0
     - 1
     - Bypasses every reset synchroniser, so that the reset ports reach the registers directly,
       and lets scan_out through
   * - scan_in[7:0]
     - any
     - data
     - Chain inputs, held by case analysis in the functional views
   * - scan_out[7:0]
     - 0
     - data
     - Chain outputs, gated to 0 while test_mode is 0

9.2 Chains
----------

Each of the eight chains stays inside one clock, so no lockup latch is needed, and no chain
inverts. The chains of run r10 are listed below.

.. list-table:: Scan chains (run r10)
   :header-rows: 1
   :widths: 20 40 40

   * - Chain
     - Clock
     - Flops
   * - 0, 1, 2
     - clk_core
     - 1,628, 1,628, 1,627
   * - 3
     - clk_mem
     - 723
   * - 4, 5, 6
     - rck0, rck1, rck2
     - 365 each
   * - 7
     - hclk
     - 96

The chains hold 6,797 flops. A load of the longest chain takes 1,628 shift cycles, which is
65.1 us at the shift period. The SRAMs are outside the chains and their BIST pins are tied off,
so scan does not test the memory arrays.

9.3 Tester budgets
------------------

``mctl_shift.sdc`` times the shift at the period of section 4.1 on every clock. Each port is timed
against the clock that it meets inside, counted from that clock's mean arrival at its registers.
The tester's budgets are listed below.

.. list-table:: Tester budgets in shift
   :header-rows: 1
   :widths: 30 70

   * - Ports
     - Budget
   * - Every data input, scan_in included
     - Changes from 0 to 10 ns after the rising edge of its clock
   * - Every data output, scan_out included
     - Valid from 10 ns before the next rising edge of its clock, and held until that edge
   * - scan_en, test_mode
     - At 1 while the chains shift, and changed only while the tester holds every clock
   * - rst_core_n, rst_mem_n, hresetn
     - Held still while the chains shift

The capture cycle is not a mode of the views. The crossings have no hold check in any mode, so a
capture pulse must be given to one clock at a time, or the patterns must ignore what a crossing
captures. The layout bounds the buffer trees of scan_en and test_mode like the reset paths, and
sign-off does not check that bound because both modes hold the two ports constant. The outputs
follow the contents of the chains while they shift, the SDRAM command pins included.

10 Not checked
==============

The items below were not checked on the layout of release 1.1, and the chip must cover them itself.

- Metal density. The block has no metal fill and its density rules were not run, so the chip's
  fill and density check must cover the outline.
- The inside of the SRAMs, which are black boxes in DRC and LVS. The kit's extra DRC rules found
  no marker on this layout and on release 1.0's (run r14).
- Crosstalk, current density in the grid, and dynamic IR drop.
- Scan capture timing. No test patterns are part of the hand-off.

11 Release 2.0, the 160 MHz grade
=================================

Release 2.0 is the block for the processor's 160 MHz part, with clk_core at 6.25 ns. Its RTL,
ports, registers and function are those of release 1.1, and it is a new layout of that RTL with
spare cells added. It takes release 1.1's place in the chip top without a change there. The
derivation of its budgets is given in the specification (section 15). Everything in sections 1 to
10 holds for release 2.0 except the items of this section and the figures that name a run, which
belong to the layouts of release 1.x.

11.1 Changes from release 1.1
-----------------------------

The items that change for the chip are listed below.

.. list-table:: Release 2.0 against release 1.1
   :header-rows: 1
   :widths: 24 34 42

   * - Item
     - Release 1.1
     - Release 2.0
   * - clk_core in func
     - 7.5 ns (133 MHz)
     - 6.25 ns (160 MHz). The jitter allowance at the pin stays 0.25 ns, and the chip's AXI paths
       keep 2.8 ns of the shorter period.
   * - Crossing bound in the constraints
     - 7.5 ns
     - 6.25 ns. A flat analysis of the chip keeps it with the block's other internal exceptions
       (section 2.3).
   * - Timing models, SDC and SPEF
     - written from the layout of release 1.1, timed at 133 MHz
     - written from the layout of release 2.0, timed at 160 MHz
   * - Netlist
     - no spare cells
     - with the spare cells of section 11.3
   * - Outline, notch, signal pins, supply pins, abstract
     - as in sections 1, 2.1, 3 and 5.2
     - unchanged. The pins of the 2.0 LEF equal those of release 1.1's LEF.
   * - TIMING1[23:8] for a 7.8 us refresh interval
     - 1040 (the default)
     - 1248. The default of 1040 gives 6.5 us.
   * - Power at the workload
     - 25.84 mW (run r13)
     - 29.34 mW (run r17), because clk_core runs faster

The clock latencies and skews of section 4.2, the scan chain lengths of section 9.2 and the power
of section 5.4 are figures of release 1.1's layout. Release 2.0's come from its own layout and
are given in its run record (run r17). At the slow corner its clk_core insertion is 1.272 ns with
0.172 ns of skew, and its clk_mem insertion 1.692 ns with 0.434 ns of skew. The static IR drop is
0.12%, and the block's share of the chip's drop stays 0.5% per rail (section 5.4).

11.2 Software
-------------

The ID register of release 2.0 reads as release 1.1's, because the RTL is the same, so software must
know the part's clk_core from the chip. Bring-up follows section 8. In step 3 software writes 1248
into TIMING1[23:8] for a refresh interval of 7.8 us. The default of 1040 gives 6.5 us, which is safe
and costs about 0.7% of sequential-read throughput, because the SDRAM is refreshed and patrolled
more often (specification, section 15.10). PATROL_DIV, HOT_WINDOW and the event log's timestamps
count refresh intervals, so they follow the interval that software sets. The retention limits of
section 6 are unchanged.

11.3 Spare cells
----------------

Release 2.0 carries spare cells, so that a later change of the block can be made in its metal and
via layers alone and the chip keeps the base masks of the block. Every spare has its inputs tied
to tie cells of its own cluster and its outputs open. The spares draw leakage only, start and end
no timed path, and are outside the scan chains, so they change nothing for the chip's timing or
test. A cluster holds two sg13g2_inv_1, two sg13g2_nand2_1, two sg13g2_nor2_1, one sg13g2_a21oi_1,
one sg13g2_mux2_1, one sg13g2_buf_2, one sg13g2_dfrbpq_1 and three sg13g2_tielo. The 75 clusters
(975 cells, 11,022 um2) are spread over the logic regions listed below (run r17).

.. list-table:: Spare cells by region
   :header-rows: 1
   :widths: 18 22 10 50

   * - Region
     - Name prefix
     - Clusters
     - Logic nearby
   * - South arm
     - ``spare_south_``
     - 32
     - lane I/O registers and capture FIFOs, launcher, encoder, lane alignment and decoder
   * - Corridor
     - ``spare_corridor_``
     - 24
     - R register and slice, scheduler and queue, buffer control, RMW merge, register file
   * - Narrow arm
     - ``spare_arm_``
     - 19
     - AXI AW, W, AR and B slices, scrubber

Every spare, with its master and place, is in the netlist and the final DEF of release 2.0 under
its ``spare_`` name, and the project's floorplan check prints their count. A metal-only change
that uses a spare flop connects its clock to a nearby clk_core leaf.

12 Release 2.1, reads end when a return clock stops
===================================================

Release 2.1 is release 2.0 with one change: a lane whose return clock stops, or that stops
delivering read beats, is declared dead, and the reads that need it end with SLVERR instead of
waiting for it (specification, section 16; interface specification, section 8). It is made in the
metal and via layers of release 2.0's layout alone, from its spare cells, so every base-layer mask
of release 2.0 stays, and the block drops into release 2.0's place in the chip top with no change
there. Everything in section 11 holds for release 2.1 except the items below.

12.1 Changes from release 2.0
-----------------------------

The items that change for the chip are listed below.

.. list-table:: Release 2.1 against release 2.0
   :header-rows: 1
   :widths: 24 34 42

   * - Item
     - Release 2.0
     - Release 2.1
   * - A lane's rck stops after calibration
     - every read waits for the lane, and the AXI read channel stops
     - the lane is declared dead within six clk_core cycles, and reads end with SLVERR
   * - STATUS[9:7]
     - reads 0
     - LANE_DEAD[2:0], one bit per lane, cleared only by rst_core_n
   * - IRQ_STATUS.CAL_FAIL
     - set when calibration fails
     - also set one cycle after each LANE_DEAD bit sets
   * - Base layers, outline, pins, abstract
     - as in section 11
     - unchanged; the pins of the 2.1 LEF equal those of release 2.0's LEF
   * - Timing models, SDC and SPEF
     - written from the layout of release 2.0
     - written from the ECO layout; the SDC names the ECO's three rck synchronisers by their
       spare flops (crossings bounded as all others)
   * - Clock insertion and skew, slow corner
     - clk_core 1.272 and 0.172 ns, clk_mem 1.692 and 0.434 ns, rck 0.755 to 0.923 and 0.077 to
       0.271 ns (run r17)
     - clk_core 1.277 and 0.313 ns, clk_mem 1.706 and 0.439 ns, rck 0.757 to 0.923 and 0.077 to
       0.271 ns (run r20); the ECO's flops on the level above the leaves widen clk_core's skew
   * - Power at the workload, static IR drop
     - 29.34 mW, clock 9.98 mW; 0.12%
     - 30.02 mW, clock 10.12 mW; 0.12% (run r20)
   * - Model check of the timing views
     - 72 rows in func and 84 in shift passed
     - 72 rows in func and 84 in shift passed (run r20)

12.2 Software
-------------

Bring-up is that of section 11.2. Software that enables IRQ_STATUS.CAL_FAIL is told of a dead lane
by the interrupt; it then reads STATUS.LANE_DEAD and follows the procedure of the interface
specification (section 8.3). In short, reads return SLVERR and their data must not be used, writes
of whole lines still complete, and the event log and the CE table keep the record from before the
failure, with one new log entry (a DE of a first read) for the first lost line. Once the board's
clock is back, software asserts rst_core_n and runs the start-up sequence without COLD and FILL:
calibration runs again, LANE_DEAD reads 0, and the SDRAM content is kept.

12.3 Spare cells used and left
------------------------------

The change uses 199 of release 2.0's spare cells (run r19). The spares left, by region and kind,
are listed below; each region also keeps its tie cells. Where the change took every input that a
tie cell drove, that tie was given one unused spare input from another tie (47 ties, run r20), so
every tie still drives a load. Five of those inputs come from the next cluster of the same region
(south arm, clusters 20 to 22 and 30), which lie 110 to 140 um away; every unused
spare input is still tied low.

.. list-table:: Spare cells left in release 2.1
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
     - 49
     - 52
     - 45
     - 25
     - 22
     - 12
     - 5
   * - Corridor
     - 28
     - 35
     - 35
     - 20
     - 21
     - 11
     - 9
   * - Narrow arm
     - 36
     - 38
     - 38
     - 19
     - 19
     - 17
     - 15

551 spares are left, 29 of them flops. The south arm, where the lanes, E0 and the decoder lie, has
five spare flops left, so a further metal-only change there has little room for registers. The
ECO's flops are outside the scan chains, which costs the scan test the stuck-at faults of the
dead-lane logic (46 flops and 153 gates); section 9 holds for every other cell.

13 Release 2.2, power recovery at 160 MHz
=========================================

Release 2.2 has release 2.1's function, cycle for cycle at every port, on a new base-layer layout
that draws about a third less power (specification, section 17). Its outline, notch, pins, pin
order and supply pins are those of releases 1.1 to 2.1, and the pins of its LEF equal release
2.0's, so it drops into their place in the chip top with no change there. Everything in sections
11 and 12 holds for release 2.2 except the items below.

13.1 Changes from release 2.1
-----------------------------

The items that change for the chip are listed below.

.. list-table:: Release 2.2 against release 2.1
   :header-rows: 1
   :widths: 24 34 42

   * - Item
     - Release 2.1
     - Release 2.2
   * - Function at the ports and registers
     - as in section 12
     - unchanged (the lockstep of every bench run with release 2.1 shows no difference)
   * - Base layers, outline, pins, abstract
     - release 2.0's
     - new base layers; outline, pins and pin order unchanged; 605 LEF pins equal release 2.0's
   * - Power at the workload, whole run (typical corner)
     - 30.02 mW, clock network 10.12 mW
     - 19.16 mW, clock network 6.36 mW (run r33)
   * - Power in the sustained-read window
     - 41.01 mW, clock network 10.63 mW
     - 33.10 mW, clock network 8.01 mW
   * - Clock insertion and skew, slow corner
     - clk_core 1.277 and 0.313 ns, clk_mem 1.706 and 0.439 ns, rck 0.757 to 0.923 and 0.077 to
       0.271 ns
     - clk_core 1.254 and 0.349 ns, clk_mem 1.536 and 0.299 ns, rck 0.770 to 0.922 and 0.156 to
       0.230 ns
   * - Clock gates, clk_core registers behind a gate
     - 206, 3,363 of 4,926
     - 239, 4,502 of 4,944
   * - Scan chains
     - 6,797 scan flops on 8 chains; ECO 2's 46 spare flops off the chains
     - 6,867 scan flops on 8 chains, ECO 2's registers among them; only the spare cells are off
       the chains
   * - Timing views
     - written from the ECO layout
     - written from the 2.2 layout; the SDC names the rck monitors' synchronisers by their RTL
       registers
   * - Model check of the timing views
     - 72 rows in func and 84 in shift passed
     - 71 of 72 in func and 83 of 84 in shift; axi_wdata[8] setup at the slow corner is 31.3 ps
       pessimistic in the model, against the check's 30 ps (section 7.4)
   * - Static IR drop
     - 0.12%
     - 0.11% (run r33)

The chip's supply current falls with the power: about 16 mA on each rail at the workload, against
25 mA in release 2.1. Note that the block's power now depends on its traffic far more than
before, because most of its registers are clocked only while their unit works: the whole-run
figure, of a run that is mostly the power-up wait, is 42% under the sustained-read figure, where
release 2.1's was 27% under. A chip-level power budget must therefore take the sustained-read
figure.

13.2 Power by unit and kind
---------------------------

The block's power at the workload is listed below by kind and by unit, for releases 2.1 and 2.2,
over the whole workload run and over the sustained-read window (run r33; at tag v2.2 the
generated document Power of releases 2.1 and 2.2 gives every table). Macro power is sign-off's, which weights each
access's energy by the duties of the enable pins, and the clock pins of flops are an estimate
from the Liberty energy of the pin.

.. list-table:: Power by kind (mW)
   :header-rows: 1

   * - Kind
     - 2.1, whole run
     - 2.2, whole run
     - 2.1, sustained reads
     - 2.2, sustained reads
   * - Clock network
     - 10.12
     - 6.36
     - 10.63
     - 8.01
   * - Clock pins of flops
     - 13.94
     - 7.00
     - 14.48
     - 9.29
   * - Sequential, data side
     - 3.85
     - 3.71
     - 6.25
     - 6.17
   * - Combinational
     - 1.26
     - 1.24
     - 2.70
     - 2.67
   * - Macros
     - 0.85
     - 0.85
     - 6.95
     - 6.96
   * - Leakage
     - 0.01
     - 0.01
     - 0.01
     - 0.01
   * - Total
     - 30.02
     - 19.16
     - 41.01
     - 33.10

.. list-table:: Power by unit (mW)
   :header-rows: 1

   * - Unit
     - 2.1, whole run
     - 2.2, whole run
     - 2.1, sustained reads
     - 2.2, sustained reads
   * - Read path (u_rpath)
     - 13.55
     - 10.22
     - 22.90
     - 22.18
   * - Launcher (u_launch)
     - 3.28
     - 2.75
     - 3.51
     - 3.27
   * - Scheduler (u_sched)
     - 2.85
     - 1.17
     - 3.07
     - 1.53
   * - Scrubber (u_scrub)
     - 2.28
     - 0.75
     - 2.36
     - 0.81
   * - AXI front end (u_axi)
     - 2.08
     - 1.33
     - 3.02
     - 2.31
   * - Write path (u_wpath)
     - 1.25
     - 0.37
     - 1.32
     - 0.41
   * - Register port (u_regs)
     - 0.56
     - 0.26
     - 0.57
     - 0.27
   * - Reset synchronisers
     - 0.12
     - 0.12
     - 0.12
     - 0.12
   * - Spare cells (ECO 2's logic in 2.1)
     - 0.55
     - 0.00
     - 0.64
     - 0.00
   * - Shared clock branches
     - 3.49
     - 2.19
     - 3.50
     - 2.20

13.3 Coarse clock gates
-----------------------

Release 2.2 adds 26 coarse clock gates ahead of the existing bank gates. Each is an
``mctl_clock_gate`` whose test enable is scan_en, so every gate passes in scan shift, and each
enable is high in every cycle at whose end a register behind it would load a new value, so no
gate adds a cycle of latency. The gates are listed below with their enables. Wake-up "same edge"
means that the register loads at the first edge after the enable rises, as in release 2.1.

.. list-table:: Coarse clock gates of release 2.2
   :header-rows: 1
   :widths: 34 10 36 20

   * - Gate
     - Clock
     - Enable
     - Wake-up
   * - u_rpath.u_e0_gate
     - clk_core
     - a beat popped from the capture FIFOs
     - same edge
   * - u_rpath.u_e1_gate, u_e2_gate, u_e3_gate
     - clk_core
     - the previous stage's valid, or the decoder wake count after a reset (E3 also on a change
       of a dead-lane flag)
     - one stage after the previous
   * - u_rpath.u_report_gate
     - clk_core
     - a line done
     - same edge
   * - u_rpath.u_return.u_generator_gate
     - clk_core
     - a line held, a buffer read, a beat arriving or an AR pushed
     - same edge
   * - u_rpath.u_return.u_rbuf_lo and u_rbuf_hi read data, u_scrub.u_event_log and u_ce_table
       read data, u_wpath.u_wbuf_tag A-port read data
     - clk_core
     - a read at the previous edge, or the first edge after reset
     - the edge after the read
   * - u_sched.u_age_gate, u_depend_gate, u_state_gate, u_wif_gate
     - clk_core
     - an allocation, a blocked entry, an entry event or an entry ready to issue, a write append
     - same edge
   * - u_sched.u_wblines.u_line_gate
     - clk_core
     - an allocation, a B sent, a burst driven or a write-back cancelled
     - same edge
   * - u_scrub.u_walk.u_walk_gate, u_scrub.u_log.u_log_gate
     - clk_core
     - a refresh tick, a request, a table scan or a retire; a log pop, prefetch or entry
     - same edge
   * - u_axi.u_bqueue.u_line_gate
     - clk_core
     - a write result, or a ready head
     - same edge
   * - u_wpath.u_done_gate, u_delay_gate
     - clk_core
     - the last W beat, clearing, a done report; a tag access in its pipeline
     - same edge
   * - u_wpath.u_wbuf_lo, u_wbuf_hi and u_wbuf_tag B-port read data
     - clk_mem
     - a read at the previous edge, or the first edge after rst_mem_n
     - the edge after the read
   * - u_launch.u_exec.u_timer_gate, u_row_gate
     - clk_mem
     - a bank or command counter running, an operation held; a command issued
     - same edge

The AXI and AHB readies, the CE table and log clearing, the capture FIFOs, the rck monitors and
every register that another domain's reset changes stay on ungated clocks. For the chip this
means that the block's clock load on clk_core changes from cycle to cycle with its traffic; the
clock pin's capacitance and the insertion delay do not.

13.4 Spare cells
----------------

Release 2.2 carries the spare cells of release 2.0 again, all of them unused: 75 clusters of the
mix of section 11.3 (975 cells), with every input tied and every output open, outside the scan
chains. They are listed below by region. Each cluster has free loads on a clk_core leaf with no
clock gate above it within 120 um of its flop, so that a later metal-only change can clock a
spare flop from a running clock. To give every cluster that room, 36 clusters stand beside
ungated clk_core registers rather than on release 2.0's even grid, up to 291 um from it.

.. list-table:: Spare cells of release 2.2 by region
   :header-rows: 1
   :widths: 22 22 12 44

   * - Region
     - Name prefix
     - Clusters
     - Free loads on ungated clk_core leaves within 120 um, per cluster
   * - South arm
     - ``spare_south_``
     - 32
     - 1 to 15, median 7
   * - Corridor
     - ``spare_corridor_``
     - 24
     - 3 to 14, median 7
   * - Narrow arm
     - ``spare_arm_``
     - 19
     - 1 to 12, median 4

14 Release 2.3, repairs of release 2.2
======================================

Release 2.3 is release 2.2 with seven repairs of its RTL, laid out afresh with release 2.2's
floorplan, pins and settings, but for the clock gates of clk_mem and the rck clocks, which stand at
their registers (runs r35 and r36). Its outline, notch, pins, pin order and supply pins are those
of releases 1.1 to 2.2, and the pins of its LEF equal release 2.0's, so it drops into their place
in the chip top with no change there. Everything in sections 11 to 13 holds for release 2.3 except
the items below; the figures of section 13 (counts of cells and registers, power, spare clusters)
are release 2.2's, and section 14.1 gives release 2.3's where they were measured. The generated
document Power of releases 2.1 and 2.3 gives release 2.3's power by unit and kind in every table
of section 13.2, and section 14.3 gives its spare cells. ``make lp-handoff`` writes release 2.3's
views into ``build/lp160/handoff/``.

14.1 Changes from release 2.2
-----------------------------

The items that change for the chip and its software are listed below. Interface section 6 gives
the reset figures in full.

.. list-table:: Release 2.3 against release 2.2
   :header-rows: 1
   :widths: 24 34 42

   * - Item
     - Release 2.2
     - Release 2.3
   * - A lane that fails calibration while its rck runs
     - never declared dead; 6 to 10 of 128 read beats leave OKAY with wrong data
     - declared dead (STATUS.LANE_DEAD, IRQ_STATUS.CAL_FAIL); every beat that needs it ends with
       SLVERR
   * - ENABLE again after TIMING0.CL changed
     - warm initialization keeps the old lane delays, and every read beat leaves OKAY with the
       data of another beat
     - the warm initialization calibrates again at the new CL; STATUS.CAL_DONE reads 0 until it
       ends
   * - rst_core_n early in an armed WRITE burst
     - the burst may leave partly injected
     - the burst is injected whole
   * - TIMING0 tWR field 0
     - PRECHARGE 7 clk_mem cycles after the WRITE
     - acts as 1, PRECHARGE at least 8 cycles after the WRITE
   * - rst_mem_n or rst_core_n alone in mid-traffic
     - the other domain read the reset's assertion as data, so one reset edge could lose an AR,
       misroute later R bursts or let the launcher execute stale operations
     - each domain reads the other's reset only as a synchronised level; the figures of
       interface section 6 hold at every reset time
   * - AHB access cut by a core reset
     - a pulse shorter than an hclk period could end a dropped access with OKAY
     - OKAY exactly when the core carried the access out, ERROR when a reset dropped it, for a
       reset of any length
   * - Capture FIFOs
     - 8 words of 32 bits per lane
     - 16 words per lane, for the backstop's level rule (specification, section 16.3)
   * - Base layers, outline, pins, abstract
     - release 2.2's layout
     - new base layers; outline, pins and pin order unchanged; 605 LEF pins equal release 2.0's
   * - Power at the workload, whole run (typical corner)
     - 19.16 mW, clock network 6.36 mW
     - 22.19 mW, clock network 7.11 mW (run r36)
   * - Power in the sustained-read window
     - 33.10 mW, clock network 8.01 mW
     - 36.19 mW, clock network 8.70 mW
   * - Clock insertion and skew, slow corner
     - clk_core 1.254 and 0.349 ns, clk_mem 1.536 and 0.299 ns, rck 0.770 to 0.922 and 0.156 to
       0.230 ns
     - clk_core 1.421 and 0.372 ns, clk_mem 1.954 and 0.445 ns, rck 0.955 to 1.443 and 0.080 to
       0.330 ns
   * - Scan chains
     - 6,867 scan flops on 8 chains
     - 7,671 scan flops on 8 chains; only the spare cells are off the chains
   * - Spare cells
     - 75 clusters, 975 cells
     - 76 clusters, 988 cells (1.5% of the larger standard-cell area)
   * - Model check of the timing views
     - 71 of 72 rows in func and 83 of 84 in shift
     - 72 of 72 in func and 84 of 84 in shift (run r36)
   * - Static IR drop
     - 0.11%
     - 0.10% (run r36)

The supply current rises with the power, to about 18.5 mA on each rail at the workload and 30 mA
under sustained reads. The clock gates of clk_mem and the rck clocks now stand at their registers,
which changes no enable and no wake-up of section 13.3.

14.2 Software
-------------

Bring-up is that of section 11.2, with three differences. A lane that fails calibration now sets
its STATUS.LANE_DEAD bit and IRQ_STATUS.CAL_FAIL, so software handles it as a dead lane (interface
specification, section 8); if all three lanes fail, none is declared and reads wait, so software
reads STATUS.CAL_FAIL before it starts traffic. Software that changes TIMING0's CL writes it while STATUS.LAUNCH_IDLE is
1 and sets ENABLE again, and the warm initialization then calibrates again, so STATUS.READY comes
later than after a warm initialization at the same CL. An AHB access that ends with ERROR during a
core reset had no effect and may be repeated once the core is out of reset, and one that ends with
OKAY took effect, whatever the length of the reset pulse.

14.3 Spare cells
----------------

Release 2.3 carries 76 spare clusters of the mix of section 11.3 (988 cells, 1.5% of the larger
standard-cell area), all unused, with every input tied and every output open, outside the scan
chains. Each has free loads on an ungated clk_core leaf within 120 um of its flop. To give every
cluster that room, 34 clusters stand beside ungated clk_core registers rather than on release
2.0's even grid, up to 372 um from it (run r38).

.. list-table:: Spare cells of release 2.3 by region
   :header-rows: 1
   :widths: 22 22 12 44

   * - Region
     - Name prefix
     - Clusters
     - Free loads on ungated clk_core leaves within 120 um, per cluster
   * - South arm
     - ``spare_south_``
     - 28
     - 1 to 16, median 7.5
   * - Corridor
     - ``spare_corridor_``
     - 30
     - 1 to 17, median 8
   * - Narrow arm
     - ``spare_arm_``
     - 18
     - 3 to 14, median 8

.. =============================================================================
.. r16_g160_layout.rst : layout of the 160 MHz grade
.. =============================================================================

=========================================
Run r16: layout of the 160 MHz grade
=========================================

1 What was run
==============

The grade's layout was built from synthesis of release 1.1's RTL with the grade's constraints,
through release 1.x's floorplan and flow stages, at four threads (``make g160-gds``). Each attempt
below changed one thing at the cause that the one before it showed, and was judged at placement or
on the routed layout by ``make g160-timing-classes`` (worst slack by path class, func, slow
corner), then by sign-off. Spare cells (75 clusters, 975 cells) were part of every attempt.

2 Attempts
==========

2.1 Release 1.x's flow at 6.25 ns
---------------------------------

At placement, with ideal clocks, the SRAM reads were the only class to fail: -0.430 ns, with 58 of
the 208 DOUT registers failing. Every other class kept at least +0.039 ns. The worst path was::

   u_scrub.u_event_log.u_ram/A_DOUT[39]   5.535   (access, derated)
   max_cap11970/X (sg13g2_buf_2)          0.301   0.091 pF of wire
   rebuffer3355/Y (sg13g2_inv_2)          0.177
   rebuffer3354/Y (sg13g2_inv_4)          0.076
   rdata[39]/D (sg13g2_sdfrbpq_1)         6.094   required 5.665

The placer had pulled the DOUT register towards its loads in the register read mux, and repair
had then buffered the long DOUT net. The attempt was not routed.

2.2 DOUT registers at their macro pins
--------------------------------------

``flow/macro_registers.tcl`` places every register whose D is a DOUT under its pin in the macro's
channel, three rows deep, before global placement, and holds it there while the rest is placed;
the detailed placer then makes the places legal. At placement the SRAM reads rose to +0.122 ns,
with the DOUT wired straight to the register. On the routed layout they were back at -0.023 ns,
with 7 registers failing, and every other class kept at least +0.433 ns::

   clkbuf_7_2__f_clk_core/X (sg13g2_buf_16)   1.277
   clkbuf_leaf_49_clk_core/X (sg13g2_buf_1)   1.462   0.161 ns edge
   u_rbuf_hi.u_ram/B_CLK                       1.462
   u_rbuf_hi.u_ram/B_DOUT[18]                  7.115   access 5.652
   b_rdata[18]/CLK                             7.558   (next edge)
   slack                                      -0.023

The tree builder had given the macro's clock pin a leaf buffer of its own. It clocked the macro
only 0.1 ns before the register, and its slow edge lengthened the access by about 0.1 ns.

2.3 Macro clocks ahead of their DOUT registers
----------------------------------------------

``flow/macro_clocks.tcl`` runs after the tree is built, ahead of timing repair. It moves each macro
clock pin up the tree, across one buffer or two inverters at a time, until the pin arrives 0.2 ns
before the earliest of its DOUT registers or the net above is at the fanout limit of 8. It
removes the leaf buffers that are left without a load. It made 18 moves and removed 9 buffers. The
macros' address, data and enable inputs pay for the lead from slack of more than 0.8 ns. Sign-off's
slack group then passed in both modes at every corner, with setup +0.070 ns (func, slow, an event
log read) and hold +0.070 ns (fast).

The whole sign-off run of this layout gave 29 passed, with two failures. frozen failed on
``pins`` (483 pins changed) and ``pin_order`` (440 changes), because the IO placer had placed the
pins afresh for the new placement. record failed, because runs/signoff.csv had no row for the
level yet. DRC, LVS, equivalence, the RTL comparison, gate-level simulation, coverage and mutants
passed with the spare cells in the netlist.

2.4 Release 1.1's pins
----------------------

``flow/pins_from.tcl`` replaces the IO placement hook in the grade's flow. It places every signal
pin with the layer, shape and place that it has in release 1.1's final DEF, and stops if a pin is
missing or is not one rectangle. The floorplan check with ``--pins-from`` then found all 603
signal pins equal to release 1.1's, and sign-off's frozen check passed. The flow's own timing of
the routed layout read +0.165 ns of setup and +0.038 ns of hold.

Sign-off's antenna check failed on one net::

   fail nets: 1 nets break an antenna rule: net10166 on Metal3 at
   u_scrub.u_event_log.u_ram/A_ADDR[3] (ratio 204.70, at most 200.00)

The router's own check had passed it. The grade's global routing stage now repairs every net
within 10% of the limit (``flow/antenna_margin.tcl``), which added 7 diodes. Sign-off's antenna
check then passed, and setup and hold moved by 3 ps and 1 ps in the flow's timing.

2.5 Register read mux
---------------------

Sign-off of the layout of section 2.4 passed (SIGNOFF PASS, setup +0.161 ns, hold +0.051 ns). Its
AHB read-data crossing into ``u_regs.ack_rdata`` met the 6.25 ns bound by 1.07 ns, but through
the same fault as release 1.x's run r05: single-strength gates of the read mux driving wires
across the spread register file::

   u_regs.u_ahb.hold_addr[5]/Q (sg13g2_sdfrbpq_2)    0.636
   ...
   _28720_/Y (sg13g2_a22oi_1)      0.123 pF   1.349   slew 1.604 ns
   _28722_/Y (sg13g2_nand4_1)                 0.582
   _28732_/Y (sg13g2_inv_1)        0.086 pF   0.428
   ack_rdata[13]/D                            4.703   required 5.776

``flow/read_mux.tcl`` runs after the tree is built, with the macro clocks. Every gate in the fan-in
of ``ack_rdata`` whose net spans more than 100 um gets a sg13g2_buf_4 beside it, which drives the
long wire, and the buffers are kept from being sized down by the repair that follows. At 150 um and
without that hold, 119 buffers were placed and repair sized them down to sg13g2_buf_1, which left
an a22oi_1 driving 88 fF and the crossing at 4.99 ns. At 100 um, 169 buffers stay sg13g2_buf_4, and
the crossing takes 4.40 ns in the flow's extraction. The rest of the layout kept its figures
(setup +0.161 ns, hold +0.072 ns in the flow's timing). This layout is the one that run r17 signs
off.

3 Before and after
==================

The table lists the SRAM read class and the worst other class in func at the slow corner, from
``make g160-timing-classes`` (sign-off's figures in section 2.3).

.. list-table:: SRAM reads through the attempts, func, slow corner
   :header-rows: 1
   :widths: 30 17 17 12 24

   * - Attempt
     - Stage
     - SRAM reads
     - Failing
     - Worst other class
   * - release 1.1's layout (run r15)
     - routed
     - -0.174
     - 69
     - -0.007 (clk_core)
   * - 2.1 release 1.x's flow
     - placed
     - -0.430
     - 58
     - +0.039
   * - 2.2 DOUT registers at the pins
     - placed
     - +0.122
     - 0
     - +0.111
   * - 2.2 DOUT registers at the pins
     - routed
     - -0.023
     - 7
     - +0.433
   * - 2.3 macro clocks
     - routed
     - +0.073
     - 0
     - +0.433
   * - 2.4 release 1.1's pins, diodes
     - routed
     - +0.162
     - 0
     - +0.401 (AXI); ack_rdata +1.074 (sign-off SPEF)
   * - 2.5 read mux buffers
     - routed
     - +0.161
     - 0
     - see run r17

Global routing ended with 2 tracks of overflow on 2 gcell edges, and detailed routing with no
marker. No violation was left for the scripted ECO stage on the routed database, which passed the
layout through unchanged (its hold margin is 0.03 ns, and the final layout held 0.072 ns). The
antenna margin added 4 diodes to the final layout, after the 25 of the stock repair.

4 Not done
==========

No RTL change was needed, so none was made. The read mux was sized, not placed together: its
gates stay beside the registers they read. The macro placement and channels are release 1.x's.

.. =============================================================================
.. r11_handoff_models.rst : hand-off timing models against the routed block
.. =============================================================================

=================================================
Run r11: hand-off timing models against the block
=================================================

1 What was compared
===================

The six timing models that ``make handoff`` writes from the r10 layout were timed against the
block itself. They are ``mctl_func_{slow,typ,fast}.lib`` and ``mctl_shift_{slow,typ,fast}.lib``,
each written in a session of its own from the mode's constraints without the port drivers, with
its corner's libraries and parasitics. The typical SPEF is the nominal extraction, and the slow
and fast SPEF scale its wire capacitance by 1.12 and 0.88. The final DEF was not rebuilt (md5
fa325c26e1115dec3d749016cdc7a07f).

The check ran as the last step of the hand-off, with the scripts of commit eb676e3::

   make handoff FLOW_THREADS=4

It ran ``make model-check``, which runs ``scripts/model_check.py`` once for each mode. At every
corner one timer session reads that corner's cell and SRAM libraries, the model, the abstract
LEF and a top that holds one instance of the model. A second session reads the final DEF with the
SPEF that the model was written from. Both apply the same budgets and record the worst setup and
hold slack of every port, and the port groups are compared. The views were already up to date, so
the run consisted of the hand-off checks alone. It took 11 min 8 s on a shared machine, of which
the model check took 189 s for func and 196 s for shift at four threads. An earlier
``make handoff``, which wrote every view afresh from the final DEF and compared the functional
models only, took 6 min 0 s.

2 Budgets and derates
=====================

The functional budgets are the specification's, with the lane clocks generated as clk_mem
inverted at their pins. In shift every clock runs at 40 ns, scan_en and test_mode are held at 1,
and every port has the tester's budget of a quarter period (10 ns maximum, 0 ns minimum) against
the clock that it meets inside. The scan ports follow their chains, with chains 0 to 2 on clk_core,
3 on clk_mem, 4 to 6 on rck0 to rck2 and 7 on hclk. The write data, masks and command meet
clk_mem in shift, and no port is timed against a forwarded clock. In both modes the resets are
bounded by 7.5 ns to the registers of every clock, with the capture clock's latency counted, and
have no hold check. Both sides use the specification's port driver (sg13g2_buf_4) and load
(10 fF).

The specification counts the AXI and AHB budgets and every tester budget from the mean clock
arrival at the registers, which a model cannot give. Here they count from the clock at the pin,
so the setup slack of those inputs is higher and their hold slack lower by the mean insertion,
and the reverse for the outputs. The negative hold slack of the AXI, AHB and scan inputs below,
and of the read data in shift, is therefore no miss of the specification's budgets. The hand-off
constraint sessions, which use the mean arrival, gave a worst hold slack of +0.18 ns in both modes
at the slow corner, and sign-off timed both modes in r10.

Note that the library's setup and hold arcs at the D pin of the scan flops carry no condition on
the scan enable. With scan_en at 1 the timer still times the functional data inputs, in the block
and in the shift models alike, so the functional groups of shift follow the same paths as in
func.

Both sides derate cell and net delays by 5% and leave timing checks as they are. This counts
the same thing only if the models' setup and hold arcs carry the block's derate and their delay
arcs carry none. One more model session at the slow corner, with the derate taken out of a copy
of the functional budgets, moved the worst slack of each group against the block as listed below.
The input groups move by the derate of the top's port driver only, so the derate of the block is
in their setup and hold arcs, and the output groups move by the full derate of their delay arcs.

.. list-table:: Functional model without the top's derate against the block, slow corner (model minus block, ps)
   :header-rows: 1
   :widths: 40 30 30

   * - Group
     - Setup
     - Hold
   * - AXI in, AHB in, lane reads, resets
     - -2.5 to +17.3
     - -0.4 to +3.0
   * - AXI out
     - +108.1
     - +98.8
   * - AHB out
     - +57.4
     - +54.5
   * - Lane writes, command
     - +163.8 to +169.7
     - +158.3 to +167.1

Common path pessimism removal is off on both sides, because a model cannot know the clk_mem path
that its output arcs share with the forwarded clocks. The block's credit for that path is given
in section 6.

3 Results
=========

Every group matched at every corner in both modes, and the check ended with::

   model_check func: 72 passed, 0 failed
   model_check shift: 84 passed, 0 failed

The slack of the models in the functional mode is listed below. The last column gives the largest
difference of one port between model and block (model minus block) over the three corners and
both checks.

.. list-table:: Functional models (slack in ns, slow / typ / fast)
   :header-rows: 1
   :widths: 16 8 28 28 20

   * - Group
     - Ports
     - Setup
     - Hold
     - Largest difference (ps)
   * - AXI in
     - 168
     - 2.696 / 3.369 / 3.760
     - -0.855 / -0.570 / -0.404
     - -21.7
   * - AXI out
     - 82
     - 1.876 / 2.902 / 3.484
     - 1.600 / 0.974 / 0.617
     - -15.1
   * - AHB in
     - 51
     - 9.716 / 10.010 / 10.201
     - -0.178 / -0.130 / -0.107
     - -5.2
   * - AHB out
     - 35
     - 9.238 / 9.724 / 9.999
     - 0.945 / 0.567 / 0.353
     - -3.5
   * - Lane 0 read
     - 32
     - 5.548 / 5.434 / 5.356
     - 0.809 / 1.050 / 1.184
     - -5.8
   * - Lane 1 read
     - 32
     - 5.234 / 5.249 / 5.238
     - 1.073 / 1.212 / 1.291
     - -3.2
   * - Lane 2 read
     - 32
     - 5.295 / 5.280 / 5.258
     - 1.043 / 1.198 / 1.284
     - -4.5
   * - Lane 0 write
     - 40
     - 0.808 / 0.956 / 1.038
     - 3.435 / 3.443 / 3.448
     - -3.7
   * - Lane 1 write
     - 40
     - 0.615 / 0.853 / 0.977
     - 3.463 / 3.452 / 3.457
     - -2.6
   * - Lane 2 write
     - 40
     - 0.786 / 0.949 / 1.037
     - 3.426 / 3.428 / 3.439
     - -2.5
   * - Command
     - 20
     - 0.738 / 0.916 / 1.014
     - 3.419 / 3.421 / 3.430
     - -2.4
   * - Resets
     - 3
     - 4.564 / 5.520 / 6.032
     - none
     - +11.3
   * - Untimed
     - 27
     - none
     - none
     - none

The shift models are listed in the same way below.

.. list-table:: Shift models (slack in ns, slow / typ / fast)
   :header-rows: 1
   :widths: 16 8 28 28 20

   * - Group
     - Ports
     - Setup
     - Hold
     - Largest difference (ps)
   * - AXI in
     - 168
     - 27.996 / 28.669 / 29.060
     - -0.855 / -0.570 / -0.404
     - -21.7
   * - AXI out
     - 82
     - 27.176 / 28.202 / 28.784
     - 1.601 / 0.974 / 0.617
     - -15.1
   * - AHB in
     - 51
     - 28.716 / 29.010 / 29.201
     - -0.178 / -0.130 / -0.107
     - -5.2
   * - AHB out
     - 35
     - 28.238 / 28.724 / 28.999
     - 0.945 / 0.567 / 0.353
     - -3.4
   * - Lane 0 read
     - 32
     - 30.048 / 29.934 / 29.856
     - -0.691 / -0.450 / -0.316
     - -5.8
   * - Lane 1 read
     - 32
     - 29.734 / 29.749 / 29.738
     - -0.427 / -0.288 / -0.209
     - -3.2
   * - Lane 2 read
     - 32
     - 29.795 / 29.780 / 29.758
     - -0.457 / -0.302 / -0.216
     - -4.5
   * - Lane 0 write
     - 40
     - 27.784 / 28.509 / 28.917
     - 1.621 / 0.990 / 0.634
     - -9.3
   * - Lane 1 write
     - 40
     - 27.677 / 28.461 / 28.893
     - 1.554 / 0.939 / 0.602
     - -9.6
   * - Lane 2 write
     - 40
     - 27.811 / 28.529 / 28.928
     - 1.558 / 0.947 / 0.612
     - -9.5
   * - Command
     - 20
     - 27.799 / 28.525 / 28.930
     - 1.604 / 0.968 / 0.617
     - -9.6
   * - Resets
     - 3
     - 2.563 / 4.430 / 5.429
     - none
     - +10.8
   * - Scan in
     - 8
     - 10.155 / 10.010 / 9.918
     - -0.859 / -0.558 / -0.391
     - -13.3
   * - Scan out
     - 8
     - 26.031 / 27.522 / 28.365
     - 1.164 / 0.691 / 0.429
     - -15.2
   * - Untimed
     - 11
     - none
     - none
     - none

The untimed group holds the six clock ports and the three forwarded clocks, and also scan_en and
test_mode in shift. In func it holds the 16 scan ports as well, which neither side times there.
``ahb_trans[0]`` drives no cell in the block and has no arc in the models, so the AHB input group
counts 51 of its 52 ports. The resets have 2.0 ns less setup slack in shift than in func at the
slow corner, because test mode bypasses the reset synchronisers and the ports reach the registers
directly.

4 Tolerance
===========

The tolerance is 30 ps at every port. The largest differences come from the model's input pins,
each of which is one lumped capacitance where the block has the RC net behind the port driver.
This moves the driver's delay and the slew at the first cell, by up to 21.7 ps on
``axi_wdata[7]`` at the slow corner, whose wire (0.20 pF nominal, 0.22 pF at the slow corner)
runs to an input buffer far from the pin. The clk_core pin gives about 10 ps on every AXI arc in
the same way, and the scan outputs differ by up to 15.2 ps. Linear interpolation of the 10 fF
load between the model's table points (3.5 and 23.4 fF) adds a few ps.

The tolerance is well under what a wrong view moves. One more run timed the block at the slow
corner with the nominal extraction against the slow models, which were written with the scaled
one. The AXI outputs then differed by 138.8 ps in func and the scan outputs by 221.0 ps in shift,
and 8 of 72 and 20 of 84 rows failed. The AXI output setup slack of the slow, typical and fast
functional models is 1.876, 2.902 and 3.484 ns, so a model of a neighbouring corner misses by
582 ps or more.

5 Failing case
==============

``make model-check-fails`` runs the check on the slow corner twice. It first writes a copy of the
slow functional model that asks 0.3 ns more setup at every lane 1 read data pin and has no arcs
at ``axi_bready`` (``tests/cases/model_wrong_arcs.py``), and expects the lane 1 setup row and the
AXI input rows to fail and lane 0 to pass. It then checks the functional model as the shift
model, and expects the scan rows to fail. The target took 1 min 46 s, and its lines read::

   axi in       slow    setup     167    +3.779    +2.686  +1092.1    -21.7        -  FAIL
       no setup on the model side: axi_bready
   axi in       slow    hold      167    -0.855    -0.849     -6.7    +18.1        -  FAIL
       no hold on the model side: axi_bready
   lane1 read   slow    setup      32    +4.934    +5.232   -298.0   -299.6        -  FAIL
       lane1_dq_i[24] differs by -299.6 ps
   model_check func: 21 passed, 3 failed

   resets       slow    setup       3    +4.564    +2.552  +2012.2  +5112.5        -  FAIL
       rst_mem_n differs by +5112.5 ps
   scan in      slow    setup       0         -         -        -        -        -  FAIL
       no setup on the model side: scan_in[0], scan_in[1], scan_in[2], scan_in[3], scan_in[4], scan_in[5], scan_in[6], scan_in[7]
       no port has a setup path on both sides
   scan out     slow    setup       0         -         -        -        -        -  FAIL
       no setup on the model side: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4], scan_out[5], scan_out[6], scan_out[7]
       no port has a setup path on both sides
   model_check shift: 23 passed, 5 failed

   model_check fails on mctl_func_slow_wrong.lib as it should
   model_check fails on the functional model in shift as it should

The scan hold rows failed in the same way. Every other group of the functional model matched the
block in shift, so away from the resets and the scan ports the two modes' models agree within the
tolerance.

6 What the models leave out
===========================

The comparison shows the following limits of the models, which a top that times the block through
them inherits.

- The models give up the common clock path of the forwarded clocks. At the slow corner the block
  has 92 to 111 ps more setup and hold slack on the functional lane write groups, and 24 ps on
  the command, than any top can find through the models (57 to 68 ps and 14 ps at the typical
  corner, 37 to 44 ps and 9 ps at the fast one). In shift no port is timed against a forwarded
  clock and nothing is lost.
- The block bounds its reset inputs by 7.5 ns without the capture clock's latency. The models
  can only express a check against the clock pin, so a top that applies the same 7.5 ns bound
  through them counts the block's insertion (up to about 1.4 ns at the slow corner) as margin.
- The AXI and AHB budgets and every tester budget count from the mean register arrival, which
  the models do not carry. A top gets that reference only by balancing its clock tree against
  the models' clock tree paths.
- The model writer leaves out path exceptions with ``-through`` or ``-to`` and warned of it in
  each of the six sessions. Those of the block are its clock crossings, so a model can be tighter
  than the block on a port path that ends in a crossing.

7 Not checked
=============

- Only the worst slack of each port was compared, so an arc that is not the worst at its port
  (one edge, or one of the three forwarded clocks at a command pin) can be wrong unseen.
- The check's budgets restate the constraints instead of reading them, and they carry none of
  the clock crossings. A crossing exception that relaxes a port path in the block was therefore
  not compared, and a later change to the block's constraints is not followed by the check.
- Minimum pulse width, minimum period and the clock tree path arcs of the clock pins were not
  compared with the block.
- The slow and fast SPEF scale the wire capacitance of the nominal extraction and keep its
  resistance. Both sides read the same files, so the check cannot tell whether that scaling
  matches the kit's corner extraction.
- No shift model with a single wrong arc was tried. The shift failing case uses the functional
  model, which differs at whole port groups.
- ``make model-check`` builds nothing. It reads the views and the final DEF as they are, so it
  must follow ``make handoff``, which runs it at its end.

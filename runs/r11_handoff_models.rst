.. =============================================================================
.. r11_handoff_models.rst : hand-off timing models against the routed block
.. =============================================================================

=================================================
Run r11: hand-off timing models against the block
=================================================

1 What was compared
===================

The functional timing models ``mctl_slow.lib``, ``mctl_typ.lib`` and ``mctl_fast.lib`` that
``make handoff`` writes from the r10 layout were timed against the block itself with
``make model-check`` (scripts of commit f8c51a2). Before the run the layout was rebuilt from
synthesis at four threads, and its final DEF (md5 fa325c26e1115dec3d749016cdc7a07f) and the slow
model came out byte for byte those of r10.

Each corner runs two timer sessions with the same budgets (``scripts/model_budgets.sdc``). The
first reads that corner's cell and SRAM libraries, the model, the abstract LEF and a top that
holds one instance of the model, written from the model's pins. The second reads the final DEF
with the SPEF that the corner's model was written from, which is the nominal extraction at all
three corners on this layout. Both record the worst setup and hold slack of every port, and the
port groups are compared. The check took 161 s at four threads.

2 Budgets and derates
=====================

The budgets are the specification's, counted from the clocks at the block's pins, with the
specification's port driver (sg13g2_buf_4) and load (10 fF). The lane clocks are generated as
clk_mem inverted at their pins, and every model has the combinational arcs from clk_mem that
carry them. The resets are bounded by 7.5 ns to the registers of every clock, with the capture
clock's latency counted.

The specification counts the AXI and AHB budgets from the mean clock arrival at the registers,
which a model cannot give. Here they count from the clock at the pin, so the setup slack of those
inputs is higher and their hold slack lower by the mean insertion (1.36 ns for clk_core at the
slow corner in r10), and the reverse for the outputs. The negative hold slack of the AXI and AHB
inputs below is therefore no miss of the specification's budgets, which sign-off timed in r10.

Both sides derate cell and net delays by 5% and leave timing checks as they are. This counts
the same thing only if the models' setup and hold arcs carry the block's derate and their delay
arcs carry none, as the integration notes state. The match in section 3 and one more session on
the slow corner confirm it. With the derate taken out of a copy of the budgets for the model side,
the worst slack of the output groups moved by 54 to 165 ps and that of the input groups by 15 ps
at most, as listed below. The input side therefore takes no derate from the top beyond its port
drivers, and its setup and hold arcs match the block's derated timing.

.. list-table:: Model without the top's derate against the block, slow corner (model minus block, ps)
   :header-rows: 1
   :widths: 40 30 30

   * - Group
     - Setup
     - Hold
   * - AXI in, AHB in, lane reads, resets
     - -2.7 to +14.5
     - -0.5 to +3.4
   * - AXI out
     - +104.7
     - +93.8
   * - AHB out
     - +55.4
     - +53.6
   * - Lane writes, command
     - +159.9 to +165.3
     - +154.7 to +162.9

Common path pessimism removal is off on both sides, because a model cannot know the clk_mem path
that its output arcs share with the forwarded clocks. The block's credit for that path is given
in the last column of the table in section 3.

3 Results
=========

Every group matched at every corner. The check printed the table below (differences are model
minus block, the port column is the largest difference of one port in the group, and crpr is what
the block gains with common path pessimism removed)::

   group        corner  check   ports  model ns  block ns  diff ps  port ps  crpr ps  result
   axi in       slow    setup     168    +2.696    +2.689     +7.5    -20.9        -  PASS
   axi in       slow    hold      168    -0.823    -0.818     -5.3    +18.3        -  PASS
   axi in       typ     setup     168    +3.369    +3.361     +7.9    -19.5        -  PASS
   axi in       typ     hold      168    -0.570    -0.565     -5.6    +16.8        -  PASS
   axi in       fast    setup     168    +3.762    +3.753     +8.3    -16.2        -  PASS
   axi in       fast    hold      168    -0.418    -0.412     -5.8    +12.1        -  PASS
   axi out      slow    setup      82    +2.003    +2.014    -11.8    -12.6     +0.0  PASS
   axi out      slow    hold       82    +1.550    +1.540     +9.6     +9.8     +0.0  PASS
   axi out      typ     setup      82    +2.902    +2.912    -10.4    -10.8     +0.0  PASS
   axi out      typ     hold       82    +0.974    +0.965     +9.3     +9.5     +0.0  PASS
   axi out      fast    setup      82    +3.433    +3.443    -10.1    -10.6     +0.0  PASS
   axi out      fast    hold       82    +0.638    +0.629     +9.2     +9.3     +0.0  PASS
   ahb in       slow    setup      51    +9.725    +9.731     -5.1     -5.1        -  PASS
   ahb in       slow    hold       51    -0.174    -0.172     -2.5     -2.7        -  PASS
   ahb in       typ     setup      51   +10.010   +10.016     -5.2     -5.2        -  PASS
   ahb in       typ     hold       51    -0.130    -0.129     -1.9     -2.0        -  PASS
   ahb in       fast    setup      51   +10.198   +10.202     -4.8     -4.8        -  PASS
   ahb in       fast    hold       51    -0.109    -0.108     -1.4     -1.5        -  PASS
   ahb out      slow    setup      35    +9.272    +9.275     -3.1     -3.4     +0.0  PASS
   ahb out      slow    hold       35    +0.927    +0.925     +2.1     +2.4     +0.0  PASS
   ahb out      typ     setup      35    +9.724    +9.726     -2.0     -2.3     +0.0  PASS
   ahb out      typ     hold       35    +0.567    +0.565     +1.4     +1.6     +0.0  PASS
   ahb out      fast    setup      35    +9.985    +9.987     -1.5     -1.7     +0.0  PASS
   ahb out      fast    hold       35    +0.360    +0.358     +1.2     +1.2     +0.0  PASS
   lane0 read   slow    setup      32    +5.537    +5.533     +4.5     +5.1        -  PASS
   lane0 read   slow    hold       32    +0.834    +0.839     -5.5     -5.8        -  PASS
   lane0 read   typ     setup      32    +5.434    +5.429     +4.7     +5.0        -  PASS
   lane0 read   typ     hold       32    +1.050    +1.056     -5.4     -5.6        -  PASS
   lane0 read   fast    setup      32    +5.361    +5.356     +5.0     +5.2        -  PASS
   lane0 read   fast    hold       32    +1.177    +1.183     -5.4     -5.8        -  PASS
   lane1 read   slow    setup      32    +5.240    +5.238     +2.2     +2.9        -  PASS
   lane1 read   slow    hold       32    +1.084    +1.087     -3.3     -3.3        -  PASS
   lane1 read   typ     setup      32    +5.249    +5.247     +1.9     +2.4        -  PASS
   lane1 read   typ     hold       32    +1.212    +1.215     -2.7     -2.7        -  PASS
   lane1 read   fast    setup      32    +5.237    +5.235     +2.0     +2.3        -  PASS
   lane1 read   fast    hold       32    +1.286    +1.289     -2.6     -2.6        -  PASS
   lane2 read   slow    setup      32    +5.296    +5.293     +3.3     +3.9        -  PASS
   lane2 read   slow    hold       32    +1.058    +1.062     -4.1     -4.3        -  PASS
   lane2 read   typ     setup      32    +5.280    +5.277     +3.3     +3.6        -  PASS
   lane2 read   typ     hold       32    +1.198    +1.202     -3.9     -4.0        -  PASS
   lane2 read   fast    setup      32    +5.258    +5.254     +3.5     +3.7        -  PASS
   lane2 read   fast    hold       32    +1.278    +1.282     -4.0     -4.1        -  PASS
   lane0 write  slow    setup      40    +0.814    +0.816     -2.2     -2.3   +100.2  PASS
   lane0 write  slow    hold       40    +3.441    +3.442     -1.6     -1.6    +98.1  PASS
   lane0 write  typ     setup      40    +0.956    +0.958     -2.1     -2.5    +63.6  PASS
   lane0 write  typ     hold       40    +3.443    +3.443     -0.7     -0.8    +62.8  PASS
   lane0 write  fast    setup      40    +1.037    +1.037     -0.8     -0.8    +42.4  PASS
   lane0 write  fast    hold       40    +3.446    +3.447     -0.9     -1.0    +42.4  PASS
   lane1 write  slow    setup      40    +0.638    +0.640     -2.3     -2.3    +89.7  PASS
   lane1 write  slow    hold       40    +3.465    +3.467     -1.8     -2.1   +107.1  PASS
   lane1 write  typ     setup      40    +0.853    +0.855     -2.6     -2.6    +57.0  PASS
   lane1 write  typ     hold       40    +3.452    +3.452     -0.4     -0.7    +68.3  PASS
   lane1 write  fast    setup      40    +0.968    +0.969     -0.2     -0.8    +37.8  PASS
   lane1 write  fast    hold       40    +3.456    +3.457     -0.7     -1.1    +46.0  PASS
   lane2 write  slow    setup      40    +0.797    +0.799     -1.8     -2.5   +103.2  PASS
   lane2 write  slow    hold       40    +3.427    +3.429     -1.4     -1.6    +97.3  PASS
   lane2 write  typ     setup      40    +0.949    +0.951     -2.3     -2.3    +65.8  PASS
   lane2 write  typ     hold       40    +3.428    +3.429     -0.4     -0.6    +62.0  PASS
   lane2 write  fast    setup      40    +1.032    +1.033     -0.6     -0.9    +44.2  PASS
   lane2 write  fast    hold       40    +3.439    +3.439     -0.7     -0.8    +41.6  PASS
   command      slow    setup      20    +0.747    +0.750     -2.4     -2.4    +22.4  PASS
   command      slow    hold       20    +3.419    +3.420     -1.6     -1.9    +22.4  PASS
   command      typ     setup      20    +0.916    +0.919     -2.1     -2.3    +14.2  PASS
   command      typ     hold       20    +3.421    +3.422     -0.7     -0.8    +14.2  PASS
   command      fast    setup      20    +1.010    +1.011     -0.9     -1.0     +9.4  PASS
   command      fast    hold       20    +3.430    +3.431     -0.8     -0.9     +9.5  PASS
   resets       slow    setup       3    +4.622    +4.621     +1.6     +9.2        -  PASS
   resets       typ     setup       3    +5.520    +5.519     +1.0     +9.1        -  PASS
   resets       fast    setup       3    +6.010    +6.009     +0.8     +5.1        -  PASS
   untimed      slow    none       27         -         -        -        -        -  PASS
   untimed      typ     none       27         -         -        -        -        -  PASS
   untimed      fast    none       27         -         -        -        -        -  PASS
   corners slow typ fast in 161 s
   model_check: 72 passed, 0 failed

The untimed group holds the six clock ports, the three forwarded clocks and the scan and test
ports, which neither side times in the functional mode. ``ahb_trans[0]`` drives no cell in the
block and has no arc in the models, so the AHB input group counts 51 of its 52 ports.

4 Tolerance
===========

The tolerance is 30 ps at every port. The largest differences come from the model's input pins,
each of which is one lumped capacitance where the block has the RC net behind the port driver.
This moves the driver's delay and the slew at the first cell, by up to 20.9 ps on
``axi_wdata[7]`` at the slow corner, whose 0.20 pF wire runs to an input buffer far from the pin.
The clk_core pin gives about 10 ps on every AXI arc in the same way. Linear interpolation of the
10 fF load between the model's table points (3.5 and 23.4 fF) adds a few ps. The rest of the
tolerance leaves room for the slow corner's larger wire capacitance once the views carry it.

The tolerance is well under what a wrong view moves. One more session timed the block with the
slow SPEF's capacitance scaled by 1.12 (its C_UNIT line) against the model of the nominal
extraction. The AXI outputs then differed by 112.5 ps, the resets by 59.6 ps, and one AXI input
by 78.5 ps, so a model written from the wrong extraction fails. The AXI output setup slack of the
slow, typical and fast models is 2.003, 2.902 and 3.433 ns, so a model of a neighbouring corner
misses by 530 ps or more.

5 Failing case
==============

``make model-check-fails`` writes a copy of the slow model that asks 0.3 ns more setup at every
lane 1 read data pin and has no arcs at ``axi_bready`` (``tests/cases/model_wrong_arcs.py``), runs
the check on the slow corner with it, and expects the lane 1 setup row and the AXI input rows to
fail and lane 0 to pass. It took 47 s. Its lines read::

   axi in       slow    setup     167    +3.851    +2.689  +1162.2    -20.9        -  FAIL
       no setup on the model side: axi_bready
   axi in       slow    hold      167    -0.823    -0.818     -5.3    +18.3        -  FAIL
       no hold on the model side: axi_bready
   lane0 read   slow    setup      32    +5.537    +5.533     +4.5     +5.1        -  PASS
   lane1 read   slow    setup      32    +4.940    +5.238   -297.8   -299.5        -  FAIL
       lane1_dq_i[24] differs by -299.5 ps
   lane1 read   slow    hold       32    +1.084    +1.087     -3.3     -3.3        -  PASS
   corners slow in 46 s
   model_check: 21 passed, 3 failed

   model_check fails on mctl_slow_wrong.lib as it should

6 What the models leave out
===========================

The comparison shows the following limits of the models, which a top that times the block through
them inherits.

- The models give up the common clock path of the forwarded clocks. At the slow corner the block
  has 90 to 107 ps more setup and hold slack on the lane write groups, and 22 ps on the command,
  than any top can find through the models. The models are pessimistic by that much.
- The block bounds its reset inputs by 7.5 ns without the capture clock's latency. The models
  can only express a check against the clock pin, so a top that applies the same 7.5 ns bound
  through them counts the block's insertion (up to about 1.4 ns at the slow corner) as margin.
- The AXI and AHB budgets count from the mean register arrival, which the models do not carry.
  A top gets that reference only by balancing its clock tree against the models' clock tree
  paths.

7 Not checked
=============

- The shift mode has no model yet and was not compared.
- Only the worst slack of each port was compared, so an arc that is not the worst at its port
  (one edge, or one of the three forwarded clocks at a command pin) can be wrong unseen.
- Minimum pulse width, minimum period and the clock tree path arcs of the clock pins were not
  compared with the block.
- Both sides use the nominal extraction of the hand-off SPEF, not sign-off's slow and fast wire
  scaling, and the typical corner reads the slow file, which holds the same extraction.
- ``make model-check`` builds nothing. It reads the views and the final DEF as they are, so it
  must follow ``make handoff``.

.. =============================================================================
.. r36_lp_repairs.rst : layouts and sign-off of release 2.3
.. =============================================================================

=================================================
Run r36: layouts and sign-off of release 2.3
=================================================

1 Layouts
=========

Four layouts of the repaired RTL were made with ``make lp-gds`` (5 to 6 minutes from synthesis
each). Each changed what its row gives, for the reason there, and the last one was signed off.

.. list-table:: Layouts of run r36
   :header-rows: 1
   :widths: 18 40 42

   * - Layout
     - Change
     - Result
   * - A
     - Review finding Y1 mended (operation FIFO write side cleared after the flush); Y2 with an
       hclk reset synchroniser of rst_core_n
     - Sign-off 29 passed, record open; crossings failed once, since the level's synchroniser
       entry still listed the AHB side's level, now an hclk-to-hclk path, and passed 23 of 23 with
       the entry corrected. Own checks: read token margin 1.999 ns on lane 1 (limit 2.0), every
       other check passed. Lockstep 12 of 12.
   * - B
     - Y2 mended again with the acknowledge's taken bit, the hclk reset synchroniser removed
       (the first mend ended with ERROR accesses that the core had carried out)
     - clk_mem skew 0.759 ns at the slow corner (limit 0.5): the write buffers' port B read-data
       gates stood 319 and 375 um from their registers, fed from the launcher's trunk
   * - C
     - Every clock gate of clk_mem and the rck clocks more than 50 um from its registers' centre
       moved there before detailed placement (54 gates, ``lp160/place.tcl``)
     - Own checks all passed (clk_mem skew 0.445 ns, token margin at least 2.057 ns). Sign-off's
       parasitics failed on net7684, the scan enable of lane 2's capture FIFO words, which its
       extraction left in two parts; LVS passed, and the router's own extraction with the same
       rules file connects it. The draw of mutants did not run: the review tests' probes of the
       block's hierarchy stopped the bench's build on the netlist.
   * - D
     - net7684 routed again after the ECO stage (``flow/eco_reroute.tcl``); the review tests kept
       out of sign-off's extra bench (``MCTL_TB_PORTS_ONLY``)
     - Sign-off passed 30 checks; final DEF md5 18efa8cf7556123ec47478845c12c7ca

2 Sign-off
==========

``signoff run signoff/mctl_160_lp.toml -j 8 --record`` (``build/signoff/mctl_160_lp``) on layout D
gave::

   PASS  crossings    24 of 24 items passed, 141 s
   PASS  parasitics   3 of 3 items passed, 632 s
   PASS  slack        39 of 39 items passed, 636 s
   PASS  lvs          13 of 13 items passed, 894 s
   PASS  mutants      2 of 2 items passed, 1254 s
   PASS  goals        4 of 4 items passed, 0 s
   FAIL  record       0 of 1 items passed, 0 s
           fail pending/*: nothing fails under the pending row mctl_160_lp:record: remove the row
           note: 19 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL mctl_160_lp (not signed off): 30 passed; failed: record

The only failure is the pending row of the record itself, which the run made true; the row was
removed with the other rows that this run closed. The release run of run r37 compares the record.

.. list-table:: Worst slack, release 2.3 against release 2.2 (run r33), ns
   :header-rows: 1

   * - Mode and corner
     - Setup 2.3
     - Setup 2.2
     - Hold 2.3
     - Hold 2.2
   * - func, slow
     - +0.170
     - +0.352
     - +0.238
     - +0.309
   * - func, typical
     - +0.842
     - +0.791
     - +0.149
     - +0.175
   * - func, fast
     - +0.957
     - +0.930
     - +0.063
     - +0.087
   * - shift, slow
     - +0.940
     - +0.550
     - +0.136
     - +0.209
   * - shift, typical
     - +2.979
     - +2.755
     - +0.081
     - +0.130
   * - shift, fast
     - +4.145
     - +3.988
     - +0.054
     - +0.080

The worst setup path is the input axi_bready into the B queue's stored results at the slow corner,
within the port budget of 2.8 ns; the worst hold paths are AXI inputs in func and lane DQ outputs
in shift, at the fast corner. Coverage is 98.4% of lines and 97.6% of branches. Of 30 drawn
mutants 27 were caught (2 proved equivalent) and 20 of 20 in control logic (one set aside by rule
and redrawn). The survivors are release 1.0's two and the line report's entry never reset, as in
run r35. Power is 22.19 mW over the whole run (goal 26.0) and the static IR drop 0.10%.

3 Own checks and power
======================

``make lp-checks`` passed every check: scan shift 11 (7,671 scan flops on 8 chains, only the 988
spare cells off), four-state reset 50, clock trees 292, lane spread 9 (0.327, 0.466 and 0.460 ns
at the slow corner), Gray spread 18 (at most 0.443 ns), read token 6 (margins 2.057 to 2.076 ns
slow, 2.128 to 2.147 ns fast), delay lines, and the floorplan (76 spare clusters, pins equal to
release 2.1's). Clock skew and insertion at the slow corner are clk_core 0.372 and 1.421 ns,
clk_mem 0.445 and 1.954 ns, and rck 0.080 to 0.330 and 0.955 to 1.443 ns.

``make lp-power-runs`` and ``make lp-power-target`` against release 2.1's window (``make
eco2-power-window``, 41.013 mW as in run r23) gave::

                       baseline   candidate   reduction    target
   power_mw              41.013      36.191       11.8%       10%
   clock_power_mw        10.629       8.696       18.2%       15%
   power_breakdown: sustained-read targets met

Against release 2.2, the read path draws 12.67 mW over the whole run and 24.71 mW in the window
(10.22 and 22.18 mW in release 2.2), most of the rise, since its capture FIFOs doubled and its
backstop gained the level rule. ``make lp-handoff`` passed every view check, with 605 LEF pins
equal to release 2.0's, and the model check passed 72 of 72 rows in func and 84 of 84 in shift.

4 Repair tests
==============

``make lp-repair-bench`` passed all six tests on release 2.3's RTL (opfifo_core_reset 11.0 s,
ahb_short_core_reset 7.1 s in the simulator). ``make lp-repair-bench-fails`` saw each of the four
repair tests fail on release 2.2's RTL with the message of its fault, and ``make
lp-review-bench-fails`` each review test on its copy with the mend taken out::

   PASS  opfifo_core_reset fails with its mend reverted: BENCH ERROR 1 at 1442.068 us:
         opfifo_core_reset, reset 1000 ps after a clk_mem edge: pop 31 since the FIFO was cleared
         with 30 pushes, READ of line 000523 never pushed
   PASS  ahb_short_core_reset fails with its mend reverted: BENCH ERROR 1 at 32.194 us:
         ahb_short_core_reset, pulse at 31000 ps: write of FILL_LINES ended OKAY, but the core
         never took it

5 Not run or open
=================

The kit's extra DRC rules were not run on this layout in this run (run r38 ran them: no marker). ``make lp-checks-fails`` first failed its
own case for the scan check, which took the lane watch's new ``backlog[0]`` register off its chain,
not an ECO 2 register; the case now picks an rck monitor's toggle or synchroniser stage.

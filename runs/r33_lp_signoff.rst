.. =============================================================================
.. r33_lp_signoff.rst : sign-off of release 2.2
.. =============================================================================

================================
Run r33: sign-off of release 2.2
================================

1 Runs
======

The layout of run r32 (final DEF md5 010ad3b5f2d92ce85a0d173f39585761, power patch sha256
f3b6be2c) was signed off with the level's configuration, ``signoff/mctl_160_lp.toml``, which
includes the locked limits of the low-power grade. The first run
(``signoff run signoff/mctl_160_lp.toml -j 8``, ``build/signoff/lp_r1``) passed 30 checks and
failed only the record, since runs/signoff.csv had no row for the level yet. The second run, with
``--record`` (``build/signoff/mctl_160_lp``), gave::

   PASS  frozen       4 of 4 items passed, 133 s
   PASS  equiv        6 of 6 items passed, 248 s
   PASS  slack        39 of 39 items passed
   PASS  power        8 of 8 items passed
   PASS  clocks       40 of 40 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS mctl_160_lp: 30 passed; not applicable: rebuilt, levels, faults, record

The frozen table holds ports, pins, pin order and outline against release 2.1's final DEF: 0
changes each. The goals read power 19.16 mW (at most 26), clock power 6.36 mW (at most 8),
sequential reads 97% (at least 96) and the die area 2,839,238 um2.

2 Timing
========

The worst slack of each mode and corner is listed below against release 2.1 (run r20), in ns.

.. list-table:: Worst slack, release 2.2 against release 2.1
   :header-rows: 1

   * - Mode and corner
     - Setup 2.2
     - Setup 2.1
     - Hold 2.2
     - Hold 2.1
   * - func, slow
     - +0.352
     - +0.192
     - +0.309
     - +0.179
   * - func, typical
     - +0.791
     - +0.892
     - +0.175
     - +0.122
   * - func, fast
     - +0.930
     - +1.009
     - +0.087
     - +0.047
   * - shift, slow
     - +0.550
     - +0.644
     - +0.209
     - +0.137
   * - shift, typical
     - +2.755
     - +2.889
     - +0.130
     - +0.083
   * - shift, fast
     - +3.988
     - +4.119
     - +0.080
     - +0.047

The worst func setup path at the slow corner is the event log's read into its DOUT register
(``u_scrub.u_event_log.u_ram/A_DOUT[24]``), which the macro clock buffers of run r27 keep above
+0.15 ns. The worst hold is an AHB data input at the fast corner in func and a lane DQ input in
shift. Sign-off's clock figures give clk_core insertion 1.232 ns at the slow corner and clock
slew 112.6 ps at the typical corner (limit 150 ps); every clock net's fan-out is at most 8.

3 Other results
===============

Coverage is 98.4% of lines and 97.6% of branches. Of 30 drawn mutants 27 were caught (2 proved
equivalent), and 20 of 20 in control logic. The survivors are mutant 9 (``u_scrub.owner_stage1``
never reset) and mutant 16 (``tok_rise[0]`` inverted at tap 0 of a lane delay segment), which
are release 1.0's survivors 9 and 15 (runs/r10_signoff.rst), and a new one, mutant 15:
``u_rpath.lres_entry`` never reset. In release 2.2 the line report loads only with lres_valid
behind its coarse gate, and every reader of it takes it only with lres_valid, which is reset, so
a line report that holds an unknown value or the value from before a core reset until the first
line is never used, and no bench run can see it at the ports. The better test is a proof of that
reading, ``make lp-formal-entry``: the scheduler, the line report's only reader, proved by
induction equal to release 2.1's with the entry a free input whenever lres_valid is low (26 s).
In the read path, lres_valid is set only at an edge at which the gated report registers load, so
the mutant's entry equals the released one whenever it is valid. With the entry always free the
task fails with a counterexample (``make lp-formal-entry-fails``).

The static IR drop is 0.11% (VSS) and 0.09% (VDD). DRC (590 rules of the main deck), LVS, the
router's rules, opens, shorts and antennas found nothing. The rtl check proved 6,853 of 6,860
registers' next states equal to the RTL, and the 7 others on 20,000 random cycles (the launcher's
lane DQ registers), as in earlier releases.

The project's own checks on the same layout (``make lp-checks``, on a copy of the same DEF) all
passed: scan shift 11 of 11 (6,867 scan flops on 8 chains, ECO 2's 46 registers among them, 975
spare cells off the chains), four-state reset 50 of 50, clock trees 290 of 290 (ECO 2's registers
on ungated paths from their own roots, 75 of 75 spare clusters with clock room), lane spread 9,
Gray spread 18, token delay 6, delay lines and the floorplan with 75 spare clusters and release
2.1's 603 pins. ``make lp-checks-fails`` failed every bad input as it should.

The power runs of the sustained-read window (``make lp-power-runs``, on a copy of the same DEF)
gave 33.10 mW with 8.01 mW of clock power, 19.3% and 24.6% under release 2.1's 41.01 and 10.63 mW
(``make lp-power-target``). The breakdown of both releases is the generated document Power of
releases 2.1 and 2.2.

The hand-off views (``make lp-handoff``) passed every check of the views, with 605 LEF pins equal
to release 2.0's. The model check passed 71 of 72 rows in func and 83 of 84 in shift: in both
modes axi_wdata[8] setup at the slow corner is 31.3 ps lower in the model than in the block,
against the check's tolerance of 30 ps. The model is the pessimistic side there. The item stands
in signoff/pending. ``make lp-handoff-fails`` failed its bad inputs as it should.

The kit's extra DRC rules ran on the same layout in run r34.

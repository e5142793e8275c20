.. =============================================================================
.. r10_signoff.rst : sign-off of the gated, delay-line RTL at the frozen outline
.. =============================================================================

================================================
Run r10: sign-off at the frozen outline
================================================

1 What was run
==============

The layout of run r09 (clock gates, read token delay lines placed as identical arrangements,
lane token fences, outline frozen at 2,063.5 x 1,375.9 um) was signed off whole with
``signoff run signoff/mctl.toml -j 10 --record`` on the tree of commit c1192e6, whose RTL is the
one frozen at e1f7b30. The layout was built from synthesis to GDS with the flow of commit
ee43bb4 at four threads, which is the flow of c1192e6. The project's own checks ran on the same
layout. The kit's extra DRC rules ran once in the background with the configuration
``signoff/mctl_extra_rules.toml``, which differs from ``mctl.toml`` only in ``[decks]``.

2 Constraint change before the run
==================================

The groups run on r09 failed one item of the exceptions check::

   fail paths: 1 of 53 exceptions match no path in any mode: set_false_path at
   constraints/crossings.tcl:127

That false path cut the paths through the lane segments' stage chains from the delayed token
crossings, so that their 7.5 ns bound is timed through tap 0 (3.45 ns at the slow corner). The
cut paths are never an endpoint's worst path, so sign-off never saw it govern one. The sign-off
modes now disable the first stage's arc of each of the six lane segments instead, which cuts the
same paths. The layout flow keeps the false path, so the layout did not change. The token delay
check enables the six arcs again before it times the chains.

3 Results
=========

The run gave SIGNOFF PASS: 29 checks passed, and frozen, rebuilt, levels, faults and record had
nothing to judge (the run wrote its figures to runs/signoff.csv). The main figures are listed
below, with run r07 (the first freeze) beside them.

.. list-table:: Sign-off figures
   :header-rows: 1
   :widths: 44 28 28

   * - Figure
     - r07
     - r10
   * - Setup, func, slow / typ / fast (ns)
     - +0.830
     - +0.720 / +0.923 / +1.023
   * - Setup, shift, slow (ns)
     - +1.433
     - +1.440
   * - Hold, fast, func and shift (ns)
     - +0.040
     - +0.043
   * - Synthesized cells, placed cells
     - 32,294, 39,725
     - 25,825, 34,172
   * - Cell area (um2)
     - 730,790
     - 709,775
   * - Power at the workload, typical (mW)
     - 52.4
     - 25.8
   * - Clock power (mW)
     - 14.7 (baseline of r08)
     - 8.0
   * - IR drop, VDD / VSS
     - 0.18%
     - 0.18% / 0.09%
   * - Coverage, lines / branches
     - 96.9% / 96.1%
     - 97.9% / 97.0%
   * - Mutants, all / control
     - 28 of 30 / 19 of 20
     - 28 of 30 / 20 of 20
   * - Die area (um2), goal at most 2,840,000
     - 2,839,238
     - 2,839,238

Two mutants survive. Mutant 9 (``u_scrub.owner_stage1`` never reset) reloads its reset value at
every edge while the unit's reset synchroniser holds it, so it holds NONE at the first edge after
release. Mutant 15 (``tok_rise[0]`` inverted at tap 0 of lane 0's rise segment) is passed only
at select 0, which the lanes hold only from a core reset until the master line is measured, when
no token toggles.

The project's own checks on the same layout, run with the commands that ``make checks`` uses:

.. list-table:: Own checks
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Result
   * - scan shift
     - 8 chains, 6,797 scan flops, 9 passed
   * - four-state reset (RTL)
     - 29 passed
   * - clock trees (slow)
     - skew 0.199 clk_core, 0.163 clk_mem, 0.073 to 0.227 rck; insertion 1.360, 1.313, 0.759 to
       0.993 ns; 4,331 gated registers counted; 32 passed
   * - lane pin spread
     - 0.229, 0.400, 0.252 ns slow; 6 passed
   * - Gray spread
     - at most 0.301 ns slow; 18 passed
   * - read token delay
     - delay code 50 and 162, lane select 14 and 42 (slow, fast); margin less jitter 2.101 to
       2.119 ns slow, 2.152 to 2.164 ns fast; 6 passed
   * - delay line structure
     - all ten segments as synthesized


4 Rebuild from the committed files
==================================

``make handoff THREADS=4 FLOW_THREADS=4`` on commit 0f50fec rebuilt the layout from synthesis
(about five minutes), and its final DEF was byte for byte the one signed off here. It then wrote
the hand-off views; the clock-to-output arcs of the three Liberty models are ordered fast under
typical under slow on all 1,028 arcs.

5 Extra DRC rules
=================

The kit's extra rules take two to two and a half hours, most of it in two decks that run on one
core each (the latch-up rules took 7,489 s in the second run), so they ran beside the work rather
than after it. Both runs found no marker; the SRAMs are black boxes there, and density was not
checked. The excerpt of the second run reads::

   PASS  drc          3 of 3 items passed, 7905 s
           note: density was not checked
   deck: ran 862 KLayout rules (drc_violations 0)

.. list-table:: Extra-rule DRC runs
   :header-rows: 1
   :widths: 34 22 22 22

   * - Layout
     - Rules
     - Markers
     - Time
   * - First freeze (RTL of d6ea574, flow of run r07)
     - 862
     - 0
     - 9,226 s
   * - Closed r09 layout with the 12 ns bound (flow of fa18b02 and ee43bb4)
     - 862
     - 0
     - 7,905 s

The second run is of the layout that the flow of commit fa18b02, with the lane clock inverters of
commit ee43bb4, built: the closed layout of run r09 before the crossing bound of the delayed
tokens went from 12 to 7.5 ns. That change moved the
repair of the token routes, so the layout signed off here differs from it in its repair buffers
and their wiring, and the extra rules have not run on the signed-off layout itself. ``make
drc-extra`` runs them.

6 Not run or open
=================

- Density rules were not run (the signoff deck reports "density was not checked"); the layout has
  no metal fill.
- The SRAMs are black boxes in DRC and LVS (the kit's views).

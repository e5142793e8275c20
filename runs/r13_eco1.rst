.. =============================================================================
.. r13_eco1.rst : ECO 1 on the released layout
.. =============================================================================

====================================
Run r13: ECO 1 on the release layout
====================================

1 Cause
=======

Release 1.0 charged no hotspot line that the scheduler accepted in the cycle of a refresh tick,
because the budget register took its tick branch whenever a tick was high. A window of
HOT_WINDOW intervals could then take one line more than HOT_QUOTA for each tick in it. The
review of the fix found two more faults of the same kind (design review, section 4). A request
built on a reload tick from the old budget could be accepted after a reload to HOT_QUOTA 0 (E2).
A patrol line accepted on a tick inside a PATROL_DIV period left the line due, so a second line
could follow in the same period (E3).

The patch, ``eco/mctl_eco1_rtl.patch``, changes the next state of ``hot_budget``, ``patrol_due``
and ``scrub_req_valid`` in the scrub walk and adds two assertions. The released ``rtl/``, ``tb/``
and flow scripts are unchanged, and ``make`` still rebuilds the release 1.0 database byte for byte
(final DEF md5 fa325c26e1115dec3d749016cdc7a07f, rebuilt at the start of this run).

2 The new checks on the old RTL
===============================

The bench's hotspot check now counts lines per window at the SDRAM model and fails any window
over the specification's bound. The bench holds every write buffer line with its B, so that a
scrub line can only be accepted in the cycle in which the bench lets one B go, and it lets them
go on inner ticks, on reload ticks and one cycle to either side (HOT_QUOTA 1, HOT_WINDOW 4,
PATROL_DIV 2, refresh interval 200 cycles). ``make eco1-bench-fails`` runs it on release 1.0's
RTL, where it fails as follows::

   BENCH ERROR 1 at 153.335 us: 2 hotspot lines in the window that ends at tick 15 (marked at cycle 17244), 1 allowed
   BENCH ERROR 2 at 153.335 us: 2 hotspot lines in the window that ends at tick 19 (marked at cycle 18044), 1 allowed
   BENCH ERROR 3 at 153.335 us: 2 hotspot lines in the window that ends at tick 23 (marked at cycle 18844), 1 allowed
   NOTE at 153.335 us: hotspot windows: 16, with 0/1/more lines 3/10/3, worst 2, 16 lines, 1 allowed
   BENCH ERROR 4 at 173.034 us: 2 patrol lines in the window that ends at tick 36 (marked at cycle 21444), 1 allowed
   NOTE at 173.034 us: patrol windows: 6, with 0/1/more lines 1/4/1, worst 2, 6 lines, 1 allowed

On the patched RTL the same run passes::

   NOTE at 153.335 us: hotspot windows: 16, with 0/1/more lines 3/13/0, worst 1, 13 lines, 1 allowed
   NOTE at 153.335 us: hotspot lines accepted on a tick: 3 on inner ticks, 1 on window ends, of 10 released
   NOTE at 173.034 us: patrol windows: 6, with 0/1/more lines 1/5/0, worst 1, 5 lines, 1 allowed

The release 1.0 bench keeps its old bound. ``make eco1-formal`` proves the window and period
bounds for the scrub walk with every input free, and the RTL's own assertions with it, in about
nine seconds. ``make eco1-formal-fails`` runs the same proof on release 1.0's RTL, which fails on
``hot_bound`` (a line accepted after a reload to quota 0) and on ``patrol_bound``.

3 The ECO stage
===============

``make eco1`` runs the stage on the routed release 1.0 database, which ``make`` rebuilds from the
committed files, and ``make eco1-gds`` finishes it. The patched RTL is synthesized with the
released script and settings (25,853 cells against 25,825). Synthesis maps the unchanged logic
afresh too, so the registers that the patch changes are listed in
``eco/mctl_eco1_registers.txt``, and the equivalence checks below prove that list complete.
``scripts/eco_cones.py`` takes the next-state cone of each listed register's D input from the
patched netlist, down to register outputs, ports and any net whose structure the released netlist
already has under a name that the layout still holds (24 such nets). ``flow/eco_functional.tcl``
then works on the database:

1. Fill out, incremental global routing opened, the 94 cone cells and their nets created, and the
   ten D inputs moved onto the new cones.
2. The 45 cells that drive nothing any more removed (44 released next-state gates and one repair
   buffer), with their nets.
3. Each new cell placed at the mean of its neighbours, where a released net counts only at its
   driver or port, then legalised with every released cell locked.
4. The touched nets unrouted, incremental global routing closed, antennas repaired (one jumper),
   detailed routing (0 markers), the released fill put back wherever no new cell lies, and the gaps
   filled.

The stock finishing then writes the final database, netlist and GDS. The whole stage takes about
a minute, and a rerun from the same inputs gives the same final DEF.

Release 1.0 has no spare cells, so this is a functional ECO that adds cells on the base layers and
changes every mask. A metal-only change would have needed spare gates placed and tied off in the
released layout, a patch mapped by hand onto them instead of the synthesized cones (the logic
change itself is a reload mux on the budget, a next-cycle budget test and a priority change on the
patrol due flag, about a dozen gates if the released cones are kept), and routing confined to the
metal layers.

The placement of the first round took the mean of every pin on a released net, which pulled the
new cells towards far loads and gave 9.3 mm of new wire. Counting only a released net's driver or
port brought that to 8.1 mm. The new cones join sources up to about 1 mm apart (SCRUB in the
register file, the refresh tick in the scheduler, the walk's own registers), where the released
cones shared logic that synthesis had placed between them.

4 Before and after
==================

The table compares release 1.0's layout (run r10's sign-off, which release 1.0 rebuilds byte for
byte) with the ECO layout (this run's sign-off, ``signoff run signoff/mctl_eco1.toml -j 6
--record``).

.. list-table:: Release 1.0 and ECO 1
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Release 1.0
     - ECO 1
     - Change
   * - Setup slack, func slow
     - +0.720 ns
     - +0.720 ns
     - under 1 ps
   * - Hold slack, fast
     - +0.0428 ns
     - +0.0422 ns
     - -0.5 ps
   * - Synthesized cells
     - 25,825
     - 25,853
     - +28
   * - Placed cells
     - 34,172
     - 34,221
     - +94, -45
   * - Cell area
     - 709,775 um2
     - 710,241 um2
     - +466 um2
   * - Power, workload at typical
     - 25.840 mW
     - 25.844 mW
     - +0.004 mW
   * - Wire length
     - 2,383,770 um
     - 2,393,170 um
     - +9,400 um (0.4%)

The sign-off's [frozen] check compared the ECO layout with the release 1.0 DEF and passed with
ports, pins, pin order, outline, clock trees and placement kept. Its figures are the bounds of
the level's own goals (``eco/mctl_eco1_frozen.toml``).

.. list-table:: Frozen figures
   :header-rows: 1
   :widths: 40 20 40

   * - Figure
     - Value
     - Bound and reason
   * - cells_added
     - 94
     - at most 94, the patched cones
   * - cells_removed
     - 45
     - at most 45, the released gates left dead, listed by name under except
   * - cells_moved
     - 0
     - 0, every released cell stays
   * - cells_resized
     - 0
     - 0
   * - nets_rerouted
     - 262
     - at most 262, the nets of new and removed pins and the router's neighbours

5 Sign-off
==========

The whole sign-off of the level on the ECO layout took 37 minutes at six threads and gave SIGNOFF
PASS with 30 checks passed (rebuilt, levels, faults and record had nothing to judge, and the run
wrote the level's figures to ``signoff.csv``). Some of its lines read::

   PASS  frozen       7 of 7 items passed, 623 s
           note: placement: frozen.except allows 45 changes
   PASS  slack        39 of 39 items passed, 775 s
   PASS  bench        20 of 20 items passed, 1503 s
   PASS  equiv        6 of 6 items passed, 1504 s
   PASS  rtl          7 of 7 items passed, 2015 s
   PASS  drc          3 of 3 items passed, 2058 s
   PASS  mutants      2 of 2 items passed, 2229 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS mctl_eco1: 30 passed; not applicable: rebuilt, levels, faults, record

The equiv and rtl checks compared the ECO's final netlist with the patched synthesis and the
patched RTL. ``make eco1-equivalence`` proved it against the patched RTL with the equivalence
checker as well (EQUIVALENT, exit 0, 22 s). Coverage of the patched RTL was 98.0% of lines and
97.1% of branches. The mutant draw on the patched RTL differs from release 1.0's because the
sources lie in another folder. It caught 28 of 30 and 19 of 20 in control logic. The ECO's own
change drew mutant 103, the decrement guard of ``hot_budget`` held at 0, which the errors run
caught. Two survivors are release 1.0's, 9 and 15 (runs/r10_signoff.rst). The third, 95, holds
the master delay line's ``measure`` at 1 in its reset branch, which no run showed; section 8 has
its test.

The project's own checks on the ECO layout (``make eco1-checks``) all passed, and their figures
equal run r10's within a picosecond or two, since the clock trees, lanes and delay lines were not
touched: scan shift through all 8 chains, the four-state reset run of the patched RTL (29 outputs),
clock trees (32 items, clk_core skew 0.199 ns and insertion 1.361 ns at the slow corner), lane
spread (0.229, 0.400 and 0.252 ns slow), Gray spread (at most 0.301 ns), read token margin (2.101
to 2.119 ns slow, 2.152 to 2.164 ns fast), delay-line structure and the floorplan check at 50.7%
utilization.

6 Hand-off views
================

``make handoff`` wrote the views from the ECO layout in 11.5 minutes. Every check passed: 603
signal pins, supply straps 27 and 18 per net, obstructions over the notched outline only, arc order
on 1,028 and 1,060 arcs, and the model check with 72 rows in func and 84 in shift. Its worst port
is again -21.7 ps (AXI inputs, slow setup), as in run r11.

7 Mutant 95
===========

Mutant 95 of the release 1.1 draw holds ``measure`` at 1 in the synthesized next-state logic of
the master delay line's ``short_code``. It changes that register only when a flush drops
``measure`` in the very cycle in which a code ends, and ``short_code`` is then neither read in that
cycle nor before the next search sets it again, since every search starts at code 0. A formal
comparison of the mutated module, rewritten as RTL, with the released one proved the four outputs
(``done``, ``lane_select``, ``dline_code``, ``dline_fail``) equal for all inputs and both resets, in
49 s of an unbounded proof. The same comparison fails within 23 steps on a mutant that holds the
whole reset branch. The comparison ran in a scratch folder and is not part of the project.
The sign-off's own proof of the mutant ran out of time, so it counts as a survivor, and no bench
sequence can catch it. No listed run drops ``measure`` while a measurement runs, so the abort
path of the measurement is not exercised by the bench.

8 Not run or not checked
========================

- The kit's extra DRC rules, which run r14 ran on both layouts with no marker, and the density
  rules, which were not run.
- The release 1.0 sign-off configuration was not run again here. Its layout was rebuilt byte for
  byte, and the clean clone of run r14 runs it.
- ECO 1's bench check was run on netlists only through the sign-off's gate-level simulation.

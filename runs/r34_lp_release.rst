.. =============================================================================
.. r34_lp_release.rst : release 2.2
.. =============================================================================

===========================
Run r34: release 2.2
===========================

1 Release run
=============

``make release`` (``signoff run signoff/mctl_160_lp.toml -j 4 --release``) ran in the project's
folder, where the locked limits are compared, on the layout of run r33 (final DEF md5
010ad3b5f2d92ce85a0d173f39585761). A first try was stopped by the machine's memory limit while
the clean clone of section 2 ran five sign-off runs beside it; the second try, started once
two levels of the clone had ended, took 39 minutes. Some of its lines read::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  frozen       4 of 4 items passed, 99 s
   PASS  lvs          13 of 13 items passed, 621 s
   PASS  slack        39 of 39 items passed, 870 s
   PASS  drc          3 of 3 items passed, 1471 s
   PASS  mutants      2 of 2 items passed, 2218 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS mctl_160_lp: 31 passed; not applicable: rebuilt, levels, faults

The figures equal those of run r33, against which the record check held them. signoff/pending
holds one row of the project's own, the model check of the hand-off views (run r33), and no row of
the sign-off command.

2 Clean clones
==============

Clean clones ran the README's commands with an empty ``build/``, as listed below.

.. list-table:: Commands of the clean clones
   :header-rows: 1
   :widths: 26 54 20

   * - Command
     - Result
     - Time
   * - ``.ci/run`` (``make test``) on commit 01e6809, empty HOME
     - 39 of 39 steps passed; beside the level's sign-off with ``--record``, its power runs, its
       hand-off views and the extra DRC rules
     - 14 min 8 s
   * - ``.ci/run`` on commit 03c2c57, empty HOME
     - 39 of 39 steps passed; beside the end of section 2's ``make signoff`` and the release run
     - 11 min 30 s
   * - ``.ci/run`` on commit e721c26, empty HOME
     - 39 of 39 steps passed, on an otherwise idle machine; the draw of mutants took 392 s
     - 10 min 34 s
   * - ``.ci/run`` on commit 8cf9369, empty HOME
     - 41 of 41 steps passed, with the proof of the line report's entry and its failing case, on an
       otherwise idle machine
     - 9 min 34 s
   * - ``make -k -j5 signoff THREADS=3`` on commit 635ed49, own HOME
     - SIGNOFF PASS at all five levels (29, 30, 30, 30 and 30 checks passed), every own check of
       each layout, release 2.2's lockstep (12 of 12 runs, activity check passed) and the
       sustained-read target (power 19.3% and clock power 24.6% under release 2.1)
     - 68 min

Between 635ed49 and the tag the commits change documents and records, and add the proof of the
line report's entry (``make lp-formal-entry``) with its failing case and their two CI steps,
which ``make signoff`` does not run. The first try of the
clean ``make signoff`` ran on commit 0e3a6b7 and was stopped after four minutes, because that
commit lacked release 2.2's row in runs/signoff.csv, which the level's record check needs. An
earlier CI try on commit e9e241d failed one step: two steps evaluated release 1.0's layout stamps
at once. Commit 01e6809 has every later step take the shared sources, configurations and layouts
as made.

The own checks of the five layouts in the clean clone are listed below, with items passed and
failed.

.. list-table:: Own checks of the clean make signoff
   :header-rows: 1

   * - Check
     - 1.0
     - 1.1
     - 2.0
     - 2.1
     - 2.2
   * - Scan shift
     - 10 / 0
     - 10 / 0
     - 10 / 0
     - 11 / 0
     - 11 / 0
   * - Four-state reset
     - 29 / 0
     - 29 / 0
     - 29 / 0
     - 50 / 0
     - 50 / 0
   * - Clock trees
     - 32 / 0
     - 32 / 0
     - 48 / 0
     - 140 / 0
     - 290 / 0
   * - Lane spread, Gray spread, token delay
     - 9, 18, 6 / 0
     - 9, 18, 6 / 0
     - 9, 18, 6 / 0
     - 9, 18, 6 / 0
     - 9, 18, 6 / 0
   * - Delay lines, floorplan
     - pass
     - pass
     - pass
     - pass
     - pass

Every level's final DEF came out byte for byte, listed below.

.. list-table:: Final DEF of each level in the clean clone
   :header-rows: 1

   * - Level
     - md5
   * - mctl (1.0)
     - fa325c26e1115dec3d749016cdc7a07f
   * - mctl_eco1 (1.1)
     - 3c9b4fab1552ee422b2840cce1043044
   * - mctl_160 (2.0)
     - 3e3280b327603a1c9e40967e7df829b4
   * - mctl_160_eco2 (2.1)
     - e336c5eebe41c127576b9e8d002bd393
   * - mctl_160_lp (2.2)
     - 010ad3b5f2d92ce85a0d173f39585761

3 Extra DRC rules
=================

``make lp-drc-extra`` ran the kit's 862 extra rules on release 2.2's layout, with the level's
configuration turned to ``extra_rules = true`` and patience 2, in 4,168 s: no marker
(``PASS drc 3 of 3 items passed``). The density rules were not run, and the layout has no metal
fill, as in earlier releases.

4 Not run
=========

No extra rule, density or fill check ran in the clean clone, which ``make signoff`` leaves out.
The hand-off views and their failing cases (``make lp-handoff``, ``make lp-handoff-fails``) ran
in the project's folder only (run r33).

.. =============================================================================
.. r14_release.rst : release 1.1 and the extra DRC rules of both layouts
.. =============================================================================

============================================================
Run r14: release 1.1 and the extra DRC rules of both layouts
============================================================

1 Release run
=============

Release 1.1 is the tree of commit 600dbc8. In the project's own folder, where the locked limits
are compared, ``make release`` ran ``signoff run signoff/mctl_eco1.toml -j 8 --release`` on the
ECO layout of run r13 (final DEF md5 3c9b4fab1552ee422b2840cce1043044) in 39 minutes, beside a
clean clone's sign-off and two extra-rule DRC runs. Some of its lines read::

   PASS  lock         1 of 1 items passed, 0 s
   PASS  frozen       7 of 7 items passed, 325 s
   PASS  slack        39 of 39 items passed, 794 s
   PASS  drc          3 of 3 items passed, 1990 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  rtl          7 of 7 items passed, 2279 s
   PASS  mutants      2 of 2 items passed, 2352 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS mctl_eco1: 31 passed; not applicable: rebuilt, levels, faults

signoff/pending is empty.

2 Clean clones
==============

Two clean clones of commit 600dbc8 ran the README's commands with an empty HOME and an empty
``build/`` at eight threads, beside the release run and the two extra-rule DRC runs, as listed
below. The layouts were rebuilt from synthesis at the flow's four threads. Release 1.0's final DEF
came out byte for byte as before (md5 fa325c26e1115dec3d749016cdc7a07f), and so did the ECO
layout's (md5 3c9b4fab1552ee422b2840cce1043044).

.. list-table:: Commands of the clean clones
   :header-rows: 1
   :widths: 24 56 20

   * - Command
     - Result
     - Time
   * - ``.ci/run`` (``make test``)
     - ``ci: 14 passed, 0 failed``, among them the lock, design and bench groups of both levels,
       ECO 1's bench check and proof with their failing cases, and the equivalence of both layout
       netlists
     - 26 min 0 s
   * - ``make signoff``
     - SIGNOFF PASS for ``mctl`` (29 passed) and for ``mctl_eco1`` (30 passed), lock N/A, and
       every own check passed on each layout
     - 110 min 54 s
   * - ``make handoff``
     - 16 views from the ECO layout, each check passed, model check 72 and 84 rows
     - 11 min 42 s

3 Extra DRC rules
=================

The kit's extra rules ran alone on each layout, in a worktree of its own so that no other build
could touch the files, with ``signoff run ... --only drc`` at eight threads, which splits them
into six decks besides the front-end, back-end and well decks.

.. list-table:: Extra DRC rules
   :header-rows: 1
   :widths: 30 30 20 20

   * - Layout
     - Command
     - Result
     - Time
   * - Release 1.0 (final DEF md5 fa325c26..., rebuilt at the start of run r13)
     - ``make drc-extra CHECKS_THREADS=8``
     - 862 rules, 0 markers, drc PASS
     - 9,908 s
   * - Release 1.1 (final DEF md5 3c9b4fab..., rebuilt in the worktree)
     - ``make eco1-drc-extra CHECKS_THREADS=8``
     - 862 rules, 0 markers, drc PASS
     - 10,203 s

On both layouts the two longest decks took most of the time, about 2 h 40 min of wall clock each
on a machine loaded to over 20 threads, against the command's time-out of 180 minutes per deck.
A more loaded run may need ``patience`` raised in the extra-rule configuration. The release 1.0
run read the extra-rule configuration as committed at v1.0, which lagged ``signoff/mctl.toml`` in
the crossing table and the simulation models and matched it in files and decks, so the DRC is the
same. The configuration has since been written again from ``signoff/mctl.toml``. The kit's density
rules were not run, and the layouts have no metal fill.

4 Release 1.0's views and the failing cases
===========================================

In the project's folder on commit 600dbc8, ``make handoff HANDOFF_SOURCE=build/flow
HANDOFF_BUILD=build/handoff_v10`` wrote release 1.0's views again in 12.5 minutes, and every check
passed (model check 72 and 84 rows), so they stay buildable. ``make handoff-fails checks-fails
eco1-fails`` then took 8.8 minutes, and each of the 14 failing cases failed as it should, ECO 1's
bench check and proof on release 1.0's RTL among them.

5 Not run
=========

- ``make release`` in a clean clone. It ran in the project's folder only, where the lock is
  compared. The clean clone's ``make signoff`` ran the same checks without the release bars.
- ``make model`` and the failing cases in a clean clone. The failing cases ran in the project's
  folder, and those of ECO 1 also ran in the clean clone's CI.

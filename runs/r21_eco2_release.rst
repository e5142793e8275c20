.. =============================================================================
.. r21_eco2_release.rst : release 2.1, ECO 2
.. =============================================================================

======================================
Run r21: release 2.1, ECO 2
======================================

1 Release run
=============

Release 2.1 is the tree of commit 01af51c (tag ``v2.1``). The release run was first made on commit
ed377a5, in the project's own folder, where the locked limits are compared: ``make release`` ran
``signoff run signoff/mctl_160_eco2.toml -j 4 --release`` on the layout of run r20 (final DEF md5
e336c5eebe41c127576b9e8d002bd393) in 80 minutes, beside the clean clones and the extra-rule DRC
run. Some of its lines read::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       8 of 8 items passed, 246 s
   PASS  slack        39 of 39 items passed, 1713 s
   PASS  lvs          13 of 13 items passed, 2534 s
   PASS  drc          3 of 3 items passed, 2880 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  rtl          7 of 7 items passed, 4494 s
   PASS  mutants      2 of 2 items passed, 4761 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS mctl_160_eco2: 31 passed; not applicable: rebuilt, levels, faults

signoff/pending is empty. The figures equal those of run r20, against which the record check held
them (setup +0.192 ns, hold +0.047 ns, power 30.02 mW).

The clean clone's ``make signoff`` of that commit (section 2) then showed that the level's sign-off
did not build its own reference: the resynthesised patched RTL (``build/eco2/synthesis``), which
the project's folder had from the equivalence job. Commit 01af51c makes ``signoff-mctl-160-eco2``,
``release`` and ``eco2-signoff`` depend on ``eco2-synth``, and the tag was moved there. Between
ed377a5 and 01af51c the commits add the failing cases of the dead-lane checks with their CI step,
that prerequisite and documents; the design, the bench, the layout and the configuration are the
same. ``make release`` on commit 01af51c
(``signoff run signoff/mctl_160_eco2.toml -j 6 --release``) gave SIGNOFF PASS again in 49 minutes,
with 31 checks passed, lock 2 of 2, record 21 of 21 and goals 7 of 7.

2 Clean clones
==============

Clean clones ran the README's commands with an empty HOME and an empty ``build/``, as listed
below. The first try of ``make -k -j2 signoff``, on an earlier commit, stopped at once: make passed
its job server to the stock flow, which ran the synthesis read-in and the floorplan of one call
side by side, so the floorplan read a database not yet written; and ECO 2's map stage read release
2.0's layout without asking make for it. Commits a158394 and bfd8608 mended both, and the clones
below ran with them.

.. list-table:: Commands of the clean clones
   :header-rows: 1
   :widths: 24 56 20

   * - Command
     - Result
     - Time
   * - ``.ci/run`` (``make test``) on commit ed377a5
     - ``ci: 25 passed, 0 failed``
     - 46 min 7 s
   * - ``.ci/run`` on commit ca83d00, with the failing cases of the dead-lane checks
     - ``ci: 26 passed, 0 failed``
     - 40 min 5 s
   * - ``.ci/run`` on commit 01af51c
     - ``ci: 26 passed, 0 failed``
     - 38 min 6 s
   * - ``make -k -j2 signoff THREADS=4`` on commit ed377a5
     - SIGNOFF PASS for ``mctl`` (29 passed), ``mctl_eco1`` (30 passed) and ``mctl_160`` (30
       passed), record compared, lock N/A; SIGNOFF FAIL for ``mctl_160_eco2`` (26 passed; gatesim,
       size, equiv and record failed: "there is no file build/eco2/synthesis/synth/mctl.v"). Every
       own check passed on all four layouts, and all four final DEFs came out byte for byte
     - 150 min 26 s
   * - ``make signoff-mctl-160-eco2 THREADS=8`` in a new clean clone of commit 01af51c, which
       builds all four layouts and the resynthesis
     - SIGNOFF PASS for ``mctl_160_eco2`` (30 passed, record 21 of 21 compared, lock N/A), and every
       own check passed on its layout: scan shift 11, four-state reset 50, clock trees 140, lane
       spread 9, Gray spread 18, token delay 6, delay lines and floorplan
     - 60 min 19 s

The final DEFs of the clean clones are release 1.0's fa325c26e1115dec3d749016cdc7a07f, release
1.1's 3c9b4fab1552ee422b2840cce1043044, release 2.0's 3e3280b327603a1c9e40967e7df829b4 and release
2.1's e336c5eebe41c127576b9e8d002bd393, equal to those of the project's folder.

3 Extra DRC rules
=================

``make eco2-drc-extra CHECKS_THREADS=3`` ran the kit's extra rules alone on the layout of run r20
with the time-out doubled, beside the sign-off of run r20 and the clean clones. It found no marker
in its 862 rules, in 7,101 s (1 h 58 min): "deck: ran 862 KLayout rules" and 0 violations. Density
was not checked, and the SRAMs are black boxes to the deck.

4 Tags
======

The releases are tagged ``v1.0`` (cb96af0), ``v1.1`` (600dbc8), ``v2.0`` (0a848a4) and ``v2.1``
(01af51c), each an annotated tag.

.. =============================================================================
.. r37_lp_release.rst : release 2.3
.. =============================================================================

===========================
Run r37: release 2.3
===========================

1 Release run
=============

``make release THREADS=8`` (``signoff run signoff/mctl_160_lp.toml -j 8 --release``) ran in the
project's folder, where the locked limits are compared, on the layout of run r36 (final DEF md5
18efa8cf7556123ec47478845c12c7ca), beside the power runs and the own checks' failing cases. It
took 22 minutes. Some of its lines read::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  frozen       4 of 4 items passed, 147 s
   PASS  parasitics   3 of 3 items passed, 521 s
   PASS  slack        39 of 39 items passed, 524 s
   PASS  drc          3 of 3 items passed, 794 s
   PASS  lvs          13 of 13 items passed, 817 s
   PASS  crossings    24 of 24 items passed, 846 s
   PASS  mutants      2 of 2 items passed, 1289 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS mctl_160_lp: 31 passed; not applicable: rebuilt, levels, faults

The figures equal those of run r36, against which the record check held them. signoff/pending
holds no row.

``make lp-checks-fails`` and ``make lp-handoff-fails`` passed every failing case on release 2.3's
layout and views, and ``make lp-repair-bench``, ``make lp-repair-bench-fails`` and ``make
lp-review-bench-fails`` passed (run r36).

2 Clean clones
==============

A clean clone of commit bf0f791 ran ``make -k -j5 signoff THREADS=3`` with an empty ``build/``,
beside the kit's extra DRC rules on the main tree's layout. It ended with exit 0 in 69 minutes::

   SIGNOFF PASS mctl: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS mctl_eco1: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS mctl_160: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS mctl_160_eco2: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS mctl_160_lp: 30 passed; not applicable: lock, rebuilt, levels, faults
   lockstep: 12 of 12 runs pass, activity check passes, wall time 17 s
   power_breakdown: sustained-read targets met

Every own check of the five layouts passed, and the final DEFs equal the main tree's byte for
byte: 1.0 fa325c26e1115dec3d749016cdc7a07f, 1.1 3c9b4fab1552ee422b2840cce1043044, 2.0
3e3280b327603a1c9e40967e7df829b4, 2.1 e336c5eebe41c127576b9e8d002bd393, 2.3
18efa8cf7556123ec47478845c12c7ca. The lock group is not applicable in a clone, which has no locked
copy beside it; the release run of section 1 compared it.

A second clean clone, of commit a4fae2e (documents only after bf0f791), ran ``.ci/run`` with an
empty HOME beside the extra DRC rules: ``ci: 44 passed, 0 failed in 700 s``, 11 minutes 43 s in
all, exit 0.

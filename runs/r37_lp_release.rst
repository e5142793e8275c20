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

.. =============================================================================
.. r22_v21_signoff.rst : one clean make signoff of release 2.1
.. =============================================================================

=============================================
Run r22: one clean make signoff of release 2.1
=============================================

1 Run
=====

Release 2.1 was signed off in run r21 by two partial runs in two clones: levels 1.0 to 2.0 in a
clone of commit ed377a5 and level 2.1 in a clone of commit 01af51c. The requirements ask for one
``make signoff`` from a clean checkout that gives SIGNOFF PASS at every level with every own
check. Run r22 is that run on the release commit itself: a new clone of 01af51c (tag ``v2.1``), an
empty ``build/`` and its own HOME, and ``make -k -j2 signoff THREADS=4``. It started at 18:53 and
ended after 114 minutes with exit status 0, beside other work on the machine.

2 Results
=========

Every level passed, and so did every own check that ``make signoff`` runs after each level. The
verdict lines read::

   SIGNOFF PASS mctl: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS mctl_eco1: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS mctl_160: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS mctl_160_eco2: 30 passed; not applicable: lock, rebuilt, levels, faults

The own checks of the four layouts are listed below, each with its items passed and failed.

.. list-table:: Own checks in run r22
   :header-rows: 1

   * - Check
     - 1.0
     - 1.1
     - 2.0
     - 2.1
   * - Scan shift
     - 10 / 0
     - 10 / 0
     - 10 / 0
     - 11 / 0
   * - Four-state reset
     - 29 / 0
     - 29 / 0
     - 29 / 0
     - 50 / 0
   * - Clock trees
     - 32 / 0
     - 32 / 0
     - 48 / 0
     - 140 / 0
   * - Lane spread, Gray spread, token delay
     - 9, 18, 6 / 0
     - 9, 18, 6 / 0
     - 9, 18, 6 / 0
     - 9, 18, 6 / 0
   * - Delay lines, floorplan
     - pass
     - pass
     - pass
     - pass

The final DEFs came out byte for byte as released, listed below.

.. list-table:: Final DEF of each level in run r22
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

The sign-off figures equal those of the earlier runs of each level: power 25.84 mW (1.0 and 1.1),
29.34 mW (2.0) and 30.02 mW (2.1), worst setup +0.720 ns (1.0 and 1.1), +0.171 ns (2.0) and
+0.192 ns (2.1), worst hold +0.042, +0.043, +0.046 and +0.047 ns. Release 2.1 therefore meets the requirements' sign-off bar in one run at its
tag, which closes the gap that run r21 left open.

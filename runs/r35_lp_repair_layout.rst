.. =============================================================================
.. r35_lp_repair_layout.rst : first layouts of release 2.3
.. =============================================================================

=====================================
Run r35: first layouts of release 2.3
=====================================

1 Runs
======

The first patch of the repairs (``lp160/mctl_fix_rtl.patch`` at commit 12bd0d0, five repairs)
was laid out with release 2.2's settings and hooks (``make lp-gds FLOW_THREADS=8``, about five
minutes from synthesis) and signed off (``make signoff-mctl-160-lp THREADS=8``, 26 minutes with the
own checks and the lockstep).

.. list-table:: Layouts of run r35
   :header-rows: 1
   :widths: 20 80

   * - Layout
     - Result
   * - First
     - Sign-off 30 passed; the record failed with 7 of 21 figures outside 2% of release 2.2's row
       (synthesized cells 27,346 against 26,046, power 22.38 mW against 19.16, cell area, timed
       endpoints, wire length, exceptions, excepted endpoints). Crossings 23 of 23. Own checks
       passed but for the spare clusters: 76 placed against 75 expected, three of them across the
       notch's region boundary.
   * - Second, spare clusters kept 20 um inside their region (``lp160/place.tcl``, commit 3836d4f)
     - Floorplan check passed with 76 clusters; rck1 skew 0.574 ns at the slow corner against the
       limit of 0.5 ns. The whole sign-off was not run on it.

The count of 76 clusters follows from 1.5% of the larger standard-cell area, which the capture
FIFOs of 16 words raised, so the floorplan check now expects 76 (``lp160/lp160_checks.mk``).

2 Mutants
=========

The first layout's draw caught 27 of 30 mutants (2 equivalent) and 20 of 20 in control logic. The
survivors are release 1.0's two (``u_scrub.owner_stage1`` never reset, and ``tok_rise[0]``
inverted at tap 0 of a lane delay segment, which no select reaches), the line report's entry never
reset, which the proof of ``make lp-formal-entry`` answers (run r33), and the master delay line's
``measure`` held at 1, which a formal comparison proved equal to the released module in run r13.
One more, the read path's ``read_stage1_valid`` stuck at 1, survived the locked bench alone; the
repair bench's tests, run by hand on the mutated RTL, catch it, and sign-off's extra bench runs
them since.

3 Open after this run
=====================

The record, the rck1 skew and the review of the repairs (design review, section 8) were open, and
signoff/pending listed them. Run r36 closes all three.

.. =============================================================================
.. r18_g160_release.rst : release 2.0, the 160 MHz grade
.. =============================================================================

============================================
Run r18: release 2.0, the 160 MHz grade
============================================

1 Release run
=============

Release 2.0 is the tree of commit 0a848a4 (tag ``v2.0``). In the project's own folder, where the
locked limits are compared, ``make release`` ran ``signoff run signoff/mctl_160.toml -j 6
--release`` on the layout of run r17 (final DEF md5 3e3280b327603a1c9e40967e7df829b4) in 51
minutes, beside a clean clone's sign-off and the extra-rule DRC run. Some of its lines read::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  frozen       4 of 4 items passed, 349 s
   PASS  slack        39 of 39 items passed, 947 s
   PASS  drc          3 of 3 items passed, 2021 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  rtl          7 of 7 items passed, 2670 s
   PASS  mutants      2 of 2 items passed, 3029 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS mctl_160: 31 passed; not applicable: rebuilt, levels, faults

signoff/pending is empty. The bench passed at 6.25 ns, so the locked pending list of the testbench
was not needed.

2 Clean clones
==============

Clean clones ran the README's commands with an empty HOME and an empty ``build/`` at eight threads,
as listed below. The layouts were rebuilt from synthesis at the flow's four threads. Release 1.0's
final DEF came out byte for byte as before (md5 fa325c26e1115dec3d749016cdc7a07f), and so did
release 1.1's (md5 3c9b4fab1552ee422b2840cce1043044) and release 2.0's (md5
3e3280b327603a1c9e40967e7df829b4).

.. list-table:: Commands of the clean clones
   :header-rows: 1
   :widths: 24 56 20

   * - Command
     - Result
     - Time
   * - ``.ci/run`` (``make test``) on commit 2e3f2f6, before the read mux buffers
     - ``ci: 20 passed, 0 failed``
     - 42 min 0 s
   * - ``.ci/run`` on commit 9df6bc8 (release 2.0 and the first document commits after it)
     - ``ci: 20 passed, 0 failed``, among them the lock, design and bench groups of all three
       levels, the grade's flow through placement with its floorplan check and the spare-aware
       checks' failing cases, the equivalence of its placed netlist and its early sign-off
     - 31 min 28 s
   * - ``make signoff``, cloned at commit f595a93 and fast-forwarded to 0a848a4 (the new record
       row of ``mctl_160``) while its first layout was being built
     - SIGNOFF PASS for ``mctl`` (29 passed), ``mctl_eco1`` (30 passed) and ``mctl_160`` (30
       passed, record compared), lock N/A, and every own check passed on each layout
     - 151 min 17 s

3 Hand-off views
================

``make g160-handoff`` wrote the views from the layout of run r17 into ``build/g160/handoff`` in
25 minutes, and every check passed:

- LEF: 603 signal pins, sides, obstructions and supply pins as specified, and 605 pins equal to
  release 1.1's LEF (``PASS pins equal: 605 pins equal to build/handoff/mctl.lef``);
- Liberty of func and shift at the slow, typical and fast corners, each written in a session with
  only its corner loaded, timed at 160 MHz; arc order fast < typical < slow on 1,028 and 1,060
  arcs;
- SDC of both modes with clk_core at 6.25 ns, SPEF at three corners, netlist, GDS;
- pin list with the grade's clock and reset figures (``clock 6.25 ns``) and every budget equal to
  the SDC's;
- lane skew report: lane spread 0.438, 0.325 and 0.273 ns at the slow corner;
- model check: 72 rows in func and 84 in shift passed.

``make g160-handoff-fails`` made every failing case fail as it should, a moved and a removed LEF
pin among them.

4 Extra DRC rules
=================

``make g160-drc-extra`` ran the kit's extra rules alone on the layout of run r17 with the time-out
doubled, beside the clean clone's sign-off and the release run. It found no marker in its 862
rules, in 10,014 s (2 h 47 min). Density was not checked, and the SRAMs are black boxes to the deck.

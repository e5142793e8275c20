.. =============================================================================
.. r12_release.rst : release 1.0 from a clean clone
.. =============================================================================

=======================================
Run r12: release 1.0 from a clean clone
=======================================

1 What was run
==============

Release 1.0 is the tree of commit cb96af0. A clean clone of that commit, with an empty HOME and
an empty ``build/``, ran the commands of the README one after the other at eight threads, as
listed below. A second clean clone ran ``make test`` beside it, so the times are those of a
loaded machine. The layout was rebuilt from synthesis at the flow's four threads, and its final
DEF and synthesized netlist are byte for byte those that run r10 signed off (DEF md5
fa325c26e1115dec3d749016cdc7a07f). The GDS has the same size, and a record-by-record comparison
found differences only in the dates of its library header and of its 483 structure headers.

.. list-table:: Commands of the clean clone
   :header-rows: 1
   :widths: 24 56 20

   * - Command
     - Result
     - Time
   * - ``make test``
     - ``ci: 10 passed, 0 failed``
     - 14 min 46 s
   * - ``make signoff``
     - SIGNOFF PASS (29 passed), then every own check passed
     - 42 min 2 s
   * - ``make handoff``
     - 16 views, each check passed
     - 11 min 45 s
   * - ``make release``
     - SIGNOFF PASS (29 passed, lock N/A)
     - 33 min 18 s
   * - ``make handoff-fails checks-fails``
     - the 12 failing cases fail as they should
     - 7 min 18 s

The clone lies outside the project's own folder, where the locked limits have no copy beside it,
so its runs gave N/A for lock. The same release bars therefore ran once more in the project's own
folder, on the same commit and on the same layout (DEF md5 as above), with
``signoff run signoff/mctl.toml --release -j 8``. That run compared the lock.

2 Verdicts
==========

The release run in the project's folder took 32 minutes beside the clean clone. Some of its
lines read::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        39 of 39 items passed, 912 s
   PASS  lvs          13 of 13 items passed, 1272 s
   PASS  drc          3 of 3 items passed, 1655 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  mutants      2 of 2 items passed, 1925 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS mctl: 30 passed; not applicable: frozen, rebuilt, levels, faults

The clean clone's ``make signoff`` and ``make release`` ended with::

   SIGNOFF PASS mctl: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS mctl: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

signoff/pending is empty, so nothing was open. Frozen and rebuilt have nothing to judge because
the configuration freezes nothing and commits no view, levels because the block holds no hardened
block, and faults because no fault is listed. The figures of both runs equal those of run r10
(runs/signoff.csv), which the record check compared.

3 Own checks and views
======================

``make signoff`` ran the project's own checks on the same layout after the sign-off. Their
summary lines are listed below.

.. list-table:: Own checks in the clean clone
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Summary line
   * - scan shift
     - ``scan_shift: 9 passed, 0 failed``
   * - four-state reset
     - ``reset_xcheck: 29 passed, 0 failed``
   * - clock trees
     - ``clock_trees: 32 passed, 0 failed``
   * - lane spread, three corners
     - ``lane_spread: 9 passed, 0 failed``
   * - Gray spread
     - ``gray_spread: 18 passed, 0 failed``
   * - read token delay
     - ``token_delay: 6 passed, 0 failed``
   * - delay line structure
     - ``PASS delay lines: 0 failed``
   * - floorplan and chains
     - ``PASS floorplan: 0 failed``

``make handoff`` then wrote the views and checked them with the lines below. The timing model
check is that of run r11.

.. list-table:: Hand-off checks in the clean clone
   :header-rows: 1
   :widths: 40 60

   * - Check
     - Summary line
   * - abstract, pin list, constraints
     - ``PASS hand-off views: 0 failed``
   * - corner order of the models, func and shift
     - ``PASS hand-off models: 0 failed`` (twice)
   * - models against the block
     - ``model_check func: 72 passed, 0 failed``, ``model_check shift: 84 passed, 0 failed``

4 Extra DRC rules
=================

The release bars leave the kit's extra rules out above 10,000 cells, so they ran alone on the
release layout with the configuration of ``make drc-extra`` (``signoff/mctl_extra_rules.toml``).
Neither run reached a result, and the extra rules have therefore not run to an end on this layout.

- A run at two threads gave the rules to one deck, which the sign-off command stopped after
  180 minutes (``error run: klayout had not finished after 180 minutes``). It failed and gave no
  result.
- A run at eight threads splits them into six decks. Four of them and the front, back and wells
  decks ended without a marker. The two longest had run for 110 minutes when this record was
  written, and they stopped with the session.

The same rules found no marker on the layout of the first freeze and on the closed layout of run
r09, which differs from this one in its repair buffers (runs/r10_signoff.rst).

5 Ordering models
=================

``make model`` ran in the project's folder on the same commit and gave ``16 passed, 0 failed`` in
5 min 20 s. It needs the apt package rumur, which this machine lacked at first. The command then
stopped with ``FAIL: rumur not found (apt package rumur)``, and the README now lists the package.

6 Not run
=========

The kit's density rules were not run, and the layout has no metal fill. The timing model check
compares only the worst slack of each port (run r11).

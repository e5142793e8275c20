.. =============================================================================
.. r38_lp_rebuild.rst : release 2.3 rebuilt on a new machine and signed off again
.. =============================================================================

==================================================================
Run r38: release 2.3 rebuilt on a new machine and signed off again
==================================================================

1 Purpose
=========

The machine was replaced after run r37, so every result was rebuilt from committed files. The
documents were read against release 2.3's RTL, and one comment of the repair patch was corrected
(the register crossing's comment now says that only its clk_core side has no reset; commit
3832648, same line count). This run shows that the build still gives the same layouts, signs the
release off again at the corrected sources, and runs what runs r36 and r37 left out: the kit's
extra DRC rules on release 2.3's layout, the equivalence of its final netlist, and the failing
side of defect 1's test.

2 Rebuild
=========

``make lp-drc-extra THREADS=8 CHECKS_THREADS=4`` in the main tree, at commit 923753e with an empty
``build/``, built all five layouts in about ten minutes before the extra rules started. Their
final DEFs equal those of run r37 byte for byte: 1.0 fa325c26e1115dec3d749016cdc7a07f, 1.1
3c9b4fab1552ee422b2840cce1043044, 2.0 3e3280b327603a1c9e40967e7df829b4, 2.1
e336c5eebe41c127576b9e8d002bd393, 2.3 18efa8cf7556123ec47478845c12c7ca.

A clone of commit 3832648 (the corrected comment) with its own build folder ran ``make lp-gds
THREADS=8``: the synthesized netlist equals the main tree's and the final DEF is again
18efa8cf7556123ec47478845c12c7ca. The same clone at commit 19d2a6a (comments of the level's hooks)
gave the same DEF.

3 Extra DRC rules
=================

The kit's extra rules (``make lp-drc-extra``, sign-off's drc group alone with ``extra_rules =
true``) on release 2.3's layout::

   PASS  drc          3 of 3 items passed, 2987 s
           deck: ran 862 KLayout rules
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x16_c2_bm_bist, ... (the kit's)
           note: density was not checked

No marker (drc_violations 0).

4 Sign-off
==========

In the clone at commit 19d2a6a, ``make signoff-mctl-160-lp THREADS=8`` (sign-off, own checks and
the lockstep, 28 minutes with the layout's hooks rerun)::

   PASS  crossings    24 of 24 items passed, 436 s
   PASS  slack        39 of 39 items passed, 736 s
   PASS  lvs          13 of 13 items passed, 924 s
   PASS  mutants      2 of 2 items passed, 1155 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS mctl_160_lp: 30 passed; not applicable: lock, rebuilt, levels, faults
   scan_shift: 11 passed, 0 failed
   reset_xcheck: 50 passed, 0 failed
   clock_trees: 292 passed, 0 failed
   lane_spread: 9 passed, 0 failed
   gray_spread: 18 passed, 0 failed
   token_delay: 6 passed, 0 failed
   lockstep: 12 of 12 runs pass, activity check passes, wall time 16 s

Its figures equal run r36's (setup +0.170 ns, hold +0.054 ns, 27,410 synthesized cells, 22.19
mW). The floorplan check gives 54.2% utilization of the notched core, 53.8% without the 988 spare
cells (11,169 um2), and sign-off 37,881 placed cells. Among the 55 worst setup paths of func at
the slow corner none starts at an SRAM; every macro clock leads its DOUT registers by 0.362 to
0.990 ns at the slow corner and 0.158 to 0.397 ns at the fast corner. Placement moved 34 of the 76
spare clusters to ungated clk_core registers (13 south, 14 corridor, 7 arm), the farthest 372 um;
the clock-tree check gives each cluster 1 to 17 free loads within 120 um, twelve of them one.

The mutant draw leaves survivors 9 (``u_scrub.owner_stage1`` never reset), 16
(``u_rpath.lres_entry`` never reset) and 17 (``tok_rise[0]`` inverted at tap 0 of a lane delay
segment), as run r36 gives. Run r35's record lists a fourth name beside its count of 27 of 30; its
reports are gone, so that list could not be checked again.

The release run in the main tree at commit fce5984 (documents only after 19d2a6a; ``make release
THREADS=6``, the layout rebuilt to the same DEF first), 22.6 minutes::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  frozen       4 of 4 items passed, 120 s
   PASS  crossings    24 of 24 items passed, 610 s
   PASS  mutants      2 of 2 items passed, 1301 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS mctl_160_lp: 31 passed; not applicable: rebuilt, levels, faults

At a release the locked bench alone binds the draw, and control mutant 106
(``u_wpath.read_stage1_valid`` stuck at 1) survives it, as in run r35; the repair bench kills it.

5 Failing cases, equivalence and views
======================================

In the clone at commit fce5984 (``THREADS=4``):

- ``make lp-checks-fails``: every case failed as it should (clock moves, spare room, an rck
  monitor's toggle off its chain, untied spare input, moved pin, short cluster, four-state reset
  copies, broken chain, detours, token delay, delay lines).
- ``make lp-repair-bench``: 6 passed, 0 failed. ``make lp-repair-bench-fails``: each repair test
  failed release 2.2's RTL with the message of its defect. ``make lp-review-bench-fails``, with
  the scripts renamed to ``review_y1_revert.sed`` and ``review_y2_revert.sed``: both review tests
  failed with their mend taken out.
- ``make lp-equivalence``: the final netlist of release 2.3 against its RTL, EQUIVALENT (in
  functional mode, scan_en = 0 and test_mode = 0).
- ``make handoff g160-handoff lp-handoff lp-handoff-fails THREADS=8``: release 2.3's views pass
  every check, 605 LEF pins equal release 2.0's, and the model check passes 72 of 72 rows in func
  and 84 of 84 in shift; every failing case of the views, the models and the model check failed as
  it should. Releases 1.1's and 2.0's views, written first, pass the same checks.

6 Defect 1's test on release 2.2
================================

The test of defect 1 is sign-off's crossing check with the level's reset entries. A clone at tag
v2.2 built release 2.2's layout (``make lp-gds THREADS=4``, final DEF
010ad3b5f2d92ce85a0d173f39585761, equal to run r34's), and release 2.3's configuration was run on
it from that clone (``signoff run build/lp160/mctl_160_lp_rel23_entries.toml -j 2 --only
crossings``, the file a copy of commit 19d2a6a's ``signoff/mctl_160_lp.toml``)::

   FAIL  crossings    21 of 24 items passed, 40 s
           fail unlisted/func: 6 crossings with no [[crossing]] entry: hresetn (asynchronous) to
             u_h_core_reset_sync.sync_stage2 (clk_core), rst_core_n (asynchronous) to
             u_core_h_reset_sync.sync_stage2 (hclk), rst_mem_n (asynchronous) to
             u_mem_core_reset_sync.sync_stage2 (clk_core).
           fail qualified/u_regs.ack_taken: matches no crossing ...
           fail synchroniser/u_mem_reset_sync.sync_stage2: ... u_mem_up_sync.sync_stage1,
             u_regs.u_up_sync.sync_stage1* and 1 more: matches no crossing ...

Release 2.2's three cross-domain reset synchronisers, whose outputs its RTL read as data, are
outside every reset entry, and the entries for release 2.3's levels and taken bit find nothing.
On release 2.3 the same configuration passes 24 of 24 (section 4).

7 CI
====

A clean clone of commit 6c61a5d ran ``.ci/run`` with an empty HOME on an otherwise idle machine:
``ci: 44 passed, 0 failed in 598 s``, 10 minutes 1 s in all, exit 0. A first attempt started the
script with an emptied environment (``env -i``), which also drops the machine's tool settings
(FLOW_HOME); 16 steps then failed at once on a missing cell library path, and that attempt says
nothing of the repository.

8 Not run
=========

The whole ``make signoff`` of all five levels was not run again at this commit; run r37 did so at
commit bf0f791, and the layouts of this run equal its layouts byte for byte. The power runs were
not repeated; the layout and the bench are unchanged, and sign-off's power figure (22.19 mW)
equals run r36's. The kit's density rules were not run.

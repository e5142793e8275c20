.. =============================================================================
.. r26_lp_spare_room.rst : clock room at the spare clusters
.. =============================================================================

=========================================
Run r26: clock room at the spare clusters
=========================================

1 Cause
=======

In run B every one of the 75 spare clusters failed the clock-tree check's room item at both
corners (``CHECK_SPARE_ROOM=120``)::

   slow    spare spare_arm_01 room faults      1.000         1  FAIL  0 free loads on 0 ungated clk_core leaves within 120 um, no leaf with room

The tree builder had filled all 84 ungated clk_core leaves to the fan-out limit of 8, and the
coarse gates leave only 442 to 482 registers on the ungated clk_core (patches cbc1c78c to
319095e7), so 24 to 40 of release 2.0's grid places had no such register within reach at all.

2 Fix
=====

Two steps of the level, both on release 2.0's clusters (same mix, names and regions):

- ``lp160/place.tcl``, after the spares are placed: a cluster whose flop has no register on an
  ungated clk_core net within ``SPARE_PLACE_REACH`` (100 um) moves whole, within its region,
  onto the nearest such register; the detailed placer makes it legal.
- ``lp160/spare_room.tcl``, after the tree and its repair: where no ungated leaf within
  ``SPARE_ROOM_REACH`` (100 um) of a spare flop has a free load, the nearest full leaf is split
  by a copy of its buffer on the same input net, which takes the half of its registers farther
  from the cluster, so both halves keep their level. Where that input net is full as well, two
  registers go under a buffer below the leaf. A cluster that has lost its register since
  placement moves beside the nearest one of its region first. Timing is repaired again after it.

3 Results
=========

.. list-table:: Spare clusters with clock room within 120 um, both corners
   :header-rows: 1

   * - Run
     - Clusters moved
     - Leaves split / buffers below
     - Clusters with room
     - Setup / hold (flow)
   * - B
     - 0
     - 0 / 0
     - 0 of 75
     - +0.139 / +0.072
   * - D (reach 80 um at placement)
     - 40
     - 3 / 0
     - 75 of 75
     - +0.124 / +0.081
   * - E (reach 100 um)
     - 36
     - 9 / 6
     - 74 of 75 (spare_south_02, 161.7 um)
     - +0.184 / +0.076
   * - G (with the move after the tree)
     - 36 and 1
     - 9 / 7
     - 75 of 75
     - +0.369 / +0.054

The split leaves cost 16 buffers on the ungated clk_core (about 0.1 mW by the tree estimate). The
clusters are no longer on release 2.0's even grid: 36 of 75 stand beside running registers, up to
291 um from their grid place, because the coarse gates leave no running clock elsewhere.

.. =============================================================================
.. queue_depth.rst : choice of the queue depth
.. =============================================================================

======================
Choice of QUEUE_DEPTH
======================

The plan allows a queue of 8 to 24 entries, chosen after trial synthesis to come nearest 31,000
placed cells. The counts of run r02 (flat synthesis at the slow corner) are the basis, and the
placed count adds about 7,400 buffers and tie cells to the synthesized one.

.. list-table:: Synthesized cells by queue depth (run r02)
   :header-rows: 1
   :widths: 25 25 25 25

   * - QUEUE_DEPTH
     - Synthesized cells
     - Placed estimate
     - Over 31,000
   * - 8
     - 32,274
     - about 39,700
     - 28%
   * - 16
     - 36,589
     - 43,808 (placed, r02)
     - 41%
   * - 24
     - 41,814
     - about 49,200
     - 59%

QUEUE_DEPTH 8 comes nearest and is the RTL default from this change on. Sequential reads still
reach 98% of peak, and 95% with one device failed, in the workload run of the bench
(``signoff run --only design,bench``, all eleven runs passing at depth 8). Eight entries cover the
eight READs that may be outstanding between issue and decode, so the read stream never waits for a
queue slot.

Even at depth 8 the block was about 28% over the plan's 31,000 placed cells. The excess was in the
read path (14,508 cells against 8,500), whose capture FIFOs, R-order slots and read tags were flops
with load enables at about three cells each. Clock gating of those and the other wide banks took
the synthesized netlist from 32,301 to 24,531 cells (run r08, runs/r08_clock_gating.rst), and the
depth stays at 8. The ceiling of the locked limits (62,000 cells) and the size check (1.5 times
31,000 synthesized cells) are met.

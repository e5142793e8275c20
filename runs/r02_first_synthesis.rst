.. =============================================================================
.. r02_first_synthesis.rst : cell counts by unit and by queue depth
.. =============================================================================

==========================================
Run r02: first full synthesis and its size
==========================================

1 Design
========

The RTL of 06:10 was synthesized flat at the slow corner with the layout
constraints, registers kept by name and polarity. It was then floorplanned at
52% utilization of the notched core and placed, with every flop swapped to its
scan twin and stitched into eight chains. The placed layout is shown in
``place_r01.png``.

.. image:: place_r01.png

2 Cells by unit
===============

Cells by unit come from a counting run that keeps the seven units apart
(``make synth SYNTH_UNITS="$(COUNT_UNITS)"``). Constants no longer cross the
unit ports there, so the sum is 1.4% above the flat netlist that the flow
places. The table below gives the counts at the default queue depth of 16.

.. list-table:: Cells by unit, QUEUE_DEPTH 16
   :header-rows: 1
   :widths: 30 20 20 30

   * - Unit
     - Cells
     - Area (um2)
     - Plan
   * - u_rpath
     - 14,508
     - 453,792
     - 8,500
   * - u_sched
     - 8,282
     - 127,843
     - about 6,500 for the queue
   * - u_axi
     - 4,555
     - 81,241
     - 
   * - u_launch
     - 3,391
     - 56,842
     - 
   * - u_scrub
     - 2,777
     - 150,974
     - 
   * - u_wpath
     - 1,878
     - 281,612
     - 
   * - u_regs
     - 1,644
     - 28,150
     - 
   * - top (reset synchronisers)
     - 82
     - 1,858
     - 
   * - Sum
     - 37,117
     - 1,182,312
     - about 10,000 for the rest

Areas include the SRAMs of each unit (541,564 um2 in all).

3 Flat netlist and placement
============================

The flat netlist and its placement at QUEUE_DEPTH 16 are summarized below.

.. list-table:: First flat synthesis and placement
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Value
   * - Synthesized cells
     - 36,589, of them 7,387 registers
   * - Synthesized area
     - 1,170,427 um2 (SRAMs 541,564 um2)
   * - Placed instances
     - 43,808: 7 SRAMs, 7,387 scan flops, 1,507 tie cells, 5,868 buffers
   * - Placed cell area
     - 788,854 um2
   * - Utilization
     - 54.6% of the notched core (52.0% at the floorplan); the placer's 46.6%
       counts the notch as core
   * - Die
     - 2,124.5 x 1,417.5 um, notch 743.5 x 567.0 um, core 17.5 um inside

The plan's about 31,000 placed cells are exceeded by 41%. The read path alone
is 6,000 cells over its 8,500, mostly flops with enables (capture FIFOs,
R-order slots, tags) that each cost two more cells without clock gating. The
buffers come from the placer's repair (1,024 for slew and capacitance) and
from the split tie cells of the SRAM inputs.

4 Queue depth
=============

QUEUE_DEPTH was synthesized at each allowed end and the default. The flat
count is what the flow places; the scheduler count comes from the run with
the units kept apart.

.. list-table:: Cells by queue depth
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - QUEUE_DEPTH
     - Flat cells
     - Registers
     - Area (um2)
     - u_sched cells
   * - 8
     - 32,274
     - 6,757
     - 1,106,101
     - 4,261
   * - 16
     - 36,589
     - 7,387
     - 1,170,427
     - 8,282
   * - 24
     - 41,814
     - 8,267
     - 1,253,550
     - 13,706

Each entry costs about 540 flat cells, and the scheduler grows faster than
linearly because of the hazard match against every entry. All three met the
7.5 ns clock by synthesis's estimate. The depth chosen is recorded in queue_depth.rst.

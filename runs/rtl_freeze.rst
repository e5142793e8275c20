.. =============================================================================
.. rtl_freeze.rst : RTL freeze of mctl
.. =============================================================================

==========
RTL freeze
==========

The RTL is frozen at commit e1f7b30 ("Merge clock gating of the wide enabled register banks"). It
was first frozen at commit 804392e ("Read-to-write turnaround from the calibrated lane delays; tag
FIFO trimmed"). From a freeze on, an RTL change needs a reason from a report, a review or a failing
test, and is listed with that reason. Two changes were made after the first freeze, and every
other rule of that freeze stood.

.. list-table:: RTL changes between the two freezes
   :header-rows: 1
   :widths: 30 36 34

   * - Change (commits)
     - Reason
     - Shown by
   * - Quarter-period delay lines for the read token: master line and code search in the launcher,
       two delay segments, four synchronisers and a rising-edge vote in each lane, fail flag reset
       to failed, CAL_RESULT dline_code and STATUS.DLINE_FAIL (c10bea6, 0b4e03f, 1d1e6c1, 5729d0c,
       64948fb, b0242c7, 87a7002)
     - Design review S6: the two-edge measurement left about 0.5 ns of token margin at some board
       phases, against the 2.0 ns needed to survive a 1 ns drift after calibration
       (specification 13.6). Its own review (design_review.rst, T1 to T9) shaped the fix.
     - Bench runs calibration (slow and fast delays, phases of least margin, dead rck, failed line,
       resets in mid-calibration) and drift; make bench-sweep (every 100 ps); make token-delay on
       the layout
   * - One pair of token registers for each lane (89a58cd)
     - The token delay check on a trial placement: plain and delayed tokens took their own routes
       across the die, and the lanes kept 0.9 to 1.2 ns
     - make token-delay
   * - Clock gates on the wide enabled banks of every clock domain, test enable scan_en (5fe91d5,
       79d03e3, 0294925, 977f90c, 78c32f4, 20dd55b)
     - runs/queue_depth.rst and the unused clock gate wrapper: the block was 28% over its planned
       cells, mostly in enabled storage flops (specification 2.4)
     - run r08 (24,531 synthesized cells against 32,301), equivalence, scan shift through gated
       flops, the whole bench, coverage and mutants

The changes made before the first freeze, and the runs that called for them, are listed below.

.. list-table:: Last RTL changes before the freeze
   :header-rows: 1
   :widths: 34 33 33

   * - Change
     - Found by
     - Effect
   * - Lane resets take the memory reset pin in test mode
     - scan shift check: chains 4 to 6 lost bits, since a scan flop reset the lanes while shifting
     - every chain shifts
   * - Scrub write-back tags set in E0
     - bench runs fill and random: tag port needed twice in one cycle
     - runs pass
   * - Lanes push only once calibrated again after a core reset
     - bench run reset_core: read windows overlapped after rst_core_n
     - run passes
   * - Token edge also judged by the interval between detections
     - bench run calibration: a lane failed with the return edge on the clk_mem edge
     - run passes
   * - Byte enables selected without a variable part-select
     - mutants check: bench failed on the netlist reading of the RTL
     - mutants check runs
   * - Read-to-write turnaround from the largest calibrated lane delay
     - reading of the read timing: CL + 9 is clean only for a board round trip under 13.5 ns
     - turnaround covers every accepted delay
   * - QUEUE_DEPTH 8 as the default
     - trial synthesis at 8, 16 and 24 (queue_depth.rst)
     - 32,238 synthesized cells

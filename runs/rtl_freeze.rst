.. =============================================================================
.. rtl_freeze.rst : RTL freeze of mctl
.. =============================================================================

==========
RTL freeze
==========

The RTL was frozen at commit 804392e ("Read-to-write turnaround from the calibrated lane delays;
tag FIFO trimmed"). From there on an RTL change needs a reason from a report, a review or a failing
test, and is listed below with that reason.

The last changes before the freeze, and the runs that called for them, are listed below.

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

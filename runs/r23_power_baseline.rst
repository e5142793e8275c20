.. =============================================================================
.. r23_power_baseline.rst : power of release 2.1 in two windows
.. =============================================================================

==============================================
Run r23: power of release 2.1 in two windows
==============================================

1 Runs
======

Release 2.2 is chosen and judged from release 2.1's power at the workload, broken down by unit
and by kind. The whole-run figure is sign-off's power check in run r20 (``build/signoff/eco2_r3``).
The sustained-read window is the same check with only a ``[power]`` table added
(``make eco2-power-window``, ``build/signoff/eco2_power_window``): from_ns 120,034 and to_ns
151,704, the bench's seq_read_start_ns and seq_read_end_ns of the whole run, read from its
printout because a run with ``--only power`` records no bench figures. The check does its own
layout export, extraction and workload simulation, so the window run took 362 s at four threads.
The breakdown is ``make power-tables`` (scripts/power_breakdown.py), which sums back to sign-off's
totals within 1%.

2 Results
=========

Sign-off's figures of both windows are listed below.

.. list-table:: Release 2.1, sign-off power (mW)
   :header-rows: 1

   * - Figure
     - Whole run (r20)
     - Sustained reads
   * - Power
     - 30.02
     - 41.01
   * - Clock network
     - 10.12
     - 10.63
   * - Sequential
     - 17.79
     - 20.74
   * - Combinational
     - 1.26
     - 2.70
   * - Macros
     - 0.85
     - 6.95
   * - Internal, switching
     - 23.52, 6.49
     - 32.53, 8.48
   * - Leakage
     - 0.010
     - 0.010

The tracing of the clock nets finds 8,690 cells, exactly sign-off's clock group. The clk_core
tree above the gates draws 6.81 mW in both windows, the clk_mem tree 1.53 mW and the three rck
trees 0.87 mW. The clock pins of the 1,563 ungated clk_core flops draw about 9.85 mW over the
whole run (an estimate from the Liberty energy of the pin), against 0.35 mW for the 3,363 gated
ones. By unit over the whole run and the window: read path 13.55 and 22.90 mW, launcher 3.28 and
3.51, scheduler 2.85 and 3.07, scrubber 2.28 and 2.36, AXI front end 2.08 and 3.02, write path
1.25 and 1.32, register port 0.56 and 0.57, and shared top-level clock branches 3.49 and 3.50 mW.

3 Findings
==========

Clocking is about 80% of the whole-run power. The levers that follow from the table are coarse
gates over the ungated clk_core flops of each unit (up to about 9.4 mW over the whole run) and
the clock buffers below such gates, while memory accesses give under 0.1 mW (specification,
section 17.2).

Two figures are weaker than the rest. Sign-off weights each macro's Liberty energy per access by
the duties of the enable pins as if they were independent, whereas the return buffer's MEN and
WEN switch together: counted accesses times the Liberty energy give 3.84 mW over the whole run and
11.26 mW in the window, against sign-off's 0.85 and 6.95 mW. The table gives both and calls the
split by port and operation an estimate. The bench also toggles every DQ input about once per
rck cycle while no read is under way, which costs about 2.1 mW in the lanes' capture registers
over the whole run.

The failing cases (``make power-fails``) all fail: a truncated instance table, clock buffers
removed from it, a total raised by 2%, a bench printout without seq_read_end_ns, release 2.1
against itself for the sustained-read target, and a report without its clock power.

.. =============================================================================
.. r08_clock_gating.rst : clock gating of the wide enabled banks
.. =============================================================================

========================================
Run r08: clock gating of the wide banks
========================================

1 Cause and change
==================

Runs r02 and r07 put most of the block's excess over its planned size in enabled storage flops.
Each such flop had a hold path of about two cells in front of it (an AND-OR-invert and an
inverter), and the read path alone held about 2,600 of them. The RTL now clocks every bank of at
least eight flops with a common load enable through ``mctl_clock_gate`` (sg13g2_slgcp_1). The
gated flops load on every edge that the gate passes, so the hold path is gone, and their resets
are unchanged. The test enable of every gate is scan_en. The gated banks, the banks left out and
the enable timing are given in the specification, section 2.4.

Both netlists were synthesized flat at QUEUE_DEPTH 8 with ``make synth FLOW_THREADS=4`` (before:
the RTL of commit d6ea574, after: this branch), and again with the units kept apart
(``make synth SYNTH_UNITS="$(COUNT_UNITS)"``). Gates and gated registers were counted on the flat
netlist with ``python3 scripts/clock_gates.py build/flow/synth/mctl.v``, which follows each
register's clock pin back through gates and buffers to a clock port.

2 Cells
=======

The flat netlist lost a quarter of its cells and 5.5% of its area, with the same registers. The
figures are listed below.

.. list-table:: Flat synthesis, QUEUE_DEPTH 8
   :header-rows: 1
   :widths: 40 20 20 20

   * - Item
     - Before
     - After
     - Change
   * - Cells
     - 32,301
     - 24,531
     - -7,770 (-24.1%)
   * - Registers
     - 6,754
     - 6,754
     - 0
   * - Clock gates
     - 0
     - 206
     - +206
   * - AND-OR-invert cells (a22oi_1)
     - 6,336
     - 3,065
     - -3,271
   * - Inverters (inv_1)
     - 5,770
     - 3,131
     - -2,639
   * - Area, SRAMs included (um2)
     - 1,105,989
     - 1,045,218
     - -60,771 (-5.5%)
   * - Standard-cell area (um2)
     - 564,425
     - 503,654
     - -60,771 (-10.8%)

The counts by unit come from the run with the units kept apart, in which constants do not cross
the unit ports, so their sum differs slightly from the flat count. They are listed below.

.. list-table:: Cells by unit, units kept apart
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - Unit
     - Before
     - After
     - Change
     - Registers
     - Gates
     - Gated registers
   * - u_axi
     - 4,548
     - 2,659
     - -1,889
     - 1,040
     - 48
     - 906
   * - u_sched
     - 4,227
     - 3,526
     - -701
     - 626
     - 12
     - 284
   * - u_wpath
     - 1,878
     - 1,526
     - -352
     - 326
     - 4
     - 188
   * - u_launch
     - 3,409
     - 2,821
     - -588
     - 682
     - 5
     - 209
   * - u_rpath
     - 13,979
     - 10,275
     - -3,704
     - 3,056
     - 97
     - 2,036
   * - u_scrub
     - 2,775
     - 2,301
     - -474
     - 663
     - 17
     - 445
   * - u_regs
     - 1,653
     - 1,141
     - -512
     - 335
     - 23
     - 263
   * - top
     - 82
     - 88
     - +6
     - 26
     - 0
     - 0
   * - Sum
     - 32,551
     - 24,337
     - -8,214
     - 6,754
     - 206
     - 4,331

Registers, gates and gated registers are those of the flat netlist. The launcher's cells fell
by more than its five gates suggest, because the settings copies and the operation FIFO words
hold 209 flops between them.

3 Gates by clock
================

Every clock domain has gates. The count for each clock is listed below.

.. list-table:: Gates and gated registers by clock (flat netlist)
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Clock
     - Registers
     - Gates
     - Gated registers
     - Share gated
   * - clk_core
     - 4,883
     - 177
     - 3,363
     - 68.9%
   * - clk_mem
     - 668
     - 2
     - 121
     - 18.1%
   * - rck0, rck1, rck2 (each)
     - 369
     - 8
     - 256
     - 69.4%
   * - hclk
     - 96
     - 3
     - 79
     - 82.3%
   * - All
     - 6,754
     - 206
     - 4,331
     - 64.1%

clk_mem keeps most of its flops ungated: the launcher's counters and state, the lane output
registers and the port B read registers load in most cycles or sit at the pins.

4 Enable timing
===============

The gate enables were timed on the flat netlist with OpenSTA, the slow libraries and
constraints/func.sdc, with ideal clocks and no wire load, by a throw-away script that reported the
checks ending at every gate's GATE pin. The figures are an estimate ahead of the layout. The worst
enable of each clock is listed below.

.. list-table:: Worst gate enable slack, slow corner, ideal clocks
   :header-rows: 1
   :widths: 15 45 20 20

   * - Clock
     - Gate
     - Arrival (ns)
     - Slack (ns)
   * - clk_core
     - u_axi.u_bqueue.u_head_gate, from axi_bready
     - 4.44
     - +2.66
   * - clk_mem
     - u_launch.u_settings_gate
     - 0.93
     - +8.56
   * - rck0 to rck2
     - capture FIFO word gates
     - 1.77 to 1.83
     - +7.72 to +7.78
   * - hclk
     - u_regs.u_ahb.u_hold_gate
     - 9.28
     - +10.08
   * - crossing bound
     - register byte gates, from the held AHB address (7.5 ns bound)
     - 1.43
     - +5.94

The tightest enable is the B queue's head refill, which follows axi_bready (2.8 ns input delay)
through the pop decision. Its gate sits above the ten head flops, so the layout takes the gated
branch's insertion off its 2.66 ns. The worst clk_core data path in the same report moved from
+1.39 ns (before) to +1.53 ns (after).

5 Checks
========

Function, equivalence and the project's own checks were run on the gated RTL. Their results are
listed below.

.. list-table:: Checks of the gated RTL
   :header-rows: 1
   :widths: 45 55

   * - Check
     - Result
   * - ``make bench`` (the simulator)
     - 11 passed, 0 failed; seq_read_pct 98, 95 with a failed device, as before
   * - ``signoff run ... --only lock,design,bench``
     - design 14 of 14, bench 19 of 19; lock had nothing to compare in this checkout, and the
       limits file is identical to the locked limits
   * - ``signoff run ... --only coverage,mutants``
     - lines 96.98% (2,218 of 2,287), branches 96.05% (923 of 961); mutants 29 of 30 caught
       (one more proved equivalent, one set aside), control 16 of 20
   * - ``make equivalence`` (placed netlist, scan and gates)
     - equivalent, with scan_en and test_mode held at 0 (log excerpt in tools/)
   * - ``make scan-shift`` on the placement
     - 8 chains, 6,754 flops, 9 passed, 0 failed
   * - ``make reset-xcheck``
     - 29 passed, 0 failed; ``make reset-xcheck-fails`` still fails on its bad RTL
   * - ``signoff run ... --only gatesim``
     - the synthesized netlist passes all eleven runs from three random starts and from all
       ones; the final netlist does not exist yet, so the check as a whole fails

The sign-off report's lines follow.

.. code-block:: text

   PASS  design       14 of 14 items passed, 3 s
   PASS  bench        19 of 19 items passed, 80 s
   PASS  coverage     3 of 3 items passed, 172 s
   PASS  mutants      2 of 2 items passed, 943 s
           note: survivor 8 (all): rtl/mctl_scrub.sv:616: u_scrub.owner_stage1 is never reset
           note: survivor 91 (control): rtl/mctl_sched.sv:776: 'wdone_valid & entry_valid[i]' stuck at 1, in the logic of u_sched.wdone_hit
           note: survivor 106 (control): rtl/mctl_axi_wbeat.sv:137: u_axi.u_wbeat.beat_first is never reset
           note: survivor 107 (control): rtl/mctl_scrub_log.sv:53: u_scrub.u_log.entry_is_ce inverted
           note: survivor 109 (control): rtl/mctl_scrub_walk.sv:216: 'hot_taken && (hot_budget != 8'd0)' stuck at 0 as the condition of 'hot_budget <= hot_budget - 8'd1;', in the logic of u_scrub.u_walk.hot_budget

The placement used for equivalence and scan shift was made with ``make place`` at the flow
settings of this branch, before the outline was frozen, and only to obtain a stitched netlist.
Its cell count is not recorded here.

6 Layout and power
==================

The gated RTL was laid out in runs r09 and r10. The baseline is the RTL of commit d6ea574 built by
the same flow at the frozen outline, with its power from ``signoff run signoff/mctl.toml --only
power`` (workload run, func mode, typical corner). The gated figures are those of the whole
sign-off of run r10, whose layout also holds the read token delay lines (840 cells).

.. list-table:: Layout and power before and after gating
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Before (d6ea574)
     - After (r10)
   * - Synthesized cells
     - 32,301
     - 25,825
   * - Placed cells, fill excluded
     - 39,732
     - 34,172
   * - Clock gates, gated registers
     - 0, 0
     - 206, 4,331
   * - Total power at the workload (mW)
     - 52.36
     - 25.84
   * - Clock network power (mW)
     - 14.70
     - 8.04
   * - Sequential power (mW)
     - 35.28
     - 15.55
   * - Skew clk_core, clk_mem, rck (ns, slow)
     - 0.097, 0.094, 0.019 to 0.029 (r07)
     - 0.199, 0.163, 0.073 to 0.227
   * - Insertion clk_core, clk_mem, rck (ns, slow)
     - 0.98, 1.13, 0.47 to 0.64 (r07)
     - 1.36, 1.31, 0.76 to 0.99

The trees meet the specification's 0.7 and 2.7 ns (clk_core) and 0.5 and 3.5 ns (clk_mem, rck)
with the gated registers counted.

7 Not run and open
==================

The enable timing above uses ideal clocks; the gates' enables are timed with the built trees by
sign-off in run r10. Section 6 gives the layout and power figures.

The new gates and enables changed the draw of mutants. Survivors 8 and 91 are known from run r07,
whose third survivor, the CE table's read register, is now set aside by rule. Survivors 106, 107 and 109 are in logic that the gating left as it was, and they show
three cases that no bench run reaches: a first W burst after reset at a non-zero offset, a full
event log that must drop a CE behind an unread UE, and the hotspot walk's visit budget. They are
listed misses of the bench until it has runs for them. The bench gained directed sequences for
them before run r10, whose draw leaves two survivors (runs/r10_signoff.rst). The first run of this record, with the FIFO
words still an unpacked array, left the prover without a model of that array, so no survivor was
tried for equivalence. The packed array fixed that.

The bench's gated processes for the drop counter and the hotspot position never see a clock edge
outside reset, for the same two missing cases, so their load lines are uncovered.

The gates double the bench's run time in the sign-off's simulator. The eleven runs took 25.7 s
together on the ungated RTL and 60.7 s on the gated RTL, against the 40 s that the sign-off asks
for, and the mutant check took 943 s against 750 s in the first run of this record. Run back to
back on one build each, the fill run went from 1.8 to 2.0 s to 3.4 to 3.9 s and the workload run
from 1.8 to 2.6 s to 3.4 to 4.7 s. The simulator evaluates the enable logic of every gate ahead of
the flops in each half cycle. A variant in which every gated bank had its own variable, which
removes the simulator's warnings about arrays with several drivers, ran no faster, nor did one
without the 54 gates of the B queue entries and the register bytes. The runs must be shortened, or
the slower bench accepted, before gate-level simulation and mutants go into a time budget.

Some wide registers are not gated: the event log's head word in the scrubber (48 bits behind three
writers), the launcher's bank row copies (52 bits in the command expansion), the write order
entries of the scheduler (3 bits each), the age and dependency bits (one enable per bit) and the
return path's head copies, which load in every cycle.

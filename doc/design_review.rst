.. =============================================================================
.. design_review.rst : review findings and their tests
.. =============================================================================

=====================================
Carnlough-MCTL design review findings
=====================================

1 Plan review
=============

The plan was reviewed by reading, against the requirements and the kit's LEF and Liberty figures, before
any design work. Each finding below gives the failing case, its severity, the fix now in the specification
and the test or run that covers it. Bench runs are named by their plusargs in ``design.json``.

.. list-table:: Findings of the plan review
   :header-rows: 1
   :widths: 5 40 7 28 20

   * - No
     - Failing case
     - Sev.
     - Fix
     - Test or run
   * - R1
     - Return-buffer bypass reorders beats: beat 1 waits in R, beat 2 goes to the buffer, beat 3
       bypasses, so R sends 0, 1, 3, 2.
     - high
     - Bypass decided once per line at beat 0; once a beat is buffered the rest of the line is
       buffered; buffer output has priority into R.
     - Bench runs random, partial and axi: reads on one ID over row hits and misses with rready 30% low in runs of 1 to 10, per-beat data and RLAST check.
   * - R2
     - Scrub write-back and DE retry released followers at first issue, so a stale write-back could
       land after a newer write.
     - high
     - Done-for-ordering table: a scrub when its write-back has issued or none is needed, a read when it
       decodes with no DE.
     - Bench run errors: patrol line with a stored CE and full writes to it around the scrub's acceptance; read with a transient 3-symbol error and a same-line write one cycle later. Murphi models under make model.
   * - R3
     - B out of order within one ID: a full write's B overtook an older partial write's B.
     - high
     - One in-order B queue in AW acceptance order.
     - Bench run partial: same-ID partial write whose merge read is DE, then a full write; RMW to a missed row then full write to a hit row; protocol checker.
   * - R4
     - Write-buffer port A has three users (W fill, RMW merge with its byte-enable read, scrub
       write-back) and the decoder cannot stall.
     - med
     - Decoder-side accesses win, and axi_wready is low in those cycles.
     - Bench run partial: 48 alternating partial and full writes while W streams at full rate, then read-back; assertion of one port-A source per cycle in the write path.
   * - R5
     - CE bookkeeping per codeword cannot keep up with one failed device (32 cycles against 10.7 a line).
     - med
     - One table update and one log entry per line, same-region bypass, repeat-device counter, UE never
       overwritten, dropped-event counter.
     - Bench run workload: phase with one SDRAM device stuck, FIGURE seq_read_pct at least 80, CE_COUNT equal to the corrected symbols seen on the bus.
   * - R6
     - Write-backs committed DE-suspect data, a lane slip miscorrects about a fifth of its codewords,
       and a marginal token phase passes calibration.
     - high
     - Any DE cancels the line's scrub write-back and RMW write; calibration measures the token phase on
       both rck edges.
     - Bench runs errors (lane 1 one beat late during an RMW and a patrol read) and calibration (board phase stepped near the clk_mem edges, 50 ps jitter).
   * - R7
     - rst_mem_n lost writes that had B OKAY, DQM had no reset value, and a full re-initialization
       exceeded the refresh retention.
     - high
     - DQM resets high; lines held until the burst is reported driven; warm initialization and in-order
       replay; calibration settings kept.
     - Bench run reset_mem: rst_mem_n at clk_mem offsets 0 to 7 of a WRITE burst with four or more operations queued, access in the first cycle after, read-back of every line.
   * - R8
     - A short rst_core_n during a READ left unequal beats in the lane FIFOs.
     - high
     - The core-side crossings stay in reset until the launcher has finished its burst and
       acknowledged through a synchroniser.
     - Bench run reset_core: rst_core_n pulses of 2 to 10 core cycles inside READ and WRITE bursts, access in the first cycle after, re-enable, calibrate, read-back.
   * - R9
     - Patrol scrubbing starved under sequential load.
     - med
     - A due patrol line takes the next free queue slot ahead of AR.
     - Bench run workload counts SCRUB_COUNT over the measurement window: at least one scrub per refresh interval.
   * - R10
     - No READ-to-WRITE turnaround: two beats of bus contention.
     - med
     - A WRITE follows a READ by at least CL + 9 clk_mem cycles.
     - SDRAM model in every bench run flags a WRITE earlier than CL + 9 after a READ and any dq_oe rise while a device drives; directed read then write in one open row in run partial.
   * - R11
     - A bare-inverter forwarded clock leads its data by 0.40 to 0.54 ns, breaking the 0.8 ns lane
       spread and the command setup.
     - high
     - Delay-matched forwarded-clock path; command and lane leaves from one clk_mem branch point.
     - Slow-corner sign-off timing with 5% OCV of sd_* against the three forwarded clocks; per-lane pin spread script (make lane-spread).
   * - R12
     - The narrow arm could not hold the event log beside a corridor, and utilization started at 53.5%.
     - med
     - Event log at the arm's bottom against the notch edge; die sized as core plus margin.
     - CI floorplan check (make check-floorplan) of corridor and channel widths, keep-outs and utilization on the placed DEF.
   * - R13
     - A 2 x 2 macro block against the west edge cut the R strip off from the clock root.
     - med
     - Macros in one column with channels opening east into a macro-free corridor.
     - Clock tree script (make clock-trees) for clk_core insertion and skew after the tree; sign-off timing to axi_r* at the slow corner.
   * - R14
     - SRAM tie-offs and hold cells were not in the cell budget.
     - low
     - Counted in the cell and area budget.
     - Cell count per unit after synthesis and the hold-repair count after the tree, in the run records under runs/.

2 Second review of the plan
===========================

A second reading of the plan found six more cases. Each held for the plan as written, and each is
answered in the specification as shown below.

.. list-table:: Findings of the second review
   :header-rows: 1
   :widths: 5 40 7 28 20

   * - No
     - Failing case
     - Sev.
     - Fix
     - Test or run
   * - S1
     - Calibration after a power cycle with one dead device: the dead device corrupts a quarter of its
       lane's bits, no delay matches on all eight reads, and the lane gets no setting.
     - high
     - Each device is compared on its own, and a delay is accepted when at least two of the lane's four
       devices match all eight beats on every read.
     - Bench run calibration, with one device dead during calibration.
   * - S2
     - After power-up the SDRAM holds random data, 77% of random codewords decode as DE, so patrol turns
       every line into a UE and retires every region within milliseconds.
     - high
     - With CTRL.FILL set, the launcher writes zero codewords to lines 0 to FILL_LINES - 1 after
       initialization and calibration, before AXI or patrol starts.
     - Bench run fill, with random SDRAM content on power-up and patrol on.
   * - S3
     - A core reset during a WRITE burst cleared the SDRAM timing settings that the launcher still used,
       and the lane delays were never calibrated again after the reset.
     - high
     - The launcher keeps clk_mem copies of the settings, loaded only while it is idle; calibration
       runs at every enable after a core reset.
     - Bench runs reset_core and calibration.
   * - S4
     - A DE in beat 5 of a bypassed line made the retry return beats 0 to 4 a second time.
     - high
     - At the first DE the line stops at that beat; the retry fills the return buffer and R resumes at
       that beat.
     - Bench run retry, with the error in a late beat of a bypassed line.
   * - S5
     - A write behind a read whose retry ends in UE waited forever, because the read never decoded
       without DE.
     - high
     - A read is done for ordering when it decodes with no DE, when its retry has decoded with any
       result, or when a memory reset ends it.
     - Bench run retry, with a same-line write behind a read that ends in UE; ordering model.
   * - S6
     - The two-edge token measurement cannot tell a toggle 0.5 ns after the rck edge from one 4.5 ns
       after it, so some board phases keep only 0.5 ns of synchroniser margin.
     - med
     - Fixed by quarter-period delay lines (specification sections 3.5.1, 3.5.2 and 13.6), whose own
       review is in section 3.
     - Bench runs calibration and drift; the token delay check on the layout (make token-delay).

3 Review of the read token delay lines
======================================

The delay lines that answer S6 changed the architecture after the RTL freeze, so their
specification was reviewed on its own, by a reader who had only the requirements and the
specification. The reader worked the board phases near 0, 2.5, 5 and 7.5 ns, the kit's cell delays
at both corners, the code search, drift after calibration, a dead device and a dead return clock,
and resets in mid-calibration. The RTL was written beside the review and follows the fixed text.

.. list-table:: Findings of the delay line review
   :header-rows: 1
   :widths: 5 40 7 28 20

   * - No
     - Failing case
     - Sev.
     - Fix
     - Test or run
   * - T1
     - The segment figures were read from Liberty at 23 fF. At the real 5 fF a 32-tap segment reaches
       only 1.8 ns at the fast corner, the master line cannot span a period, and every fast part would
       report a failed line with 1.5 ns of margin.
     - high
     - 64 taps of sg13g2_buf_1 behind a tree of sg13g2_mux4_1 (9.1 ns slow, 4.7 ns fast at select 63),
       an 8-bit delay code, figures taken at 5 fF.
     - Bench run calibration at the slow and fast delays; the token delay check reports the code and
       select that the layout gives at each corner.
   * - T2
     - Mux levels fall about 0.03 ns slower than they rise. With rising and falling samples counted
       together the master line settled on the falling delay, and the lanes kept 1.9 ns at the slow
       corner.
     - high
     - Only rising transitions are measured, in the master line and in the lanes, and the tokens that
       open windows are never delayed.
     - The bench's cell model makes falling mux outputs 30 ps slower at the slow corner; run
       calibration asserts the margin.
   * - T3
     - The margin table spent 0.15 ns on jitter and sampler skew and set its own limits on the board
       and the clk_mem source, where the requirements allow 0.5 ns.
     - med
     - The table counts the clocks' 0.3 ns setup uncertainty as jitter and duty cycle, and holds the
       design's own terms (rounding, mismatch, routes, sampler skew) to the other 0.2 ns.
     - Token delay check: the margin less 0.3 ns must be 2.0 ns or more at both corners.
   * - T4
     - The plain and delayed tokens crossed the die on their own routes, so their arrival difference
       at the samplers was not bounded by anything.
     - med
     - One pair of token registers for each lane, placed with the lane's synchronisers and segments;
       the check measures D1, D2 and the tok_fall offset at the sampler inputs.
     - Token delay check (it failed every lane on a trial placement without the lane registers and
       fences).
   * - T5
     - A lane without rck never leaves reset, so its fail flag stayed 0, CAL_FAIL was not raised and the
       first read waited for the lane for ever.
     - med
     - The lane fail flag resets to failed and clears only when a delay passes, so CAL_FAIL is raised.
       Reads still need all three lanes, which the specification states.
     - Bench run calibration with one lane's return clock stopped.
   * - T6
     - Choosing tok_rise for phases between 5 and 7.5 ns opens the window one edge earlier, so section
       12.7's round trip of up to 30 ns at CL 3 needed a fifth lane delay.
     - med
     - Section 12.7 restated: round trips up to 37.5 ns at CL 2 and 27.5 ns at CL 3 at every phase.
     - Bench runs check the chosen delay against the round trip at every swept phase.
   * - T7
     - The first long code overshoots by up to a quarter stage a segment and the select rounds down,
       so the rounding term was understated.
     - low
     - Select (n* + 6) / 4 and a rounding term of 0.6 stage in the table.
     - Token delay check.
   * - T8
     - A stuck line sampler reads eight long samples of sixteen, which passed code 0 as the delay code,
       and a line that never reads long fell back to select 31 with 0.8 ns of margin.
     - low
     - Code 0 must read at most one long sample of eight; a failed line sets DLINE_FAIL, raises
       CAL_FAIL and takes the typical corner's code.
     - Bench run calibration with a line that reads long at code 0.
   * - T9
     - The crossing table, the two-edge paragraph of section 3.5 and the reset list of section 2.3
       still described the old measurement.
     - low
     - Sections 2.3, 3.5 and 5 updated with the delay lines.
     - None (text).

4 Review of ECO 1
=================

ECO 1 changes the released design, so the specification change and the RTL patch were reviewed
together by a reader who had no part in them and had only the requirements, the changed text of
sections 3.7 and 7.2 and of the SCRUB fields, and the patch. The reader worked each case cycle by
cycle and also ran a formal check of the scrub walk alone, with every input free, against window
and period models written from the specification text. On the patched RTL every property was
proved by induction. On release 1.0 the hotspot bound failed in two ways, E1 and E2, and the patrol
bound failed as in E3. All findings were settled before the patch landed. E5 and E8 to E11 describe
behavior that release 1.0 already had, and only the text changed for them.

.. list-table:: Findings of the ECO 1 review
   :header-rows: 1
   :widths: 5 40 7 28 20

   * - No
     - Failing case
     - Sev.
     - Fix
     - Test or run
   * - E1
     - Release 1.0: a hotspot line accepted on an inner refresh tick is not charged, so with
       HOT_QUOTA 1 and HOT_WINDOW 2 a second line is accepted in the same window.
     - high
     - The tick branch no longer hides the decrement. A line accepted on the reload tick is charged
       to the window that ends there (section 3.7).
     - ``+test=errors``: exact count per window, lines released onto inner and reload ticks.
       ``make eco1-bench-fails`` and ``make eco1-formal-fails`` fail on release 1.0.
   * - E2
     - Release 1.0: a request built on a reload tick from the old budget is accepted in the next
       cycle after a reload to HOT_QUOTA 0, with no budget left.
     - med
     - The request is offered against the budget of the next cycle, which is HOT_QUOTA on a reload
       tick.
     - ``make eco1-formal`` (quota free); the RTL assertion ``hot_line_charged`` in every bench run.
   * - E3
     - Release 1.0: a patrol line accepted on a refresh tick inside a PATROL_DIV period leaves the
       line due, so a second patrol line goes in the same period.
     - med
     - Only the period-ending tick sets the due flag; a line taken on any other tick clears it.
     - ``+test=errors``: patrol lines released onto inner and period-ending ticks, PATROL_DIV 2.
       The RTL assertion ``patrol_line_due``.
   * - E4
     - The interface text defined windows in clk_core cycles and charged lines, which the pins do
       not show.
     - med
     - The interface gives the bounds as counts of READs before the AUTO REFRESH of a reload or
       period-ending tick, counted in RUN from a core reset.
     - ``+test=errors`` counts exactly so at the SDRAM model.
   * - E5
     - A SCRUB write near a reload cannot be placed against a tick from the register port, and a
       PATROL_DIV write in mid-period was not described.
     - low
     - The interface says that such a write may act for either window. Section 3.7 says how a new
       PATROL_DIV ends a period.
     - ``make eco1-formal`` (SCRUB written in any cycle).
   * - E6
     - Section 3.7 spoke of the budget of the current window in one place and of the next cycle's
       budget in another, and section 7.2 called the bound exact.
     - low
     - Both texts now give one rule, as an upper bound that holds in every window.
     - None (text).
   * - E7
     - The decrement guard ``hot_budget != 0`` can no longer be false when a line is taken, so a
       mutant that removes it changes nothing.
     - low
     - The guard stays as a defence. The invariant is an RTL assertion, so the mutant would be an
       equivalent one.
     - ``hot_line_charged`` in every bench run and in ``make eco1-formal``.
   * - E8
     - Section 7.2 called the patrol rate guaranteed, although a line still waiting when the next
       period ends is merged with it.
     - low
     - Section 7.2 states the merge and why load cannot cause it.
     - ``+test=workload`` counts patrol lines per refresh interval under load (R9).
   * - E9
     - The hotspot gate sees queue occupancy three cycles late, so a hotspot line can be accepted
       with up to QUEUE_DEPTH / 2 + 2 entries.
     - low
     - Section 3.7 states the lag and the bound.
     - None. Not visible at the pins.
   * - E10
     - After CTRL.PATROL or CTRL.HOTSPOT is cleared, one request that was already offered may still
       be accepted.
     - low
     - The interface says so.
     - None. Hidden at the pins by the register crossing.
   * - E11
     - ``never_reserved_line`` passes on X and is not inductive alone.
     - low
     - None in the RTL.
     - ``make eco1-formal``.

5 Review of release 2.0, the 160 MHz grade
==========================================

The plan of the 160 MHz grade (specification, section 15) changes the architecture, so it was
reviewed by a reader who had no part in it and had only the requirements, the plan and the
released project. The reader worked the budgets and limits at the new clock. The checks of the
locked bench at 6.25 ns (the clk_core half period follows +period_ns, and the remaining 7.5 ns
literals pass or only print notes), of the RTL's dependences on the period, of the SRAM, AXI and
crossing budgets and of the drop-in found no failure. The review found one serious fault and one
wrong figure, and both were settled in the plan before the layout work.

.. list-table:: Findings of the release 2.0 review
   :header-rows: 1
   :widths: 5 40 7 28 20

   * - No
     - Failing case
     - Sev.
     - Fix
     - Test or run
   * - V1
     - Spare reset flops with tied inputs fail every landing's CI. A plain flop fails the floorplan
       check's flops without scan, a scan flop off the chains fails the scan shift check, and a
       scan flop with a tied clock placed before stitching stops the stitch stage, which finds no
       chain clock. The spares also broke the rule that every cell serves the function, with no
       reason given.
     - high
     - Spares placed after global placement and stitching, every input tied (a spare flop's clock
       and reset too), off the chains. The scan and floorplan checks count ``spare_`` cells on a
       line of their own and still hold every functional flop to a chain. The specification
       states the exception and its reason (section 15.12).
     - ``make scan-shift`` and ``make check-floorplan`` on the 2.0 layout (``make g160-checks``),
       failing cases ``make g160-checks-fails``, in which a functional flop left off a chain
       still fails.
   * - V2
     - Refresh at TIMING1's default comes every 6.5 us at 160 MHz. The plan put its cost at 0.3%,
       but a patrol line follows every refresh, so the cost is about 0.7%.
     - low
     - Figure corrected (specification, section 15.10). Sequential reads stay near 95% of peak. The
       specification and the interface give both intervals and the setting of 1248 for 7.8 us.
     - Bench run workload, seed 1, with ``build/g160/design.json`` (clk_core 6.25 ns): FIGURE
       seq_read_pct 97 (97.3% of peak, 94.6% with one device failed). With
       ``build/eco1/design.json`` (7.5 ns) it gives 98 (97.9%, 95.0%). Each window is 31.7 us with
       four patrol lines. Command: ``python3 scripts/run_bench.py --sim "$(SIM_CMD)" --design
       DESIGN --only test=workload --out DIR``.

6 Review of release 2.1, reads end when a return clock stops
============================================================

The plan of release 2.1 (specification, section 16) was reviewed against the requirements and the
rest of the plan before the patch was written. The review found five faults, and all five were
settled in the plan and the specification. Each has its test below; the bench scenarios named
here run as part of the level's bench (``build/eco2/design.json``), and each dead-lane scenario
also fails on release 2.0's RTL (``make eco2-bench-fails``).

.. list-table:: Findings of the release 2.1 review
   :header-rows: 1
   :widths: 5 40 7 28 20

   * - No
     - Failing case
     - Sev.
     - Fix
     - Test or run
   * - W1
     - rck2 stops for 200 ns, under LANE_WAIT, while sequential reads issue every 80 ns. Two READs'
       token toggles cancel, so lane 2 comes back two lines out of step. E0 keeps popping, so the
       occupancy count never runs, and a misaligned beat that decodes as a wrong correction in
       both codewords leaves with OKAY.
     - high
     - A per-lane rck activity monitor (toggle flop on rck, two-flop synchroniser, RCK_WAIT = 2
       cycles without a change) declares the lane dead; the occupancy count stays as a backstop.
       A stop of one edge at 7.5 ns stays open (sections 16.2, 16.9).
     - Bench scenario lane_short: 20 missing edges with two READs inside the stop. On release
       2.0's RTL slipped data leaves with OKAY ("R data matches no version").
   * - W2
     - After power-up or a memory reset with rck2 dead, lane 2's rck-domain reset never releases.
       A count held during a memory reset, or AXI ready waiting on the lane's reset, leaves reads
       hanging as in release 2.0.
     - high
     - The monitors are armed from CAL_DONE, which a memory reset does not clear, and use neither
       the lane's reset nor AXI ready (section 16.4).
     - Bench scenario lane_start: power-up with rck1 stopped, then a memory reset left with rck2
       stopped; every read ends with SLVERR within the bound.
   * - W3
     - Dead-lane beats forced into DE make every patrol read a scrub UE, so every region is
       retired and logged, and the 256-entry log loses the record of earlier faults.
     - high
     - A class of its own, LOST: SLVERR without a retry, no CE count, no retirement, one log entry
       for the first LOST line, patrol and hotspot visits stopped while a flag is set (section
       16.5).
     - Every dead-lane scenario checks RETIRED_COUNT 0, CE_COUNT 0, DE_COUNT 1, exactly one new log
       entry, and that patrol and SCRUB_COUNT do not move over three refresh intervals. The log and
       patrol checks, and those of LANE_DEAD and the interrupt, fail on mutants of the patched RTL
       (``make eco2-dead-checks-fails``): every LOST line logged gives 88 unexpected entries, and
       patrol left running moves its line.
   * - W4
     - With lane 2 dead, AR to line L then a full-line AW to L: a read of the new class that is
       never done for ordering keeps the write from issuing, and the queue fills.
     - medium
     - A LOST read, RMW or scrub is done for ordering, as a read that ends in UE is in release 2.0
       (sections 13.5, 16.5).
     - Bench scenario lane_dead: a read, a full-line write and a read to one line give SLVERR,
       OKAY and SLVERR, and the write is driven.
   * - W5
     - A watchdog flop on a gated clk_core leaf (a read tag's or an R-order slot's) ticks only when
       that gate opens. With a dead lane the tags stay taken, so the count freezes and the hang
       remains.
     - medium
     - Every clk_core ECO flop takes a net of the clk_core tree with no clock gate between it and
       the root, and each toggle flop a net of its own lane's rck tree (section 16.8). Where no leaf
       near the spare has room under the fan-out limit of 8, the net of the buffer level above the
       leaves serves.
     - The ECO stage picks only ungated tree nets (``scripts/eco_spares.py``). The clock tree check of
       ``make eco2-checks`` reports each ECO flop's clock path and fails on a gate, with its failing
       case in ``make eco2-checks-fails``. The level's gate-level bench runs on the ECO netlist in
       sign-off.

7 Review of release 2.2, power recovery at 160 MHz
==================================================

The plan of release 2.2 (specification, section 17) was reviewed against the requirements, the
rest of the plan, the level's locked limits and the records of release 2.1 before the patch was
written. The review found four serious faults and one weak check, and all five were settled in
the plan and the specification. Each has its test below. The lockstep runs every run of the
level's bench (``build/lp160/design.json``) on releases 2.1 and 2.2 side by side
(``make lp-lockstep``).

.. list-table:: Findings of the release 2.2 review
   :header-rows: 1
   :widths: 5 40 7 28 20

   * - No
     - Failing case
     - Sev.
     - Fix
     - Test or run
   * - X1
     - With the read path idle, a coarse gate stops clk_core to an rck monitor's synchroniser and
       count while rck0 runs. When a read opens the gate, the first compares mix samples from
       before and after the gap, so about 30% of wake-ups set LANE_DEAD[0], and every later read
       ends in SLVERR until rst_core_n.
     - high
     - ECO 2's clk_core registers (synchronisers, counts, backstop, flags and their copies) stay
       on clock nets with no gate above them at any time (section 17.7).
     - The clock-tree check of ``make lp-checks`` holds each of ECO 2's 46 registers to an
       ungated path from its own root (46 of 46), and fails with a monitor synchroniser moved to
       a gated leaf (``make lp-checks-fails``). The lockstep's workload run leaves 205 idle
       stretches for traffic again with no difference at the ports.
   * - X2
     - After rst_core_n mid-traffic, the AXI slices' ready_q is set on the first edges after the
       release; a gate enabled from the channel's valid and busy state never passes that edge, so
       the block never accepts again. hresetn, the CE table and log clearing, and an AR accepted
       during rst_mem_n fail the same way.
     - high
     - Every enable follows the next state of its registers. The registered readies, the
       clearing sequences and the registers that rst_mem_n or the lane clear change stay
       ungated, or their gate is held open from the reset's assertion until the post-reset
       state (section 17.7).
     - Lockstep of all 12 runs, each reset alone mid-traffic and an access in the first cycle
       after each reset included: 0 differences at every output on both edges of every clock.
       The formal comparison proves the scheduler, scrubber, write path, B queue and launcher
       equal to release 2.1 from any reset sequence (``make lp-formal``).
   * - X3
     - The locked goals are taken over the whole run, about 62% of which is the power-up wait
       with the clk_core logic idle, so gates that close only there meet 26.0 mW with the
       sustained-read power unchanged.
     - medium-high
     - The goals stay on the whole run; the same check also runs over the sustained-read window
       for releases 2.1 and 2.2, with the project's own target of 10% less power and 15% less
       clock power there (section 17.1).
     - ``make eco2-power-window``, ``make lp-power-runs`` and ``make lp-power-target``:
       release 2.2 draws 19.3% less power and 24.6% less clock power than release 2.1 in the
       window (runs r23 and r33).
   * - X4
     - A larger leaf fan-out breaks sign-off's fan-out limit of 8 on clock nets, and with coarse
       gates over most units the restored spare flops find no ungated clk_core leaf within
       120 um.
     - medium
     - Clock nets keep fan-out 8. Spare clusters sit beside ungated clk_core registers, and full
       leaves are split, so that each cluster has free loads within 120 um (section 17.11).
     - The clock-tree check counts free loads per cluster: 75 of 75 clusters have room, 1 to 15
       free loads each. It fails with the leaves near one cluster filled
       (``make lp-checks-fails``). Sign-off's electrical group holds fan-out on every clock net.
   * - X5
     - A wake-up cycle adds latency, not throughput, and the throughput figure is a whole
       percent, so a gate that opens a cycle late passes the throughput floor.
     - low
     - The lockstep over every run is the test of each gate's wake-up; the throughput floor of
       96% stays as the guard against power bought with bandwidth.
     - ``make lp-lockstep-fails``: the scheduler's age-matrix enable delayed by one cycle
       differs at the ports in 11 of 12 runs, of which the bench alone passes 10. The formal
       comparison fails on the same mutant (``make lp-formal-fails``).

8 Review of release 2.3, repairs of release 2.2
===============================================

The repairs of release 2.3 (specification, sections 2.3 and 3 to 6; interface specification,
sections 4 to 8) were reviewed against the specification and the RTL as patched, by reading the
crossings of each reset and by simulation with one synchroniser held one edge late. The review
found two faults (Y1 and Y2), both in the handling of a core reset, and both were mended in the RTL
before the layout that was signed off (run r36). Each has
its test below, in the repair bench (``make lp-repair-bench``). Each test fails on a copy of the
RTL with its mend taken out (``make lp-review-bench-fails``). Both tests reach inside the block: the
first holds the hold's synchroniser back by one edge, which zero-delay simulation cannot otherwise
show, and both compare the ports with the operation FIFO's ports or the core's access strobes.
Two further crossings were read for the same hazard and need no change (Y3 and Y4).

.. list-table:: Findings of the release 2.3 review
   :header-rows: 1
   :widths: 5 40 7 28 20

   * - No
     - Failing case
     - Sev.
     - Fix
     - Test or run
   * - Y1
     - rst_core_n cleared the operation FIFO's write pointer at once, while the launcher stops
       taking operations only when the synchronised hold (core_hold_mem) arrives. When the read
       side's pointer synchroniser resolves the new value one clk_mem edge before the hold's
       synchroniser does, the launcher sees the pointer move back, finds the FIFO not empty and
       executes stale words: a READ that no tag expects, or a WRITE of a reused buffer line.
     - high
     - The FIFO's clk_core side has no functional reset. The scheduler clears its write pointer at
       the edge that ends the hold, when the launcher has flushed and holds the read side in
       reset (specification, section 2.3). Operations left in the FIFO when the core reset falls
       may still be taken up to clk_mem edge 2, as interface section 6 gives.
     - Test ``opfifo_core_reset``: 80 core resets at five points of the clk_mem cycle, 0 to 7
       cycles after a pop, with the hold's synchroniser one edge late; every pop is compared in
       order with the pushes since the last clear. With the mend taken out, 13 of the 80 resets
       pop a word that was never pushed.
   * - Y2
     - A rst_core_n pulse shorter than one hclk period can be missed by the AHB side's level
       synchroniser, which sampled the clk_core reset. The core drops the pending request during
       its reset, and the acknowledge that this makes ends the access with OKAY although the
       write never happened.
     - high
     - The core returns a taken bit (ack_taken) with each acknowledge, loaded where the toggle
       moves and held like the read data. A launched access always waits for the acknowledge and
       ends with OKAY when the core carried it out and with ERROR when a reset dropped it
       (specification, section 3.8).
     - Test ``ahb_short_core_reset``: a 3 ns core reset pulse swept in 1 ns steps across AHB
       writes and reads at five hclk phases (1,600 accesses); an access that ends OKAY was
       carried out, one that ends ERROR left no trace.
   * - Y3
     - The same one-edge race exists where clk_core reads the launcher's count of driven WRITE
       bursts (Gray coded), which rst_mem_n clears at once, against mem_up_core.
     - none
     - The count passes a register after its synchroniser before it is compared, so a count
       that arrives one edge before mem_up_core falls is never used. No change.
     - Read in the RTL only; no test.
   * - Y4
     - The capture FIFOs' write sides are cleared by rst_mem_n through the lane clear, and
       clk_core may see a write pointer move back one edge before mem_up_core falls and pop words
       that were never written.
     - none
     - Such a pop is one edge ahead of mem_up_core at most, and the decoder's first stage
       takes a popped word only while mem_up_core is high, so the word goes no further. The read
       path's pointers are cleared with the crossing hold that follows. No change. In simulation
       the read path's assertion that every pop has a read tag could fire in this case.
     - Read in the RTL only; no test. The reset tests of the locked bench (``reset_mem``) pass.

.. =============================================================================
.. r09_token_delay_lines.rst : read token delay lines matched on the layout
.. =============================================================================

=================================================
Run r09: read token delay lines matched on layout
=================================================

1 Cause
=======

The first layout of the RTL with a token register pair per lane failed the read token check
(``make token-delay``) at the slow corner. The chosen token kept 1.87 to 1.99 ns to its rck
edge, less jitter, where the specification's limit is 2.0 ns. Three causes were found on that
layout.

- The token registers were placed in the middle of the die, several hundred um from their lanes,
  so a token and its delayed copy took different routes. Repair also rebuffered the token nets,
  which put the plain synchroniser behind a buffer that the segment did not see. D1 came out 0.24
  to 0.44 ns shorter than the lane's rise segment.
- Each segment was fenced where its cells first landed, so no two segments had the same placement
  or wiring. With the same select, the fall segments were 0.25 ns slower than the rise segments.
- tok_fall takes the falling edge through an inverter that synthesis shares among the three
  lanes. The tree builder hung it on the launcher's clk_mem leaves, so tok_fall and tok_rise of a
  lane were clocked from different branches, and the tok_fall offset ranged from -0.26 to
  +0.09 ns.

2 Change
========

Each lane's token pair joins the lane's fence, and with it the lane's clk_mem leaves. The shared
inverter is replaced by one inverter for each lane, in the same fence.

Every segment is placed by ``flow/delay_place.tcl`` as one arrangement of its 84 cells, fixed
before global placement. The 63 stages run in a snake over four rows with each first-level mux
after its four taps, each row's second-level mux stands in the middle of the row, and the root
mux sits in a fifth row above them. The master's four segments climb in steps, each input just
above the previous root. A lane's two segments stand one above the other, mirrored so that their
inputs face a column of the lane's fence, which holds the token pair, the plain synchronisers'
first stages, tok_fall's inverter and one buffer for each token. The delayed synchronisers' first
stages sit right above the roots. The segments' input and output nets are held to the end of the
flow, after their other loads (scan, the toggle feedback, the probe copy) move behind that
buffer, and the column's cells keep their size.

A first version of the arrangement ended each row in its second-level mux and put the root at the
west end of row 4. The used path then ran through an 80 um wire driven by a mux, whose routing
gave between 12 and 25 fF from one segment to the next:

::

   0.0252  0.1879  0.4027  2.8733 ^ u_rpath.g_lane[0].u_lane.u_rise_delay.u_level[1].u_mux[0].u_cell/X
   0.0122  0.1189  0.3270  2.7789 ^ u_rpath.g_lane[2].u_lane.u_rise_delay.u_level[1].u_mux[0].u_cell/X

The lane segments were then 125 ps apart at the slow corner, and lane 0 missed the limit by
16 ps. With the muxes in the middle no mux drives more than half a row.

3 Results
=========

The check's figures on the three layouts are listed below. Segments and D1 and D2 are given as
the range over the three lanes, margins as the chosen token's distance to its edge less 0.3 ns of
jitter, all in ns.

.. list-table:: Read token check, slow corner
   :header-rows: 1
   :widths: 28 24 24 24

   * - Item
     - Before
     - First arrangement
     - Final
   * - Delay code, lane select
     - 54, 15
     - 50, 14
     - 50, 14
   * - Master quarter
     - 2.384
     - 2.410
     - 2.393
   * - Rise segments
     - 2.54 to 2.62
     - 2.568 to 2.693
     - 2.551 to 2.566
   * - Fall segments
     - 2.79 to 2.86
     - 2.589 to 2.636
     - 2.586 to 2.588
   * - D1
     - 2.18 to 2.30
     - 2.568 to 2.693
     - 2.551 to 2.566
   * - tok_fall offset
     - -0.26 to +0.09
     - -0.030 to -0.020
     - -0.033 to -0.017
   * - Margin
     - 1.87 to 1.99 (fail)
     - 1.984 to 2.101 (fail)
     - 2.101 to 2.119

.. list-table:: Read token check, fast corner
   :header-rows: 1
   :widths: 28 24 24 24

   * - Item
     - Before
     - First arrangement
     - Final
   * - Delay code, lane select
     - 174, 45
     - 159, 41
     - 162, 42
   * - Master quarter
     - 2.449
     - 2.458
     - 2.454
   * - Segments
     - 2.53 to 2.63
     - 2.513 to 2.536
     - 2.524 to 2.540
   * - Margin
     - 2.09 to 2.10
     - 2.158 to 2.174
     - 2.152 to 2.164

The final figures are from ``make token-delay`` on the layout of this run. The six lane segments
now agree within 37 ps at the slow corner and 16 ps at the fast one. The lane select lies one and
a half stages above the master's mean select at both corners, and the segments lie within about
30 ps of the quarter plus that offset.

4 Not run and open
==================

The token check times the lines with the extraction's nominal rules at both corners. Its segment
rows are information only, so the check fails on a lane's margin and not on a mismatch between
segments. The lane select is the delay code plus six, divided by four, so the lane segments stand
between three quarters of a stage and one and a half stages above the master's quarter, depending
on the code. One stage is about 0.12 ns at the slow corner, so the lane delay moves against the
quarter by up to 0.09 ns from one layout to the next. An earlier layout of this run gave code 49,
select 13 and margins of 2.113 to 2.128 ns at the slow corner.

The fixed column holds the scan input of chain 3, which the stock step could not buffer because
its only load, lane 0's tok_fall, is held. Sign-off's electrical check found that port unbuffered
on an earlier layout of this run, and the placement hook now buffers such a port itself.

The constraints bounded the delayed token crossings at 12 ns, which covers the longest tap, and
sign-off's sdc check failed that against the specification's 7.5 ns limit on set_max_delay. The
bound is now 7.5 ns through tap 0 (3.45 ns at the slow corner), and the paths through the stages
are cut by a false path. The final layout was built again with those constraints. The sdc check
then passed, but the exceptions check failed that false path as matching no path in any mode,
since the cut paths never become an endpoint's worst path. This is open: a bound on the token's
route into the segment and another on the route out of it, with the segment between them
unbounded, would serve without a false path, and has not been tried.

Sign-off ran on the final layout in groups, not as a whole. Size, placement, antenna,
equivalence, electrical, slack, routing, clocks, constraints (constrained), sdc, LVS and DRC with
the main rules passed, and exceptions failed as above. Worst setup slack is +0.720 ns (func, slow,
at lane1_dq_o[12]) and worst hold slack +0.043 ns (fast, func and shift, into the write buffer's
A_ADDR[5]). Power, IR, gate-level simulation, RTL, structure, crossings, corners and parasitics
passed on the layout before the constraint change and were not run again. Global routing ended
with one track of overflow on one edge, and the router left no violation.

.. =============================================================================
.. r01_flow_constraints.rst : placement checks, flow constraints, equivalence
.. =============================================================================

==========================================
Run r01: placement passes on the real RTL
==========================================

1 Cause
=======

Placement stopped in the flow's own check with three unconstrained endpoints,
``lane0_ck`` to ``lane2_ck``. These ports carry the generated forwarded clocks,
so they are clock sources and never take an output delay. The clock tree stage
then stopped in the lane clock check of ``constraints/clocks.tcl`` once the SDC
was read again behind the tree, and the functional SDC held ``scan_en`` at 0, so
no shift path was ever repaired for hold.

2 Fix
=====

The changes are listed below.

.. list-table:: Changes of this run
   :header-rows: 1
   :widths: 30 70

   * - File
     - Change
   * - ``constraints/flow.sdc``
     - New layout SDC: the functional clocks, boundary, port budgets and
       crossings, with ``scan_en`` and ``test_mode`` free. Both are bounded by
       ``set_max_delay 7.5`` with no hold check, and the scan ports get a quarter
       of their chain clock's period once the chains are stitched.
   * - ``constraints/ports.tcl``, ``scan_ports.tcl``
     - Port budgets and scan port budgets, shared by ``func.sdc``, ``shift.sdc``
       and ``flow.sdc``. Sign-off still reads ``func.sdc`` and ``shift.sdc``.
   * - ``constraints/clocks.tcl``
     - The lane clock check counts only ports and cells with inputs among the
       start points, so tie cells on the mux arms and tree buffers pass, and a
       register in the path still stops the SDC.
   * - ``flow/place_checks.tcl``
     - Reads the constraints again after stitching, notes every query that
       matches nothing, and leaves generated clock sources out of the
       unconstrained endpoints.
   * - ``flow/flow.mk``, ``tools/tools.mk``
     - ``make equivalence`` proves the placement's netlist against the RTL.
       ``make timing-report STAGE= MODE= CORNER=`` reports slack by clock.

3 Results
=========

The flow was run on the RTL of 06:10 with four threads.

.. list-table:: Before and after
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Before
     - After
   * - ``make place``
     - FLW-0941, 3 unconstrained endpoints
     - passes
   * - ``make check-floorplan``
     - not reached
     - passes, 8 chains, 7,387 scan flops
   * - ``signoff run --early``
     - not reached
     - PARTIAL: lock, sdc 27/27, constrained 19/19, exceptions 3/3
   * - ``make equivalence``
     - not equivalent, then undecided
     - EQUIVALENT, exit 0, 8 s
   * - Synthesis to equivalence and floorplan check
     - not run
     - 35 s from an empty build folder

Lines from the reports:

.. code-block:: text

   Place check: constraints, macros and supplies pass

The equivalence job proved the placed netlist equal to the RTL with scan_en and test_mode held at 0;
the same job's verdict on run r07's placement stands in tools/log_excerpts.rst.

Each new check was seen to fail once. A bad SDC with a query for a missing
port stopped placement (``the constraints' query matches nothing: get_ports
no_such_port``), the free ``scan_en`` first gave 7,387 unconstrained ``SCE``
pins, and a copy of the placed netlist with one gate changed gave exit 2
(undecided), which fails the target.

4 Placed timing
===============

Slack at the slow corner by the functional SDC, with scan flops, 5% derates,
the specification's uncertainty and ideal clocks, is given below.

.. list-table:: Placed timing, func, slow corner
   :header-rows: 1
   :widths: 25 25 25 25

   * - Clock
     - Setup WNS (ns)
     - Limit (5% of period)
     - Hold WNS (ns)
   * - clk_core
     - +0.539
     - -0.375
     - -0.461 (SRAM inputs, before the tree)
   * - clk_mem
     - +1.763
     - -0.500
     - +0.203
   * - lane0_ck to lane2_ck
     - +0.151 to +0.426
     - -0.500
     - +3.87
   * - rck0 to rck2
     - +3.677 to +3.875
     - -0.500
     - +0.48
   * - hclk
     - +6.416
     - -1.000
     - +0.463

In shift every clock has over 8.7 ns of setup slack. No path fails, so no path
was written for the RTL engineers.

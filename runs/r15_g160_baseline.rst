.. =============================================================================
.. r15_g160_baseline.rst : release 1.1 timed at 160 MHz
.. =============================================================================

==============================================
Run r15: release 1.1's layout timed at 6.25 ns
==============================================

1 What was run
==============

The run opens the 160 MHz grade. Release 1.1's final layout (the ECO 1 layout of run r13, final
DEF md5 3c9b4fab1552ee422b2840cce1043044) was timed with the grade's constraints
(``constraints/func_160.sdc`` and ``shift_160.sdc``: clk_core at 6.25 ns in func, every crossing
bounded at 6.25 ns) by sign-off's slack group, in both modes at the slow, typical and fast
corners, with sign-off's own extraction. The configuration was ``signoff/mctl_160.toml`` with its
files pointed at release 1.1's layout and netlist (a scratch copy, not committed). The same
layout was then sorted into path classes by ``make timing-classes`` with sign-off's SPEF of each
corner. The netlist that synthesis makes from the same RTL at 6.25 ns was classed as well, with
ideal clocks and no wire.

2 Sign-off slack
================

The slack group failed on one item, func setup at the slow corner. Every other item passed. The
figures are listed below, in ns.

.. list-table:: Release 1.1's layout at 6.25 ns, sign-off slack group
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Mode
     - Corner
     - Setup
     - Hold
     - Result
   * - func
     - slow
     - -0.159
     - +0.177
     - setup fails
   * - func
     - typical
     - +0.923
     - +0.121
     - pass
   * - func
     - fast
     - +1.023
     - +0.042
     - pass
   * - shift
     - slow
     - +0.190
     - +0.177
     - pass
   * - shift
     - typical
     - +2.646
     - +0.121
     - pass
   * - shift
     - fast
     - +3.911
     - +0.042
     - pass

In shift the clocks stay at 40 ns, so the shift setup figure is a reset port's path under the
6.25 ns crossing bound.

3 Worst paths by class
======================

The worst path of every endpoint was put in one class. The table gives each class's worst slack
at the slow corner (setup) and the fast corner (hold), in func, with the count of failing
endpoints. The recovery and removal class holds the checks at reset pins. The crossing class
holds every path between clocks and from a reset port to a register, which the 6.25 ns bound
times, and the path into ``u_regs.ack_rdata`` has a class of its own. The class report times the ports against the SDC's budgets as written, so
its port figures can differ from sign-off's by a few tens of picoseconds (AXI output hold: 25 ps
here, where sign-off's worst hold of any kind is 42 ps).

.. list-table:: Release 1.1's layout at 6.25 ns, func, by class
   :header-rows: 1
   :widths: 22 13 11 13 41

   * - Class
     - Setup, slow
     - Failing
     - Hold, fast
     - Worst setup path
   * - SRAM reads
     - -0.174
     - 69
     - +1.638
     - ``u_rbuf_hi.u_ram/B_DOUT[12]`` to ``u_rbuf_hi.b_rdata[12]``
   * - SRAM inputs
     - +0.870
     - 0
     - +0.043
     - ``u_walk.hot_search_left[0]`` to ``u_ce_table.u_ram/A_MEN``
   * - AXI ports
     - +0.158
     - 0
     - +0.025
     - ``axi_bready`` to ``u_bqueue``
   * - Crossings under the bound, other than ``ack_rdata``
     - +1.824
     - 0
     - no hold check
     - ``u_ahb.hold_addr[10]`` to ``u_regs.irq_status[3]``
   * - SDRAM outputs at the pins
     - +0.721
     - 0
     - +3.430
     - ``u_exec.lane_dq_o[44]`` to ``lane1_dq_o[12]``
   * - AHB read data into ``ack_rdata``
     - +0.190
     - 0
     - +0.199
     - ``u_ahb.hold_addr[2]`` to ``ack_rdata[14]``
   * - Other clk_core paths
     - -0.007
     - 1
     - +0.081
     - ``u_sched.op_reg_select[7]`` to ``u_sched.entry_row_hit[0]``
   * - Clock gates
     - +0.256
     - 0
     - +0.236
     - ``u_mem_core_reset_sync.sync_stage2`` to ``u_w_slice.u_main_gate``
   * - Recovery and removal
     - +1.425
     - 0
     - +0.230
     - ``u_core_reset_sync.sync_stage2`` to ``u_return.ready_count``

The SRAM read binds, as the specification's budget foretold (section 15.3). The worst read
arrives 0.17 ns late, and 69 DOUT registers fail. On release 1.1's layout the macro's DOUT goes
through a repair buffer and two inverters to a register placed towards its loads, and the macro's
clock pin has a leaf buffer of its own with a 0.16 ns edge, which lengthens the access to 5.65 ns.
The one other clk_core failure, 7 ps, is a scheduler path. The AHB read-data crossing into
``u_regs.ack_rdata``, which measured 6.69 ns in run r05, takes 6.06 ns on release 1.1's layout and
meets the 6.25 ns bound with 0.19 ns to spare. Hold passes everywhere, at 42 ps at the fast
corner.

4 Synthesis at 6.25 ns
======================

Synthesis of release 1.1's RTL with the grade's constraints reports -1.09 ns by its own wire
estimate. With ideal clocks and no wire, the SRAM reads keep +0.277 ns and every other class but
recovery passes. The recovery figure there is meaningless, because the reset nets are not yet
buffered and each drives thousands of pins.

5 Conclusions
=============

The grade needs the SRAM read path mended at its cause: the DOUT registers must sit at their
macro's pins with nothing between, and each macro must be clocked no later than its DOUT
registers. Nothing else calls for an RTL change, and the crossing bound is met without one.

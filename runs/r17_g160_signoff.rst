.. =============================================================================
.. r17_g160_signoff.rst : sign-off of the 160 MHz grade
.. =============================================================================

========================================
Run r17: sign-off of the 160 MHz grade
========================================

1 What was run
==============

The final layout of run r16 (DOUT registers at their macro pins, macro clocks ahead of their DOUT
registers, release 1.1's pins, 75 spare clusters, diodes on nets near the antenna limit, the
register read mux's long wires buffered; final DEF md5 3e3280b327603a1c9e40967e7df829b4) was
signed off whole with ``signoff run signoff/mctl_160.toml -j 8 --record`` on commit f595a93. The
layout before the read mux buffers (md5 b0606766a08f79020aa324472c0305fc) had passed the same
run, and its figures are not repeated here. The project's own checks ran on the same
layout (``make g160-checks``), and their failing cases on bad copies of it (``make
g160-checks-fails``). ``make g160-timing-classes`` sorted the paths into classes with sign-off's
SPEF of each corner. The kit's extra DRC rules ran once in the background (``make
g160-drc-extra``, section 5).

2 Results
=========

The run gave SIGNOFF PASS: 30 checks passed, and rebuilt, levels and faults had nothing to judge.
Its figures are in runs/signoff.csv under ``mctl_160``, against which the record check holds later
runs. The frozen check found the ports, pins, pin order and outline equal to release 1.1's final
layout. Slack in ns is listed below, with release 1.1's (run r13, at 7.5 ns) beside it.

.. list-table:: Worst slack by mode and corner
   :header-rows: 1
   :widths: 16 16 17 17 17 17

   * - Mode
     - Corner
     - Setup, 2.0
     - Setup, 1.1
     - Hold, 2.0
     - Hold, 1.1
   * - func
     - slow
     - +0.171
     - +0.720
     - +0.179
     - +0.177
   * - func
     - typical
     - +0.894
     - +0.923
     - +0.121
     - +0.121
   * - func
     - fast
     - +1.010
     - +1.023
     - +0.046
     - +0.042
   * - shift
     - slow
     - +0.655
     - +1.440
     - +0.142
     - +0.177
   * - shift
     - typical
     - +2.894
     - +3.896
     - +0.083
     - +0.121
   * - shift
     - fast
     - +4.120
     - +5.161
     - +0.046
     - +0.042

The shift setup figure is the crossing bound's worst path in shift, from ``rst_mem_n`` to
``u_return.head_errors[1]`` (+0.655 ns), since the bound is 6.25 ns in shift as well. The worst classes at the slow corner (setup) and the fast corner (hold), in func, are
listed below.

.. list-table:: Worst slack by class, func
   :header-rows: 1
   :widths: 34 16 16 34

   * - Class
     - Setup, slow
     - Hold, fast
     - Worst setup path
   * - SRAM reads
     - +0.169
     - +1.390
     - ``u_rbuf_hi.u_ram/B_DOUT[23]`` to ``b_rdata[23]``
   * - SRAM inputs
     - +1.124
     - +0.047
     - ``u_walk.hot_search_left[0]`` to ``u_ce_table.u_ram/A_MEN``
   * - AXI ports
     - +0.362
     - +0.084
     - ``axi_bready`` to ``u_bqueue.stored[5]``
   * - Crossings under the bound, other than ``ack_rdata``
     - +2.195
     - no hold check
     - ``u_ahb.hold_write`` to ``u_ctrl_reg.value[2]``
   * - SDRAM outputs at the pins
     - +0.677
     - +3.432
     - ``u_exec.lane_dq_o[14]`` to ``lane0_dq_o[14]``
   * - AHB read data into ``ack_rdata``
     - +1.655
     - +0.183
     - ``u_ahb.hold_addr[5]`` to ``ack_rdata[1]``
   * - Other clk_core paths
     - +0.320
     - +0.089
     - ``u_mem_core_reset_sync.sync_stage2`` to ``u_return.head_errors[1]``
   * - Clock gates
     - +1.163
     - +0.280
     - ``u_rpath.e0_tag[0]`` to ``u_w_slice.u_main_gate``
   * - Recovery and removal
     - +1.393
     - +0.324
     - ``u_core_reset_sync.sync_stage2`` to ``u_codeword_a.syndrome[2][2]``

The crossing bound's worst path in func is the AHB read-data crossing into ``u_regs.ack_rdata``,
which takes 4.60 ns of its 6.25 ns bound (+1.655 ns). Release 1.1's layout took 6.06 ns (run r15),
and the grade's layout before the read mux buffers 5.18 ns. The settling time of each
synchroniser into clk_core (setup slack from the first stage to the second, slow corner) is
listed below.

.. list-table:: Synchroniser settling time into clk_core, slow corner
   :header-rows: 1
   :widths: 70 30

   * - Synchroniser
     - Settling time (ns)
   * - u_launch.u_op_fifo.u_rd_pointer_sync
     - 5.216
   * - u_sched.u_sync_driven
     - 5.238
   * - u_sched.u_sync_launch
     - 4.886
   * - u_regs.u_status_sync
     - 5.162
   * - u_rpath.g_lane[0..2].u_lane.u_capture_fifo.u_wr_pointer_sync
     - 5.211, 5.285, 5.224
   * - u_regs.u_req_sync
     - 5.272
   * - u_core_reset_sync
     - 5.192
   * - u_mem_core_reset_sync
     - 5.003
   * - u_h_core_reset_sync
     - 5.300

3 Other figures
===============

The remaining figures are listed below, from sign-off unless a make target is named.

.. list-table:: Figures of the 2.0 layout against release 1.1's
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - Release 2.0
     - Release 1.1 (run r13)
   * - Cells, synthesized and placed
     - 25,873 and 35,476, of which 975 spare and 169 read mux buffers
     - 25,853 and 34,221
   * - Standard-cell area
     - 724,220 um2, of which 11,022 um2 spare (1.5%)
     - 710,241 um2
   * - Utilization of the notched core (make check-floorplan)
     - 51.2%, 50.8% without spares
     - 50.7%
   * - Power at the workload
     - 29.34 mW, clock 9.98 mW
     - 25.84 mW, clock 8.04 mW
   * - Static IR drop
     - 0.12%
     - 0.18%
   * - Wire
     - 2,489,018 um
     - 2,393,172 um
   * - clk_core skew and insertion, slow (make clock-trees)
     - 0.172 and 1.272 ns
     - 0.199 and 1.361 ns
   * - clk_mem skew and insertion, slow
     - 0.434 and 1.692 ns
     - 0.164 and 1.313 ns
   * - rck skew and insertion, slow
     - 0.077 to 0.271 and 0.755 to 0.923 ns
     - 0.073 to 0.227 and 0.759 to 0.993 ns
   * - Macro clock against the earliest DOUT register, slow and fast
     - 0.211 to 0.928 ns earlier, and 0.098 to 0.394 ns earlier
     - up to 0.018 and 0.019 ns later
   * - Lane spread, slow (make lane-spread)
     - 0.438, 0.325, 0.273 ns
     - 0.229, 0.400, 0.252 ns
   * - Gray spread, slow (make gray-spread)
     - at most 0.292 ns
     - at most 0.301 ns
   * - Read token margin less 0.3 ns of jitter (make token-delay)
     - 2.127 to 2.143 ns slow, 2.164 to 2.181 ns fast
     - 2.101 to 2.119 and 2.152 to 2.164 ns
   * - Sequential reads (bench workload at 6.25 ns)
     - 97%, 95% with one device failed
     - 98% and 95%
   * - Coverage, mutants
     - 98.0% and 97.2%; 28 of 30 and 19 of 20
     - 98.0% and 97.1%; 28 of 30 and 19 of 20

Power rises by 13.5%, a little less than the clock's 20%, because the memory-side clocks and the
workload's transfers stay as they were. The clk_mem skew is 0.434 ns against its limit of 0.5 ns,
where release 1.1 had 0.164 ns. Its latest sinks are the write buffers' port B DOUT registers,
which the grade holds at their macro pins in the macro column, and ``u_wpath.inject_copy`` (up to
1.81 ns), against about 1.38 ns at the launcher's token flops. The tree was not balanced again by
hand. The skew meets its limit and every clk_mem path meets timing, but it is the figure of the
layout nearest its limit.

4 Project checks
================

``make g160-checks`` passed on the final layout: scan shift through all 8 chains (6,797 flops,
spare cells 975 with 75 flops on no chain), the four-state reset (29 outputs, on the patched RTL),
the clock trees (48 items, with the macro clock rule on), lane spread (9), Gray spread (18), token
delay (6), the delay lines' structure, and the floorplan check (pins equal to release 1.1's final
DEF, 603 of 603; utilization 51.2%, 50.8% without spares). The floorplan check first stopped on the
layout before the read mux buffers with KeyError, because it read the routing points of the spare
tie nets as connections; its DEF reader was mended. ``make g160-checks-fails`` then built three bad
copies from that layout, and each failed its own item: a functional flop left off its chain (scan
shift and floorplan), an untied spare input, and a moved pin.

5 Extra DRC rules
=================

``make g160-drc-extra`` runs the kit's extra rules alone on this layout, with the time-out
doubled. Its result is given in the release record (run r18).

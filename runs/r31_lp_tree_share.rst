.. =============================================================================
.. r31_lp_tree_share.rst : the clock tree's share of the power saving
.. =============================================================================

=============================================
Run r31: the clock tree's share of the saving
=============================================

Release 2.0's settings (flow/config_160.mk, ``LP_CONFIG``) were run on the same RTL as layout H
(patch 319095e7) in a flow folder of their own (run base2), and measured by the same two power
runs (build/signoff/lp_power_base and lp_power_base_window). Run base2 is no candidate layout:
it reads +0.094 ns of setup in the flow, on the SRAM reads that the macro clock buffers mend.

.. list-table:: Layout H against release 2.0's settings on the same RTL, mW
   :header-rows: 1

   * - Figure
     - base2 whole run
     - H whole run
     - base2 window
     - H window
   * - Total
     - 20.05
     - 19.16
     - 33.97
     - 33.10
   * - Clock network
     - 7.19
     - 6.36
     - 8.83
     - 8.01
   * - Sequential
     - 10.76
     - 10.71
     - 15.52
     - 15.46
   * - Combinational
     - 1.24
     - 1.24
     - 2.66
     - 2.67

The layout's clock tree saves 0.83 mW of clock power over the whole run (11.6%) and 0.82 mW in
the window (9.3%); the rest of the saving against release 2.1 comes from the RTL's gates. The
tree estimate of ``make lp-clock-report`` had foretold 0.80 mW (6.56 against 5.76 mW).

.. =============================================================================
.. r28_lp_power_recovery.rst : downsizing off critical paths
.. =============================================================================

=====================================
Run r28: power recovery by downsizing
=====================================

The stock flow's recovery at global route (``RECOVER_POWER``) stopped at once on this level with
an error, because its power report runs with both corners loaded and names none of them. The router's own recovery
(``repair_timing -recover_power 100``) was therefore tried on run H's clock tree database in a
session of its own, at the slow corner with propagated clocks and placement estimates:

.. list-table:: Power recovery on run H's tree database
   :header-rows: 1

   * - Setting
     - Cells removed / resized / added
     - Setup (estimate)
     - Hold, slow
     - Combinational power, default activity
   * - none
     - 0 / 0 / 0
     - +0.394
     - +0.20
     - 35.2 mW
   * - setup margin 0.3 or 0.15 ns
     - 0 / 0 / 0
     - +0.394
     - +0.20
     - 35.2 mW
   * - no margin
     - 805 / 1,094 / 569
     - +0.123
     - +0.15
     - 34.8 mW

With a margin the recovery found no move it could keep. Without one it spent 0.27 ns of setup,
below the level's floor of +0.15 ns after routing, for 1.1% of the combinational power at the
estimate's default activity, which is about 0.01 mW of the 1.26 mW that release 2.1's
combinational logic drew over the workload. The change gains nothing measurable and was not
applied; no sign-off power run was spent on it.

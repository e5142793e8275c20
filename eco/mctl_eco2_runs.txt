# ==============================================================================
# mctl_eco2_runs.txt : ECO 2's scenarios after release 1.1's runs
# ==============================================================================
#
# Each line appends ECO 2's words to the one released run that starts with
# the plusargs left of the bar. +then names the scenario that follows the
# run's own test, and +then_period_ns the clk_core period of that scenario.
+test=errors +seed=1    | +then=lane_dead +lane=0
+test=drift +seed=1     | +then=lane_dead +lane=1
+test=random +seed=1    | +then=lane_dead +lane=2 +then_period_ns=7.5
+test=reset_mem +seed=1 | +then=lane_short
+test=reset_ahb +seed=1 | +then=lane_start +rck_stopped=1
+test=retry +seed=1     | +then=lane_two
+test=partial +seed=1   | +then=lane_live
+test=axi +seed=1       | +then=lane_live +then_period_ns=7.5

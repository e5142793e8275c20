# ==============================================================================
# antenna_margin.tcl : diodes on nets near the antenna limit
# ==============================================================================

# The router's antenna check passed a net into an SRAM address pin that
# sign-off's check reads at 204.7 against the limit of 200 (run r16), so
# nets within ANTENNA_RATIO_MARGIN percent of the limit get their diodes
# before detailed routing.
repair_antennas -ratio_margin $::env(ANTENNA_RATIO_MARGIN)
check_placement -verbose

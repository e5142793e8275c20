# ==============================================================================
# crossings_eco2.tcl : release 2.1's rck activity monitor crossings
# ==============================================================================

# ------------------------------------------------------------------------------
# rck0, rck1 and rck2 to clk_core
# ------------------------------------------------------------------------------

# Each lane's rck toggle flop into the first stage of its two-flop
# synchroniser. The ECO's registers are spare flops, so they are named by the
# spare that holds them; the ECO stage stops if this list differs from its map.
set lane_toggle_syncs [::mctl::cells {
  spare_south_06_flop0
  spare_south_22_flop0
  spare_south_32_flop0
}]
::mctl::crossing [get_clocks {rck0 rck1 rck2}] $lane_toggle_syncs

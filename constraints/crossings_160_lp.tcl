# ==============================================================================
# crossings_160_lp.tcl : rck activity monitor crossings of release 2.2
# ==============================================================================

# ------------------------------------------------------------------------------
# rck0, rck1 and rck2 to clk_core
# ------------------------------------------------------------------------------

# Each lane's rck toggle into the first stage of its two-flop synchroniser.
# The toggle changes on every rising rck edge and only its change is read,
# never a value in step with clk_core.
::mctl::crossing [get_clocks {rck0 rck1 rck2}] \
  [::mctl::cells u_rpath.u_watch.u_toggle_sync.sync_stage1*]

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

# ------------------------------------------------------------------------------
# Reset levels read as data in another domain
# ------------------------------------------------------------------------------

# A domain reads another domain's reset only as that domain's reset level,
# through a two-flop synchroniser whose first stage takes the crossing.
::mctl::crossing [get_clocks clk_mem] [::mctl::cells u_mem_up_sync.sync_stage1*]
::mctl::crossing [get_clocks hclk] [::mctl::cells u_regs.u_up_sync.sync_stage1*]
::mctl::crossing [get_clocks clk_core] [::mctl::cells u_regs.u_ahb.u_core_up_sync.sync_stage1*]

# ------------------------------------------------------------------------------
# clk_core to hclk
# ------------------------------------------------------------------------------

# Whether the core carried out an access loads with the acknowledge toggle,
# as the read data does, and hclk reads it only behind the synchronised toggle.
::mctl::crossing [::mctl::cells u_regs.ack_taken*] [get_clocks hclk]

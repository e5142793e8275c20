# ==============================================================================
# crossings.tcl : clock domain crossings and asynchronous inputs of mctl
# ==============================================================================

# A query that finds nothing would leave an exception without its -from or
# -to, which then covers far more than meant, so it stops the run instead.
proc ::mctl::cells {patterns} {
  set found [get_cells -quiet $patterns]
  if {![llength $found]} {
    error "no cell matches $patterns"
  }
  return $found
}

# A crossing keeps a setup bound from the launching clock pin that is no
# longer than every capture period (clocks.tcl sets it for the grade), and
# has no hold check.
proc ::mctl::crossing {from to} {
  set_max_delay $::mctl::crossing_bound -ignore_clock_latency -from $from -to $to
  set_false_path -hold -from $from -to $to
}

# ------------------------------------------------------------------------------
# Reset ports
# ------------------------------------------------------------------------------

# The three resets assert asynchronously and are released through two-flop
# synchronisers in every domain. In test mode they reach the registers directly.
set resets [get_ports {rst_core_n rst_mem_n hresetn}]
set_max_delay $::mctl::crossing_bound -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# ------------------------------------------------------------------------------
# clk_core to clk_mem
# ------------------------------------------------------------------------------

# Operation FIFO words are written one cycle before the Gray write pointer that
# covers them, and are read only once that pointer has passed two clk_mem flops.
::mctl::crossing [::mctl::cells u_launch.u_op_fifo.storage*] [get_clocks clk_mem]

# Operation FIFO write pointer, Gray coded, into its two-flop synchroniser
::mctl::crossing [get_clocks clk_core] \
  [::mctl::cells u_launch.u_op_fifo.u_wr_pointer_sync.sync_stage1*]

# ENABLE, the crossing hold and INJ_ARM are levels with two-flop synchronisers
::mctl::crossing [get_clocks clk_core] [::mctl::cells {
  u_launch.u_enable_sync.sync_stage1*
  u_launch.u_hold_sync.sync_stage1*
  u_wpath.u_inject_arm_sync.sync_stage1*
}]

# The clk_mem copies of TIMING0 to TIMING2, FILL_LINES, CTRL and INJECT load only
# while the core holds those registers still (ENABLE or INJ_ARM at 0), so
# their inputs are static whenever they load.
::mctl::crossing [get_clocks clk_core] [::mctl::cells {
  u_launch.timing0_mem*
  u_launch.refresh_cycle_mem*
  u_launch.power_up_wait_mem*
  u_launch.refresh_interval_mem*
  u_launch.fill_lines_mem*
  u_launch.cold_mem*
  u_launch.fill_mem*
  u_wpath.inject_copy*
}]

# ------------------------------------------------------------------------------
# clk_mem to clk_mem
# ------------------------------------------------------------------------------

# The master delay line's sampler takes the line's output near its own edge on
# purpose, since the measurement asks whether the line is shorter than one
# period. Its first stage is cut from the probe and the delay code. Only its
# second stage is read, and the code is held for four cycles before and during
# every counted sample.
set line_sampler [get_pins -quiet u_launch.u_delay.u_line_sync.sync_stage1*/D]
if {![llength $line_sampler]} {
  error "no D pin of the delay line sampler"
}
set_false_path -from [::mctl::cells {u_launch.u_delay.probe* u_launch.u_delay.code*}] -to $line_sampler

# ------------------------------------------------------------------------------
# clk_mem to clk_core
# ------------------------------------------------------------------------------

# Operation FIFO read pointer, Gray coded, into its two-flop synchroniser
::mctl::crossing [get_clocks clk_mem] \
  [::mctl::cells u_launch.u_op_fifo.u_rd_pointer_sync.sync_stage1*]

# Gray count of WRITE bursts driven, which releases write-buffer lines
::mctl::crossing [get_clocks clk_mem] [::mctl::cells u_sched.u_sync_driven.sync_stage1*]

# Launcher levels (run, flush done, idle, init, calibration and fill done),
# each through a two-flop synchroniser
::mctl::crossing [get_clocks clk_mem] [::mctl::cells {
  u_sched.u_sync_launch.sync_stage1*
  u_regs.u_status_sync.sync_stage1*
}]

# The delay code and the line's fail flag are set before the pattern write and
# read only after CAL_DONE has crossed, so they are static where they are read.
::mctl::crossing [::mctl::cells {u_launch.u_delay.code* u_launch.u_delay.dline_fail*}] \
  [get_clocks clk_core]

# ------------------------------------------------------------------------------
# clk_mem to rck0, rck1 and rck2
# ------------------------------------------------------------------------------

# Read token toggles, each into a two-flop synchroniser
::mctl::crossing [get_clocks clk_mem] [::mctl::cells {
  u_rpath.g_lane*.u_lane.u_rise_sync.sync_stage1*
  u_rpath.g_lane*.u_lane.u_fall_sync.sync_stage1*
}]

# The delayed token copies pass a lane delay segment first, whose longest tap
# (select 63, 9.1 ns at the slow corner) is longer than a period by design;
# the read token check measures the segments on the layout. The crossing's
# bound is timed through tap 0, which holds the token's route to the
# segment, the tap select tree and the route on to the synchroniser, so the
# paths through the segment's stages are cut from it.
set delayed_token_syncs [::mctl::cells {
  u_rpath.g_lane*.u_lane.u_rise_delayed_sync.sync_stage1*
  u_rpath.g_lane*.u_lane.u_fall_delayed_sync.sync_stage1*
}]
set segment_stages [get_pins -quiet {u_rpath.g_lane*.u_lane.u_*_delay.u_stage[1].u_cell/A}]
if {[llength $segment_stages] != 6} {
  error "[llength $segment_stages] first stages of the lane delay segments, not 6"
}

# The layout flow cuts them with a false path. Sign-off asks every path
# exception to govern some endpoint's worst path, which this one never does,
# so its modes cut the same paths by disabling the first stage of each lane
# segment instead.
if {$::mctl::mode eq "flow"} {
  set_false_path -setup -from [get_clocks clk_mem] -through $segment_stages -to $delayed_token_syncs
} else {
  set_disable_timing -from A -to X [get_cells -of_objects $segment_stages]
}
::mctl::crossing [get_clocks clk_mem] $delayed_token_syncs

# The lane delay select is loaded once, when the master line has been
# measured, and holds from before the phase measurement until the next
# calibration, so the lanes see it static.
::mctl::crossing [::mctl::cells u_launch.u_delay.lane_select*] [get_clocks {rck0 rck1 rck2}]

# Calibration controls change only between calibration steps, while no read
# data or token is in flight, so the lanes see them static.
::mctl::crossing [::mctl::cells {
  u_launch.cal_mode*
  u_launch.cal_measure*
  u_launch.cal_trial*
  u_launch.cal_choose*
}] [get_clocks {rck0 rck1 rck2}]

# The lane clear asserts the lane resets asynchronously and is released
# through the lane reset synchronisers, which test mode bypasses.
::mctl::crossing [::mctl::cells u_launch.lane_clear_n*] [get_clocks {rck0 rck1 rck2}]

# ------------------------------------------------------------------------------
# rck0, rck1 and rck2 to clk_core
# ------------------------------------------------------------------------------

# Capture FIFO words are written one rck cycle before the Gray write pointer
# that covers them, and are read only once that pointer has passed two
# clk_core flops.
::mctl::crossing [::mctl::cells u_rpath.g_lane*.u_lane.u_capture_fifo.storage*] \
  [get_clocks clk_core]

# Capture FIFO write pointers, Gray coded, into their two-flop synchronisers
::mctl::crossing [get_clocks {rck0 rck1 rck2}] \
  [::mctl::cells u_rpath.g_lane*.u_lane.u_capture_fifo.u_wr_pointer_sync.sync_stage1*]

# Lane calibration results are set once at the end of calibration and read
# only after CAL_DONE has crossed, so they are static where they are read.
::mctl::crossing [::mctl::cells {
  u_rpath.g_lane*.u_lane.lane_delay*
  u_rpath.g_lane*.u_lane.lane_edge*
  u_rpath.g_lane*.u_lane.lane_fail*
  u_rpath.g_lane*.u_lane.lane_dev_match*
}] [get_clocks clk_core]

# The lane delays also set the launcher's read-to-write turnaround. The
# launcher takes them only outside RUN, after calibration has chosen, so they
# are static where clk_mem reads them.
::mctl::crossing [::mctl::cells u_rpath.g_lane*.u_lane.lane_delay*] \
  [::mctl::cells u_launch.delay_max_mem*]

# ------------------------------------------------------------------------------
# clk_core to rck0, rck1 and rck2
# ------------------------------------------------------------------------------

# Capture FIFO read pointers, Gray coded, into their two-flop synchronisers
::mctl::crossing [get_clocks clk_core] \
  [::mctl::cells u_rpath.g_lane*.u_lane.u_capture_fifo.u_rd_pointer_sync.sync_stage1*]

# ------------------------------------------------------------------------------
# hclk to clk_core
# ------------------------------------------------------------------------------

# Register request toggle into its two-flop synchroniser
::mctl::crossing [get_clocks hclk] [::mctl::cells u_regs.u_req_sync.sync_stage1*]

# The held address, write data and strobes are set before the request toggles
# and stay until it is acknowledged, and clk_core acts on them only after the
# synchronised toggle.
::mctl::crossing [::mctl::cells u_regs.u_ahb.hold_*] [get_clocks clk_core]

# ------------------------------------------------------------------------------
# clk_core to hclk
# ------------------------------------------------------------------------------

# Acknowledge toggle and interrupt level into their two-flop synchronisers
::mctl::crossing [get_clocks clk_core] [::mctl::cells {
  u_regs.u_ahb.u_ack_sync.sync_stage1*
  u_regs.u_ahb.u_irq_sync.sync_stage1*
}]

# The read data is loaded with the acknowledge toggle and held until the next
# request, and hclk takes it only after the synchronised toggle.
::mctl::crossing [::mctl::cells u_regs.ack_rdata*] [get_clocks hclk]

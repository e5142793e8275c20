# ==============================================================================
# reset_xcheck_lane_dead_reset.sed : LANE_DEAD flags without reset value
# ==============================================================================

# Applied to mctl_lane_watch.sv: the flags' line in the reset branch goes
/if (!core_rst_n) begin/,/end else begin/{
  /^ *lane_dead *<= *'0;$/d
}

// =============================================================================
// eco2_gate_props.sv : no-flag assumptions of the ECO 2 miters
// =============================================================================

// These are the only assumptions of the proof. They constrain ECO 2's own
// registers and set terms, never a port or a register of release 2.0. Equality
// is claimed while no flag is set, the backstop count is below LANE_WAIT - 1
// and no monitor has counted a cycle without a change. The assumptions below
// are weaker: they allow a count at LANE_WAIT - 1 without a stall, and one
// quiet cycle, as long as no flag sets at this edge. The next flags are then
// zero, so every assumed register holds its reset value from reset on.

// -----------------------------------------------------------------------------
// Lane watch
// -----------------------------------------------------------------------------

module eco2_watch_props (
  input logic [2:0] lane_dead,
  input logic [2:0] monitor_dead,
  input logic [2:0] backstop_dead,
  input logic       stall_expired
);

  // No flag
  always_comb assume (lane_dead == 3'd0);

  // No flag about to set, nor one cycle later
  always_comb assume (monitor_dead == 3'd0);
  always_comb assume (backstop_dead == 3'd0);
  always_comb assume (!stall_expired);

endmodule

bind mctl_lane_watch eco2_watch_props u_eco2_props (.*);

// -----------------------------------------------------------------------------
// LOST line record
// -----------------------------------------------------------------------------

// lost_logged stays free, since it acts only together with lres_lost
module eco2_rpath_props (
  input logic       beat_pop,
  input logic [2:0] lane_beat_empty,
  input logic lane_dead_decoder,
  input logic lane_dead_return,
  input logic lane_dead_line,
  input logic lres_lost
);

  // No delayed flag at the decoder, the return unit or the line result
  always_comb assume (!lane_dead_decoder);
  always_comb assume (!lane_dead_return);
  always_comb assume (!lane_dead_line);
  always_comb assume (!lres_lost);

  // E0 pops only with a beat in every lane, which the fifo task assumes
  always_comb assert (!(beat_pop && (lane_beat_empty != 3'd0)));

endmodule

bind mctl_rpath eco2_rpath_props u_eco2_props (.*);

// -----------------------------------------------------------------------------
// Scrub walk
// -----------------------------------------------------------------------------

module eco2_walk_props (
  input logic lane_dead_seen
);

  always_comb assume (!lane_dead_seen);

endmodule

bind mctl_scrub_walk eco2_walk_props u_eco2_props (.*);

// -----------------------------------------------------------------------------
// Capture FIFO
// -----------------------------------------------------------------------------

// The rpath task asserts this of E0's pop while no flag is set
module eco2_fifo_props (
  input logic rd_en,
  input logic rd_empty
);

  always_comb assume (!(rd_en && rd_empty));

endmodule

bind mctl_async_fifo eco2_fifo_props u_eco2_props (.*);

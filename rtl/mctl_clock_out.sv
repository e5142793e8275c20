// =============================================================================
// mctl_clock_out.sv : inverted forwarded clock, delay-matched to the lane registers
// =============================================================================

module mctl_clock_out (
  input  logic clk_mem,
  output logic lane_ck
);

  logic level_high;
  logic level_low;

  sg13g2_tiehi u_tie_high (
    .L_HI (level_high)
  );

  sg13g2_tielo u_tie_low (
    .L_LO (level_low)
  );

  // A mux with the clock on its select inverts it (A0 = 1, A1 = 0). Its select
  // to output delay follows the lane registers' clock-to-Q at both corners,
  // where a plain inverter would lead the data by a few hundred picoseconds.
  sg13g2_mux2_1 u_clock_mux (
    .A0 (level_high),
    .A1 (level_low),
    .S  (clk_mem),
    .X  (lane_ck)
  );

endmodule

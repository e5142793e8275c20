// =============================================================================
// mctl_rpath_lane.sv : lane capture, read window and calibration
// =============================================================================

module mctl_rpath_lane #(
  parameter int LANE = 0
) (
  input  logic        clock_gate_test,
  input  logic        rck,
  input  logic        lane_rst_n,
  input  logic        lane_cal_rst_n,
  input  logic [31:0] dq_i,

  input  logic        tok_rise,
  input  logic        tok_fall,
  input  logic [5:0]  lane_select,
  input  logic        cal_mode,
  input  logic        cal_measure,
  input  logic [1:0]  cal_trial,
  input  logic        cal_choose,

  output logic [1:0]  lane_delay,
  output logic        lane_edge,
  output logic        lane_fail,
  output logic [3:0]  lane_dev_match,

  input  logic        clk_core,
  input  logic        xing_rst_n,
  input  logic        beat_pop,
  output logic [31:0] beat_data,
  output logic        beat_empty
);

  import mctl_pkg::*;

  // ---------------------------------------------------------------------------
  // Capture register at the pins
  // ---------------------------------------------------------------------------

  logic [31:0] capture;

  always_ff @(posedge rck or negedge lane_rst_n) begin
    if (!lane_rst_n) begin
      capture <= '0;
    end else begin
      capture <= dq_i;
    end
  end

  // ---------------------------------------------------------------------------
  // Token synchronisers
  // ---------------------------------------------------------------------------

  // The delayed copies serve the phase measurement alone
  logic rise_delayed;
  logic fall_delayed;
  logic rise_sync;
  logic fall_sync;
  logic rise_delayed_sync;
  logic fall_delayed_sync;

  mctl_delay_segment u_rise_delay (
    .in     (tok_rise),
    .select (lane_select),
    .out    (rise_delayed)
  );

  mctl_delay_segment u_fall_delay (
    .in     (tok_fall),
    .select (lane_select),
    .out    (fall_delayed)
  );

  mctl_sync u_rise_sync (
    .clk   (rck),
    .rst_n (lane_rst_n),
    .d     (tok_rise),
    .q     (rise_sync)
  );

  mctl_sync u_fall_sync (
    .clk   (rck),
    .rst_n (lane_rst_n),
    .d     (tok_fall),
    .q     (fall_sync)
  );

  mctl_sync u_rise_delayed_sync (
    .clk   (rck),
    .rst_n (lane_rst_n),
    .d     (rise_delayed),
    .q     (rise_delayed_sync)
  );

  mctl_sync u_fall_delayed_sync (
    .clk   (rck),
    .rst_n (lane_rst_n),
    .d     (fall_delayed),
    .q     (fall_delayed_sync)
  );

  // The token registers keep their value through a lane reset, so toggles are
  // ignored until the synchronisers and the previous-value registers have refilled.
  logic [1:0] arm_count;
  logic       armed;
  logic       rise_previous;
  logic       fall_previous;
  logic       rise_delayed_previous;
  logic       fall_delayed_previous;
  logic       rise_seen;
  logic       fall_seen;
  logic       rise_delayed_seen;
  logic       fall_delayed_seen;
  logic       token_seen;

  assign armed = (arm_count == 2'd3);

  always_ff @(posedge rck or negedge lane_rst_n) begin
    if (!lane_rst_n) begin
      arm_count             <= '0;
      rise_previous         <= 1'b0;
      fall_previous         <= 1'b0;
      rise_delayed_previous <= 1'b0;
      fall_delayed_previous <= 1'b0;
    end else begin
      if (!armed) begin
        arm_count <= arm_count + 2'd1;
      end
      rise_previous         <= rise_sync;
      fall_previous         <= fall_sync;
      rise_delayed_previous <= rise_delayed_sync;
      fall_delayed_previous <= fall_delayed_sync;
    end
  end

  assign rise_seen         = armed && (rise_sync != rise_previous);
  assign fall_seen         = armed && (fall_sync != fall_previous);
  assign rise_delayed_seen = armed && (rise_delayed_sync != rise_delayed_previous);
  assign fall_delayed_seen = armed && (fall_delayed_sync != fall_delayed_previous);
  assign token_seen        = lane_edge ? fall_seen : rise_seen;

  // ---------------------------------------------------------------------------
  // Delay and eight-beat window
  // ---------------------------------------------------------------------------

  logic [2:0] token_delayed;
  logic [1:0] window_delay;
  logic       window_open;
  logic [3:0] window_count;
  logic       window_active;
  logic [2:0] window_beat;
  logic       beat_push;
  logic       lane_calibrated;
  logic       fifo_full;
  logic [3:0] fifo_count;

  assign window_delay = cal_mode ? cal_trial : lane_delay;

  always_comb begin
    case (window_delay)
      2'd0:    window_open = token_seen;
      2'd1:    window_open = token_delayed[0];
      2'd2:    window_open = token_delayed[1];
      default: window_open = token_delayed[2];
    endcase
  end

  assign window_active = (window_count != '0);
  assign window_beat   = 3'(4'd8 - window_count);
  assign beat_push     = window_active && !cal_mode && lane_calibrated;

  always_ff @(posedge rck or negedge lane_rst_n) begin
    if (!lane_rst_n) begin
      token_delayed <= '0;
      window_count  <= '0;
    end else begin
      token_delayed <= {token_delayed[1:0], token_seen};
      if (window_open) begin
        window_count <= 4'd8;
      end else if (window_active) begin
        window_count <= window_count - 4'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Capture FIFO
  // ---------------------------------------------------------------------------

  mctl_async_fifo #(
    .WIDTH      (32),
    .DEPTH_LOG2 (3)
  ) u_capture_fifo (
    .clock_gate_test (clock_gate_test),
    .wr_clk          (rck),
    .wr_rst_n        (lane_rst_n),
    .wr_en           (beat_push),
    .wr_data         (capture),
    .wr_full         (fifo_full),
    .rd_clk          (clk_core),
    .rd_rst_n        (xing_rst_n),
    .rd_en           (beat_pop),
    .rd_data         (beat_data),
    .rd_empty        (beat_empty),
    .rd_count        (fifo_count)
  );

  // ---------------------------------------------------------------------------
  // Token phase measurement
  // ---------------------------------------------------------------------------

  // A rising tok_rise transition votes for tok_rise when its delayed copy
  // arrives in the same rck cycle and the delayed tok_fall only in a later
  // one. That holds for toggles in the middle half of the rck period. Falling
  // transitions are left out because the cells' fall delays differ from the
  // rise delays that the master line measures.
  logic       measure_previous;
  logic       measure_start;
  logic       measure_end;
  logic       vote;
  logic [5:0] vote_count;

  assign measure_start = cal_measure && !measure_previous;
  assign measure_end   = !cal_measure && measure_previous;
  assign vote          = rise_seen && rise_sync && rise_delayed_seen && !fall_delayed_seen;

  always_ff @(posedge rck or negedge lane_cal_rst_n) begin
    if (!lane_cal_rst_n) begin
      measure_previous <= 1'b0;
      vote_count       <= '0;
      lane_edge        <= 1'b0;
    end else begin
      measure_previous <= cal_measure;
      if (measure_start) begin
        vote_count <= '0;
      end else if (cal_measure && vote) begin
        vote_count <= vote_count + 6'd1;
      end
      if (measure_end) begin
        lane_edge <= (vote_count < 6'd16);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Trial reads against the calibration pattern
  // ---------------------------------------------------------------------------

  logic [31:0] pattern [8];
  logic [31:0] expected;
  logic [3:0]  device_match;
  logic        compare;

  for (genvar beat = 0; beat < 8; beat++) begin : g_pattern
    localparam logic [95:0] BEAT_WORD = cal_beat(beat);
    assign pattern[beat] = BEAT_WORD[32*LANE +: 32];
  end

  assign expected = pattern[window_beat];
  assign compare  = window_active && cal_mode && !cal_measure;

  always_comb begin
    for (int device = 0; device < 4; device++) begin
      device_match[device] = (capture[8*device +: 8] == expected[8*device +: 8]);
    end
  end

  logic [3:0] trial_match [4];
  logic [3:0] trial_seen;

  always_ff @(posedge rck or negedge lane_cal_rst_n) begin
    if (!lane_cal_rst_n) begin
      for (int delay = 0; delay < 4; delay++) begin
        trial_match[delay] <= '1;
      end
      trial_seen <= '0;
    end else if (measure_start) begin
      for (int delay = 0; delay < 4; delay++) begin
        trial_match[delay] <= '1;
      end
      trial_seen <= '0;
    end else if (compare) begin
      trial_match[cal_trial]  <= trial_match[cal_trial] & device_match;
      trial_seen[cal_trial]   <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Delay choice
  // ---------------------------------------------------------------------------

  // A delay passes when it saw reads and at least two devices matched every beat
  function automatic logic two_or_more(input logic [3:0] bits);
    return (bits[0] & bits[1]) | (bits[0] & bits[2]) | (bits[0] & bits[3])
         | (bits[1] & bits[2]) | (bits[1] & bits[3]) | (bits[2] & bits[3]);
  endfunction

  logic [3:0] delay_pass;
  logic [1:0] chosen_delay;

  always_comb begin
    for (int delay = 0; delay < 4; delay++) begin
      delay_pass[delay] = trial_seen[delay] && two_or_more(trial_match[delay]);
    end
    chosen_delay = 2'd0;
    for (int delay = 3; delay >= 0; delay--) begin
      if (delay_pass[delay]) begin
        chosen_delay = 2'(delay);
      end
    end
  end

  // After a core reset the lane pushes nothing until it is calibrated again,
  // because bursts issued before the reset still arrive with the old delay.
  // The fail flag starts set, so a lane without rck reports its failure.
  always_ff @(posedge rck or negedge lane_cal_rst_n) begin
    if (!lane_cal_rst_n) begin
      lane_delay      <= '0;
      lane_fail       <= 1'b1;
      lane_dev_match  <= '0;
      lane_calibrated <= 1'b0;
    end else if (cal_choose) begin
      lane_delay      <= chosen_delay;
      lane_dev_match  <= (delay_pass == '0) ? 4'd0 : trial_match[chosen_delay];
      lane_calibrated <= 1'b1;
      if (delay_pass != '0) begin
        lane_fail <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  assert property (@(posedge rck) (beat_push && fifo_full) !== 1'b1)
    else $error("capture FIFO overflow on lane %0d", LANE);

  // Tokens of the phase measurement open windows that nothing reads, and a
  // token on an rck edge may be seen a cycle early, so they are left out.
  assert property (@(posedge rck)
    (window_open && window_count > 4'd1 && (lane_calibrated || (cal_mode && !cal_measure))) !== 1'b1)
    else $error("read window of lane %0d restarted before its eighth beat", LANE);

  assert property (@(posedge rck) (cal_measure && measure_previous && !$stable(lane_select)) !== 1'b1)
    else $error("delay select of lane %0d changed during the phase measurement", LANE);

endmodule

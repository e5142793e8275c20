// =============================================================================
// mctl_scrub_walk_props.sv : hotspot window and patrol period properties
// =============================================================================

module mctl_scrub_walk_props (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clock_gate_test,
  input  logic        cfg_patrol,
  input  logic [31:0] cfg_scrub,
  input  logic        refresh_tick,
  input  logic        scrub_req_valid,
  input  logic        scrub_req_ready,
  input  logic        scrub_req_patrol,
  input  logic [21:0] scrub_req_line,
  input  logic        scan_req,
  input  logic        scan_grant,
  input  logic        scan_valid,

  // Walk state
  input  logic [7:0]  hot_budget,
  input  logic [7:0]  hot_window_count,
  input  logic [7:0]  patrol_div_count,
  input  logic        patrol_due,
  input  logic        scan_busy,
  input  logic        scan_for_patrol,
  input  logic        hot_checked,
  input  logic [21:0] hot_pos,
  input  logic [21:0] patrol_pos
);

  // ---------------------------------------------------------------------------
  // Reset and mode
  // ---------------------------------------------------------------------------

  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  logic checking;

  assign checking = started && rst_n;

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
    assume (!clock_gate_test);
  end

  // ---------------------------------------------------------------------------
  // Accepted lines
  // ---------------------------------------------------------------------------

  logic hot_accept;
  logic patrol_accept;

  assign hot_accept    = scrub_req_valid && scrub_req_ready && !scrub_req_patrol;
  assign patrol_accept = scrub_req_valid && scrub_req_ready && scrub_req_patrol;

  // ---------------------------------------------------------------------------
  // Hotspot window
  // ---------------------------------------------------------------------------

  logic [8:0] window_length;
  logic [8:0] window_ticks;
  logic [8:0] window_lines;
  logic [7:0] window_quota;
  logic       window_reload;

  assign window_length = (cfg_scrub[31:24] == 8'd0) ? 9'd1 : {1'b0, cfg_scrub[31:24]};
  assign window_reload = refresh_tick && (window_ticks + 9'd1 >= window_length);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_ticks <= '0;
      window_lines <= '0;
      window_quota <= '0;
    end else begin
      if (window_reload) begin
        window_ticks <= '0;
        window_lines <= '0;
        window_quota <= cfg_scrub[23:16];
      end else begin
        if (refresh_tick) begin
          window_ticks <= window_ticks + 9'd1;
        end
        if (hot_accept && (window_lines != 9'h1FF)) begin
          window_lines <= window_lines + 9'd1;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Patrol period
  // ---------------------------------------------------------------------------

  // No period is counted while CTRL.PATROL is clear, so the count starts
  // again when patrol is turned back on, as the walk does. The first period
  // after a core reset makes no line due and accepts none.
  logic [8:0] period_length;
  logic [8:0] period_ticks;
  logic [1:0] period_lines;
  logic       period_end;
  logic       period_first;

  assign period_length = (cfg_scrub[7:0] == 8'd0) ? 9'd1 : {1'b0, cfg_scrub[7:0]};
  assign period_end    = cfg_patrol && refresh_tick && (period_ticks + 9'd1 >= period_length);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      period_ticks <= '0;
      period_lines <= '0;
      period_first <= 1'b1;
    end else begin
      if (!cfg_patrol || period_end) begin
        period_ticks <= '0;
      end else if (refresh_tick) begin
        period_ticks <= period_ticks + 9'd1;
      end

      if (period_end) begin
        period_lines <= '0;
        period_first <= 1'b0;
      end else if (patrol_accept && (period_lines != 2'd3)) begin
        period_lines <= period_lines + 2'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Bounds
  // ---------------------------------------------------------------------------

  always_comb begin
    if (checking) begin
      hot_bound    : assert ({1'b0, window_lines} + {9'd0, hot_accept} <= {2'd0, window_quota});
      patrol_bound : assert ({1'b0, period_lines} + {2'd0, patrol_accept} <= {2'd0, !period_first});
    end
  end

  // ---------------------------------------------------------------------------
  // Walk state against the models
  // ---------------------------------------------------------------------------

  always_comb begin
    if (checking) begin
      budget_tracks  : assert ({2'd0, hot_budget} + {1'b0, window_lines} == {2'd0, window_quota});
      hot_offer      : assert (!(scrub_req_valid && !scrub_req_patrol) || (hot_budget != 8'd0));
      count_range    : assert ((window_ticks < 9'd255) && (hot_window_count == window_ticks[7:0]));
      period_range   : assert ((period_ticks < 9'd255) && (patrol_div_count == period_ticks[7:0]));
      patrol_offer   : assert (!(scrub_req_valid && scrub_req_patrol) || patrol_due);
      patrol_settled : assert ((period_lines == 2'd0) || ((period_lines == 2'd1) && !patrol_due && !(scrub_req_valid && scrub_req_patrol)));
      patrol_first   : assert (!period_first || (!patrol_due && !(scrub_req_valid && scrub_req_patrol)));
    end
  end

  // ---------------------------------------------------------------------------
  // Covers
  // ---------------------------------------------------------------------------

  logic spent_at_reload;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spent_at_reload <= 1'b0;
    end else begin
      spent_at_reload <= window_reload && ({1'b0, window_lines} + {9'd0, hot_accept} == {2'd0, window_quota});
    end
  end

  always_comb begin
    if (checking) begin
      cover_hot_inner_tick  : cover (hot_accept && refresh_tick && !window_reload && (window_lines == 9'd1));
      cover_hot_reload_tick : cover (hot_accept && window_reload && (window_lines == 9'd1) && (window_quota == 8'd2));
      cover_hot_after_spent : cover (hot_accept && spent_at_reload && (window_quota != 8'd0));
      cover_window_cut      : cover (window_reload && (window_ticks + 9'd1 > window_length) && (window_lines != 9'd0));
      cover_patrol_end_tick : cover (patrol_accept && period_end && (period_lines == 2'd0));
      cover_patrol_inner    : cover (patrol_accept && refresh_tick && !period_end && (period_ticks != 9'd0));
    end
  end

`ifdef SCRUB_TOP

  // ---------------------------------------------------------------------------
  // Table port
  // ---------------------------------------------------------------------------

  // The reserved line needs these two. With a free entry input, hot_pos could
  // walk onto the reserved line while a line is already checked.
  always_comb begin
    if (checking) begin
      grant_requested : assert (!scan_grant || scan_req);
      entry_in_scan   : assert (!scan_valid || scan_busy);
    end
  end

  // ---------------------------------------------------------------------------
  // Reserved line
  // ---------------------------------------------------------------------------

  always_comb begin
    if (checking) begin
      patrol_pos_legal : assert (patrol_pos != 22'h3F_FFFF);
      hot_pos_legal    : assert (!hot_checked || (hot_pos != 22'h3F_FFFF));
      hot_scan_open    : assert (!(scan_busy && !scan_for_patrol) || !hot_checked);
      request_legal    : assert (!scrub_req_valid || (scrub_req_line != 22'h3F_FFFF));
    end
  end

`endif

endmodule

bind mctl_scrub_walk mctl_scrub_walk_props props (.*);

`ifdef SCRUB_TOP

// =============================================================================
// Table port pipeline of the scrubber
// =============================================================================

module mctl_scrub_table_props (
  input  logic       clk_core,
  input  logic       core_rst_n,
  input  logic [1:0] owner_stage1,
  input  logic [1:0] owner_stage2,
  input  logic       walk_scan_busy
);

  localparam logic [1:0] OWNER_SCAN = 2'd2;

  logic stage1_scan;
  logic stage2_scan;

  assign stage1_scan = (owner_stage1 == OWNER_SCAN);
  assign stage2_scan = (owner_stage2 == OWNER_SCAN);

  always_comb begin
    if (core_rst_n) begin
      scan_in_flight : assert (walk_scan_busy == (stage1_scan || stage2_scan));
      scan_single    : assert (!(stage1_scan && stage2_scan));
    end
  end

endmodule

bind mctl_scrub mctl_scrub_table_props table_props (.walk_scan_busy(u_walk.scan_busy), .*);

`endif

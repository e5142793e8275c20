// =============================================================================
// mctl_scrub_walk.sv : patrol and hotspot walks, scrub requests
// =============================================================================

module mctl_scrub_walk #(
  parameter int QUEUE_DEPTH = 16,
  parameter int ENTRY_W     = $clog2(QUEUE_DEPTH)
) (
  input  logic               clock_gate_test,
  input  logic               clk,
  input  logic               rst_n,
  input  logic               start,

  // Configuration
  input  logic               cfg_patrol,
  input  logic               cfg_hotspot,
  input  logic [31:0]        cfg_scrub,
  input  logic               sched_ready,

  // Scheduler
  input  logic               refresh_tick,
  input  logic [ENTRY_W:0]   queue_count,
  output logic               scrub_req_valid,
  input  logic               scrub_req_ready,
  output logic [21:0]        scrub_req_line,
  output logic               scrub_req_patrol,

  // Table events
  input  logic               region_retired,
  input  logic               region_hot,

  // Table scan port
  output logic               scan_req,
  output logic [7:0]         scan_region,
  input  logic               scan_grant,
  input  logic               scan_valid,
  input  logic [15:0]        scan_entry,

  output logic [21:0]        patrol_pos
);

  localparam logic [21:0] LAST_LINE = 22'h3F_FFFE;

  logic [7:0] patrol_div;
  logic [7:0] hot_quota;
  logic [7:0] hot_window;

  assign patrol_div = cfg_scrub[7:0];
  assign hot_quota  = cfg_scrub[23:16];
  assign hot_window = cfg_scrub[31:24];

  function automatic logic [21:0] next_line(input logic [21:0] line);
    return (line == LAST_LINE) ? 22'd0 : line + 22'd1;
  endfunction

  function automatic logic [21:0] next_region(input logic [21:0] line);
    return {line[21:14] + 8'd1, 14'd0};
  endfunction

  function automatic logic [21:0] next_region_same(input logic [21:0] line);
    return {line[21:14] + 8'd1, line[13:0]};
  endfunction

  // ---------------------------------------------------------------------------
  // Scan ownership
  // ---------------------------------------------------------------------------

  logic scan_busy;
  logic scan_for_patrol;
  logic patrol_checked;
  logic patrol_scan_want;
  logic hot_checked;
  logic [8:0] hot_search_left;
  logic hot_scan_want;
  logic [21:0] hot_pos;
  logic scan_retired;
  logic scan_hot;

  assign patrol_scan_want = start && cfg_patrol && !patrol_checked;
  assign hot_scan_want    = start && cfg_hotspot && !hot_checked && (hot_search_left != 9'd0);

  assign scan_req    = !scan_busy && (patrol_scan_want || hot_scan_want);
  assign scan_region = patrol_scan_want ? patrol_pos[21:14] : hot_pos[21:14];

  assign scan_retired = scan_entry[11];
  assign scan_hot     = scan_entry[10];

  // A result read before a retirement was written is thrown away
  logic scan_stale;
  logic scan_result;

  assign scan_result = scan_valid && !scan_stale && !region_retired;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_busy       <= 1'b0;
      scan_for_patrol <= 1'b0;
      scan_stale      <= 1'b0;
    end else if (scan_grant) begin
      scan_busy       <= 1'b1;
      scan_for_patrol <= patrol_scan_want;
      scan_stale      <= region_retired;
    end else if (scan_valid) begin
      scan_busy  <= 1'b0;
      scan_stale <= 1'b0;
    end else if (region_retired) begin
      scan_stale <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Patrol walk
  // ---------------------------------------------------------------------------

  logic [7:0] patrol_div_count;
  logic       patrol_due;
  logic       patrol_period_end;
  logic       req_taken;
  logic       patrol_taken;
  logic       hot_taken;

  assign req_taken    = scrub_req_valid && scrub_req_ready;
  assign patrol_taken = req_taken && scrub_req_patrol;
  assign hot_taken    = req_taken && !scrub_req_patrol;

  // PATROL_DIV of 0 acts as 1
  assign patrol_period_end = (patrol_div_count + 8'd1 >= patrol_div);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      patrol_div_count <= '0;
      patrol_due       <= 1'b0;
    end else if (!cfg_patrol) begin
      patrol_div_count <= '0;
      patrol_due       <= 1'b0;
    end else begin
      if (refresh_tick) begin
        if (patrol_period_end) begin
          patrol_div_count <= '0;
          patrol_due       <= 1'b1;
        end else begin
          patrol_div_count <= patrol_div_count + 8'd1;
        end
      end else if (patrol_taken) begin
        patrol_due <= 1'b0;
      end
    end
  end

  // A retired region is skipped whole, so its status is read once per region
  logic [21:0] patrol_next;

  assign patrol_next = next_line(patrol_pos);

  logic patrol_clock;

  mctl_clock_gate u_patrol_gate (
    .clk         (clk),
    .enable      (patrol_taken || (scan_result && scan_for_patrol && scan_retired)),
    .test_enable (clock_gate_test),
    .gclk        (patrol_clock)
  );

  always_ff @(posedge patrol_clock or negedge rst_n) begin
    if (!rst_n) begin
      patrol_pos <= '0;
    end else begin
      patrol_pos <= patrol_taken ? patrol_next : next_region(patrol_pos);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      patrol_checked <= 1'b0;
    end else begin
      if (patrol_taken) begin
        if (patrol_next[13:0] == 14'd0) begin
          patrol_checked <= 1'b0;
        end
      end else if (scan_result && scan_for_patrol && !scan_retired) begin
        patrol_checked <= 1'b1;
      end

      if (region_retired) begin
        patrol_checked <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Hotspot walk
  // ---------------------------------------------------------------------------

  logic [7:0] hot_window_count;
  logic [7:0] hot_budget;
  logic       hot_gate;
  logic       hot_usable;
  logic [21:0] hot_step;

  // Extra visits only while the queue is less than half full
  assign hot_gate = (queue_count < (ENTRY_W+1)'(QUEUE_DEPTH / 2));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hot_window_count <= '0;
      hot_budget       <= '0;
    end else begin
      if (refresh_tick) begin
        if (hot_window_count + 8'd1 >= hot_window) begin
          hot_window_count <= '0;
          hot_budget       <= hot_quota;
        end else begin
          hot_window_count <= hot_window_count + 8'd1;
        end
      end else if (hot_taken && (hot_budget != 8'd0)) begin
        hot_budget <= hot_budget - 8'd1;
      end
    end
  end

  // Hot regions take turns line by line in table order at one common offset,
  // which moves on when the turn wraps past region 255
  assign hot_step   = (hot_pos[21:14] == 8'hFF) ? {8'h00, hot_pos[13:0] + 14'd1} : next_region_same(hot_pos);
  assign hot_usable = scan_hot && !scan_retired && (hot_pos != 22'h3F_FFFF);

  logic hot_clock;

  mctl_clock_gate u_hot_gate (
    .clk         (clk),
    .enable      (hot_taken || (scan_result && !scan_for_patrol && !hot_usable)),
    .test_enable (clock_gate_test),
    .gclk        (hot_clock)
  );

  always_ff @(posedge hot_clock or negedge rst_n) begin
    if (!rst_n) begin
      hot_pos <= '0;
    end else begin
      hot_pos <= hot_step;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hot_checked     <= 1'b0;
      hot_search_left <= '0;
    end else begin
      if (hot_taken) begin
        hot_checked     <= 1'b0;
        hot_search_left <= 9'd256;
      end else if (scan_result && !scan_for_patrol) begin
        if (hot_usable) begin
          hot_checked <= 1'b1;
        end else begin
          hot_search_left <= hot_search_left - 9'd1;
        end
      end

      // A region that turns hot during a search restarts the count, so the
      // search still passes it
      if (region_hot && !hot_checked) begin
        hot_search_left <= 9'd256;
      end

      if (region_retired && hot_checked) begin
        hot_checked     <= 1'b0;
        hot_search_left <= 9'd256;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Request register
  // ---------------------------------------------------------------------------

  logic patrol_want;
  logic hot_want;

  assign patrol_want = start && sched_ready && cfg_patrol && patrol_due && patrol_checked;
  assign hot_want    = start && sched_ready && cfg_hotspot && hot_checked && (hot_budget != 8'd0) && hot_gate;

  // Rebuilt every cycle, so a due patrol line replaces a waiting hotspot line
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scrub_req_valid  <= 1'b0;
      scrub_req_patrol <= 1'b0;
    end else if (req_taken) begin
      scrub_req_valid <= 1'b0;
    end else begin
      scrub_req_valid  <= patrol_want || hot_want;
      scrub_req_patrol <= patrol_want;
    end
  end

  logic request_clock;

  mctl_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (!req_taken),
    .test_enable (clock_gate_test),
    .gclk        (request_clock)
  );

  always_ff @(posedge request_clock or negedge rst_n) begin
    if (!rst_n) begin
      scrub_req_line <= '0;
    end else begin
      scrub_req_line <= patrol_want ? patrol_pos : hot_pos;
    end
  end

  // Written to pass on X, so nothing fires before the first reset edge
  never_reserved_line : assert property (@(posedge clk) (scrub_req_valid && (scrub_req_line == 22'h3F_FFFF)) !== 1'b1);

endmodule

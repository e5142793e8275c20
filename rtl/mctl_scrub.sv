// =============================================================================
// mctl_scrub.sv : scrubber, CE table and event log
// =============================================================================

module mctl_scrub #(
  parameter int QUEUE_DEPTH = 16,
  parameter int ENTRY_W     = $clog2(QUEUE_DEPTH)
) (
  input  logic               clock_gate_test,
  input  logic               clk_core,
  input  logic               core_rst_n,

  // Configuration
  input  logic               cfg_patrol,
  input  logic               cfg_hotspot,
  input  logic [31:0]        cfg_scrub,
  input  logic               sched_ready,

  // Scheduler
  output logic               scrub_req_valid,
  input  logic               scrub_req_ready,
  output logic [21:0]        scrub_req_line,
  output logic               scrub_req_patrol,
  input  logic [ENTRY_W:0]   queue_count,
  input  logic               refresh_tick,

  // Line results
  input  logic               lres_valid,
  input  logic [7:0]         lres_region,
  input  logic [1:0]         lres_source,
  input  logic [1:0]         lres_class,
  input  logic [7:0]         lres_beat_mask,
  input  logic [3:0]         lres_device,
  input  logic [5:0]         lres_count,

  // Register side
  input  logic               reg_log_pop,
  input  logic [7:0]         reg_ce_index,
  output logic [31:0]        ce_count,
  output logic [31:0]        de_count,
  output logic [31:0]        ue_count,
  output logic [31:0]        drop_count,
  output logic [8:0]         log_count,
  output logic [47:0]        log_head,
  output logic [15:0]        ce_data,
  output logic [21:0]        patrol_pos,
  output logic [31:0]        scrub_count,
  output logic [8:0]         retired_count,
  output logic [5:0]         irq_events
);

  localparam logic [1:0] CLASS_NONE = 2'd0;
  localparam logic [1:0] CLASS_CE   = 2'd1;
  localparam logic [1:0] CLASS_DE   = 2'd2;
  localparam logic [1:0] CLASS_UE   = 2'd3;

  localparam logic [1:0] SOURCE_READ  = 2'd0;
  localparam logic [1:0] SOURCE_RMW   = 2'd1;
  localparam logic [1:0] SOURCE_SCRUB = 2'd2;

  localparam logic [2:0] ACTION_CORRECTED = 3'd0;
  localparam logic [2:0] ACTION_RETRY     = 3'd1;
  localparam logic [2:0] ACTION_CANCELLED = 3'd2;
  localparam logic [2:0] ACTION_RETIRED   = 3'd3;
  localparam logic [2:0] ACTION_WRITTEN   = 3'd4;

  // Table entry is {last device, retired, hot, count[9:0]}
  localparam logic [15:0] TABLE_EMPTY = 16'hF000;

  localparam logic [2:0] STATE_IDLE  = 3'd0;
  localparam logic [2:0] STATE_READ  = 3'd1;
  localparam logic [2:0] STATE_WAIT  = 3'd2;
  localparam logic [2:0] STATE_SUM   = 3'd3;
  localparam logic [2:0] STATE_ENTRY = 3'd4;
  localparam logic [2:0] STATE_WRITE = 3'd5;

  localparam logic [1:0] OWNER_NONE    = 2'd0;
  localparam logic [1:0] OWNER_REFRESH = 2'd1;
  localparam logic [1:0] OWNER_SCAN    = 2'd2;

  // ===========================================================================
  // Clear walk
  // ===========================================================================

  // The macros have no reset, so both are written with empty entries over
  // 256 cycles after reset, before any line result is taken
  logic       clearing;
  logic [7:0] clear_index;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      clearing    <= 1'b1;
      clear_index <= '0;
    end else if (clearing) begin
      clear_index <= clear_index + 8'd1;
      if (clear_index == 8'hFF) begin
        clearing <= 1'b0;
      end
    end
  end

  // ===========================================================================
  // Line result queue
  // ===========================================================================

  localparam int EVENT_W = 30;

  logic [1:0]         result_class;
  logic [EVENT_W-1:0] result_word;
  logic [EVENT_W-1:0] event_slot [2];
  logic [1:0]         event_valid;
  logic               event_take;
  logic [EVENT_W-1:0] event_head;

  // A DE outside a first read is a UE, whichever encoding the decoder used
  always_comb begin
    result_class = lres_class;
    if ((lres_class == CLASS_DE) && (lres_source != SOURCE_READ)) begin
      result_class = CLASS_UE;
    end
  end

  assign result_word = {lres_region, result_class, lres_source, lres_beat_mask, lres_device, lres_count};
  assign event_head  = event_slot[0];

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      event_valid <= '0;
    end else begin
      if (event_take) begin
        event_valid[0] <= event_valid[1] || lres_valid;
        event_valid[1] <= event_valid[1] && lres_valid;
      end else if (lres_valid) begin
        if (!event_valid[0]) begin
          event_valid[0] <= 1'b1;
        end else begin
          event_valid[1] <= 1'b1;
        end
      end
    end
  end

  // Result slots
  logic [1:0] slot_clock;

  mctl_clock_gate u_slot0_gate (
    .clk         (clk_core),
    .enable      (event_take || (lres_valid && !event_valid[0])),
    .test_enable (clock_gate_test),
    .gclk        (slot_clock[0])
  );

  mctl_clock_gate u_slot1_gate (
    .clk         (clk_core),
    .enable      (event_take || (lres_valid && event_valid[0])),
    .test_enable (clock_gate_test),
    .gclk        (slot_clock[1])
  );

  always_ff @(posedge slot_clock[0] or negedge core_rst_n) begin
    if (!core_rst_n) begin
      event_slot[0] <= '0;
    end else begin
      event_slot[0] <= (event_take && event_valid[1]) ? event_slot[1] : result_word;
    end
  end

  always_ff @(posedge slot_clock[1] or negedge core_rst_n) begin
    if (!core_rst_n) begin
      event_slot[1] <= '0;
    end else begin
      event_slot[1] <= result_word;
    end
  end

  // Written to pass on X, so nothing fires before the first reset edge
  result_not_lost : assert property (@(posedge clk_core) (lres_valid && !event_take && event_valid[1]) !== 1'b1);

  logic [7:0] head_region;
  logic [1:0] head_class;
  logic [1:0] head_source;
  logic [7:0] head_mask;
  logic [3:0] head_device;
  logic [5:0] head_count;

  assign head_region = event_head[29:22];
  assign head_class  = event_head[21:20];
  assign head_source = event_head[19:18];
  assign head_mask   = event_head[17:10];
  assign head_device = event_head[9:6];
  assign head_count  = event_head[5:0];

  // ===========================================================================
  // Timestamp
  // ===========================================================================

  logic [15:0] timestamp;

  logic timestamp_clock;

  mctl_clock_gate u_timestamp_gate (
    .clk         (clk_core),
    .enable      (refresh_tick),
    .test_enable (clock_gate_test),
    .gclk        (timestamp_clock)
  );

  always_ff @(posedge timestamp_clock or negedge core_rst_n) begin
    if (!core_rst_n) begin
      timestamp <= '0;
    end else begin
      timestamp <= timestamp + 16'd1;
    end
  end

  // ===========================================================================
  // Bookkeeping
  // ===========================================================================

  logic [2:0]  state;
  logic [7:0]  event_region;
  logic [1:0]  event_class;
  logic [1:0]  event_source;
  logic [7:0]  event_mask;
  logic [3:0]  event_device;
  logic [5:0]  event_count;
  logic [15:0] event_time;
  logic        event_bypass;

  logic        bypass_valid;
  logic [7:0]  bypass_region;
  logic [15:0] bypass_entry;

  logic [15:0] old_entry;
  logic [10:0] count_sum;
  logic        device_repeat;
  logic [15:0] new_entry;
  logic        new_log;
  logic        new_hot;
  logic        new_retired;

  logic        log_request;
  logic [47:0] log_entry;
  logic        log_taken;

  logic [15:0] table_rdata;
  logic        head_needs_table;
  logic        head_hit;
  logic        can_take;

  assign head_needs_table = (head_class == CLASS_CE) || (head_class == CLASS_UE);
  assign head_hit         = bypass_valid && (bypass_region == head_region);

  // The event registers hold still until the log has taken the entry
  assign log_entry = log_word(event_time, event_class, event_source, event_region, event_mask, event_device, event_count);

  // The log slot must be free before a DE, which logs at once, is taken
  assign can_take   = !clearing && (state == STATE_IDLE) && (!log_request || log_taken);
  assign event_take = can_take && event_valid[0];

  function automatic logic [4:0] saturate_31(input logic [5:0] value);
    return value[5] ? 5'd31 : value[4:0];
  endfunction

  function automatic logic [2:0] action_of(input logic [1:0] class_code, input logic [1:0] source);
    logic [2:0] action;
    action = ACTION_CORRECTED;
    if (class_code == CLASS_DE) begin
      action = ACTION_RETRY;
    end else if (class_code == CLASS_UE) begin
      action = ((source == SOURCE_RMW) || (source == SOURCE_SCRUB)) ? ACTION_CANCELLED : ACTION_RETIRED;
    end else if (source == SOURCE_SCRUB) begin
      action = ACTION_WRITTEN;
    end
    return action;
  endfunction

  function automatic logic [47:0] log_word(input logic [15:0] time_stamp, input logic [1:0] class_code,
                                           input logic [1:0] source, input logic [7:0] region,
                                           input logic [7:0] mask, input logic [3:0] device,
                                           input logic [5:0] count);
    return {action_of(class_code, source), saturate_31(count), device, mask, region, source, class_code, time_stamp};
  endfunction

  // Sum of old count and line count, device compare
  logic [15:0] old_entry_pick;

  assign old_entry_pick = event_bypass ? bypass_entry : table_rdata;

  // New entry from the registered sum
  logic [9:0] saturated_count;
  logic       threshold_hit;

  assign saturated_count = count_sum[10] ? 10'h3FF : count_sum[9:0];
  assign threshold_hit   = (saturated_count >= {2'b00, cfg_scrub[15:8]});

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      state        <= STATE_IDLE;
      bypass_valid <= 1'b0;
      log_request  <= 1'b0;
    end else begin
      if (log_taken) begin
        log_request <= 1'b0;
      end

      case (state)
        STATE_IDLE: begin
          if (event_take) begin
            if (head_class == CLASS_DE) begin
              log_request <= 1'b1;
            end
            if (head_needs_table) begin
              state <= head_hit ? STATE_SUM : STATE_READ;
            end
          end
        end

        STATE_READ: begin
          state <= STATE_WAIT;
        end

        STATE_WAIT: begin
          state <= STATE_SUM;
        end

        STATE_SUM: begin
          state <= STATE_ENTRY;
        end

        STATE_ENTRY: begin
          state <= STATE_WRITE;
        end

        STATE_WRITE: begin
          bypass_valid <= 1'b1;
          if (new_log) begin
            log_request <= 1'b1;
          end
          state <= STATE_IDLE;
        end

        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Bookkeeping registers, one clock gate per step
  // ---------------------------------------------------------------------------

  logic event_clock;
  logic sum_clock;
  logic entry_clock;
  logic bypass_clock;

  mctl_clock_gate u_event_gate (
    .clk         (clk_core),
    .enable      (event_take),
    .test_enable (clock_gate_test),
    .gclk        (event_clock)
  );

  mctl_clock_gate u_sum_gate (
    .clk         (clk_core),
    .enable      (state == STATE_SUM),
    .test_enable (clock_gate_test),
    .gclk        (sum_clock)
  );

  mctl_clock_gate u_entry_gate (
    .clk         (clk_core),
    .enable      (state == STATE_ENTRY),
    .test_enable (clock_gate_test),
    .gclk        (entry_clock)
  );

  mctl_clock_gate u_bypass_gate (
    .clk         (clk_core),
    .enable      (state == STATE_WRITE),
    .test_enable (clock_gate_test),
    .gclk        (bypass_clock)
  );

  always_ff @(posedge event_clock or negedge core_rst_n) begin
    if (!core_rst_n) begin
      event_region <= '0;
      event_class  <= CLASS_NONE;
      event_source <= '0;
      event_mask   <= '0;
      event_device <= '0;
      event_count  <= '0;
      event_time   <= '0;
      event_bypass <= 1'b0;
    end else begin
      event_region <= head_region;
      event_class  <= head_class;
      event_source <= head_source;
      event_mask   <= head_mask;
      event_device <= head_device;
      event_count  <= head_count;
      event_time   <= timestamp;
      event_bypass <= head_hit;
    end
  end

  always_ff @(posedge sum_clock or negedge core_rst_n) begin
    if (!core_rst_n) begin
      old_entry     <= '0;
      count_sum     <= '0;
      device_repeat <= 1'b0;
    end else begin
      old_entry     <= old_entry_pick;
      count_sum     <= {1'b0, old_entry_pick[9:0]} + {5'd0, event_count};
      device_repeat <= (old_entry_pick[15:12] == event_device);
    end
  end

  always_ff @(posedge entry_clock or negedge core_rst_n) begin
    if (!core_rst_n) begin
      new_entry   <= '0;
      new_log     <= 1'b0;
      new_hot     <= 1'b0;
      new_retired <= 1'b0;
    end else if (event_class == CLASS_UE) begin
      new_entry   <= {old_entry[15:12], 1'b1, old_entry[10:0]};
      new_log     <= 1'b1;
      new_hot     <= 1'b0;
      new_retired <= !old_entry[11];
    end else begin
      new_entry   <= {event_device, old_entry[11], old_entry[10] || threshold_hit, saturated_count};
      new_log     <= !device_repeat;
      new_hot     <= !old_entry[10] && threshold_hit;
      new_retired <= 1'b0;
    end
  end

  always_ff @(posedge bypass_clock or negedge core_rst_n) begin
    if (!core_rst_n) begin
      bypass_region <= '0;
      bypass_entry  <= '0;
    end else begin
      bypass_region <= event_region;
      bypass_entry  <= new_entry;
    end
  end

  log_slot_free : assert property (@(posedge clk_core) ((state == STATE_WRITE) && log_request) !== 1'b1);

  // ===========================================================================
  // Counters
  // ===========================================================================

  logic [32:0] ce_sum;
  logic        event_latched;
  logic        retire_event;
  logic        hot_event;
  logic        log_logged;
  logic        log_dropped;

  // Counted one cycle after the take, from the event registers
  assign ce_sum       = {1'b0, ce_count} + {27'd0, event_count};
  assign retire_event = (state == STATE_WRITE) && new_retired;
  assign hot_event    = (state == STATE_WRITE) && new_hot;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      event_latched <= 1'b0;
      irq_events[0] <= 1'b0;
      irq_events[1] <= 1'b0;
      irq_events[2] <= 1'b0;
      irq_events[3] <= 1'b0;
      irq_events[5] <= 1'b0;
    end else begin
      event_latched <= event_take;

      irq_events[0] <= event_latched && (event_class == CLASS_UE);
      irq_events[1] <= retire_event;
      irq_events[2] <= log_logged;
      irq_events[3] <= log_dropped;
      irq_events[5] <= hot_event;
    end
  end

  // One clock gate per counter
  logic [5:0] count_step;
  logic [5:0] count_clock;

  assign count_step[0] = event_latched && (event_class == CLASS_CE);
  assign count_step[1] = event_latched && (event_class == CLASS_DE) && (de_count != 32'hFFFF_FFFF);
  assign count_step[2] = event_latched && (event_class == CLASS_UE) && (ue_count != 32'hFFFF_FFFF);
  assign count_step[3] = event_latched && (event_source == SOURCE_SCRUB) && (scrub_count != 32'hFFFF_FFFF);
  assign count_step[4] = log_dropped && (drop_count != 32'hFFFF_FFFF);
  assign count_step[5] = retire_event;

  for (genvar counter = 0; counter < 6; counter++) begin : g_counter
    mctl_clock_gate u_count_gate (
      .clk         (clk_core),
      .enable      (count_step[counter]),
      .test_enable (clock_gate_test),
      .gclk        (count_clock[counter])
    );
  end

  always_ff @(posedge count_clock[0] or negedge core_rst_n) begin
    if (!core_rst_n) begin
      ce_count <= '0;
    end else begin
      ce_count <= ce_sum[32] ? 32'hFFFF_FFFF : ce_sum[31:0];
    end
  end

  always_ff @(posedge count_clock[1] or negedge core_rst_n) begin
    if (!core_rst_n) begin
      de_count <= '0;
    end else begin
      de_count <= de_count + 32'd1;
    end
  end

  always_ff @(posedge count_clock[2] or negedge core_rst_n) begin
    if (!core_rst_n) begin
      ue_count <= '0;
    end else begin
      ue_count <= ue_count + 32'd1;
    end
  end

  always_ff @(posedge count_clock[3] or negedge core_rst_n) begin
    if (!core_rst_n) begin
      scrub_count <= '0;
    end else begin
      scrub_count <= scrub_count + 32'd1;
    end
  end

  always_ff @(posedge count_clock[4] or negedge core_rst_n) begin
    if (!core_rst_n) begin
      drop_count <= '0;
    end else begin
      drop_count <= drop_count + 32'd1;
    end
  end

  always_ff @(posedge count_clock[5] or negedge core_rst_n) begin
    if (!core_rst_n) begin
      retired_count <= '0;
    end else begin
      retired_count <= retired_count + 9'd1;
    end
  end

  // CAL_FAIL is raised in the register file
  assign irq_events[4] = 1'b0;

  // ===========================================================================
  // CE table port
  // ===========================================================================

  logic        table_en;
  logic        table_write;
  logic [7:0]  table_addr;
  logic [15:0] table_wdata;
  logic        refresh_issue;
  logic        scan_req;
  logic [7:0]  scan_region;
  logic        scan_grant;
  logic [1:0]  owner_stage1;
  logic [1:0]  owner_stage2;
  logic        ce_stale;
  logic [7:0]  ce_index_seen;
  logic        port_free;

  assign port_free     = !clearing && (state != STATE_READ) && (state != STATE_WRITE);
  assign refresh_issue = port_free && ce_stale;
  assign scan_grant    = port_free && !ce_stale && scan_req;

  always_comb begin
    table_en    = 1'b0;
    table_write = 1'b0;
    table_addr  = event_region;
    table_wdata = new_entry;
    if (clearing) begin
      table_en    = 1'b1;
      table_write = 1'b1;
      table_addr  = clear_index;
      table_wdata = TABLE_EMPTY;
    end else if (state == STATE_READ) begin
      table_en = 1'b1;
    end else if (state == STATE_WRITE) begin
      table_en    = 1'b1;
      table_write = 1'b1;
    end else if (refresh_issue) begin
      table_en   = 1'b1;
      table_addr = reg_ce_index;
    end else if (scan_grant) begin
      table_en   = 1'b1;
      table_addr = scan_region;
    end
  end

  mctl_sram_1p_256x16 u_ce_table (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .en    (table_en),
    .write (table_write),
    .addr  (table_addr),
    .wdata (table_wdata),
    .bmask (16'hFFFF),
    .rdata (table_rdata)
  );

  // CE_DATA is read again after any table write or a new index
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      owner_stage1  <= OWNER_NONE;
      owner_stage2  <= OWNER_NONE;
      ce_stale      <= 1'b1;
      ce_index_seen <= '0;
    end else begin
      owner_stage1 <= refresh_issue ? OWNER_REFRESH : (scan_grant ? OWNER_SCAN : OWNER_NONE);
      owner_stage2 <= owner_stage1;

      ce_index_seen <= reg_ce_index;
      if ((table_en && table_write) || (reg_ce_index != ce_index_seen)) begin
        ce_stale <= 1'b1;
      end else if (refresh_issue) begin
        ce_stale <= 1'b0;
      end
    end
  end

  logic ce_data_clock;

  mctl_clock_gate u_ce_data_gate (
    .clk         (clk_core),
    .enable      (owner_stage2 == OWNER_REFRESH),
    .test_enable (clock_gate_test),
    .gclk        (ce_data_clock)
  );

  always_ff @(posedge ce_data_clock or negedge core_rst_n) begin
    if (!core_rst_n) begin
      ce_data <= TABLE_EMPTY;
    end else begin
      ce_data <= table_rdata;
    end
  end

  // ===========================================================================
  // Event log
  // ===========================================================================

  logic        log_en;
  logic        log_write;
  logic [7:0]  log_addr;
  logic [47:0] log_wdata;
  logic        log_mem_en;
  logic        log_mem_write;
  logic [7:0]  log_mem_addr;
  logic [47:0] log_mem_wdata;
  logic [47:0] log_rdata;

  mctl_scrub_log u_log (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .clearing    (clearing),
    .entry_valid (log_request),
    .entry       (log_entry),
    .entry_taken (log_taken),
    .pop         (reg_log_pop),
    .log_count   (log_count),
    .log_head    (log_head),
    .logged      (log_logged),
    .dropped     (log_dropped),
    .mem_en      (log_mem_en),
    .mem_write   (log_mem_write),
    .mem_addr    (log_mem_addr),
    .mem_wdata   (log_mem_wdata),
    .mem_rdata   (log_rdata)
  );

  assign log_en    = clearing || log_mem_en;
  assign log_write = clearing || log_mem_write;
  assign log_addr  = clearing ? clear_index : log_mem_addr;
  assign log_wdata = clearing ? 48'd0 : log_mem_wdata;

  mctl_sram_1p_256x48 u_event_log (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .en    (log_en),
    .write (log_write),
    .addr  (log_addr),
    .wdata (log_wdata),
    .bmask (48'hFFFF_FFFF_FFFF),
    .rdata (log_rdata)
  );

  // ===========================================================================
  // Patrol and hotspot walks
  // ===========================================================================

  mctl_scrub_walk #(
    .QUEUE_DEPTH (QUEUE_DEPTH),
    .ENTRY_W     (ENTRY_W)
  ) u_walk (
    .clock_gate_test  (clock_gate_test),
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .start            (!clearing),
    .cfg_patrol       (cfg_patrol),
    .cfg_hotspot      (cfg_hotspot),
    .cfg_scrub        (cfg_scrub),
    .sched_ready      (sched_ready),
    .refresh_tick     (refresh_tick),
    .queue_count      (queue_count),
    .scrub_req_valid  (scrub_req_valid),
    .scrub_req_ready  (scrub_req_ready),
    .scrub_req_line   (scrub_req_line),
    .scrub_req_patrol (scrub_req_patrol),
    .region_retired   (retire_event),
    .region_hot       (hot_event),
    .scan_req         (scan_req),
    .scan_region      (scan_region),
    .scan_grant       (scan_grant),
    .scan_valid       (owner_stage2 == OWNER_SCAN),
    .scan_entry       (table_rdata),
    .patrol_pos       (patrol_pos)
  );

endmodule

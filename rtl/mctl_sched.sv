// =============================================================================
// mctl_sched.sv : command queue, hazard match and picker
// =============================================================================

module mctl_sched
  import mctl_pkg::*;
#(
  parameter int  QUEUE_DEPTH = 16,
  localparam int ENTRY_W     = $clog2(QUEUE_DEPTH)
) (
  input  logic                 clock_gate_test,
  input  logic                 clk_core,
  input  logic                 core_rst_n,
  input  logic                 mem_rst_core_n,

  // Configuration
  input  logic                 cfg_enable,
  input  logic [31:0]          cfg_timing1,
  input  logic [3:0]           cfg_age_cap,

  // AXI write requests
  input  logic                 aw_req_valid,
  output logic                 aw_req_ready,
  input  logic [3:0]           aw_req_id,
  input  logic [LINE_W-1:0]    aw_req_line,
  output logic [WBL_W-1:0]     aw_req_wbline,

  // AXI read requests
  input  logic                 ar_req_valid,
  output logic                 ar_req_ready,
  input  logic [3:0]           ar_req_id,
  input  logic [LINE_W-1:0]    ar_req_line,
  input  logic [5:0]           ar_req_offset,
  input  logic [7:0]           ar_req_len,
  input  logic [2:0]           ar_req_size,
  input  logic [1:0]           ar_req_burst,
  input  logic                 ar_req_bad,

  // Write responses
  output logic                 bdone_valid,
  output logic [WBL_W-1:0]     bdone_wbline,
  output logic                 bdone_err,
  input  logic                 bsent_valid,
  input  logic [WBL_W-1:0]     bsent_wbline,

  // Write data complete
  input  logic                 wdone_valid,
  input  logic [WBL_W-1:0]     wdone_wbline,
  input  logic                 wdone_full,

  // Operations and launcher status
  output logic                 op_valid,
  input  logic                 op_full,
  output logic [OP_W-1:0]      op_data,
  input  logic [5:0]           wr_driven_gray,
  input  logic                 flush_done,
  input  logic                 launch_run_mem,
  output logic                 xing_hold,

  // Read tags
  output logic                 rtag_valid,
  input  logic                 rtag_full,
  output logic [1:0]           rtag_kind,
  output logic                 rtag_retry,
  output logic [ENTRY_W-1:0]   rtag_entry,
  output logic [WBL_W-1:0]     rtag_bufline,
  output logic [REGION_W-1:0]  rtag_region,

  // Read order
  output logic                 rord_push,
  output logic [3:0]           rord_id,
  output logic [5:0]           rord_offset,
  output logic [7:0]           rord_len,
  output logic [2:0]           rord_size,
  output logic [1:0]           rord_burst,
  output logic                 rord_bad,
  input  logic [RBL_W-1:0]     rord_line,
  input  logic                 rord_full,

  // Line results
  input  logic                 lres_valid,
  input  logic [ENTRY_W-1:0]   lres_entry,
  input  logic [1:0]           lres_kind,
  input  logic [1:0]           lres_class,

  // Scrubber
  input  logic                 scrub_req_valid,
  output logic                 scrub_req_ready,
  input  logic [LINE_W-1:0]    scrub_req_line,
  input  logic                 scrub_req_patrol,
  output logic [ENTRY_W:0]     queue_count,
  output logic                 refresh_tick,

  // Status
  output logic                 sched_ready
);

  // ===========================================================================
  // Encodings
  // ===========================================================================

  // Entry kinds equal the read-tag kinds, because a write entry that reads
  // is always a merge read.
  localparam logic [1:0] ENTRY_READ  = TAG_AXI;
  localparam logic [1:0] ENTRY_WRITE = TAG_RMW;
  localparam logic [1:0] ENTRY_SCRUB = TAG_SCRUB;

  localparam logic [2:0] STATE_WAIT_DATA    = 3'd0;
  localparam logic [2:0] STATE_READ_READY   = 3'd1;
  localparam logic [2:0] STATE_READ_ISSUED  = 3'd2;
  localparam logic [2:0] STATE_WRITE_READY  = 3'd3;
  localparam logic [2:0] STATE_WRITE_ISSUED = 3'd4;

  localparam int          WIF_DEPTH = 2**ENTRY_W;
  localparam int          GROUPS    = (QUEUE_DEPTH + 3) / 4;
  localparam logic [3:0]  MAX_READS = 4'd8;

  function automatic logic [5:0] gray_to_binary(input logic [5:0] gray);
    logic [5:0] binary;
    binary[5] = gray[5];
    for (int b = 4; b >= 0; b--) begin
      binary[b] = binary[b+1] ^ gray[b];
    end
    return binary;
  endfunction

  function automatic logic [ENTRY_W-1:0] onehot_index(input logic [QUEUE_DEPTH-1:0] select);
    logic [ENTRY_W-1:0] index;
    index = '0;
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (select[i]) begin
        index = index | ENTRY_W'(i);
      end
    end
    return index;
  endfunction

  // ===========================================================================
  // Launcher status and flush handshake
  // ===========================================================================

  logic       run_core;
  logic       flush_done_core;
  logic [5:0] driven_gray_core;
  logic       issue_enable;
  logic       accept_enable;

  mctl_sync #(
    .WIDTH (2)
  ) u_sync_launch (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .d     ({launch_run_mem, flush_done}),
    .q     ({run_core, flush_done_core})
  );

  mctl_sync #(
    .WIDTH (6)
  ) u_sync_driven (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .d     (wr_driven_gray),
    .q     (driven_gray_core)
  );

  // Set by either reset, cleared once the launcher has flushed
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      xing_hold <= 1'b1;
    end else if (!mem_rst_core_n) begin
      xing_hold <= 1'b1;
    end else if (flush_done_core) begin
      xing_hold <= 1'b0;
    end
  end

  assign issue_enable  = run_core & ~xing_hold & mem_rst_core_n;
  assign accept_enable = issue_enable & cfg_enable;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      sched_ready <= 1'b0;
    end else begin
      sched_ready <= accept_enable;
    end
  end

  // ===========================================================================
  // Queue entries
  // ===========================================================================

  logic [QUEUE_DEPTH-1:0] entry_valid;
  logic [1:0]             entry_kind        [QUEUE_DEPTH];
  logic [2:0]             entry_state       [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0] entry_retry;
  logic [LINE_W-1:0]      entry_line        [QUEUE_DEPTH];
  logic [WBL_W-1:0]       entry_buffer_line [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0] entry_depends     [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0] entry_row_hit;

  logic [QUEUE_DEPTH-1:0] entry_is_read;
  logic [QUEUE_DEPTH-1:0] entry_read_ready;
  logic [QUEUE_DEPTH-1:0] entry_read_issued;
  logic [QUEUE_DEPTH-1:0] entry_write_ready;
  logic [QUEUE_DEPTH-1:0] entry_write_issued;
  logic [QUEUE_DEPTH-1:0] entry_blocked;
  logic [QUEUE_DEPTH-1:0] dependency_clear;

  always_comb begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      entry_is_read[i]      = entry_kind[i] == ENTRY_READ;
      entry_read_ready[i]   = entry_valid[i] & (entry_state[i] == STATE_READ_READY);
      entry_read_issued[i]  = entry_valid[i] & (entry_state[i] == STATE_READ_ISSUED);
      entry_write_ready[i]  = entry_valid[i] & (entry_state[i] == STATE_WRITE_READY);
      entry_write_issued[i] = entry_valid[i] & (entry_state[i] == STATE_WRITE_ISSUED);
      entry_blocked[i]      = |entry_depends[i];
    end
  end

  // An issued WRITE is done for ordering, and a freed entry is done for good
  assign dependency_clear = ~entry_valid | entry_write_issued;

  // ===========================================================================
  // Free slot, one cycle ahead
  // ===========================================================================

  logic [QUEUE_DEPTH-1:0] slot_select;
  logic                   slot_available;
  logic [QUEUE_DEPTH-1:0] slot_candidates;
  logic [QUEUE_DEPTH-1:0] slot_next;
  logic                   allocate;

  // The slot handed out in this cycle is masked, because its valid bit only
  // rises at the next edge.
  always_comb begin
    slot_candidates = ~entry_valid & ~(slot_select & {QUEUE_DEPTH{allocate}});
    slot_next       = '0;
    for (int i = QUEUE_DEPTH - 1; i >= 0; i--) begin
      if (slot_candidates[i]) begin
        slot_next = QUEUE_DEPTH'(1) << i;
      end
    end
  end

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      slot_select    <= '0;
      slot_available <= 1'b0;
    end else begin
      slot_select    <= slot_next;
      slot_available <= |slot_candidates;
    end
  end

  // ===========================================================================
  // Request acceptance
  // ===========================================================================

  logic                   wb_available;
  logic [WBL_W-1:0]       wb_available_line;
  logic                   can_aw;
  logic                   can_ar;
  logic                   can_scrub;
  logic                   patrol_first;
  logic                   grant_aw;
  logic                   grant_ar;
  logic                   grant_scrub;
  logic                   prefer_ar;
  logic [LINE_W-1:0]      request_line;
  logic [1:0]             request_kind;
  logic [2:0]             request_state;
  logic [WBL_W-1:0]       request_buffer_line;
  logic [QUEUE_DEPTH-1:0] hazard_match;

  assign can_aw    = accept_enable & aw_req_valid & slot_available & wb_available;
  assign can_ar    = accept_enable & ar_req_valid & ~rord_full & (ar_req_bad | slot_available);
  assign can_scrub = accept_enable & scrub_req_valid & slot_available & wb_available;

  // A due patrol line goes first; AW and AR alternate; hotspot lines fill gaps
  assign patrol_first = can_scrub & scrub_req_patrol;
  assign grant_aw     = ~patrol_first & can_aw & (~can_ar | ~prefer_ar);
  assign grant_ar     = ~patrol_first & can_ar & (~can_aw | prefer_ar);
  assign grant_scrub  = can_scrub & (scrub_req_patrol | (~can_aw & ~can_ar));

  assign allocate = grant_aw | grant_scrub | (grant_ar & ~ar_req_bad);

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      prefer_ar <= 1'b0;
    end else if (grant_aw) begin
      prefer_ar <= 1'b1;
    end else if (grant_ar) begin
      prefer_ar <= 1'b0;
    end
  end

  assign aw_req_ready    = grant_aw;
  assign aw_req_wbline   = wb_available_line;
  assign ar_req_ready    = grant_ar;
  assign scrub_req_ready = grant_scrub;

  // R order entry of every AR, legal or not
  assign rord_push   = grant_ar;
  assign rord_id     = ar_req_id;
  assign rord_offset = ar_req_offset;
  assign rord_len    = ar_req_len;
  assign rord_size   = ar_req_size;
  assign rord_burst  = ar_req_burst;
  assign rord_bad    = ar_req_bad;

  always_comb begin
    request_line        = ({LINE_W{grant_aw}} & aw_req_line)
                        | ({LINE_W{grant_ar}} & ar_req_line)
                        | ({LINE_W{~grant_aw & ~grant_ar}} & scrub_req_line);
    request_kind        = grant_aw ? ENTRY_WRITE : (grant_ar ? ENTRY_READ : ENTRY_SCRUB);
    request_state       = grant_aw ? STATE_WAIT_DATA : STATE_READ_READY;
    request_buffer_line = grant_ar ? rord_line : wb_available_line;
  end

  // Hazard match: reads and scrubs follow writes and scrubs, writes follow all
  always_comb begin
    for (int j = 0; j < QUEUE_DEPTH; j++) begin
      hazard_match[j] = entry_valid[j]
                      & ~entry_write_issued[j]
                      & (entry_line[j] == request_line)
                      & (grant_aw | ~entry_is_read[j]);
    end
  end

  // ===========================================================================
  // Age matrix
  // ===========================================================================

  // Row i, bit j of entry_older: entry j is older than entry i. Only the
  // upper triangle is stored.
  logic [QUEUE_DEPTH*QUEUE_DEPTH-1:0] entry_older;

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_age_row
    for (genvar j = 0; j < QUEUE_DEPTH; j++) begin : g_age_column
      if (i < j) begin : g_pair
        logic j_older;

        always_ff @(posedge clk_core or negedge core_rst_n) begin
          if (!core_rst_n) begin
            j_older <= 1'b0;
          end else if (allocate && slot_select[i]) begin
            j_older <= 1'b1;
          end else if (allocate && slot_select[j]) begin
            j_older <= 1'b0;
          end
        end

        assign entry_older[i*QUEUE_DEPTH+j] = j_older;
        assign entry_older[j*QUEUE_DEPTH+i] = ~j_older;
      end else if (i == j) begin : g_self
        assign entry_older[i*QUEUE_DEPTH+j] = 1'b0;
      end
    end
  end

  // ===========================================================================
  // Dependencies
  // ===========================================================================

  // Row i, bit j: entry i waits for entry j
  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_depend_row
    for (genvar j = 0; j < QUEUE_DEPTH; j++) begin : g_depend_column
      if (i != j) begin : g_pair
        logic waits;

        always_ff @(posedge clk_core or negedge core_rst_n) begin
          if (!core_rst_n) begin
            waits <= 1'b0;
          end else if (allocate && slot_select[i]) begin
            waits <= hazard_match[j];
          end else if (dependency_clear[j]) begin
            waits <= 1'b0;
          end
        end

        assign entry_depends[i][j] = waits;
      end else begin : g_self
        assign entry_depends[i][j] = 1'b0;
      end
    end
  end

  // ===========================================================================
  // Open rows
  // ===========================================================================

  logic [3:0]        open_valid;
  logic [12:0]       open_row [4];
  logic              op_push;
  logic              op_reg_refresh;
  logic [LINE_W-1:0] op_line;

  logic       row_open;
  logic [3:0] row_clock;

  assign row_open = op_push && !op_reg_refresh;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      open_valid <= '0;
    end else if (!mem_rst_core_n || xing_hold) begin
      open_valid <= '0;
    end else if (op_push) begin
      if (op_reg_refresh) begin
        open_valid <= '0;
      end else begin
        open_valid[op_line[8:7]] <= 1'b1;
      end
    end
  end

  // Row of each bank, one clock gate per bank
  for (genvar b = 0; b < 4; b++) begin : g_bank
    mctl_clock_gate u_row_gate (
      .clk         (clk_core),
      .enable      (row_open && (op_line[8:7] == 2'(b))),
      .test_enable (clock_gate_test),
      .gclk        (row_clock[b])
    );

    always_ff @(posedge row_clock[b] or negedge core_rst_n) begin
      if (!core_rst_n) begin
        open_row[b] <= '0;
      end else begin
        open_row[b] <= op_line[21:9];
      end
    end
  end

  // Row hit of every entry, updated by each pushed op
  logic       request_row_hit;
  logic [1:0] request_bank;

  assign request_bank = request_line[8:7];

  always_comb begin
    if (op_push && op_reg_refresh) begin
      request_row_hit = 1'b0;
    end else if (op_push && op_line[8:7] == request_bank) begin
      request_row_hit = op_line[21:9] == request_line[21:9];
    end else begin
      request_row_hit = open_valid[request_bank] & (open_row[request_bank] == request_line[21:9]);
    end
  end

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      entry_row_hit <= '0;
    end else if (!mem_rst_core_n || xing_hold) begin
      entry_row_hit <= '0;
    end else begin
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        if (allocate && slot_select[i]) begin
          entry_row_hit[i] <= request_row_hit;
        end else if (op_push && op_reg_refresh) begin
          entry_row_hit[i] <= 1'b0;
        end else if (op_push && op_line[8:7] == entry_line[i][8:7]) begin
          entry_row_hit[i] <= op_line[21:9] == entry_line[i][21:9];
        end
      end
    end
  end

  // ===========================================================================
  // Refresh timer
  // ===========================================================================

  logic [15:0] refresh_timer;
  logic        refresh_pending;
  logic        refresh_due;
  logic        load_refresh;

  assign refresh_due = refresh_timer <= 16'd1;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      refresh_timer   <= '0;
      refresh_pending <= 1'b0;
      refresh_tick    <= 1'b0;
    end else if (!issue_enable) begin
      refresh_timer   <= cfg_timing1[23:8];
      refresh_pending <= 1'b0;
      refresh_tick    <= 1'b0;
    end else begin
      refresh_tick    <= refresh_due;
      refresh_pending <= (refresh_pending & ~load_refresh) | refresh_due;
      if (refresh_due) begin
        refresh_timer <= cfg_timing1[23:8];
      end else begin
        refresh_timer <= refresh_timer - 16'd1;
      end
    end
  end

  // ===========================================================================
  // Picker
  // ===========================================================================

  logic [3:0]             reads_outstanding;
  logic                   lres_take;
  logic                   op_reg_valid;
  logic [QUEUE_DEPTH-1:0] op_reg_select;
  logic                   op_reg_write;
  logic                   op_reg_read;
  logic                   op_slot_free;
  logic                   replay_active;
  logic                   read_allowed;
  logic [QUEUE_DEPTH-1:0] issue_ready;
  logic [QUEUE_DEPTH-1:0] hit_ready;
  logic [QUEUE_DEPTH-1:0] oldest_ready;
  logic [QUEUE_DEPTH-1:0] oldest_hit;
  logic                   take_hit;
  logic                   pick_enable;
  logic                   load_pick;
  logic [QUEUE_DEPTH-1:0] pick;
  logic                   pick_passes;
  logic [3:0]             pass_count;

  // Any op held in the op register is counted as a READ, which keeps the
  // kind decode of the held op out of the picker path.
  assign read_allowed = ~rtag_full
                      & ((reads_outstanding + {3'd0, op_reg_valid & ~op_reg_refresh}) < MAX_READS);

  assign issue_ready = ~entry_blocked
                     & ((entry_read_ready & {QUEUE_DEPTH{read_allowed}}) | entry_write_ready);
  assign hit_ready   = issue_ready & entry_row_hit;

  mctl_sched_oldest #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_oldest_ready (
    .request (issue_ready),
    .older   (entry_older),
    .oldest  (oldest_ready)
  );

  mctl_sched_oldest #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_oldest_hit (
    .request (hit_ready),
    .older   (entry_older),
    .oldest  (oldest_hit)
  );

  // A row hit may pass the oldest ready entry AGE_CAP times in a row
  assign take_hit    = (|hit_ready) & (pass_count < cfg_age_cap);
  assign pick_enable = op_slot_free & issue_enable & ~refresh_pending & ~replay_active;
  assign load_pick   = pick_enable & (|issue_ready);
  assign pick        = (take_hit ? oldest_hit : oldest_ready) & {QUEUE_DEPTH{pick_enable}};
  assign pick_passes = take_hit & ~|(oldest_hit & oldest_ready);

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      pass_count <= '0;
    end else if (load_pick) begin
      if (pick_passes) begin
        pass_count <= pass_count + 4'd1;
      end else begin
        pass_count <= '0;
      end
    end
  end

  // ===========================================================================
  // Write issue order and replay
  // ===========================================================================

  logic [ENTRY_W-1:0] wif_entry [WIF_DEPTH];
  logic [ENTRY_W:0]   wif_head;
  logic [ENTRY_W:0]   wif_tail;
  logic [ENTRY_W:0]   replay_pointer;
  logic               wif_empty;
  logic               append_pending;
  logic               append_write;
  logic [ENTRY_W-1:0] op_reg_index;
  logic [5:0]         driven_count;
  logic [5:0]         driven_seen;
  logic               driven_new;
  logic               driven_pop;
  logic [ENTRY_W-1:0] pop_entry;
  logic               load_replay;
  logic               replay_finished;
  logic [ENTRY_W-1:0] replay_entry;

  assign wif_empty    = wif_head == wif_tail;
  assign pop_entry    = wif_entry[wif_head[ENTRY_W-1:0]];
  assign replay_entry = wif_entry[replay_pointer[ENTRY_W-1:0]];

  // A picked WRITE enters the issue order in the cycle after the pick,
  // whatever happens to the op register, so a memory reset cannot lose it.
  assign append_write = append_pending & op_reg_write;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      driven_count <= '0;
      driven_seen  <= '0;
    end else begin
      driven_count <= gray_to_binary(driven_gray_core);
      if (!mem_rst_core_n || xing_hold) begin
        driven_seen <= driven_count;
      end else if (driven_pop) begin
        driven_seen <= driven_seen + 6'd1;
      end
    end
  end

  // Bursts are driven in issue order, so each count step retires the head
  assign driven_new = mem_rst_core_n & ~xing_hold & (driven_count != driven_seen);
  assign driven_pop = driven_new & ~wif_empty;

  assign load_replay     = issue_enable & op_slot_free & ~refresh_pending & replay_active
                         & (replay_pointer != wif_tail);
  assign replay_finished = issue_enable & ~refresh_pending & replay_active
                         & (replay_pointer == wif_tail);

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      wif_head       <= '0;
      wif_tail       <= '0;
      replay_pointer <= '0;
      replay_active  <= 1'b0;
      for (int k = 0; k < WIF_DEPTH; k++) begin
        wif_entry[k] <= '0;
      end
    end else begin
      if (append_write) begin
        wif_entry[wif_tail[ENTRY_W-1:0]] <= op_reg_index;
        wif_tail                         <= wif_tail + 1'b1;
      end
      if (driven_pop) begin
        wif_head <= wif_head + 1'b1;
      end
      if (!mem_rst_core_n) begin
        replay_active  <= 1'b1;
        replay_pointer <= wif_head;
      end else if (load_replay) begin
        replay_pointer <= replay_pointer + 1'b1;
      end else if (replay_finished) begin
        replay_active <= 1'b0;
      end
    end
  end

  // ===========================================================================
  // Op register
  // ===========================================================================

  logic [QUEUE_DEPTH-1:0] replay_select;
  logic [QUEUE_DEPTH-1:0] reset_revert;
  logic [QUEUE_DEPTH-1:0] reset_drop;
  logic [WBL_W-1:0]       op_buffer_line;
  logic [1:0]             op_kind;

  always_comb begin
    replay_select = '0;
    replay_select[replay_entry] = 1'b1;
  end

  assign op_reg_write = |(op_reg_select & entry_write_issued);
  assign op_reg_read  = op_reg_valid & ~op_reg_refresh & ~op_reg_write;
  assign op_reg_index = onehot_index(op_reg_select);
  assign op_push      = op_reg_valid & ~op_full & mem_rst_core_n & ~xing_hold
                      & ~(op_reg_read & rtag_full);
  assign op_slot_free = ~op_reg_valid | op_push;

  assign load_refresh = issue_enable & op_slot_free & refresh_pending;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      op_reg_valid   <= 1'b0;
      op_reg_refresh <= 1'b0;
      op_reg_select  <= '0;
      append_pending <= 1'b0;
    end else begin
      append_pending <= load_pick;
      if (!mem_rst_core_n || xing_hold) begin
        op_reg_valid   <= 1'b0;
        op_reg_refresh <= 1'b0;
        op_reg_select  <= '0;
      end else if (load_refresh) begin
        op_reg_valid   <= 1'b1;
        op_reg_refresh <= 1'b1;
        op_reg_select  <= '0;
      end else if (load_replay) begin
        op_reg_valid   <= 1'b1;
        op_reg_refresh <= 1'b0;
        op_reg_select  <= replay_select;
      end else if (load_pick) begin
        op_reg_valid   <= 1'b1;
        op_reg_refresh <= 1'b0;
        op_reg_select  <= pick;
      end else if (op_push) begin
        op_reg_valid   <= 1'b0;
        op_reg_refresh <= 1'b0;
      end
    end
  end

  // Entry fields of the op register
  always_comb begin
    op_line        = '0;
    op_buffer_line = '0;
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      op_line        = op_line | ({LINE_W{op_reg_select[i]}} & entry_line[i]);
      op_buffer_line = op_buffer_line | ({WBL_W{op_reg_select[i]}} & entry_buffer_line[i]);
    end
  end

  always_comb begin
    if (op_reg_refresh) begin
      op_kind = OP_REFRESH;
    end else if (op_reg_write) begin
      op_kind = OP_WRITE;
    end else begin
      op_kind = OP_READ;
    end
  end

  assign op_valid = op_push;

  always_comb begin
    op_data                         = '0;
    op_data[OP_KIND_LSB +: 2]       = op_kind;
    op_data[OP_BANK_LSB +: 2]       = op_line[8:7];
    op_data[OP_ROW_LSB +: 13]       = op_line[21:9];
    op_data[OP_COL_LSB +: 7]        = op_line[6:0];
    op_data[OP_WBLINE_LSB +: WBL_W] = op_buffer_line;
  end

  // Read tag with every READ
  assign rtag_valid   = op_push & op_reg_read;
  assign rtag_kind    = entry_kind[op_reg_index];
  assign rtag_retry   = entry_retry[op_reg_index];
  assign rtag_entry   = op_reg_index;
  assign rtag_bufline = op_buffer_line;
  assign rtag_region  = op_line[LINE_W-1 -: REGION_W];

  // Results are taken only outside a reset and its flush, and an ABORT is
  // ignored, because the reset has already ended every READ in flight.
  assign lres_take = lres_valid & mem_rst_core_n & ~xing_hold & (lres_class != CLASS_ABORT);

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      reads_outstanding <= '0;
    end else if (!mem_rst_core_n) begin
      reads_outstanding <= '0;
    end else begin
      reads_outstanding <= reads_outstanding + {3'd0, rtag_valid} - {3'd0, lres_take};
    end
  end

  // Memory reset: every AXI read ends (the read path answers it from R order),
  // and a merge or scrub READ goes back to ready, pushed or not. The tag FIFO
  // is cleared with the op FIFO, so no result of an earlier READ is awaited.
  always_comb begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      reset_revert[i] = ~mem_rst_core_n & entry_read_issued[i];
      reset_drop[i]   = ~mem_rst_core_n & entry_is_read[i] & (entry_read_ready[i] | entry_read_issued[i]);
    end
  end

  // ===========================================================================
  // Entry state
  // ===========================================================================

  logic [QUEUE_DEPTH-1:0] wdone_hit;
  logic [QUEUE_DEPTH-1:0] lres_hit;
  logic [QUEUE_DEPTH-1:0] pop_hit;

  always_comb begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      wdone_hit[i] = wdone_valid & entry_valid[i] & (entry_state[i] == STATE_WAIT_DATA)
                   & (entry_buffer_line[i] == wdone_wbline);
      lres_hit[i]  = lres_take & (lres_entry == ENTRY_W'(i));
      pop_hit[i]   = driven_pop & (pop_entry == ENTRY_W'(i));
    end
  end

  // Request fields, one clock gate per entry
  logic [QUEUE_DEPTH-1:0] entry_clock;

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_entry
    mctl_clock_gate u_entry_gate (
      .clk         (clk_core),
      .enable      (allocate && slot_select[i]),
      .test_enable (clock_gate_test),
      .gclk        (entry_clock[i])
    );

    always_ff @(posedge entry_clock[i] or negedge core_rst_n) begin
      if (!core_rst_n) begin
        entry_kind[i]        <= ENTRY_READ;
        entry_line[i]        <= '0;
        entry_buffer_line[i] <= '0;
      end else begin
        entry_kind[i]        <= request_kind;
        entry_line[i]        <= request_line;
        entry_buffer_line[i] <= request_buffer_line;
      end
    end
  end

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      entry_valid <= '0;
      entry_retry <= '0;
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        entry_state[i] <= STATE_WAIT_DATA;
      end
    end else begin
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        if (allocate && slot_select[i]) begin
          entry_valid[i] <= 1'b1;
          entry_retry[i] <= 1'b0;
          entry_state[i] <= request_state;
        end else if (reset_drop[i]) begin
          entry_valid[i] <= 1'b0;
        end else if (reset_revert[i]) begin
          entry_state[i] <= STATE_READ_READY;
        end else begin
          case (entry_state[i])
            STATE_WAIT_DATA: begin
              if (wdone_hit[i]) begin
                entry_state[i] <= wdone_full ? STATE_WRITE_READY : STATE_READ_READY;
              end
            end
            STATE_READ_READY: begin
              if (pick[i]) begin
                entry_state[i] <= STATE_READ_ISSUED;
              end
            end
            STATE_READ_ISSUED: begin
              if (lres_hit[i]) begin
                if (entry_is_read[i]) begin
                  if (lres_class == CLASS_DE && !entry_retry[i]) begin
                    entry_retry[i] <= 1'b1;
                    entry_state[i] <= STATE_READ_READY;
                  end else begin
                    entry_valid[i] <= 1'b0;
                  end
                end else if (entry_kind[i] == ENTRY_WRITE) begin
                  if (lres_class == CLASS_DE) begin
                    entry_valid[i] <= 1'b0;
                  end else begin
                    entry_state[i] <= STATE_WRITE_READY;
                  end
                end else begin
                  if (lres_class == CLASS_CE) begin
                    entry_state[i] <= STATE_WRITE_READY;
                  end else begin
                    entry_valid[i] <= 1'b0;
                  end
                end
              end
            end
            STATE_WRITE_READY: begin
              if (pick[i]) begin
                entry_state[i] <= STATE_WRITE_ISSUED;
              end
            end
            STATE_WRITE_ISSUED: begin
              if (pop_hit[i]) begin
                entry_valid[i] <= 1'b0;
              end
            end
            default: begin
              entry_state[i] <= STATE_WAIT_DATA;
            end
          endcase
        end
      end
    end
  end

  // ===========================================================================
  // Write-buffer lines
  // ===========================================================================

  logic [1:0]          lres_entry_kind;
  logic [WBL_W-1:0]    lres_buffer_line;
  logic [WBL_W-1:0]    pop_buffer_line;
  logic                lres_no_write;
  logic                lres_bdone;
  logic [2**WBL_W-1:0] wb_line_busy;

  assign lres_entry_kind  = entry_kind[lres_entry];
  assign lres_buffer_line = entry_buffer_line[lres_entry];
  assign pop_buffer_line  = entry_buffer_line[pop_entry];

  // Line released without a WRITE: RMW with DE, scrub with nothing to write
  assign lres_no_write = lres_take
                       & (((lres_entry_kind == ENTRY_WRITE) & (lres_class == CLASS_DE))
                       | ((lres_entry_kind == ENTRY_SCRUB) & (lres_class != CLASS_CE)));
  assign lres_bdone    = lres_take & (lres_entry_kind == ENTRY_WRITE);

  mctl_sched_wblines u_wblines (
    .clk_core       (clk_core),
    .core_rst_n     (core_rst_n),
    .allocate       (grant_aw | grant_scrub),
    .allocate_axi   (grant_aw),
    .available      (wb_available),
    .available_line (wb_available_line),
    .bsent_valid    (bsent_valid),
    .bsent_wbline   (bsent_wbline),
    .driven_valid   (driven_pop),
    .driven_wbline  (pop_buffer_line),
    .cancel_valid   (lres_no_write),
    .cancel_wbline  (lres_buffer_line),
    .line_busy      (wb_line_busy)
  );

  // ===========================================================================
  // Write responses
  // ===========================================================================

  // A full-line wdone and a merge result can meet once in eight cycles at
  // most, so one waiting register is enough.
  logic             wdone_bdone;
  logic             bdone_wait_valid;
  logic [WBL_W-1:0] bdone_wait_wbline;
  logic             bdone_wait_err;

  assign wdone_bdone = wdone_valid & wdone_full;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      bdone_valid       <= 1'b0;
      bdone_wbline      <= '0;
      bdone_err         <= 1'b0;
      bdone_wait_valid  <= 1'b0;
      bdone_wait_wbline <= '0;
      bdone_wait_err    <= 1'b0;
    end else begin
      if (bdone_wait_valid) begin
        bdone_valid  <= 1'b1;
        bdone_wbline <= bdone_wait_wbline;
        bdone_err    <= bdone_wait_err;
      end else if (lres_bdone) begin
        bdone_valid  <= 1'b1;
        bdone_wbline <= lres_buffer_line;
        bdone_err    <= lres_class == CLASS_DE;
      end else if (wdone_bdone) begin
        bdone_valid  <= 1'b1;
        bdone_wbline <= wdone_wbline;
        bdone_err    <= 1'b0;
      end else begin
        bdone_valid  <= 1'b0;
      end

      if (bdone_wait_valid && lres_bdone) begin
        bdone_wait_wbline <= lres_buffer_line;
        bdone_wait_err    <= lres_class == CLASS_DE;
      end else if ((bdone_wait_valid || lres_bdone) && wdone_bdone) begin
        bdone_wait_wbline <= wdone_wbline;
        bdone_wait_err    <= 1'b0;
      end
      bdone_wait_valid <= (bdone_wait_valid & (lres_bdone | wdone_bdone)) | (lres_bdone & wdone_bdone);
    end
  end

  // ===========================================================================
  // Occupancy
  // ===========================================================================

  // Two register stages, to keep the adders short
  logic [2:0]       group_count      [GROUPS];
  logic [2:0]       group_count_next [GROUPS];
  logic [ENTRY_W:0] queue_count_next;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_count_next[g] = '0;
      for (int k = 4 * g; k < 4 * g + 4; k++) begin
        if (k < QUEUE_DEPTH) begin
          group_count_next[g] = group_count_next[g] + 3'(entry_valid[k]);
        end
      end
    end
    queue_count_next = '0;
    for (int g = 0; g < GROUPS; g++) begin
      queue_count_next = queue_count_next + (ENTRY_W + 1)'(group_count[g]);
    end
  end

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      for (int g = 0; g < GROUPS; g++) begin
        group_count[g] <= '0;
      end
      queue_count <= '0;
    end else begin
      for (int g = 0; g < GROUPS; g++) begin
        group_count[g] <= group_count_next[g];
      end
      queue_count <= queue_count_next;
    end
  end

  // ===========================================================================
  // Assertions
  // ===========================================================================

  logic [QUEUE_DEPTH-1:0] pending_older_hazard;
  logic [QUEUE_DEPTH-1:0] entry_line_busy;

  // Recomputed from lines and ages, not from the dependency matrix
  always_comb begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      pending_older_hazard[i] = 1'b0;
      for (int j = 0; j < QUEUE_DEPTH; j++) begin
        if (entry_valid[j] && entry_older[i*QUEUE_DEPTH+j] && !entry_write_issued[j]
            && entry_line[j] == entry_line[i]
            && (entry_kind[i] == ENTRY_WRITE || !entry_is_read[j])) begin
          pending_older_hazard[i] = 1'b1;
        end
      end
    end
  end

  always_comb begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      entry_line_busy[i] = wb_line_busy[entry_buffer_line[i]];
    end
  end

  // A bit on a slot freed in the accepting cycle clears before the slot can be
  // handed out again, so no entry waits on a younger one.
  logic [QUEUE_DEPTH-1:0] depends_on_younger;

  always_comb begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      depends_on_younger[i] = 1'b0;
      for (int j = 0; j < QUEUE_DEPTH; j++) begin
        if (entry_valid[i] && entry_valid[j] && entry_depends[i][j] && !entry_older[i*QUEUE_DEPTH+j]) begin
          depends_on_younger[i] = 1'b1;
        end
      end
    end
  end

  no_wait_on_younger_entry : assert property (
    @(posedge clk_core)
    (depends_on_younger != '0) !== 1'b1);

  no_issue_before_older_hazard : assert property (
    @(posedge clk_core)
    ((pick & pending_older_hazard) != '0) !== 1'b1);

  at_most_eight_reads : assert property (
    @(posedge clk_core)
    (reads_outstanding > MAX_READS) !== 1'b1);

  read_push_below_limit : assert property (
    @(posedge clk_core)
    (rtag_valid && (reads_outstanding >= MAX_READS)) !== 1'b1);

  one_pick_at_most : assert property (
    @(posedge clk_core)
    ((pick & (pick - QUEUE_DEPTH'(1))) != '0) !== 1'b1);

  live_entry_keeps_its_line : assert property (
    @(posedge clk_core)
    ((entry_valid & ~entry_is_read & ~entry_line_busy) != '0) !== 1'b1);

  lres_for_issued_read : assert property (
    @(posedge clk_core)
    (lres_take && !(entry_read_issued[lres_entry] && entry_kind[lres_entry] == lres_kind
                    && !(op_reg_valid && op_reg_select[lres_entry]))) !== 1'b1);

  wdone_for_one_entry : assert property (
    @(posedge clk_core)
    (wdone_valid && !((wdone_hit != '0) && ((wdone_hit & (wdone_hit - QUEUE_DEPTH'(1))) == '0))) !== 1'b1);

  driven_count_matches_issued_writes : assert property (
    @(posedge clk_core)
    (driven_new && wif_empty) !== 1'b1);

  bdone_wait_never_overflows : assert property (
    @(posedge clk_core)
    (bdone_wait_valid && lres_bdone && wdone_bdone) !== 1'b1);

endmodule

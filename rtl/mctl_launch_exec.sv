// =============================================================================
// mctl_launch_exec.sv : SDRAM command expansion, timing and output registers
// =============================================================================

module mctl_launch_exec (
  input  logic        clk_mem,
  input  logic        mem_rst_n,

  // Timing settings (clk_mem copies)
  input  logic [1:0]  cas_latency,
  input  logic [1:0]  delay_max,
  input  logic [3:0]  time_rcd,
  input  logic [3:0]  time_rp,
  input  logic [3:0]  time_wr,
  input  logic [4:0]  time_ras,
  input  logic [4:0]  time_rc,
  input  logic [3:0]  time_mrd,
  input  logic [7:0]  time_rfc,

  // Operation in
  input  logic        op_valid,
  output logic        op_ready,
  input  logic [2:0]  op_kind,
  input  logic [1:0]  op_bank,
  input  logic [12:0] op_row,
  input  logic [6:0]  op_col,
  input  logic [4:0]  op_wbline,
  input  logic [1:0]  op_source,
  input  logic        op_release,

  // Control from the mode sequencer
  input  logic        abort,
  input  logic        banks_unknown,
  input  logic        clock_enable,
  input  logic        token_pulse,
  input  logic        count_clear,

  // Status to the mode sequencer
  output logic        idle,
  output logic        write_busy,
  output logic        reads_landed,
  output logic        banks_open,

  // Write buffer port B
  output logic        wbr_valid,
  output logic [7:0]  wbr_addr,
  input  logic [95:0] wbr_word,
  input  logic [11:0] wbr_dqm,

  // Read tokens and write release count
  output logic [2:0]  tok_rise,
  output logic [2:0]  tok_fall,
  output logic [5:0]  wr_driven_gray,

  // SDRAM command
  output logic        sd_cke,
  output logic        sd_cs_n,
  output logic        sd_ras_n,
  output logic        sd_cas_n,
  output logic        sd_we_n,
  output logic [1:0]  sd_ba,
  output logic [12:0] sd_a,

  // Lane outputs, lane L in bits [32L+31:32L] and [4L+3:4L]
  output logic [95:0] lane_dq_o,
  output logic [11:0] lane_dq_oe,
  output logic [11:0] lane_dqm
);

  // ---------------------------------------------------------------------------
  // Operation kinds and write data sources (same values in mctl_launch)
  // ---------------------------------------------------------------------------

  localparam logic [2:0] EXEC_READ      = 3'd0;
  localparam logic [2:0] EXEC_WRITE     = 3'd1;
  localparam logic [2:0] EXEC_REFRESH   = 3'd2;
  localparam logic [2:0] EXEC_MODE      = 3'd3;
  localparam logic [2:0] EXEC_PRECHARGE = 3'd4;

  localparam logic [1:0] SOURCE_BUFFER  = 2'd0;
  localparam logic [1:0] SOURCE_PATTERN = 2'd1;
  localparam logic [1:0] SOURCE_ZERO    = 2'd2;

  // ---------------------------------------------------------------------------
  // Commands {cs_n, ras_n, cas_n, we_n}
  // ---------------------------------------------------------------------------

  localparam logic [3:0] COMMAND_DESELECT  = 4'b1111;
  localparam logic [3:0] COMMAND_ACTIVE    = 4'b0011;
  localparam logic [3:0] COMMAND_READ      = 4'b0101;
  localparam logic [3:0] COMMAND_WRITE     = 4'b0100;
  localparam logic [3:0] COMMAND_PRECHARGE = 4'b0010;
  localparam logic [3:0] COMMAND_REFRESH   = 4'b0001;
  localparam logic [3:0] COMMAND_MODE      = 4'b0000;

  // A WRITE leaves three cycles after its commit, with beat 0 of its data
  localparam int PREFETCH = 3;

  // Read data has landed in the lanes CL + 8 + 6 cycles after the READ
  localparam int LANDING_MARGIN = 14;

  function automatic logic [7:0] minus_one(input logic [7:0] value);
    return (value == 8'd0) ? 8'd0 : value - 8'd1;
  endfunction

  function automatic logic [4:0] at_least(input logic [4:0] running, input logic [4:0] floor);
    return (running > floor) ? running : floor;
  endfunction

  // Calibration pattern, beat b in bits [96b+95:96b]
  function automatic logic [767:0] pattern_table();
    logic [767:0] table_bits;
    for (int beat = 0; beat < 8; beat++) begin
      table_bits[96*beat +: 96] = mctl_pkg::cal_beat(beat);
    end
    return table_bits;
  endfunction

  localparam logic [767:0] CAL_PATTERN = pattern_table();

  // ---------------------------------------------------------------------------
  // Effective timing values, counters load N - 1 for a distance of N
  // ---------------------------------------------------------------------------

  logic [3:0] latency;
  logic [4:0] load_rcd;
  logic [4:0] load_rp;
  logic [4:0] load_ras;
  logic [4:0] load_rc;
  logic [4:0] load_write_to_precharge;
  logic [7:0] load_mrd;
  logic [7:0] load_rfc;
  logic [3:0] load_read_to_write;
  logic [4:0] load_landing;
  logic [3:0] load_read_window;

  // CL values other than 3 run as CL 2
  assign latency                 = (cas_latency == 2'd3) ? 4'd3 : 4'd2;
  assign load_rcd                = 5'(minus_one(8'(time_rcd)));
  assign load_rp                 = 5'(minus_one(8'(time_rp)));
  assign load_ras                = 5'(minus_one(8'(time_ras)));
  assign load_rc                 = 5'(minus_one(8'(time_rc)));
  assign load_write_to_precharge = 5'(time_wr) + 5'd6;
  assign load_mrd                = minus_one(8'(time_mrd));
  assign load_rfc                = minus_one(time_rfc);
  assign load_landing            = 5'(latency) + 5'(LANDING_MARGIN);
  assign load_read_window        = latency + 4'd8;

  // The last read beat holds the pins until r + 1.5 ns after the device's edge
  // CL + 7 and a WRITE's drivers turn on 5 ns after its edge CL + 8, so CL + 9
  // is clean only for a round trip r below 13.5 ns. A lane delay d covers r up
  // to 10 (d - CL) + 30 ns, so tRTW = CL + 9 + max(0, d - CL + 2) with the
  // largest delay, that is the larger of CL + 9 and d + 11.
  always_ff @(posedge clk_mem or negedge mem_rst_n) begin
    if (!mem_rst_n) begin
      load_read_to_write <= '0;
    end else begin
      load_read_to_write <= 4'(at_least(5'(latency) + 5'd8, 5'(delay_max) + 5'd10));
    end
  end

  // ===========================================================================
  // Operation register
  // ===========================================================================

  logic        current_valid;
  logic [2:0]  current_kind;
  logic [1:0]  current_bank;
  logic [12:0] current_row;
  logic [6:0]  current_col;
  logic [4:0]  current_wbline;
  logic [1:0]  current_source;
  logic        current_release;
  logic        current_done;
  logic        write_pending;
  logic        write_commit;

  assign op_ready = ~current_valid;

  always_ff @(posedge clk_mem or negedge mem_rst_n) begin
    if (!mem_rst_n) begin
      current_valid <= 1'b0;
    end else if (current_done || (abort && !write_pending)) begin
      current_valid <= 1'b0;
    end else if (op_valid && op_ready) begin
      current_valid <= 1'b1;
    end
  end

  // Payload needs no reset: it is used only while current_valid is set
  always_ff @(posedge clk_mem) begin
    if (op_valid && op_ready) begin
      current_kind    <= op_kind;
      current_bank    <= op_bank;
      current_row     <= op_row;
      current_col     <= op_col;
      current_wbline  <= op_wbline;
      current_source  <= op_source;
      current_release <= op_release;
    end
  end

  // ===========================================================================
  // Bank state and timing counters
  // ===========================================================================

  logic [3:0]  bank_open;
  logic [12:0] bank_row [4];
  logic [4:0]  activate_wait [4];
  logic [4:0]  precharge_wait [4];
  logic [3:0]  column_wait;
  logic [3:0]  read_to_write_wait;
  logic [7:0]  command_wait;
  logic [4:0]  landing_wait;
  logic [3:0]  read_window;
  logic [1:0]  prefetch_wait;

  logic        selected_open;
  logic        selected_hit;
  logic        all_precharge_ready;
  logic        all_activate_ready;

  assign banks_open    = |bank_open;
  assign selected_open = bank_open[current_bank];
  assign selected_hit  = selected_open && (bank_row[current_bank] == current_row);

  always_comb begin
    all_precharge_ready = 1'b1;
    all_activate_ready  = 1'b1;
    for (int bank = 0; bank < 4; bank++) begin
      if (precharge_wait[bank] != 5'd0) begin
        all_precharge_ready = 1'b0;
      end
      if (activate_wait[bank] != 5'd0) begin
        all_activate_ready = 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Command choice
  // ---------------------------------------------------------------------------

  logic [3:0]  command;
  logic        command_all_banks;
  logic        issue_active;
  logic        issue_read;
  logic        issue_write;
  logic        issue_precharge;
  logic        issue_refresh;
  logic        issue_mode;

  always_comb begin
    command           = COMMAND_DESELECT;
    command_all_banks = 1'b0;
    current_done      = 1'b0;
    write_commit      = 1'b0;

    if (current_valid) begin
      case (current_kind)
        EXEC_READ, EXEC_WRITE: begin
          if (selected_open && !selected_hit) begin
            if (precharge_wait[current_bank] == 5'd0 && command_wait == 8'd0) begin
              command = COMMAND_PRECHARGE;
            end
          end else if (!selected_open) begin
            if (activate_wait[current_bank] == 5'd0 && command_wait == 8'd0) begin
              command = COMMAND_ACTIVE;
            end
          end else if (current_kind == EXEC_READ) begin
            if (column_wait == 4'd0 && command_wait == 8'd0) begin
              command      = COMMAND_READ;
              current_done = 1'b1;
            end
          end else if (!write_pending) begin
            if (column_wait <= 4'(PREFETCH) && read_to_write_wait <= 4'(PREFETCH)
                && command_wait <= 8'(PREFETCH) && !abort) begin
              write_commit = 1'b1;
            end
          end else if (prefetch_wait == 2'd0) begin
            command      = COMMAND_WRITE;
            current_done = 1'b1;
          end
        end

        EXEC_REFRESH, EXEC_MODE: begin
          if (banks_open) begin
            if (all_precharge_ready && command_wait == 8'd0) begin
              command           = COMMAND_PRECHARGE;
              command_all_banks = 1'b1;
            end
          end else if (all_activate_ready && command_wait == 8'd0) begin
            command      = (current_kind == EXEC_MODE) ? COMMAND_MODE : COMMAND_REFRESH;
            current_done = 1'b1;
          end
        end

        EXEC_PRECHARGE: begin
          if (!banks_open) begin
            current_done = 1'b1;
          end else if (all_precharge_ready && command_wait == 8'd0) begin
            command           = COMMAND_PRECHARGE;
            command_all_banks = 1'b1;
            current_done      = 1'b1;
          end
        end

        default: begin
          current_done = 1'b1;
        end
      endcase
    end
  end

  assign issue_active    = (command == COMMAND_ACTIVE);
  assign issue_read      = (command == COMMAND_READ);
  assign issue_write     = (command == COMMAND_WRITE);
  assign issue_precharge = (command == COMMAND_PRECHARGE);
  assign issue_refresh   = (command == COMMAND_REFRESH);
  assign issue_mode      = (command == COMMAND_MODE);

  // ---------------------------------------------------------------------------
  // Counter updates
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk_mem or negedge mem_rst_n) begin
    if (!mem_rst_n) begin
      bank_open          <= '0;
      column_wait        <= '0;
      read_to_write_wait <= '0;
      command_wait       <= '0;
      landing_wait       <= '0;
      read_window        <= '0;
      write_pending      <= 1'b0;
      prefetch_wait      <= '0;
      for (int bank = 0; bank < 4; bank++) begin
        bank_row[bank]       <= '0;
        activate_wait[bank]  <= '0;
        precharge_wait[bank] <= '0;
      end
    end else begin
      column_wait        <= 4'(minus_one(8'(column_wait)));
      read_to_write_wait <= 4'(minus_one(8'(read_to_write_wait)));
      command_wait       <= minus_one(command_wait);
      landing_wait       <= 5'(minus_one(8'(landing_wait)));
      read_window        <= 4'(minus_one(8'(read_window)));
      prefetch_wait      <= 2'(minus_one(8'(prefetch_wait)));
      for (int bank = 0; bank < 4; bank++) begin
        activate_wait[bank]  <= 5'(minus_one(8'(activate_wait[bank])));
        precharge_wait[bank] <= 5'(minus_one(8'(precharge_wait[bank])));
      end

      if (banks_unknown) begin
        bank_open <= 4'b1111;
      end

      if (issue_active) begin
        bank_open[current_bank]      <= 1'b1;
        bank_row[current_bank]       <= current_row;
        activate_wait[current_bank]  <= load_rc;
        precharge_wait[current_bank] <= at_least(5'(minus_one(8'(precharge_wait[current_bank]))), load_ras);
        column_wait                  <= 4'(at_least(5'(minus_one(8'(column_wait))), load_rcd));
      end

      if (issue_precharge) begin
        for (int bank = 0; bank < 4; bank++) begin
          if (command_all_banks || bank == int'(current_bank)) begin
            bank_open[bank]     <= 1'b0;
            activate_wait[bank] <= at_least(5'(minus_one(8'(activate_wait[bank]))), load_rp);
          end
        end
        if (command_all_banks) begin
          command_wait <= 8'(load_rp);
        end
      end

      if (issue_read) begin
        column_wait                  <= 4'd7;
        read_to_write_wait           <= load_read_to_write;
        precharge_wait[current_bank] <= at_least(5'(minus_one(8'(precharge_wait[current_bank]))), 5'd7);
        landing_wait                 <= load_landing;
        read_window                  <= load_read_window;
      end

      if (write_commit) begin
        write_pending <= 1'b1;
        prefetch_wait <= 2'(PREFETCH - 1);
      end

      if (issue_write) begin
        write_pending                <= 1'b0;
        column_wait                  <= 4'd7;
        precharge_wait[current_bank] <= at_least(5'(minus_one(8'(precharge_wait[current_bank]))), load_write_to_precharge);
      end

      if (issue_refresh) begin
        command_wait <= load_rfc;
      end

      if (issue_mode) begin
        command_wait <= load_mrd;
      end
    end
  end

  assign reads_landed = (landing_wait == 5'd0);

  // ===========================================================================
  // Write data stream
  // ===========================================================================

  // Stage 0 addresses port B, stage 2 holds the encoded word, and the lane
  // registers take it at the end of stage 2.
  logic       stream_valid;
  logic [2:0] stream_beat;
  logic [1:0] stream_source;
  logic       stream_release;
  logic [4:0] stream_line;
  logic       stage1_valid;
  logic [2:0] stage1_beat;
  logic [1:0] stage1_source;
  logic       stage1_release;
  logic       stage2_valid;
  logic [2:0] stage2_beat;
  logic [1:0] stage2_source;
  logic       stage2_release;

  always_ff @(posedge clk_mem or negedge mem_rst_n) begin
    if (!mem_rst_n) begin
      stream_valid   <= 1'b0;
      stream_beat    <= '0;
      stream_source  <= '0;
      stream_release <= 1'b0;
      stream_line    <= '0;
      wbr_valid      <= 1'b0;
      wbr_addr       <= '0;
      stage1_valid   <= 1'b0;
      stage1_beat    <= '0;
      stage1_source  <= '0;
      stage1_release <= 1'b0;
      stage2_valid   <= 1'b0;
      stage2_beat    <= '0;
      stage2_source  <= '0;
      stage2_release <= 1'b0;
    end else begin
      if (write_commit) begin
        stream_valid   <= 1'b1;
        stream_beat    <= 3'd0;
        stream_source  <= current_source;
        stream_release <= current_release;
        stream_line    <= current_wbline;
        wbr_valid      <= (current_source == SOURCE_BUFFER);
        wbr_addr       <= {current_wbline, 3'd0};
      end else if (stream_valid) begin
        stream_beat  <= stream_beat + 3'd1;
        stream_valid <= (stream_beat != 3'd7);
        wbr_valid    <= (stream_beat != 3'd7) && (stream_source == SOURCE_BUFFER);
        wbr_addr     <= {stream_line, stream_beat + 3'd1};
      end

      stage1_valid   <= stream_valid;
      stage1_beat    <= stream_beat;
      stage1_source  <= stream_source;
      stage1_release <= stream_release;
      stage2_valid   <= stage1_valid;
      stage2_beat    <= stage1_beat;
      stage2_source  <= stage1_source;
      stage2_release <= stage1_release;
    end
  end

  assign write_busy = write_pending | stream_valid | stage1_valid | stage2_valid;
  assign idle       = ~current_valid & ~write_busy;

  // ---------------------------------------------------------------------------
  // Beat data selection
  // ---------------------------------------------------------------------------

  logic [95:0] beat_word;
  logic [11:0] beat_mask;

  always_comb begin
    case (stage2_source)
      SOURCE_BUFFER: begin
        beat_word = wbr_word;
        beat_mask = wbr_dqm;
      end
      SOURCE_PATTERN: begin
        beat_word = CAL_PATTERN[96*stage2_beat +: 96];
        beat_mask = 12'h000;
      end
      default: begin
        beat_word = 96'd0;
        beat_mask = 12'h000;
      end
    endcase
  end

  // ===========================================================================
  // Output registers
  // ===========================================================================

  // DQM stays low from the READ command to CL + 8 cycles after it, so that the
  // two-cycle DQM read latency never masks a beat; it idles high otherwise.
  logic read_window_next;

  assign read_window_next = issue_read || (read_window > 4'd1);

  always_ff @(posedge clk_mem or negedge mem_rst_n) begin
    if (!mem_rst_n) begin
      lane_dq_o  <= '0;
      lane_dq_oe <= '0;
      lane_dqm   <= '1;
    end else begin
      lane_dq_oe <= {12{stage2_valid}};
      if (stage2_valid) begin
        lane_dq_o <= beat_word;
        lane_dqm  <= beat_mask;
      end else begin
        lane_dqm  <= read_window_next ? 12'h000 : 12'hFFF;
      end
    end
  end

  always_ff @(posedge clk_mem or negedge mem_rst_n) begin
    if (!mem_rst_n) begin
      sd_cke   <= 1'b0;
      sd_cs_n  <= 1'b1;
      sd_ras_n <= 1'b1;
      sd_cas_n <= 1'b1;
      sd_we_n  <= 1'b1;
      sd_ba    <= '0;
      sd_a     <= '0;
    end else begin
      sd_cke                               <= clock_enable;
      {sd_cs_n, sd_ras_n, sd_cas_n, sd_we_n} <= command;
      if (issue_active) begin
        sd_ba <= current_bank;
        sd_a  <= current_row;
      end else if (issue_read || issue_write) begin
        sd_ba <= current_bank;
        sd_a  <= {3'b000, current_col, 3'b000};
      end else if (issue_precharge) begin
        sd_ba <= current_bank;
        sd_a  <= {2'b00, command_all_banks, 10'd0};
      end else if (issue_mode) begin
        sd_ba <= 2'b00;
        sd_a  <= {6'd0, latency[2:0], 4'b0011};
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Read tokens
  // ---------------------------------------------------------------------------

  // tok_rise toggles on the edge that puts the READ on the pins; tok_fall
  // follows half a cycle later. Each lane has its own pair, placed beside its
  // synchronisers, so that a token and its delayed copy share launch and route
  // and differ by the lane's delay segment alone.
  always_ff @(posedge clk_mem or negedge mem_rst_n) begin
    if (!mem_rst_n) begin
      tok_rise <= '0;
    end else if (issue_read || token_pulse) begin
      tok_rise <= ~tok_rise;
    end
  end

  always_ff @(negedge clk_mem or negedge mem_rst_n) begin
    if (!mem_rst_n) begin
      tok_fall <= '0;
    end else begin
      tok_fall <= tok_rise;
    end
  end

  assert property (@(posedge clk_mem) (issue_read && token_pulse) !== 1'b1);

  // ---------------------------------------------------------------------------
  // Count of released WRITE bursts, Gray coded
  // ---------------------------------------------------------------------------

  // A burst counts once its last beat has been on the pins for a full cycle
  logic       release_last;
  logic [5:0] driven_count;
  logic [5:0] driven_count_next;

  assign driven_count_next = count_clear  ? 6'd0
                           : release_last ? driven_count + 6'd1
                           : driven_count;

  always_ff @(posedge clk_mem or negedge mem_rst_n) begin
    if (!mem_rst_n) begin
      release_last   <= 1'b0;
      driven_count   <= '0;
      wr_driven_gray <= '0;
    end else begin
      release_last   <= stage2_valid && stage2_release && (stage2_beat == 3'd7);
      driven_count   <= driven_count_next;
      wr_driven_gray <= driven_count_next ^ (driven_count_next >> 1);
    end
  end

  // ---------------------------------------------------------------------------
  // Rules
  // ---------------------------------------------------------------------------

  // tRTW: WRITE data reaches the lanes a full turnaround after the last READ,
  // measured on the landing count, which every READ reloads
  assert property (@(posedge clk_mem)
    (stage2_valid && ((6'(landing_wait) + 6'(load_read_to_write)) > 6'(load_landing))) !== 1'b1);

  assert property (@(posedge clk_mem) (issue_write && !selected_hit) !== 1'b1);

endmodule

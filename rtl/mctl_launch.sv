// =============================================================================
// mctl_launch.sv : launcher modes, initialization, calibration and fill
// =============================================================================

module mctl_launch (
  input  logic        clk_mem,
  input  logic        mem_rst_n,
  input  logic        core_rst_mem_n,
  input  logic        test_mode,
  input  logic        clock_gate_test,
  input  logic        clk_core,
  input  logic        opf_wr_rst_n,

  // Operations from the scheduler (clk_core)
  input  logic        op_valid,
  output logic        op_full,
  input  logic [28:0] op_data,

  // Handshake with the scheduler
  output logic [5:0]  wr_driven_gray,
  output logic        flush_done,
  input  logic        xing_hold,

  // Configuration (clk_core, static)
  input  logic        cfg_enable,
  input  logic        cfg_cold,
  input  logic        cfg_fill,
  input  logic [31:0] cfg_timing0,
  input  logic [31:0] cfg_timing1,
  input  logic [31:0] cfg_timing2,
  input  logic [21:0] cfg_fill_lines,

  // Status levels
  output logic        launch_run,
  output logic        launch_init_done,
  output logic        launch_cal_done,
  output logic        launch_fill_done,
  output logic        launch_idle,
  output logic        lane_clear_n,

  // Write buffer port B
  output logic        wbr_valid,
  output logic [7:0]  wbr_addr,
  input  logic [95:0] wbr_word,
  input  logic [11:0] wbr_dqm,

  // Lanes
  output logic [2:0]  tok_rise,
  output logic [2:0]  tok_fall,
  output logic        cal_mode,
  output logic        cal_measure,
  output logic [1:0]  cal_trial,
  output logic        cal_choose,
  input  logic [5:0]  lane_delay,
  output logic [5:0]  lane_select,
  output logic [7:0]  dline_code,
  output logic        dline_fail,

  // SDRAM command
  output logic        sd_cke,
  output logic        sd_cs_n,
  output logic        sd_ras_n,
  output logic        sd_cas_n,
  output logic        sd_we_n,
  output logic [1:0]  sd_ba,
  output logic [12:0] sd_a,

  // SDRAM lanes
  output logic [31:0] lane0_dq_o,
  output logic [3:0]  lane0_dq_oe,
  output logic [3:0]  lane0_dqm,
  output logic        lane0_ck,
  output logic [31:0] lane1_dq_o,
  output logic [3:0]  lane1_dq_oe,
  output logic [3:0]  lane1_dqm,
  output logic        lane1_ck,
  output logic [31:0] lane2_dq_o,
  output logic [3:0]  lane2_dq_oe,
  output logic [3:0]  lane2_dqm,
  output logic        lane2_ck
);

  import mctl_pkg::*;

  // ---------------------------------------------------------------------------
  // Operation kinds and write data sources (same values in mctl_launch_exec)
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
  // Modes
  // ---------------------------------------------------------------------------

  localparam logic [2:0] MODE_FLUSH = 3'd0;
  localparam logic [2:0] MODE_IDLE  = 3'd1;
  localparam logic [2:0] MODE_INIT  = 3'd2;
  localparam logic [2:0] MODE_CAL   = 3'd3;
  localparam logic [2:0] MODE_FILL  = 3'd4;
  localparam logic [2:0] MODE_RUN   = 3'd5;

  // ---------------------------------------------------------------------------
  // Sequencer constants
  // ---------------------------------------------------------------------------

  localparam logic [15:0] WARM_WAIT        = 16'd256;
  localparam logic [15:0] SETTLE_WAIT      = 16'd16;
  localparam logic [15:0] CHOOSE_WAIT      = 16'd32;
  localparam logic [15:0] TOKEN_SPACING    = 16'd8;
  localparam logic [6:0]  MEASURE_TOKENS   = 7'd64;
  localparam logic [6:0]  INIT_REFRESHES   = 7'd8;
  localparam logic [6:0]  READS_PER_TRIAL  = 7'd8;
  localparam logic [15:0] FLUSH_COUNT_WAIT = 16'd4;

  // Reserved line: bank 3, row 8191, line column 127
  localparam logic [1:0]  CAL_BANK = CAL_LINE[8:7];
  localparam logic [12:0] CAL_ROW  = CAL_LINE[21:9];
  localparam logic [6:0]  CAL_COL  = CAL_LINE[6:0];

  // ===========================================================================
  // Crossings into clk_mem
  // ===========================================================================

  logic enable_mem;
  logic core_hold_mem;

  mctl_sync u_enable_sync (
    .clk   (clk_mem),
    .rst_n (mem_rst_n),
    .d     (cfg_enable),
    .q     (enable_mem)
  );

  mctl_sync u_hold_sync (
    .clk   (clk_mem),
    .rst_n (mem_rst_n),
    .d     (xing_hold),
    .q     (core_hold_mem)
  );

  // ---------------------------------------------------------------------------
  // Settings copies
  // ---------------------------------------------------------------------------

  logic        settings_loaded;
  logic        settings_load;
  logic [31:0] timing0_mem;
  logic [7:0]  refresh_cycle_mem;
  logic [15:0] power_up_wait_mem;
  logic [15:0] refresh_interval_mem;
  logic [21:0] fill_lines_mem;
  logic        cold_mem;
  logic        fill_mem;
  logic [2:0]  mode;
  logic        idle_level;

  assign idle_level    = (mode == MODE_IDLE) || (mode == MODE_FLUSH && flush_done);
  assign settings_load = idle_level || !settings_loaded;

  // Copies load only while the launcher idles, where nothing uses them, and
  // freeze from INIT to the end of the next FLUSH, so a core reset cannot
  // change them under a running burst. They also load in IDLE with ENABLE
  // already set, because software may enable before the first FLUSH ends;
  // the core keeps the settings fixed while ENABLE is set.
  logic settings_clock;

  mctl_clock_gate u_settings_gate (
    .clk         (clk_mem),
    .enable      (settings_load),
    .test_enable (clock_gate_test),
    .gclk        (settings_clock)
  );

  always_ff @(posedge settings_clock or negedge mem_rst_n) begin
    if (!mem_rst_n) begin
      settings_loaded      <= 1'b0;
      timing0_mem          <= '0;
      refresh_cycle_mem    <= '0;
      power_up_wait_mem    <= '0;
      refresh_interval_mem <= '0;
      fill_lines_mem       <= '0;
      cold_mem             <= 1'b0;
      fill_mem             <= 1'b0;
    end else begin
      settings_loaded      <= 1'b1;
      timing0_mem          <= cfg_timing0;
      refresh_cycle_mem    <= cfg_timing1[7:0];
      power_up_wait_mem    <= cfg_timing2[15:0];
      refresh_interval_mem <= cfg_timing2[31:16];
      fill_lines_mem       <= cfg_fill_lines;
      cold_mem             <= cfg_cold;
      fill_mem             <= cfg_fill;
    end
  end

  // ---------------------------------------------------------------------------
  // Largest lane delay
  // ---------------------------------------------------------------------------

  // The lane delays settle in the choice step of calibration, more than 16
  // cycles before RUN. The copy follows them outside RUN and holds in RUN, so a
  // core reset that clears the lanes cannot change it under running reads.
  logic [1:0] lane_delay_largest;
  logic [1:0] delay_max_mem;

  always_comb begin
    lane_delay_largest = lane_delay[1:0];
    for (int lane = 1; lane < 3; lane++) begin
      if (lane_delay[2*lane +: 2] > lane_delay_largest) begin
        lane_delay_largest = lane_delay[2*lane +: 2];
      end
    end
  end

  always_ff @(posedge clk_mem or negedge mem_rst_n) begin
    if (!mem_rst_n) begin
      delay_max_mem <= '0;
    end else if (mode != MODE_RUN) begin
      delay_max_mem <= lane_delay_largest;
    end
  end

  // ===========================================================================
  // Operation FIFO
  // ===========================================================================

  logic        fifo_read_release;
  logic        fifo_rd_rst_n;
  logic        fifo_rd_en;
  logic [28:0] fifo_rd_data;
  logic        fifo_rd_empty;
  logic [2:0]  fifo_rd_count;

  // The read side is held in reset through FLUSH, together with the write
  // side, so both pointers restart at zero. Scan controls it in test mode.
  assign fifo_rd_rst_n = mem_rst_n & (fifo_read_release | test_mode);

  mctl_async_fifo #(
    .WIDTH      (OP_W),
    .DEPTH_LOG2 (2)
  ) u_op_fifo (
    .clock_gate_test (clock_gate_test),
    .wr_clk          (clk_core),
    .wr_rst_n        (opf_wr_rst_n),
    .wr_en           (op_valid),
    .wr_data         (op_data),
    .wr_full         (op_full),
    .rd_clk          (clk_mem),
    .rd_rst_n        (fifo_rd_rst_n),
    .rd_en           (fifo_rd_en),
    .rd_data         (fifo_rd_data),
    .rd_empty        (fifo_rd_empty),
    .rd_count        (fifo_rd_count)
  );

  // ===========================================================================
  // Mode sequencer
  // ===========================================================================

  logic        first_init_done;
  logic        cal_done;
  logic        fill_done;
  logic        init_cold;
  logic        init_fill;
  logic [3:0]  step;
  logic [15:0] wait_count;
  logic [6:0]  loop_count;
  logic [1:0]  trial;
  logic [21:0] fill_line;
  logic [15:0] refresh_timer;
  logic        refresh_due;
  logic        clock_enable;
  logic        token_pulse;
  logic        count_clear;
  logic        banks_unknown;
  logic        exec_abort;
  logic        flush_request;
  logic        dline_measure;
  logic        dline_done;

  logic        exec_idle;
  logic        exec_write_busy;
  logic        exec_reads_landed;
  logic        exec_banks_open;
  logic        exec_op_ready;

  logic        sequence_op_valid;
  logic [2:0]  sequence_op_kind;
  logic [1:0]  sequence_op_bank;
  logic [12:0] sequence_op_row;
  logic [6:0]  sequence_op_col;
  logic [1:0]  sequence_op_source;
  logic        sequence_op_fire;
  logic        refresh_insert;

  // A core reset or a held crossing ends every mode: the executor drops an
  // operation that has not started its WRITE data, and the mode changes once
  // no WRITE is in flight.
  assign flush_request = (!core_rst_mem_n || core_hold_mem) && (mode != MODE_FLUSH);
  assign exec_abort    = flush_request;

  // ---------------------------------------------------------------------------
  // Operations asked for by the sequencer
  // ---------------------------------------------------------------------------

  always_comb begin
    sequence_op_valid  = 1'b0;
    sequence_op_kind   = EXEC_REFRESH;
    sequence_op_bank   = CAL_BANK;
    sequence_op_row    = CAL_ROW;
    sequence_op_col    = CAL_COL;
    sequence_op_source = SOURCE_PATTERN;

    case (mode)
      MODE_FLUSH: begin
        if (step == 4'd1) begin
          sequence_op_valid = 1'b1;
          sequence_op_kind  = EXEC_PRECHARGE;
        end
      end

      MODE_INIT: begin
        if (step == 4'd2) begin
          sequence_op_valid = 1'b1;
          sequence_op_kind  = EXEC_REFRESH;
        end else if (step == 4'd3) begin
          sequence_op_valid = 1'b1;
          sequence_op_kind  = EXEC_MODE;
        end
      end

      MODE_CAL: begin
        if (step == 4'd2) begin
          sequence_op_valid = 1'b1;
          sequence_op_kind  = EXEC_WRITE;
        end else if (step == 4'd8 && wait_count == 16'd0) begin
          sequence_op_valid = 1'b1;
          sequence_op_kind  = EXEC_READ;
        end
      end

      MODE_FILL: begin
        if (step == 4'd0 && fill_line != fill_lines_mem) begin
          sequence_op_valid  = 1'b1;
          sequence_op_kind   = EXEC_WRITE;
          sequence_op_bank   = fill_line[8:7];
          sequence_op_row    = fill_line[21:9];
          sequence_op_col    = fill_line[6:0];
          sequence_op_source = SOURCE_ZERO;
        end
      end

      default: begin
        sequence_op_valid = 1'b0;
      end
    endcase
  end

  // The launcher refreshes on its own timer until it runs
  assign refresh_insert   = (mode == MODE_CAL || mode == MODE_FILL) && refresh_due
                         && exec_op_ready && !flush_request;
  assign sequence_op_fire = sequence_op_valid && exec_op_ready && !refresh_insert && !flush_request;

  // ---------------------------------------------------------------------------
  // Mode and step registers
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk_mem or negedge mem_rst_n) begin
    if (!mem_rst_n) begin
      mode              <= MODE_FLUSH;
      step              <= '0;
      wait_count        <= '0;
      loop_count        <= '0;
      trial             <= '0;
      fill_line         <= '0;
      init_cold         <= 1'b0;
      init_fill         <= 1'b0;
      flush_done        <= 1'b0;
      lane_clear_n      <= 1'b0;
      fifo_read_release <= 1'b0;
      clock_enable      <= 1'b0;
      token_pulse       <= 1'b0;
      count_clear       <= 1'b0;
      banks_unknown     <= 1'b0;
      cal_mode          <= 1'b0;
      cal_measure       <= 1'b0;
      cal_trial         <= '0;
      cal_choose        <= 1'b0;
      dline_measure     <= 1'b0;
      launch_init_done  <= 1'b0;
    end else begin
      token_pulse   <= 1'b0;
      count_clear   <= 1'b0;
      banks_unknown <= 1'b0;
      if (wait_count != 16'd0) begin
        wait_count <= wait_count - 16'd1;
      end

      if (flush_request && !exec_write_busy) begin
        mode              <= MODE_FLUSH;
        step              <= 4'd0;
        fifo_read_release <= 1'b0;
        cal_mode          <= 1'b0;
        cal_measure       <= 1'b0;
        cal_choose        <= 1'b0;
        dline_measure     <= 1'b0;
        launch_init_done  <= 1'b0;
      end else begin
        case (mode)

          // -------------------------------------------------------------------
          // Flush: last read lands, banks close, count returns to zero
          // -------------------------------------------------------------------
          MODE_FLUSH: begin
            case (step)
              4'd0: begin
                if (exec_idle && exec_reads_landed) begin
                  step <= exec_banks_open ? 4'd1 : 4'd2;
                end
              end
              4'd1: begin
                if (sequence_op_fire) begin
                  step <= 4'd2;
                end
              end
              4'd2: begin
                if (exec_idle) begin
                  count_clear <= 1'b1;
                  wait_count  <= FLUSH_COUNT_WAIT;
                  step        <= 4'd3;
                end
              end
              4'd3: begin
                if (wait_count == 16'd0) begin
                  flush_done   <= 1'b1;
                  lane_clear_n <= 1'b0;
                  step         <= 4'd4;
                end
              end
              default: begin
                if (core_rst_mem_n && !core_hold_mem) begin
                  flush_done        <= 1'b0;
                  lane_clear_n      <= 1'b1;
                  fifo_read_release <= 1'b1;
                  mode              <= MODE_IDLE;
                  step              <= 4'd0;
                end
              end
            endcase
          end

          // -------------------------------------------------------------------
          // Idle until enabled
          // -------------------------------------------------------------------
          MODE_IDLE: begin
            if (enable_mem && !flush_request) begin
              init_cold <= cold_mem && !first_init_done;
              init_fill <= fill_mem && !first_init_done;
              mode      <= MODE_INIT;
              step      <= 4'd0;
            end
          end

          // -------------------------------------------------------------------
          // Initialization: wait, PRECHARGE ALL, 8 AUTO REFRESH, mode register
          // -------------------------------------------------------------------
          MODE_INIT: begin
            case (step)
              4'd0: begin
                clock_enable  <= 1'b1;
                banks_unknown <= 1'b1;
                wait_count    <= init_cold ? power_up_wait_mem : WARM_WAIT;
                step          <= 4'd1;
              end
              4'd1: begin
                if (wait_count == 16'd0) begin
                  loop_count <= INIT_REFRESHES;
                  step       <= 4'd2;
                end
              end
              4'd2: begin
                if (sequence_op_fire) begin
                  loop_count <= loop_count - 7'd1;
                  if (loop_count == 7'd1) begin
                    step <= 4'd3;
                  end
                end
              end
              4'd3: begin
                if (sequence_op_fire) begin
                  step <= 4'd4;
                end
              end
              default: begin
                if (exec_idle) begin
                  launch_init_done <= 1'b1;
                  step             <= 4'd0;
                  if (!cal_done) begin
                    mode <= MODE_CAL;
                  end else if (init_fill) begin
                    mode      <= MODE_FILL;
                    fill_line <= '0;
                  end else begin
                    mode <= MODE_RUN;
                  end
                end
              end
            endcase
          end

          // -------------------------------------------------------------------
          // Calibration: delay line, pattern, token phase, trials, choice
          // -------------------------------------------------------------------
          MODE_CAL: begin
            case (step)
              4'd0: begin
                dline_measure <= 1'b1;
                step          <= 4'd1;
              end
              4'd1: begin
                if (dline_done) begin
                  dline_measure <= 1'b0;
                  step          <= 4'd2;
                end
              end
              4'd2: begin
                if (sequence_op_fire) begin
                  step <= 4'd3;
                end
              end
              4'd3: begin
                if (exec_idle) begin
                  cal_mode    <= 1'b1;
                  cal_measure <= 1'b1;
                  wait_count  <= SETTLE_WAIT;
                  loop_count  <= MEASURE_TOKENS;
                  step        <= 4'd4;
                end
              end
              4'd4: begin
                if (wait_count == 16'd0) begin
                  token_pulse <= 1'b1;
                  wait_count  <= TOKEN_SPACING;
                  loop_count  <= loop_count - 7'd1;
                  if (loop_count == 7'd1) begin
                    wait_count <= SETTLE_WAIT;
                    step       <= 4'd5;
                  end
                end
              end
              4'd5: begin
                if (wait_count == 16'd0) begin
                  cal_measure <= 1'b0;
                  wait_count  <= SETTLE_WAIT;
                  trial       <= 2'd0;
                  step        <= 4'd6;
                end
              end
              4'd6: begin
                if (wait_count == 16'd0) begin
                  cal_trial  <= trial;
                  wait_count <= SETTLE_WAIT;
                  loop_count <= READS_PER_TRIAL;
                  step       <= 4'd8;
                end
              end
              4'd8: begin
                if (sequence_op_fire) begin
                  step <= 4'd9;
                end
              end
              4'd9: begin
                if (exec_idle) begin
                  wait_count <= SETTLE_WAIT;
                  loop_count <= loop_count - 7'd1;
                  step       <= (loop_count == 7'd1) ? 4'd10 : 4'd8;
                end
              end
              4'd10: begin
                if (exec_reads_landed && wait_count == 16'd0) begin
                  wait_count <= SETTLE_WAIT;
                  if (trial == 2'd3) begin
                    cal_choose <= 1'b1;
                    wait_count <= CHOOSE_WAIT;
                    step       <= 4'd11;
                  end else begin
                    trial <= trial + 2'd1;
                    step  <= 4'd6;
                  end
                end
              end
              4'd11: begin
                if (wait_count == 16'd0) begin
                  cal_choose <= 1'b0;
                  cal_mode   <= 1'b0;
                  wait_count <= SETTLE_WAIT;
                  step       <= 4'd12;
                end
              end
              default: begin
                if (wait_count == 16'd0) begin
                  step <= 4'd0;
                  if (init_fill) begin
                    mode      <= MODE_FILL;
                    fill_line <= '0;
                  end else begin
                    mode <= MODE_RUN;
                  end
                end
              end
            endcase
          end

          // -------------------------------------------------------------------
          // Fill: zero codewords on lines 0 .. FILL_LINES-1, row by row
          // -------------------------------------------------------------------
          MODE_FILL: begin
            if (sequence_op_fire) begin
              fill_line <= fill_line + 22'd1;
            end
            if (step == 4'd0 && fill_line == fill_lines_mem) begin
              step <= 4'd1;
            end
            if (step == 4'd1 && exec_idle) begin
              step <= 4'd0;
              mode <= MODE_RUN;
            end
          end

          // -------------------------------------------------------------------
          // Run: operations in order until disabled
          // -------------------------------------------------------------------
          MODE_RUN: begin
            if (!enable_mem && fifo_rd_empty && exec_idle) begin
              mode             <= MODE_IDLE;
              launch_init_done <= 1'b0;
            end
          end

          default: begin
            mode <= MODE_FLUSH;
            step <= 4'd0;
          end
        endcase
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Flags kept through a memory reset
  // ---------------------------------------------------------------------------

  logic init_finishing;
  logic cal_finishing;
  logic fill_finishing;

  assign init_finishing = (mode == MODE_INIT) && (step == 4'd4) && exec_idle && !exec_abort;
  assign cal_finishing  = (mode == MODE_CAL) && (step == 4'd12) && (wait_count == 16'd0) && !exec_abort;
  assign fill_finishing = (mode == MODE_FILL) && (step == 4'd1) && exec_idle && !exec_abort;

  always_ff @(posedge clk_mem or negedge core_rst_mem_n) begin
    if (!core_rst_mem_n) begin
      first_init_done <= 1'b0;
      cal_done        <= 1'b0;
      fill_done       <= 1'b0;
    end else begin
      if (init_finishing) begin
        first_init_done <= 1'b1;
      end
      if (cal_finishing) begin
        cal_done <= 1'b1;
      end
      if (fill_finishing) begin
        fill_done <= 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Refresh timer of INIT, CAL and FILL
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk_mem or negedge mem_rst_n) begin
    if (!mem_rst_n) begin
      refresh_timer <= '0;
      refresh_due   <= 1'b0;
    end else if (mode != MODE_CAL && mode != MODE_FILL) begin
      refresh_timer <= refresh_interval_mem;
      refresh_due   <= 1'b0;
    end else begin
      if (refresh_timer == 16'd0) begin
        refresh_timer <= refresh_interval_mem;
        refresh_due   <= 1'b1;
      end else begin
        refresh_timer <= refresh_timer - 16'd1;
      end
      if (refresh_insert) begin
        refresh_due <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Status levels
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk_mem or negedge mem_rst_n) begin
    if (!mem_rst_n) begin
      launch_run  <= 1'b0;
      launch_idle <= 1'b0;
    end else begin
      launch_run  <= (mode == MODE_RUN);
      launch_idle <= idle_level;
    end
  end

  assign launch_cal_done  = cal_done;
  assign launch_fill_done = fill_done;

  // ===========================================================================
  // Master delay line
  // ===========================================================================

  mctl_launch_delay u_delay (
    .clk_mem        (clk_mem),
    .mem_rst_n      (mem_rst_n),
    .core_rst_mem_n (core_rst_mem_n),
    .measure        (dline_measure),
    .done           (dline_done),
    .lane_select    (lane_select),
    .dline_code     (dline_code),
    .dline_fail     (dline_fail)
  );

  // ===========================================================================
  // Operation to the executor
  // ===========================================================================

  logic        exec_op_valid;
  logic [2:0]  exec_op_kind;
  logic [1:0]  exec_op_bank;
  logic [12:0] exec_op_row;
  logic [6:0]  exec_op_col;
  logic [4:0]  exec_op_wbline;
  logic [1:0]  exec_op_source;
  logic        exec_op_release;
  logic        fifo_pop_allowed;
  logic [1:0]  fifo_kind;

  assign fifo_pop_allowed = (mode == MODE_RUN) && core_rst_mem_n && !core_hold_mem;
  assign fifo_kind        = fifo_rd_data[OP_KIND_LSB +: 2];
  assign fifo_rd_en       = fifo_pop_allowed && !fifo_rd_empty && exec_op_ready;

  always_comb begin
    if (mode == MODE_RUN) begin
      exec_op_valid   = fifo_pop_allowed && !fifo_rd_empty;
      exec_op_kind    = (fifo_kind == OP_READ)  ? EXEC_READ
                      : (fifo_kind == OP_WRITE) ? EXEC_WRITE
                      : EXEC_REFRESH;
      exec_op_bank    = fifo_rd_data[OP_BANK_LSB +: 2];
      exec_op_row     = fifo_rd_data[OP_ROW_LSB +: 13];
      exec_op_col     = fifo_rd_data[OP_COL_LSB +: 7];
      exec_op_wbline  = fifo_rd_data[OP_WBLINE_LSB +: 5];
      exec_op_source  = SOURCE_BUFFER;
      exec_op_release = 1'b1;
    end else if (refresh_insert) begin
      exec_op_valid   = 1'b1;
      exec_op_kind    = EXEC_REFRESH;
      exec_op_bank    = sequence_op_bank;
      exec_op_row     = sequence_op_row;
      exec_op_col     = sequence_op_col;
      exec_op_wbline  = '0;
      exec_op_source  = sequence_op_source;
      exec_op_release = 1'b0;
    end else begin
      exec_op_valid   = sequence_op_valid && !flush_request;
      exec_op_kind    = sequence_op_kind;
      exec_op_bank    = sequence_op_bank;
      exec_op_row     = sequence_op_row;
      exec_op_col     = sequence_op_col;
      exec_op_wbline  = '0;
      exec_op_source  = sequence_op_source;
      exec_op_release = 1'b0;
    end
  end

  assert property (@(posedge clk_mem) (fifo_rd_en && (fifo_kind == 2'd3)) !== 1'b1);

  // ===========================================================================
  // Executor and output registers
  // ===========================================================================

  logic [95:0] lane_dq_o;
  logic [11:0] lane_dq_oe;
  logic [11:0] lane_dqm;

  mctl_launch_exec u_exec (
    .clk_mem        (clk_mem),
    .mem_rst_n      (mem_rst_n),
    .cas_latency    (timing0_mem[1:0]),
    .delay_max      (delay_max_mem),
    .time_rcd       (timing0_mem[7:4]),
    .time_rp        (timing0_mem[11:8]),
    .time_wr        (timing0_mem[15:12]),
    .time_ras       (timing0_mem[20:16]),
    .time_rc        (timing0_mem[25:21]),
    .time_mrd       (timing0_mem[29:26]),
    .time_rfc       (refresh_cycle_mem),
    .op_valid       (exec_op_valid),
    .op_ready       (exec_op_ready),
    .op_kind        (exec_op_kind),
    .op_bank        (exec_op_bank),
    .op_row         (exec_op_row),
    .op_col         (exec_op_col),
    .op_wbline      (exec_op_wbline),
    .op_source      (exec_op_source),
    .op_release     (exec_op_release),
    .abort          (exec_abort),
    .banks_unknown  (banks_unknown),
    .clock_enable   (clock_enable),
    .token_pulse    (token_pulse),
    .count_clear    (count_clear),
    .idle           (exec_idle),
    .write_busy     (exec_write_busy),
    .reads_landed   (exec_reads_landed),
    .banks_open     (exec_banks_open),
    .wbr_valid      (wbr_valid),
    .wbr_addr       (wbr_addr),
    .wbr_word       (wbr_word),
    .wbr_dqm        (wbr_dqm),
    .tok_rise       (tok_rise),
    .tok_fall       (tok_fall),
    .wr_driven_gray (wr_driven_gray),
    .sd_cke         (sd_cke),
    .sd_cs_n        (sd_cs_n),
    .sd_ras_n       (sd_ras_n),
    .sd_cas_n       (sd_cas_n),
    .sd_we_n        (sd_we_n),
    .sd_ba          (sd_ba),
    .sd_a           (sd_a),
    .lane_dq_o      (lane_dq_o),
    .lane_dq_oe     (lane_dq_oe),
    .lane_dqm       (lane_dqm)
  );

  assign lane0_dq_o  = lane_dq_o[31:0];
  assign lane1_dq_o  = lane_dq_o[63:32];
  assign lane2_dq_o  = lane_dq_o[95:64];
  assign lane0_dq_oe = lane_dq_oe[3:0];
  assign lane1_dq_oe = lane_dq_oe[7:4];
  assign lane2_dq_oe = lane_dq_oe[11:8];
  assign lane0_dqm   = lane_dqm[3:0];
  assign lane1_dqm   = lane_dqm[7:4];
  assign lane2_dqm   = lane_dqm[11:8];

  // ---------------------------------------------------------------------------
  // Forwarded clocks
  // ---------------------------------------------------------------------------

  mctl_clock_out u_lane0_clock_out (
    .clk_mem (clk_mem),
    .lane_ck (lane0_ck)
  );

  mctl_clock_out u_lane1_clock_out (
    .clk_mem (clk_mem),
    .lane_ck (lane1_ck)
  );

  mctl_clock_out u_lane2_clock_out (
    .clk_mem (clk_mem),
    .lane_ck (lane2_ck)
  );

endmodule

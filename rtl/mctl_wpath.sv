// =============================================================================
// mctl_wpath.sv : write buffer, merge port, encoder and error injection
// =============================================================================

module mctl_wpath (
  input  logic        clock_gate_test,
  input  logic        clk_core,
  input  logic        core_rst_n,
  input  logic        clk_mem,
  input  logic        mem_rst_n,

  // W fill from the AXI front end
  input  logic        wfill_valid,
  output logic        wfill_ready,
  input  logic [4:0]  wfill_line,
  input  logic [2:0]  wfill_beat,
  input  logic [63:0] wfill_data,
  input  logic [7:0]  wfill_strb,
  input  logic        wfill_first,
  input  logic        wfill_last,

  // Line report to the scheduler
  output logic        wdone_valid,
  output logic [4:0]  wdone_wbline,
  output logic        wdone_full,

  // Decoder side of port A
  input  logic        dside_tag_rd,
  input  logic        dside_tag_set,
  input  logic [7:0]  dside_addr,
  input  logic        dside_wr,
  input  logic        dside_kind,
  input  logic [63:0] dside_data,

  // Port B read by the launcher
  input  logic        wbr_valid,
  input  logic [7:0]  wbr_addr,
  output logic [95:0] wbr_word,
  output logic [11:0] wbr_dqm,

  // Error injection
  input  logic [31:0] cfg_inject,
  input  logic        cfg_inj_arm,
  input  logic        launch_idle
);

  localparam logic DSIDE_MERGE = 1'b0;
  localparam logic DSIDE_SCRUB = 1'b1;

  // ===========================================================================
  // Port A arbitration (clk_core)
  // ===========================================================================

  logic        clear_busy;
  logic [7:0]  clear_beats;
  logic [4:0]  clear_line;
  logic [2:0]  clear_beat;
  logic        clear_go;
  logic        dside_busy;
  logic        fill_accept;
  logic [15:0] tag_rdata_a;

  // Decoder-side accesses cannot stall, so they take port A and W waits
  assign dside_busy  = dside_tag_rd | dside_tag_set | dside_wr;
  assign wfill_ready = ~dside_busy & ~clear_busy;
  assign fill_accept = wfill_valid & wfill_ready;
  assign clear_go    = clear_busy & ~dside_busy;

  // ---------------------------------------------------------------------------
  // Byte-enable accumulation of the burst in progress
  // ---------------------------------------------------------------------------

  logic [63:0] burst_bytes;
  logic [63:0] burst_bytes_next;
  logic [7:0]  beat_bytes_before;
  logic [7:0]  beat_bytes_after;
  logic [7:0]  untouched_beats;

  // Beats are selected by compare, not by a variable part-select, which some
  // netlist readers mistranslate when it is written
  always_comb begin
    beat_bytes_before = 8'd0;
    for (int beat = 0; beat < 8; beat++) begin
      if (!wfill_first && (wfill_beat == 3'(beat))) begin
        beat_bytes_before = burst_bytes[8*beat +: 8];
      end
    end
    beat_bytes_after = beat_bytes_before | wfill_strb;
    for (int beat = 0; beat < 8; beat++) begin
      if (wfill_beat == 3'(beat)) begin
        burst_bytes_next[8*beat +: 8] = beat_bytes_after;
      end else begin
        burst_bytes_next[8*beat +: 8] = wfill_first ? 8'd0 : burst_bytes[8*beat +: 8];
      end
      untouched_beats[beat] = (burst_bytes_next[8*beat +: 8] == 8'd0);
    end
  end

  logic burst_clock;

  mctl_clock_gate u_burst_gate (
    .clk         (clk_core),
    .enable      (fill_accept),
    .test_enable (clock_gate_test),
    .gclk        (burst_clock)
  );

  always_ff @(posedge burst_clock or negedge core_rst_n) begin
    if (!core_rst_n) begin
      burst_bytes <= '0;
    end else begin
      burst_bytes <= burst_bytes_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Tag clearing of untouched beats, then the line report
  // ---------------------------------------------------------------------------

  // Beats that this burst did not reach still hold the tag of the line's
  // previous use, so they are cleared before the line is reported.
  always_comb begin
    clear_beat = 3'd0;
    for (int beat = 7; beat >= 0; beat--) begin
      if (clear_beats[beat]) begin
        clear_beat = beat[2:0];
      end
    end
  end

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      clear_busy   <= 1'b0;
      clear_beats  <= '0;
      clear_line   <= '0;
      wdone_valid  <= 1'b0;
      wdone_wbline <= '0;
      wdone_full   <= 1'b0;
    end else begin
      wdone_valid <= 1'b0;

      if (fill_accept && wfill_last) begin
        if (untouched_beats == 8'd0) begin
          wdone_valid  <= 1'b1;
          wdone_wbline <= wfill_line;
          wdone_full   <= &burst_bytes_next;
        end else begin
          clear_busy  <= 1'b1;
          clear_beats <= untouched_beats;
          clear_line  <= wfill_line;
        end
      end

      if (clear_go) begin
        clear_beats[clear_beat] <= 1'b0;
        if (clear_beats == (8'd1 << clear_beat)) begin
          clear_busy   <= 1'b0;
          wdone_valid  <= 1'b1;
          wdone_wbline <= clear_line;
          wdone_full   <= 1'b0;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Decoder-side tag accesses in flight
  // ---------------------------------------------------------------------------

  logic [2:0]  merge_read_pending;
  logic [2:0]  scrub_set_pending;
  logic [23:0] dside_addr_delayed;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      merge_read_pending <= '0;
      scrub_set_pending  <= '0;
    end else begin
      merge_read_pending <= {merge_read_pending[1:0], dside_tag_rd};
      scrub_set_pending  <= {scrub_set_pending[1:0], dside_tag_set};
    end
  end

  always_ff @(posedge clk_core) begin
    dside_addr_delayed <= {dside_addr_delayed[15:0], dside_addr};
  end

  // ---------------------------------------------------------------------------
  // Port A request registers
  // ---------------------------------------------------------------------------

  logic        port_a_data_en;
  logic [7:0]  port_a_data_addr;
  logic [63:0] port_a_data_wdata;
  logic [7:0]  port_a_data_bytes;
  logic [63:0] port_a_data_bmask;
  logic        port_a_tag_en;
  logic        port_a_tag_write;
  logic [7:0]  port_a_tag_addr;
  logic [7:0]  port_a_tag_wdata;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      port_a_data_en   <= 1'b0;
      port_a_tag_en    <= 1'b0;
      port_a_tag_write <= 1'b0;
    end else begin
      port_a_data_en   <= dside_wr | fill_accept;
      port_a_tag_en    <= dside_tag_rd | dside_tag_set | clear_go | fill_accept;
      port_a_tag_write <= ~dside_tag_rd;
    end
  end

  // A decoder-side data write takes the address of its tag access three cycles
  // earlier, so dside_addr always carries the beat now in E0.
  logic [7:0] dside_write_addr;

  assign dside_write_addr = dside_addr_delayed[23:16];

  // Request payload needs no reset: it is used only with its enable
  logic port_a_data_clock;
  logic port_a_tag_clock;

  mctl_clock_gate u_port_a_data_gate (
    .clk         (clk_core),
    .enable      (dside_wr || fill_accept),
    .test_enable (clock_gate_test),
    .gclk        (port_a_data_clock)
  );

  mctl_clock_gate u_port_a_tag_gate (
    .clk         (clk_core),
    .enable      (dside_tag_rd || dside_tag_set || clear_go || fill_accept),
    .test_enable (clock_gate_test),
    .gclk        (port_a_tag_clock)
  );

  always_ff @(posedge port_a_data_clock) begin
    if (dside_wr) begin
      port_a_data_addr  <= dside_write_addr;
      port_a_data_wdata <= dside_data;
      port_a_data_bytes <= (dside_kind == DSIDE_MERGE) ? ~tag_rdata_a[7:0] : 8'hFF;
    end else begin
      port_a_data_addr  <= {wfill_line, wfill_beat};
      port_a_data_wdata <= wfill_data;
      port_a_data_bytes <= wfill_strb;
    end
  end

  always_ff @(posedge port_a_tag_clock) begin
    if (dside_tag_rd) begin
      port_a_tag_addr  <= dside_addr;
      port_a_tag_wdata <= 8'd0;
    end else if (dside_tag_set) begin
      port_a_tag_addr  <= dside_addr;
      port_a_tag_wdata <= 8'hFF;
    end else if (clear_go) begin
      port_a_tag_addr  <= {clear_line, clear_beat};
      port_a_tag_wdata <= 8'd0;
    end else begin
      port_a_tag_addr  <= {wfill_line, wfill_beat};
      port_a_tag_wdata <= beat_bytes_after;
    end
  end

  always_comb begin
    for (int byte_index = 0; byte_index < 8; byte_index++) begin
      port_a_data_bmask[8*byte_index +: 8] = {8{port_a_data_bytes[byte_index]}};
    end
  end

  // ---------------------------------------------------------------------------
  // Port A rules
  // ---------------------------------------------------------------------------

  // One source per macro port and cycle
  assert property (@(posedge clk_core) (fill_accept && dside_busy) !== 1'b1);
  assert property (@(posedge clk_core) (dside_tag_rd && dside_tag_set) !== 1'b1);

  // A data write comes three cycles after the tag access of its beat
  assert property (@(posedge clk_core) (dside_wr && (dside_kind == DSIDE_MERGE) && !merge_read_pending[2]) !== 1'b1);
  assert property (@(posedge clk_core) (dside_wr && (dside_kind == DSIDE_SCRUB) && !scrub_set_pending[2]) !== 1'b1);

  // ===========================================================================
  // Buffer macros
  // ===========================================================================

  logic [31:0] data_lo_rdata_b;
  logic [31:0] data_hi_rdata_b;
  logic [15:0] tag_rdata_b;
  logic [31:0] data_lo_rdata_a;
  logic [31:0] data_hi_rdata_a;

  mctl_sram_2p_256x32 u_wbuf_lo (
    .a_clk   (clk_core),
    .a_rst_n (core_rst_n),
    .a_en    (port_a_data_en),
    .a_write (1'b1),
    .a_addr  (port_a_data_addr),
    .a_wdata (port_a_data_wdata[31:0]),
    .a_bmask (port_a_data_bmask[31:0]),
    .a_rdata (data_lo_rdata_a),
    .b_clk   (clk_mem),
    .b_rst_n (mem_rst_n),
    .b_en    (wbr_valid),
    .b_write (1'b0),
    .b_addr  (wbr_addr),
    .b_wdata (32'd0),
    .b_bmask (32'd0),
    .b_rdata (data_lo_rdata_b)
  );

  mctl_sram_2p_256x32 u_wbuf_hi (
    .a_clk   (clk_core),
    .a_rst_n (core_rst_n),
    .a_en    (port_a_data_en),
    .a_write (1'b1),
    .a_addr  (port_a_data_addr),
    .a_wdata (port_a_data_wdata[63:32]),
    .a_bmask (port_a_data_bmask[63:32]),
    .a_rdata (data_hi_rdata_a),
    .b_clk   (clk_mem),
    .b_rst_n (mem_rst_n),
    .b_en    (wbr_valid),
    .b_write (1'b0),
    .b_addr  (wbr_addr),
    .b_wdata (32'd0),
    .b_bmask (32'd0),
    .b_rdata (data_hi_rdata_b)
  );

  // Tag bits [7:0] hold the bytes written by the master; [15:8] are unused
  mctl_sram_2p_256x16 u_wbuf_tag (
    .a_clk   (clk_core),
    .a_rst_n (core_rst_n),
    .a_en    (port_a_tag_en),
    .a_write (port_a_tag_write),
    .a_addr  (port_a_tag_addr),
    .a_wdata ({8'd0, port_a_tag_wdata}),
    .a_bmask (16'h00FF),
    .a_rdata (tag_rdata_a),
    .b_clk   (clk_mem),
    .b_rst_n (mem_rst_n),
    .b_en    (wbr_valid),
    .b_write (1'b0),
    .b_addr  (wbr_addr),
    .b_wdata (16'd0),
    .b_bmask (16'd0),
    .b_rdata (tag_rdata_b)
  );

  // ===========================================================================
  // Port B, encoder and injection (clk_mem)
  // ===========================================================================

  logic        inject_arm_mem;
  logic [27:0] inject_copy;

  mctl_sync u_inject_arm_sync (
    .clk   (clk_mem),
    .rst_n (mem_rst_n),
    .d     (cfg_inj_arm),
    .q     (inject_arm_mem)
  );

  // INJECT changes only while INJ_ARM is 0, so the copy is quasi-static
  // whenever it is used. It also reloads while the launcher idles, which
  // restores it after a memory reset with INJ_ARM still set.
  logic inject_clock;

  mctl_clock_gate u_inject_gate (
    .clk         (clk_mem),
    .enable      (!inject_arm_mem || launch_idle),
    .test_enable (clock_gate_test),
    .gclk        (inject_clock)
  );

  always_ff @(posedge inject_clock or negedge mem_rst_n) begin
    if (!mem_rst_n) begin
      inject_copy <= '0;
    end else begin
      inject_copy <= cfg_inject[27:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Read pipeline, beat k+2 of a read addressed in cycle k
  // ---------------------------------------------------------------------------

  logic       read_stage1_valid;
  logic [2:0] read_stage1_beat;
  logic       read_stage2_valid;
  logic [2:0] read_stage2_beat;
  logic       burst_armed;
  logic       burst_armed_stage1;
  logic       burst_armed_stage2;

  // The arm state is taken at beat 0, so a burst is injected whole or not at all
  assign burst_armed = (wbr_addr[2:0] == 3'd0) ? inject_arm_mem : burst_armed_stage1;

  always_ff @(posedge clk_mem or negedge mem_rst_n) begin
    if (!mem_rst_n) begin
      read_stage1_valid  <= 1'b0;
      read_stage1_beat   <= '0;
      read_stage2_valid  <= 1'b0;
      read_stage2_beat   <= '0;
      burst_armed_stage1 <= 1'b0;
      burst_armed_stage2 <= 1'b0;
    end else begin
      read_stage1_valid <= wbr_valid;
      read_stage2_valid <= read_stage1_valid;
      read_stage2_beat  <= read_stage1_beat;
      burst_armed_stage2 <= burst_armed_stage1;
      if (wbr_valid) begin
        read_stage1_beat   <= wbr_addr[2:0];
        burst_armed_stage1 <= burst_armed;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Encode, inject, mask
  // ---------------------------------------------------------------------------

  logic [95:0] encoded_word;
  logic [95:0] inject_pattern;
  logic [7:0]  inject_beats;
  logic        inject_beat;

  mctl_rs_encoder u_encoder (
    .data ({data_hi_rdata_b, data_lo_rdata_b}),
    .word (encoded_word)
  );

  assign inject_beats = inject_copy[27:20];
  assign inject_beat  = burst_armed_stage2 & inject_beats[read_stage2_beat];

  always_comb begin
    for (int device = 0; device < 12; device++) begin
      inject_pattern[8*device +: 4]     = (inject_copy[device] & inject_beat) ? inject_copy[15:12] : 4'd0;
      inject_pattern[8*device + 4 +: 4] = (inject_copy[device] & inject_beat) ? inject_copy[19:16] : 4'd0;
    end
  end

  assign wbr_word = encoded_word ^ inject_pattern;
  assign wbr_dqm  = (tag_rdata_b[7:0] == 8'd0) ? 12'hFFF : 12'h000;

endmodule

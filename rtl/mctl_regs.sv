// =============================================================================
// mctl_regs.sv : register port, register file and interrupt
// =============================================================================

module mctl_regs (
  input  logic        clock_gate_test,
  input  logic        hclk,
  input  logic        h_rst_n,
  input  logic        core_rst_h_n,
  input  logic        clk_core,
  input  logic        core_rst_n,
  input  logic        h_rst_core_n,

  // AHB pins
  input  logic        ahb_sel,
  input  logic [11:0] ahb_addr,
  input  logic [1:0]  ahb_trans,
  input  logic        ahb_write,
  input  logic [2:0]  ahb_size,
  input  logic [31:0] ahb_wdata,
  input  logic        ahb_ready,
  output logic [31:0] ahb_rdata,
  output logic        ahb_readyout,
  output logic        ahb_resp,
  output logic        ahb_irq,

  // Configuration
  output logic        cfg_enable,
  output logic        cfg_cold,
  output logic        cfg_fill,
  output logic        cfg_patrol,
  output logic        cfg_hotspot,
  output logic        cfg_inj_arm,
  output logic [31:0] cfg_timing0,
  output logic [31:0] cfg_timing1,
  output logic [31:0] cfg_timing2,
  output logic [3:0]  cfg_age_cap,
  output logic [31:0] cfg_scrub,
  output logic [21:0] cfg_fill_lines,
  output logic [31:0] cfg_inject,

  // Status
  input  logic        sched_ready,
  input  logic        launch_run,
  input  logic        launch_init_done,
  input  logic        launch_cal_done,
  input  logic        launch_fill_done,
  input  logic        launch_idle,
  input  logic [5:0]  lane_delay,
  input  logic [2:0]  lane_edge,
  input  logic [2:0]  lane_fail,
  input  logic [11:0] lane_dev_match,
  input  logic [7:0]  dline_code,
  input  logic        dline_fail,

  // Scrubber
  output logic        reg_log_pop,
  output logic [7:0]  reg_ce_index,
  input  logic [31:0] ce_count,
  input  logic [31:0] de_count,
  input  logic [31:0] ue_count,
  input  logic [31:0] drop_count,
  input  logic [8:0]  log_count,
  input  logic [47:0] log_head,
  input  logic [15:0] ce_data,
  input  logic [21:0] patrol_pos,
  input  logic [31:0] scrub_count,
  input  logic [8:0]  retired_count,
  input  logic [5:0]  irq_events
);

  import mctl_pkg::*;

  // ===========================================================================
  // hclk side
  // ===========================================================================

  logic        req_toggle;
  logic [11:0] hold_addr;
  logic        hold_write;
  logic [3:0]  hold_strobe;
  logic [31:0] hold_wdata;
  logic        ack_toggle;
  logic [31:0] ack_rdata;
  logic        irq_level;

  mctl_regs_ahb u_ahb (
    .clock_gate_test (clock_gate_test),
    .hclk            (hclk),
    .h_rst_n         (h_rst_n),
    .core_rst_h_n    (core_rst_h_n),
    .ahb_sel         (ahb_sel),
    .ahb_addr        (ahb_addr),
    .ahb_trans       (ahb_trans),
    .ahb_write       (ahb_write),
    .ahb_size        (ahb_size),
    .ahb_wdata       (ahb_wdata),
    .ahb_ready       (ahb_ready),
    .ahb_rdata       (ahb_rdata),
    .ahb_readyout    (ahb_readyout),
    .ahb_resp        (ahb_resp),
    .ahb_irq         (ahb_irq),
    .req_toggle      (req_toggle),
    .hold_addr       (hold_addr),
    .hold_write      (hold_write),
    .hold_strobe     (hold_strobe),
    .hold_wdata      (hold_wdata),
    .ack_toggle      (ack_toggle),
    .ack_rdata       (ack_rdata),
    .irq_level       (irq_level)
  );

  // ===========================================================================
  // Request crossing, clk_core side
  // ===========================================================================

  logic link_rst_n;
  logic req_sync;
  logic access;
  logic access_write;
  logic access_read;

  assign link_rst_n = core_rst_n && h_rst_core_n;

  mctl_sync u_req_sync (
    .clk   (clk_core),
    .rst_n (link_rst_n),
    .d     (req_toggle),
    .q     (req_sync)
  );

  // The access runs one cycle after the toggle is seen, from a flop that only
  // rst_core_n clears, so an hresetn edge cannot cut a write in half
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      access <= 1'b0;
    end else begin
      access <= (req_sync != ack_toggle) && !access;
    end
  end

  always_ff @(posedge clk_core or negedge link_rst_n) begin
    if (!link_rst_n) begin
      ack_toggle <= 1'b0;
    end else if (access) begin
      ack_toggle <= !ack_toggle;
    end
  end

  assign access_write = access && hold_write;
  assign access_read  = access && !hold_write;

  // ===========================================================================
  // Register file
  // ===========================================================================

  logic        mapped;
  logic [4:0]  word;

  assign mapped = (hold_addr[11:7] == 5'd0);
  assign word   = hold_addr[6:2];

  function automatic logic selects(input logic [11:0] offset, input logic is_mapped, input logic [4:0] index);
    return is_mapped && (index == offset[6:2]);
  endfunction

  logic [31:0] ctrl;
  logic [31:0] timing0;
  logic [31:0] timing1;
  logic [31:0] timing2;
  logic [31:0] sched;
  logic [31:0] scrub;
  logic [31:0] fill_lines;
  logic [31:0] inject;
  logic [31:0] irq_enable;
  logic [31:0] ce_index;

  mctl_regs_field #(
    .MASK        (32'h0000_003F),
    .RESET_VALUE (32'h0000_0000)
  ) u_ctrl_reg (
    .clock_gate_test (clock_gate_test),
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .write           (access_write && selects(REG_CTRL, mapped, word)),
    .strobe          (hold_strobe),
    .wdata           (hold_wdata),
    .value           (ctrl)
  );

  mctl_regs_field #(
    .MASK        (32'h3FFF_FFF3),
    .RESET_VALUE (32'h08E5_2222)
  ) u_timing0_reg (
    .clock_gate_test (clock_gate_test),
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .write           (access_write && selects(REG_TIMING0, mapped, word)),
    .strobe          (hold_strobe),
    .wdata           (hold_wdata),
    .value           (timing0)
  );

  mctl_regs_field #(
    .MASK        (32'h00FF_FFFF),
    .RESET_VALUE (32'h0004_1007)
  ) u_timing1_reg (
    .clock_gate_test (clock_gate_test),
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .write           (access_write && selects(REG_TIMING1, mapped, word)),
    .strobe          (hold_strobe),
    .wdata           (hold_wdata),
    .value           (timing1)
  );

  mctl_regs_field #(
    .MASK        (32'hFFFF_FFFF),
    .RESET_VALUE (32'h030C_2710)
  ) u_timing2_reg (
    .clock_gate_test (clock_gate_test),
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .write           (access_write && selects(REG_TIMING2, mapped, word)),
    .strobe          (hold_strobe),
    .wdata           (hold_wdata),
    .value           (timing2)
  );

  mctl_regs_field #(
    .MASK        (32'h0000_000F),
    .RESET_VALUE (32'h0000_0004)
  ) u_sched_reg (
    .clock_gate_test (clock_gate_test),
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .write           (access_write && selects(REG_SCHED, mapped, word)),
    .strobe          (hold_strobe),
    .wdata           (hold_wdata),
    .value           (sched)
  );

  mctl_regs_field #(
    .MASK        (32'hFFFF_FFFF),
    .RESET_VALUE (32'h4008_1001)
  ) u_scrub_reg (
    .clock_gate_test (clock_gate_test),
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .write           (access_write && selects(REG_SCRUB, mapped, word)),
    .strobe          (hold_strobe),
    .wdata           (hold_wdata),
    .value           (scrub)
  );

  mctl_regs_field #(
    .MASK        (32'h003F_FFFF),
    .RESET_VALUE (32'h003F_FFFF)
  ) u_fill_lines_reg (
    .clock_gate_test (clock_gate_test),
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .write           (access_write && selects(REG_FILL_LINES, mapped, word)),
    .strobe          (hold_strobe),
    .wdata           (hold_wdata),
    .value           (fill_lines)
  );

  mctl_regs_field #(
    .MASK        (32'h0FFF_FFFF),
    .RESET_VALUE (32'h0000_0000)
  ) u_inject_reg (
    .clock_gate_test (clock_gate_test),
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .write           (access_write && selects(REG_INJECT, mapped, word)),
    .strobe          (hold_strobe),
    .wdata           (hold_wdata),
    .value           (inject)
  );

  mctl_regs_field #(
    .MASK        (32'h0000_003F),
    .RESET_VALUE (32'h0000_0000)
  ) u_irq_enable_reg (
    .clock_gate_test (clock_gate_test),
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .write           (access_write && selects(REG_IRQ_ENABLE, mapped, word)),
    .strobe          (hold_strobe),
    .wdata           (hold_wdata),
    .value           (irq_enable)
  );

  mctl_regs_field #(
    .MASK        (32'h0000_00FF),
    .RESET_VALUE (32'h0000_0000)
  ) u_ce_index_reg (
    .clock_gate_test (clock_gate_test),
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .write           (access_write && selects(REG_CE_INDEX, mapped, word)),
    .strobe          (hold_strobe),
    .wdata           (hold_wdata),
    .value           (ce_index)
  );

  assign cfg_enable     = ctrl[0];
  assign cfg_cold       = ctrl[1];
  assign cfg_fill       = ctrl[2];
  assign cfg_patrol     = ctrl[3];
  assign cfg_hotspot    = ctrl[4];
  assign cfg_inj_arm    = ctrl[5];
  assign cfg_timing0    = timing0;
  assign cfg_timing1    = timing1;
  assign cfg_timing2    = timing2;
  assign cfg_age_cap    = sched[3:0];
  assign cfg_scrub      = scrub;
  assign cfg_fill_lines = fill_lines[21:0];
  assign cfg_inject     = inject;
  assign reg_ce_index   = ce_index[7:0];

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      reg_log_pop <= 1'b0;
    end else begin
      reg_log_pop <= access_write && selects(REG_LOG_POP, mapped, word);
    end
  end

  // ===========================================================================
  // Status and interrupt
  // ===========================================================================

  logic init_done;
  logic cal_done;
  logic fill_done;
  logic launch_idle_core;
  logic cal_fail;
  logic cal_fail_seen;
  logic dline_failed;
  logic [5:0] irq_status;
  logic [5:0] irq_set;
  logic [5:0] irq_clear;

  mctl_sync #(
    .WIDTH (4)
  ) u_status_sync (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .d     ({launch_idle, launch_fill_done, launch_cal_done, launch_init_done}),
    .q     ({launch_idle_core, fill_done, cal_done, init_done})
  );

  // Lane and delay line results are static once calibration is done
  assign dline_failed = cal_done && dline_fail;
  assign cal_fail     = cal_done && ((lane_fail != 3'd0) || dline_fail);

  assign irq_set   = irq_events | {1'b0, cal_fail && !cal_fail_seen, 4'd0};
  assign irq_clear = (access_write && selects(REG_IRQ_STATUS, mapped, word) && hold_strobe[0]) ? hold_wdata[5:0] : 6'd0;

  // A new event wins over a clear in the same cycle
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cal_fail_seen <= 1'b0;
      irq_status    <= '0;
      irq_level     <= 1'b0;
    end else begin
      cal_fail_seen <= cal_fail;
      irq_status    <= (irq_status & ~irq_clear) | irq_set;
      irq_level     <= ((irq_status & irq_enable[5:0]) != 6'd0);
    end
  end

  // ===========================================================================
  // Read data
  // ===========================================================================

  logic [31:0] read_value;

  always_comb begin
    read_value = 32'd0;
    if (mapped) begin
      case ({hold_addr[6:2], 2'b00})
        REG_ID[6:0]:            read_value = ID_VALUE;
        REG_CTRL[6:0]:          read_value = ctrl;
        REG_STATUS[6:0]:        read_value = {25'd0, dline_failed, launch_idle_core, fill_done, cal_fail, cal_done, init_done, sched_ready};
        REG_TIMING0[6:0]:       read_value = timing0;
        REG_TIMING1[6:0]:       read_value = timing1;
        REG_TIMING2[6:0]:       read_value = timing2;
        REG_SCHED[6:0]:         read_value = sched;
        REG_SCRUB[6:0]:         read_value = scrub;
        REG_FILL_LINES[6:0]:    read_value = fill_lines;
        REG_INJECT[6:0]:        read_value = inject;
        REG_IRQ_STATUS[6:0]:    read_value = {26'd0, irq_status};
        REG_IRQ_ENABLE[6:0]:    read_value = irq_enable;
        REG_CE_COUNT[6:0]:      read_value = ce_count;
        REG_DE_COUNT[6:0]:      read_value = de_count;
        REG_UE_COUNT[6:0]:      read_value = ue_count;
        REG_DROP_COUNT[6:0]:    read_value = drop_count;
        REG_LOG_STATUS[6:0]:    read_value = {23'd0, log_count};
        REG_LOG_DATA_LO[6:0]:   read_value = log_head[31:0];
        REG_LOG_DATA_HI[6:0]:   read_value = {16'd0, log_head[47:32]};
        REG_CE_INDEX[6:0]:      read_value = ce_index;
        REG_CE_DATA[6:0]:       read_value = {16'd0, ce_data};
        REG_CAL_RESULT[6:0]:    read_value = {dline_code, lane_dev_match, lane_fail, lane_edge, lane_delay};
        REG_PATROL_POS[6:0]:    read_value = {10'd0, patrol_pos};
        REG_SCRUB_COUNT[6:0]:   read_value = scrub_count;
        REG_RETIRED_COUNT[6:0]: read_value = {23'd0, retired_count};
        default:                read_value = 32'd0;
      endcase
    end
  end

  // Held read data has no reset: hclk samples it only after the acknowledge
  // toggle, and a reset here must not change it under that sample
  logic ack_rdata_clock;

  mctl_clock_gate u_ack_rdata_gate (
    .clk         (clk_core),
    .enable      (access_read),
    .test_enable (clock_gate_test),
    .gclk        (ack_rdata_clock)
  );

  always_ff @(posedge ack_rdata_clock) begin
    ack_rdata <= read_value;
  end

endmodule

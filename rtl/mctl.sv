// =============================================================================
// mctl.sv : SDRAM controller top level
// =============================================================================

module mctl #(
  parameter int QUEUE_DEPTH = 8
) (
  // Clocks and resets
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        clk_mem,
  input  logic        rst_mem_n,
  input  logic        hclk,
  input  logic        hresetn,

  // AXI4 write address
  input  logic [3:0]  axi_awid,
  input  logic [27:0] axi_awaddr,
  input  logic [7:0]  axi_awlen,
  input  logic [2:0]  axi_awsize,
  input  logic [1:0]  axi_awburst,
  input  logic        axi_awvalid,
  output logic        axi_awready,

  // AXI4 write data
  input  logic [63:0] axi_wdata,
  input  logic [7:0]  axi_wstrb,
  input  logic        axi_wlast,
  input  logic        axi_wvalid,
  output logic        axi_wready,

  // AXI4 write response
  output logic [3:0]  axi_bid,
  output logic [1:0]  axi_bresp,
  output logic        axi_bvalid,
  input  logic        axi_bready,

  // AXI4 read address
  input  logic [3:0]  axi_arid,
  input  logic [27:0] axi_araddr,
  input  logic [7:0]  axi_arlen,
  input  logic [2:0]  axi_arsize,
  input  logic [1:0]  axi_arburst,
  input  logic        axi_arvalid,
  output logic        axi_arready,

  // AXI4 read data
  output logic [3:0]  axi_rid,
  output logic [63:0] axi_rdata,
  output logic [1:0]  axi_rresp,
  output logic        axi_rlast,
  output logic        axi_rvalid,
  input  logic        axi_rready,

  // AHB-Lite register port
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

  // SDRAM lane 0
  input  logic        rck0,
  input  logic [31:0] lane0_dq_i,
  output logic [31:0] lane0_dq_o,
  output logic [3:0]  lane0_dq_oe,
  output logic [3:0]  lane0_dqm,
  output logic        lane0_ck,

  // SDRAM lane 1
  input  logic        rck1,
  input  logic [31:0] lane1_dq_i,
  output logic [31:0] lane1_dq_o,
  output logic [3:0]  lane1_dq_oe,
  output logic [3:0]  lane1_dqm,
  output logic        lane1_ck,

  // SDRAM lane 2
  input  logic        rck2,
  input  logic [31:0] lane2_dq_i,
  output logic [31:0] lane2_dq_o,
  output logic [3:0]  lane2_dq_oe,
  output logic [3:0]  lane2_dqm,
  output logic        lane2_ck,

  // SDRAM command
  output logic        sd_cke,
  output logic        sd_cs_n,
  output logic        sd_ras_n,
  output logic        sd_cas_n,
  output logic        sd_we_n,
  output logic [1:0]  sd_ba,
  output logic [12:0] sd_a,

  // Scan
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  import mctl_pkg::*;

  localparam int ENTRY_W = $clog2(QUEUE_DEPTH);

  // Chains are stitched after placement
  assign scan_out = '0;

  // ===========================================================================
  // Reset synchronisers
  // ===========================================================================

  logic       core_rst_n;
  logic       mem_rst_n;
  logic       h_rst_n;
  logic       core_rst_mem_n;
  logic       mem_rst_core_n;
  logic       h_rst_core_n;
  logic       core_rst_h_n;
  logic       lane_clear_n;
  logic [2:0] lane_rst_n;
  logic [2:0] lane_cal_rst_n;
  logic [2:0] rck;

  assign rck = {rck2, rck1, rck0};

  mctl_reset_sync u_core_reset_sync     (.clk(clk_core), .rst_in_n(rst_core_n), .test_mode(test_mode), .rst_out_n(core_rst_n));
  mctl_reset_sync u_mem_reset_sync      (.clk(clk_mem),  .rst_in_n(rst_mem_n),  .test_mode(test_mode), .rst_out_n(mem_rst_n));
  mctl_reset_sync u_h_reset_sync        (.clk(hclk),     .rst_in_n(hresetn),    .test_mode(test_mode), .rst_out_n(h_rst_n));
  mctl_reset_sync u_core_mem_reset_sync (.clk(clk_mem),  .rst_in_n(rst_core_n), .test_mode(test_mode), .rst_out_n(core_rst_mem_n));
  mctl_reset_sync u_mem_core_reset_sync (.clk(clk_core), .rst_in_n(rst_mem_n),  .test_mode(test_mode), .rst_out_n(mem_rst_core_n));
  mctl_reset_sync u_h_core_reset_sync   (.clk(clk_core), .rst_in_n(hresetn),    .test_mode(test_mode), .rst_out_n(h_rst_core_n));
  mctl_reset_sync u_core_h_reset_sync   (.clk(hclk),     .rst_in_n(rst_core_n), .test_mode(test_mode), .rst_out_n(core_rst_h_n));

  // In test mode the lanes take the memory reset pin, never a scan flop's output
  logic lane_clear_in_n;

  assign lane_clear_in_n = test_mode ? rst_mem_n : lane_clear_n;

  for (genvar lane = 0; lane < 3; lane++) begin : g_lane_reset
    mctl_reset_sync u_lane_reset_sync     (.clk(rck[lane]), .rst_in_n(lane_clear_in_n), .test_mode(test_mode), .rst_out_n(lane_rst_n[lane]));
    mctl_reset_sync u_lane_cal_reset_sync (.clk(rck[lane]), .rst_in_n(rst_core_n),   .test_mode(test_mode), .rst_out_n(lane_cal_rst_n[lane]));
  end

  // ===========================================================================
  // Clock gate test enable
  // ===========================================================================

  // Every clock gate is open while the chains shift. Capture cycles keep the
  // functional enables, so that scan also tests the enable logic.
  logic clock_gate_test;

  assign clock_gate_test = scan_en;

  // ===========================================================================
  // Unit interconnect
  // ===========================================================================

  // AXI front end to scheduler
  logic                aw_req_valid;
  logic                aw_req_ready;
  logic [3:0]          aw_req_id;
  logic [LINE_W-1:0]   aw_req_line;
  logic [WBL_W-1:0]    aw_req_wbline;
  logic                ar_req_valid;
  logic                ar_req_ready;
  logic [3:0]          ar_req_id;
  logic [LINE_W-1:0]   ar_req_line;
  logic [5:0]          ar_req_offset;
  logic [7:0]          ar_req_len;
  logic [2:0]          ar_req_size;
  logic [1:0]          ar_req_burst;
  logic                ar_req_bad;
  logic                bdone_valid;
  logic [WBL_W-1:0]    bdone_wbline;
  logic                bdone_err;
  logic                bsent_valid;
  logic [WBL_W-1:0]    bsent_wbline;

  // W fill
  logic                wfill_valid;
  logic                wfill_ready;
  logic [WBL_W-1:0]    wfill_line;
  logic [2:0]          wfill_beat;
  logic [63:0]         wfill_data;
  logic [7:0]          wfill_strb;
  logic                wfill_first;
  logic                wfill_last;
  logic                wdone_valid;
  logic [WBL_W-1:0]    wdone_wbline;
  logic                wdone_full;

  // Operation FIFO and launcher feedback
  logic                op_valid;
  logic                op_full;
  logic [OP_W-1:0]     op_data;
  logic [5:0]          wr_driven_gray;
  logic                flush_done;
  logic                xing_hold;
  logic                launch_run;
  logic                launch_init_done;
  logic                launch_cal_done;
  logic                launch_fill_done;
  logic                launch_idle;

  // Read tags, R order and line results
  logic                rtag_valid;
  logic                rtag_full;
  logic [1:0]          rtag_kind;
  logic                rtag_retry;
  logic [ENTRY_W-1:0]  rtag_entry;
  logic [WBL_W-1:0]    rtag_bufline;
  logic [REGION_W-1:0] rtag_region;
  logic                rord_push;
  logic [3:0]          rord_id;
  logic [5:0]          rord_offset;
  logic [7:0]          rord_len;
  logic [2:0]          rord_size;
  logic [1:0]          rord_burst;
  logic                rord_bad;
  logic [RBL_W-1:0]    rord_line;
  logic                rord_full;
  logic                lres_valid;
  logic [ENTRY_W-1:0]  lres_entry;
  logic [1:0]          lres_kind;
  logic [1:0]          lres_class;
  logic [REGION_W-1:0] lres_region;
  logic [1:0]          lres_source;
  logic [1:0]          lres_log_class;
  logic [7:0]          lres_beat_mask;
  logic [3:0]          lres_device;
  logic [5:0]          lres_count;

  // R register
  logic                r_free;
  logic                r_load;
  logic [3:0]          r_id;
  logic [63:0]         r_data;
  logic [1:0]          r_resp;
  logic                r_last;

  // Decoder side of write-buffer port A
  logic                dside_tag_rd;
  logic                dside_tag_set;
  logic [7:0]          dside_addr;
  logic                dside_wr;
  logic                dside_kind;
  logic [63:0]         dside_data;

  // Write-buffer port B
  logic                wbr_valid;
  logic [7:0]          wbr_addr;
  logic [95:0]         wbr_word;
  logic [11:0]         wbr_dqm;

  // Lane control
  logic [2:0]          tok_rise;
  logic [2:0]          tok_fall;
  logic                cal_mode;
  logic                cal_measure;
  logic [1:0]          cal_trial;
  logic                cal_choose;
  logic [5:0]          lane_delay;
  logic [2:0]          lane_edge;
  logic [2:0]          lane_fail;
  logic [11:0]         lane_dev_match;
  logic [5:0]          lane_select;
  logic [7:0]          dline_code;
  logic                dline_fail;
  logic [3*32-1:0]     lane_dq_i;

  assign lane_dq_i = {lane2_dq_i, lane1_dq_i, lane0_dq_i};

  // Scrubber
  logic                scrub_req_valid;
  logic                scrub_req_ready;
  logic [LINE_W-1:0]   scrub_req_line;
  logic                scrub_req_patrol;
  logic [ENTRY_W:0]    queue_count;
  logic                refresh_tick;
  logic                sched_ready;

  // Configuration
  logic                cfg_enable;
  logic                cfg_cold;
  logic                cfg_fill;
  logic                cfg_patrol;
  logic                cfg_hotspot;
  logic                cfg_inj_arm;
  logic [31:0]         cfg_timing0;
  logic [31:0]         cfg_timing1;
  logic [31:0]         cfg_timing2;
  logic [3:0]          cfg_age_cap;
  logic [31:0]         cfg_scrub;
  logic [LINE_W-1:0]   cfg_fill_lines;
  logic [31:0]         cfg_inject;

  // Register read side of the scrubber
  logic                reg_log_pop;
  logic [7:0]          reg_ce_index;
  logic [31:0]         ce_count;
  logic [31:0]         de_count;
  logic [31:0]         ue_count;
  logic [31:0]         drop_count;
  logic [8:0]          log_count;
  logic [47:0]         log_head;
  logic [15:0]         ce_data;
  logic [LINE_W-1:0]   patrol_pos;
  logic [31:0]         scrub_count;
  logic [8:0]          retired_count;
  logic [5:0]          irq_events;

  // Crossing FIFOs' core sides wait for the launcher's flush; scan owns them in test mode
  logic                xing_rst_n;

  assign xing_rst_n = core_rst_n & (~xing_hold | test_mode);

  // ===========================================================================
  // Units
  // ===========================================================================

  mctl_axi u_axi (
    .clock_gate_test (clock_gate_test),
    .clk_core        (clk_core),
    .core_rst_n      (core_rst_n),
    .axi_awid        (axi_awid),
    .axi_awaddr      (axi_awaddr),
    .axi_awlen       (axi_awlen),
    .axi_awsize      (axi_awsize),
    .axi_awburst     (axi_awburst),
    .axi_awvalid     (axi_awvalid),
    .axi_awready     (axi_awready),
    .axi_wdata       (axi_wdata),
    .axi_wstrb       (axi_wstrb),
    .axi_wlast       (axi_wlast),
    .axi_wvalid      (axi_wvalid),
    .axi_wready      (axi_wready),
    .axi_bid         (axi_bid),
    .axi_bresp       (axi_bresp),
    .axi_bvalid      (axi_bvalid),
    .axi_bready      (axi_bready),
    .axi_arid        (axi_arid),
    .axi_araddr      (axi_araddr),
    .axi_arlen       (axi_arlen),
    .axi_arsize      (axi_arsize),
    .axi_arburst     (axi_arburst),
    .axi_arvalid     (axi_arvalid),
    .axi_arready     (axi_arready),
    .axi_rid         (axi_rid),
    .axi_rdata       (axi_rdata),
    .axi_rresp       (axi_rresp),
    .axi_rlast       (axi_rlast),
    .axi_rvalid      (axi_rvalid),
    .axi_rready      (axi_rready),
    .sched_ready     (sched_ready),
    .aw_req_valid    (aw_req_valid),
    .aw_req_ready    (aw_req_ready),
    .aw_req_id       (aw_req_id),
    .aw_req_line     (aw_req_line),
    .aw_req_wbline   (aw_req_wbline),
    .ar_req_valid    (ar_req_valid),
    .ar_req_ready    (ar_req_ready),
    .ar_req_id       (ar_req_id),
    .ar_req_line     (ar_req_line),
    .ar_req_offset   (ar_req_offset),
    .ar_req_len      (ar_req_len),
    .ar_req_size     (ar_req_size),
    .ar_req_burst    (ar_req_burst),
    .ar_req_bad      (ar_req_bad),
    .bdone_valid     (bdone_valid),
    .bdone_wbline    (bdone_wbline),
    .bdone_err       (bdone_err),
    .bsent_valid     (bsent_valid),
    .bsent_wbline    (bsent_wbline),
    .wfill_valid     (wfill_valid),
    .wfill_ready     (wfill_ready),
    .wfill_line      (wfill_line),
    .wfill_beat      (wfill_beat),
    .wfill_data      (wfill_data),
    .wfill_strb      (wfill_strb),
    .wfill_first     (wfill_first),
    .wfill_last      (wfill_last),
    .r_free          (r_free),
    .r_load          (r_load),
    .r_id            (r_id),
    .r_data          (r_data),
    .r_resp          (r_resp),
    .r_last          (r_last)
  );

  mctl_sched #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_sched (
    .clock_gate_test  (clock_gate_test),
    .clk_core         (clk_core),
    .core_rst_n       (core_rst_n),
    .mem_rst_core_n   (mem_rst_core_n),
    .cfg_enable       (cfg_enable),
    .cfg_timing1      (cfg_timing1),
    .cfg_age_cap      (cfg_age_cap),
    .aw_req_valid     (aw_req_valid),
    .aw_req_ready     (aw_req_ready),
    .aw_req_id        (aw_req_id),
    .aw_req_line      (aw_req_line),
    .aw_req_wbline    (aw_req_wbline),
    .ar_req_valid     (ar_req_valid),
    .ar_req_ready     (ar_req_ready),
    .ar_req_id        (ar_req_id),
    .ar_req_line      (ar_req_line),
    .ar_req_offset    (ar_req_offset),
    .ar_req_len       (ar_req_len),
    .ar_req_size      (ar_req_size),
    .ar_req_burst     (ar_req_burst),
    .ar_req_bad       (ar_req_bad),
    .bdone_valid      (bdone_valid),
    .bdone_wbline     (bdone_wbline),
    .bdone_err        (bdone_err),
    .bsent_valid      (bsent_valid),
    .bsent_wbline     (bsent_wbline),
    .wdone_valid      (wdone_valid),
    .wdone_wbline     (wdone_wbline),
    .wdone_full       (wdone_full),
    .op_valid         (op_valid),
    .op_full          (op_full),
    .op_data          (op_data),
    .wr_driven_gray   (wr_driven_gray),
    .flush_done       (flush_done),
    .launch_run_mem   (launch_run),
    .xing_hold        (xing_hold),
    .rtag_valid       (rtag_valid),
    .rtag_full        (rtag_full),
    .rtag_kind        (rtag_kind),
    .rtag_retry       (rtag_retry),
    .rtag_entry       (rtag_entry),
    .rtag_bufline     (rtag_bufline),
    .rtag_region      (rtag_region),
    .rord_push        (rord_push),
    .rord_id          (rord_id),
    .rord_offset      (rord_offset),
    .rord_len         (rord_len),
    .rord_size        (rord_size),
    .rord_burst       (rord_burst),
    .rord_bad         (rord_bad),
    .rord_line        (rord_line),
    .rord_full        (rord_full),
    .lres_valid       (lres_valid),
    .lres_entry       (lres_entry),
    .lres_kind        (lres_kind),
    .lres_class       (lres_class),
    .scrub_req_valid  (scrub_req_valid),
    .scrub_req_ready  (scrub_req_ready),
    .scrub_req_line   (scrub_req_line),
    .scrub_req_patrol (scrub_req_patrol),
    .queue_count      (queue_count),
    .refresh_tick     (refresh_tick),
    .sched_ready      (sched_ready)
  );

  mctl_wpath u_wpath (
    .clock_gate_test (clock_gate_test),
    .clk_core        (clk_core),
    .core_rst_n      (core_rst_n),
    .clk_mem         (clk_mem),
    .mem_rst_n       (mem_rst_n),
    .wfill_valid     (wfill_valid),
    .wfill_ready     (wfill_ready),
    .wfill_line      (wfill_line),
    .wfill_beat      (wfill_beat),
    .wfill_data      (wfill_data),
    .wfill_strb      (wfill_strb),
    .wfill_first     (wfill_first),
    .wfill_last      (wfill_last),
    .wdone_valid     (wdone_valid),
    .wdone_wbline    (wdone_wbline),
    .wdone_full      (wdone_full),
    .dside_tag_rd    (dside_tag_rd),
    .dside_tag_set   (dside_tag_set),
    .dside_addr      (dside_addr),
    .dside_wr        (dside_wr),
    .dside_kind      (dside_kind),
    .dside_data      (dside_data),
    .wbr_valid       (wbr_valid),
    .wbr_addr        (wbr_addr),
    .wbr_word        (wbr_word),
    .wbr_dqm         (wbr_dqm),
    .cfg_inject      (cfg_inject),
    .cfg_inj_arm     (cfg_inj_arm),
    .launch_idle     (launch_idle)
  );

  mctl_launch u_launch (
    .clock_gate_test  (clock_gate_test),
    .test_mode        (test_mode),
    .clk_mem          (clk_mem),
    .mem_rst_n        (mem_rst_n),
    .core_rst_mem_n   (core_rst_mem_n),
    .clk_core         (clk_core),
    .opf_wr_rst_n     (xing_rst_n),
    .op_valid         (op_valid),
    .op_full          (op_full),
    .op_data          (op_data),
    .wr_driven_gray   (wr_driven_gray),
    .flush_done       (flush_done),
    .xing_hold        (xing_hold),
    .cfg_enable       (cfg_enable),
    .cfg_cold         (cfg_cold),
    .cfg_fill         (cfg_fill),
    .cfg_timing0      (cfg_timing0),
    .cfg_timing1      (cfg_timing1),
    .cfg_timing2      (cfg_timing2),
    .cfg_fill_lines   (cfg_fill_lines),
    .launch_run       (launch_run),
    .launch_init_done (launch_init_done),
    .launch_cal_done  (launch_cal_done),
    .launch_fill_done (launch_fill_done),
    .launch_idle      (launch_idle),
    .lane_clear_n     (lane_clear_n),
    .wbr_valid        (wbr_valid),
    .wbr_addr         (wbr_addr),
    .wbr_word         (wbr_word),
    .wbr_dqm          (wbr_dqm),
    .tok_rise         (tok_rise),
    .tok_fall         (tok_fall),
    .cal_mode         (cal_mode),
    .cal_measure      (cal_measure),
    .cal_trial        (cal_trial),
    .cal_choose       (cal_choose),
    .lane_delay       (lane_delay),
    .lane_select      (lane_select),
    .dline_code       (dline_code),
    .dline_fail       (dline_fail),
    .sd_cke           (sd_cke),
    .sd_cs_n          (sd_cs_n),
    .sd_ras_n         (sd_ras_n),
    .sd_cas_n         (sd_cas_n),
    .sd_we_n          (sd_we_n),
    .sd_ba            (sd_ba),
    .sd_a             (sd_a),
    .lane0_dq_o       (lane0_dq_o),
    .lane0_dq_oe      (lane0_dq_oe),
    .lane0_dqm        (lane0_dqm),
    .lane0_ck         (lane0_ck),
    .lane1_dq_o       (lane1_dq_o),
    .lane1_dq_oe      (lane1_dq_oe),
    .lane1_dqm        (lane1_dqm),
    .lane1_ck         (lane1_ck),
    .lane2_dq_o       (lane2_dq_o),
    .lane2_dq_oe      (lane2_dq_oe),
    .lane2_dqm        (lane2_dqm),
    .lane2_ck         (lane2_ck)
  );

  mctl_rpath #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_rpath (
    .clock_gate_test (clock_gate_test),
    .clk_core        (clk_core),
    .core_rst_n      (core_rst_n),
    .xing_rst_n      (xing_rst_n),
    .mem_rst_core_n  (mem_rst_core_n),
    .rck             (rck),
    .lane_rst_n      (lane_rst_n),
    .lane_cal_rst_n  (lane_cal_rst_n),
    .lane_dq_i       (lane_dq_i),
    .tok_rise        (tok_rise),
    .tok_fall        (tok_fall),
    .lane_select     (lane_select),
    .cal_mode        (cal_mode),
    .cal_measure     (cal_measure),
    .cal_trial       (cal_trial),
    .cal_choose      (cal_choose),
    .lane_delay      (lane_delay),
    .lane_edge       (lane_edge),
    .lane_fail       (lane_fail),
    .lane_dev_match  (lane_dev_match),
    .rtag_valid      (rtag_valid),
    .rtag_full       (rtag_full),
    .rtag_kind       (rtag_kind),
    .rtag_retry      (rtag_retry),
    .rtag_entry      (rtag_entry),
    .rtag_bufline    (rtag_bufline),
    .rtag_region     (rtag_region),
    .rord_push       (rord_push),
    .rord_id         (rord_id),
    .rord_offset     (rord_offset),
    .rord_len        (rord_len),
    .rord_size       (rord_size),
    .rord_burst      (rord_burst),
    .rord_bad        (rord_bad),
    .rord_line       (rord_line),
    .rord_full       (rord_full),
    .lres_valid      (lres_valid),
    .lres_entry      (lres_entry),
    .lres_kind       (lres_kind),
    .lres_class      (lres_class),
    .lres_region     (lres_region),
    .lres_source     (lres_source),
    .lres_log_class  (lres_log_class),
    .lres_beat_mask  (lres_beat_mask),
    .lres_device     (lres_device),
    .lres_count      (lres_count),
    .r_free          (r_free),
    .r_load          (r_load),
    .r_id            (r_id),
    .r_data          (r_data),
    .r_resp          (r_resp),
    .r_last          (r_last),
    .dside_tag_rd    (dside_tag_rd),
    .dside_tag_set   (dside_tag_set),
    .dside_addr      (dside_addr),
    .dside_wr        (dside_wr),
    .dside_kind      (dside_kind),
    .dside_data      (dside_data)
  );

  mctl_scrub #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_scrub (
    .clock_gate_test  (clock_gate_test),
    .clk_core         (clk_core),
    .core_rst_n       (core_rst_n),
    .cfg_patrol       (cfg_patrol),
    .cfg_hotspot      (cfg_hotspot),
    .cfg_scrub        (cfg_scrub),
    .sched_ready      (sched_ready),
    .scrub_req_valid  (scrub_req_valid),
    .scrub_req_ready  (scrub_req_ready),
    .scrub_req_line   (scrub_req_line),
    .scrub_req_patrol (scrub_req_patrol),
    .queue_count      (queue_count),
    .refresh_tick     (refresh_tick),
    .lres_valid       (lres_valid),
    .lres_region      (lres_region),
    .lres_source      (lres_source),
    .lres_class       (lres_log_class),
    .lres_beat_mask   (lres_beat_mask),
    .lres_device      (lres_device),
    .lres_count       (lres_count),
    .reg_log_pop      (reg_log_pop),
    .reg_ce_index     (reg_ce_index),
    .ce_count         (ce_count),
    .de_count         (de_count),
    .ue_count         (ue_count),
    .drop_count       (drop_count),
    .log_count        (log_count),
    .log_head         (log_head),
    .ce_data          (ce_data),
    .patrol_pos       (patrol_pos),
    .scrub_count      (scrub_count),
    .retired_count    (retired_count),
    .irq_events       (irq_events)
  );

  mctl_regs u_regs (
    .clock_gate_test  (clock_gate_test),
    .hclk             (hclk),
    .h_rst_n          (h_rst_n),
    .core_rst_h_n     (core_rst_h_n),
    .clk_core         (clk_core),
    .core_rst_n       (core_rst_n),
    .h_rst_core_n     (h_rst_core_n),
    .ahb_sel          (ahb_sel),
    .ahb_addr         (ahb_addr),
    .ahb_trans        (ahb_trans),
    .ahb_write        (ahb_write),
    .ahb_size         (ahb_size),
    .ahb_wdata        (ahb_wdata),
    .ahb_ready        (ahb_ready),
    .ahb_rdata        (ahb_rdata),
    .ahb_readyout     (ahb_readyout),
    .ahb_resp         (ahb_resp),
    .ahb_irq          (ahb_irq),
    .cfg_enable       (cfg_enable),
    .cfg_cold         (cfg_cold),
    .cfg_fill         (cfg_fill),
    .cfg_patrol       (cfg_patrol),
    .cfg_hotspot      (cfg_hotspot),
    .cfg_inj_arm      (cfg_inj_arm),
    .cfg_timing0      (cfg_timing0),
    .cfg_timing1      (cfg_timing1),
    .cfg_timing2      (cfg_timing2),
    .cfg_age_cap      (cfg_age_cap),
    .cfg_scrub        (cfg_scrub),
    .cfg_fill_lines   (cfg_fill_lines),
    .cfg_inject       (cfg_inject),
    .sched_ready      (sched_ready),
    .launch_run       (launch_run),
    .launch_init_done (launch_init_done),
    .launch_cal_done  (launch_cal_done),
    .launch_fill_done (launch_fill_done),
    .launch_idle      (launch_idle),
    .lane_delay       (lane_delay),
    .lane_edge        (lane_edge),
    .lane_fail        (lane_fail),
    .lane_dev_match   (lane_dev_match),
    .dline_code       (dline_code),
    .dline_fail       (dline_fail),
    .reg_log_pop      (reg_log_pop),
    .reg_ce_index     (reg_ce_index),
    .ce_count         (ce_count),
    .de_count         (de_count),
    .ue_count         (ue_count),
    .drop_count       (drop_count),
    .log_count        (log_count),
    .log_head         (log_head),
    .ce_data          (ce_data),
    .patrol_pos       (patrol_pos),
    .scrub_count      (scrub_count),
    .retired_count    (retired_count),
    .irq_events       (irq_events)
  );

endmodule

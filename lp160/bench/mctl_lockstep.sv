// =============================================================================
// mctl_lockstep.sv : releases 2.1 and 2.2 side by side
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

  // ===========================================================================
  // Release 2.2, which drives the bench
  // ===========================================================================

  v22_mctl #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_release22 (
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_n),
    .clk_mem      (clk_mem),
    .rst_mem_n    (rst_mem_n),
    .hclk         (hclk),
    .hresetn      (hresetn),
    .axi_awid     (axi_awid),
    .axi_awaddr   (axi_awaddr),
    .axi_awlen    (axi_awlen),
    .axi_awsize   (axi_awsize),
    .axi_awburst  (axi_awburst),
    .axi_awvalid  (axi_awvalid),
    .axi_awready  (axi_awready),
    .axi_wdata    (axi_wdata),
    .axi_wstrb    (axi_wstrb),
    .axi_wlast    (axi_wlast),
    .axi_wvalid   (axi_wvalid),
    .axi_wready   (axi_wready),
    .axi_bid      (axi_bid),
    .axi_bresp    (axi_bresp),
    .axi_bvalid   (axi_bvalid),
    .axi_bready   (axi_bready),
    .axi_arid     (axi_arid),
    .axi_araddr   (axi_araddr),
    .axi_arlen    (axi_arlen),
    .axi_arsize   (axi_arsize),
    .axi_arburst  (axi_arburst),
    .axi_arvalid  (axi_arvalid),
    .axi_arready  (axi_arready),
    .axi_rid      (axi_rid),
    .axi_rdata    (axi_rdata),
    .axi_rresp    (axi_rresp),
    .axi_rlast    (axi_rlast),
    .axi_rvalid   (axi_rvalid),
    .axi_rready   (axi_rready),
    .ahb_sel      (ahb_sel),
    .ahb_addr     (ahb_addr),
    .ahb_trans    (ahb_trans),
    .ahb_write    (ahb_write),
    .ahb_size     (ahb_size),
    .ahb_wdata    (ahb_wdata),
    .ahb_ready    (ahb_ready),
    .ahb_rdata    (ahb_rdata),
    .ahb_readyout (ahb_readyout),
    .ahb_resp     (ahb_resp),
    .ahb_irq      (ahb_irq),
    .rck0         (rck0),
    .lane0_dq_i   (lane0_dq_i),
    .lane0_dq_o   (lane0_dq_o),
    .lane0_dq_oe  (lane0_dq_oe),
    .lane0_dqm    (lane0_dqm),
    .lane0_ck     (lane0_ck),
    .rck1         (rck1),
    .lane1_dq_i   (lane1_dq_i),
    .lane1_dq_o   (lane1_dq_o),
    .lane1_dq_oe  (lane1_dq_oe),
    .lane1_dqm    (lane1_dqm),
    .lane1_ck     (lane1_ck),
    .rck2         (rck2),
    .lane2_dq_i   (lane2_dq_i),
    .lane2_dq_o   (lane2_dq_o),
    .lane2_dq_oe  (lane2_dq_oe),
    .lane2_dqm    (lane2_dqm),
    .lane2_ck     (lane2_ck),
    .sd_cke       (sd_cke),
    .sd_cs_n      (sd_cs_n),
    .sd_ras_n     (sd_ras_n),
    .sd_cas_n     (sd_cas_n),
    .sd_we_n      (sd_we_n),
    .sd_ba        (sd_ba),
    .sd_a         (sd_a),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // ===========================================================================
  // Release 2.1, the reference
  // ===========================================================================

  logic        reference_axi_awready;
  logic        reference_axi_wready;
  logic [3:0]  reference_axi_bid;
  logic [1:0]  reference_axi_bresp;
  logic        reference_axi_bvalid;
  logic        reference_axi_arready;
  logic [3:0]  reference_axi_rid;
  logic [63:0] reference_axi_rdata;
  logic [1:0]  reference_axi_rresp;
  logic        reference_axi_rlast;
  logic        reference_axi_rvalid;
  logic [31:0] reference_ahb_rdata;
  logic        reference_ahb_readyout;
  logic        reference_ahb_resp;
  logic        reference_ahb_irq;
  logic [31:0] reference_lane0_dq_o;
  logic [3:0]  reference_lane0_dq_oe;
  logic [3:0]  reference_lane0_dqm;
  logic        reference_lane0_ck;
  logic [31:0] reference_lane1_dq_o;
  logic [3:0]  reference_lane1_dq_oe;
  logic [3:0]  reference_lane1_dqm;
  logic        reference_lane1_ck;
  logic [31:0] reference_lane2_dq_o;
  logic [3:0]  reference_lane2_dq_oe;
  logic [3:0]  reference_lane2_dqm;
  logic        reference_lane2_ck;
  logic        reference_sd_cke;
  logic        reference_sd_cs_n;
  logic        reference_sd_ras_n;
  logic        reference_sd_cas_n;
  logic        reference_sd_we_n;
  logic [1:0]  reference_sd_ba;
  logic [12:0] reference_sd_a;
  logic [7:0]  reference_scan_out;

  v21_mctl #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_release21 (
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_n),
    .clk_mem      (clk_mem),
    .rst_mem_n    (rst_mem_n),
    .hclk         (hclk),
    .hresetn      (hresetn),
    .axi_awid     (axi_awid),
    .axi_awaddr   (axi_awaddr),
    .axi_awlen    (axi_awlen),
    .axi_awsize   (axi_awsize),
    .axi_awburst  (axi_awburst),
    .axi_awvalid  (axi_awvalid),
    .axi_awready  (reference_axi_awready),
    .axi_wdata    (axi_wdata),
    .axi_wstrb    (axi_wstrb),
    .axi_wlast    (axi_wlast),
    .axi_wvalid   (axi_wvalid),
    .axi_wready   (reference_axi_wready),
    .axi_bid      (reference_axi_bid),
    .axi_bresp    (reference_axi_bresp),
    .axi_bvalid   (reference_axi_bvalid),
    .axi_bready   (axi_bready),
    .axi_arid     (axi_arid),
    .axi_araddr   (axi_araddr),
    .axi_arlen    (axi_arlen),
    .axi_arsize   (axi_arsize),
    .axi_arburst  (axi_arburst),
    .axi_arvalid  (axi_arvalid),
    .axi_arready  (reference_axi_arready),
    .axi_rid      (reference_axi_rid),
    .axi_rdata    (reference_axi_rdata),
    .axi_rresp    (reference_axi_rresp),
    .axi_rlast    (reference_axi_rlast),
    .axi_rvalid   (reference_axi_rvalid),
    .axi_rready   (axi_rready),
    .ahb_sel      (ahb_sel),
    .ahb_addr     (ahb_addr),
    .ahb_trans    (ahb_trans),
    .ahb_write    (ahb_write),
    .ahb_size     (ahb_size),
    .ahb_wdata    (ahb_wdata),
    .ahb_ready    (ahb_ready),
    .ahb_rdata    (reference_ahb_rdata),
    .ahb_readyout (reference_ahb_readyout),
    .ahb_resp     (reference_ahb_resp),
    .ahb_irq      (reference_ahb_irq),
    .rck0         (rck0),
    .lane0_dq_i   (lane0_dq_i),
    .lane0_dq_o   (reference_lane0_dq_o),
    .lane0_dq_oe  (reference_lane0_dq_oe),
    .lane0_dqm    (reference_lane0_dqm),
    .lane0_ck     (reference_lane0_ck),
    .rck1         (rck1),
    .lane1_dq_i   (lane1_dq_i),
    .lane1_dq_o   (reference_lane1_dq_o),
    .lane1_dq_oe  (reference_lane1_dq_oe),
    .lane1_dqm    (reference_lane1_dqm),
    .lane1_ck     (reference_lane1_ck),
    .rck2         (rck2),
    .lane2_dq_i   (lane2_dq_i),
    .lane2_dq_o   (reference_lane2_dq_o),
    .lane2_dq_oe  (reference_lane2_dq_oe),
    .lane2_dqm    (reference_lane2_dqm),
    .lane2_ck     (reference_lane2_ck),
    .sd_cke       (reference_sd_cke),
    .sd_cs_n      (reference_sd_cs_n),
    .sd_ras_n     (reference_sd_ras_n),
    .sd_cas_n     (reference_sd_cas_n),
    .sd_we_n      (reference_sd_we_n),
    .sd_ba        (reference_sd_ba),
    .sd_a         (reference_sd_a),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (reference_scan_out)
  );

  // ===========================================================================
  // Comparison
  // ===========================================================================

  // Both sides are sampled 1 ps after every edge of every clock, when the
  // zero-delay logic has settled. Release 2.2's gated registers load a few
  // delta cycles after release 2.1's, so a sample at the edge itself races.
  localparam int SHOWN = 20;

  longint samples    = 0;
  longint mismatches = 0;
  int     per_port [string];
  realtime last_sample = -1.0;
  string   first_mismatch = "";

  function automatic void compare_port(string port, string sampled_edge, logic [63:0] reference, logic [63:0] actual);
    if (actual !== reference) begin
      mismatches++;
      if (per_port.exists(port))
        per_port[port]++;
      else
        per_port[port] = 1;
      if (first_mismatch == "")
        first_mismatch = $sformatf("%s at %0.3f ns", port, $realtime);
      if (mismatches <= SHOWN)
        $error("LOCKSTEP MISMATCH %s at %0.3f ns after %s: release 2.1 %0h, release 2.2 %0h",
               port, $realtime, sampled_edge, reference, actual);
    end
  endfunction

  task automatic compare_outputs(string sampled_edge);
    #1ps;
    if ($realtime == last_sample)
      return;
    last_sample = $realtime;
    samples++;

    compare_port("axi_awready",  sampled_edge, reference_axi_awready,  axi_awready);
    compare_port("axi_wready",   sampled_edge, reference_axi_wready,   axi_wready);
    compare_port("axi_bid",      sampled_edge, reference_axi_bid,      axi_bid);
    compare_port("axi_bresp",    sampled_edge, reference_axi_bresp,    axi_bresp);
    compare_port("axi_bvalid",   sampled_edge, reference_axi_bvalid,   axi_bvalid);
    compare_port("axi_arready",  sampled_edge, reference_axi_arready,  axi_arready);
    compare_port("axi_rid",      sampled_edge, reference_axi_rid,      axi_rid);
    compare_port("axi_rdata",    sampled_edge, reference_axi_rdata,    axi_rdata);
    compare_port("axi_rresp",    sampled_edge, reference_axi_rresp,    axi_rresp);
    compare_port("axi_rlast",    sampled_edge, reference_axi_rlast,    axi_rlast);
    compare_port("axi_rvalid",   sampled_edge, reference_axi_rvalid,   axi_rvalid);
    compare_port("ahb_rdata",    sampled_edge, reference_ahb_rdata,    ahb_rdata);
    compare_port("ahb_readyout", sampled_edge, reference_ahb_readyout, ahb_readyout);
    compare_port("ahb_resp",     sampled_edge, reference_ahb_resp,     ahb_resp);
    compare_port("ahb_irq",      sampled_edge, reference_ahb_irq,      ahb_irq);
    compare_port("lane0_dq_o",   sampled_edge, reference_lane0_dq_o,   lane0_dq_o);
    compare_port("lane0_dq_oe",  sampled_edge, reference_lane0_dq_oe,  lane0_dq_oe);
    compare_port("lane0_dqm",    sampled_edge, reference_lane0_dqm,    lane0_dqm);
    compare_port("lane0_ck",     sampled_edge, reference_lane0_ck,     lane0_ck);
    compare_port("lane1_dq_o",   sampled_edge, reference_lane1_dq_o,   lane1_dq_o);
    compare_port("lane1_dq_oe",  sampled_edge, reference_lane1_dq_oe,  lane1_dq_oe);
    compare_port("lane1_dqm",    sampled_edge, reference_lane1_dqm,    lane1_dqm);
    compare_port("lane1_ck",     sampled_edge, reference_lane1_ck,     lane1_ck);
    compare_port("lane2_dq_o",   sampled_edge, reference_lane2_dq_o,   lane2_dq_o);
    compare_port("lane2_dq_oe",  sampled_edge, reference_lane2_dq_oe,  lane2_dq_oe);
    compare_port("lane2_dqm",    sampled_edge, reference_lane2_dqm,    lane2_dqm);
    compare_port("lane2_ck",     sampled_edge, reference_lane2_ck,     lane2_ck);
    compare_port("sd_cke",       sampled_edge, reference_sd_cke,       sd_cke);
    compare_port("sd_cs_n",      sampled_edge, reference_sd_cs_n,      sd_cs_n);
    compare_port("sd_ras_n",     sampled_edge, reference_sd_ras_n,     sd_ras_n);
    compare_port("sd_cas_n",     sampled_edge, reference_sd_cas_n,     sd_cas_n);
    compare_port("sd_we_n",      sampled_edge, reference_sd_we_n,      sd_we_n);
    compare_port("sd_ba",        sampled_edge, reference_sd_ba,        sd_ba);
    compare_port("sd_a",         sampled_edge, reference_sd_a,         sd_a);
    compare_port("scan_out",     sampled_edge, reference_scan_out,     scan_out);
  endtask

  // Sample points
  always @(posedge clk_core) compare_outputs("clk_core rise");
  always @(negedge clk_core) compare_outputs("clk_core fall");
  always @(posedge clk_mem)  compare_outputs("clk_mem rise");
  always @(negedge clk_mem)  compare_outputs("clk_mem fall");
  always @(posedge hclk)     compare_outputs("hclk rise");
  always @(negedge hclk)     compare_outputs("hclk fall");
  always @(posedge rck0)     compare_outputs("rck0 rise");
  always @(negedge rck0)     compare_outputs("rck0 fall");
  always @(posedge rck1)     compare_outputs("rck1 rise");
  always @(negedge rck1)     compare_outputs("rck1 fall");
  always @(posedge rck2)     compare_outputs("rck2 rise");
  always @(negedge rck2)     compare_outputs("rck2 fall");

  // Summary
  final begin
    $display("LOCKSTEP %0d samples, %0d mismatches", samples, mismatches);
    if (mismatches != 0) begin
      $display("LOCKSTEP first mismatch %s", first_mismatch);
      foreach (per_port[port])
        $display("LOCKSTEP port %s %0d mismatches", port, per_port[port]);
    end
  end

  // ===========================================================================
  // Gate activity in idle stretches
  // ===========================================================================

  mctl_lp_idle u_idle (
    .clk_core    (clk_core),
    .rst_core_n  (rst_core_n),
    .axi_arvalid (axi_arvalid),
    .axi_awvalid (axi_awvalid),
    .axi_wvalid  (axi_wvalid),
    .ahb_sel     (ahb_sel),
    .ahb_trans   (ahb_trans)
  );

endmodule

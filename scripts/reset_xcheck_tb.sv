// =============================================================================
// reset_xcheck_tb.sv : control outputs known after reset, from all-X
// =============================================================================

`timescale 1ns/1ps

// Release 2.1's registers, listed by reset_xcheck.py from the ECO's map
`ifdef XCHECK_LANE_DEAD
`include "lane_dead_registers.svh"
`endif

module reset_xcheck_tb;

  localparam int CONTROLS      = 28;
`ifdef XCHECK_LANE_DEAD
  localparam int ECO_REGISTERS = `LANE_DEAD_REGISTERS;
`else
  localparam int ECO_REGISTERS = 0;
`endif
  localparam int SAMPLED       = CONTROLS + ECO_REGISTERS;
  localparam int AHB_WAIT      = 64;
  localparam int SETTLE_CYCLES = 8;
  localparam int IDLE_CYCLES   = 600;
  localparam int ALONE_CYCLES  = 200;

  // ---------------------------------------------------------------------------
  // Clocks, asynchronous to each other
  // ---------------------------------------------------------------------------

  logic clk_core = 1'b0;
  logic clk_mem  = 1'b0;
  logic rck0     = 1'b0;
  logic rck1     = 1'b0;
  logic rck2     = 1'b0;
  logic hclk     = 1'b0;

  always #3.75 clk_core = ~clk_core;
  always #5.00 clk_mem  = ~clk_mem;
  always #20.0 hclk     = ~hclk;

  initial begin
    #1.3 forever #5.0 rck0 = ~rck0;
  end
  initial begin
    #2.9 forever #5.0 rck1 = ~rck1;
  end
  initial begin
    #4.1 forever #5.0 rck2 = ~rck2;
  end

  // ---------------------------------------------------------------------------
  // Design with idle inputs
  // ---------------------------------------------------------------------------

  logic        rst_core_n;
  logic        rst_mem_n;
  logic        hresetn;

  logic        axi_awready;
  logic        axi_wready;
  logic [3:0]  axi_bid;
  logic [1:0]  axi_bresp;
  logic        axi_bvalid;
  logic        axi_arready;
  logic [3:0]  axi_rid;
  logic [63:0] axi_rdata;
  logic [1:0]  axi_rresp;
  logic        axi_rlast;
  logic        axi_rvalid;
  logic [31:0] ahb_rdata;
  logic        ahb_readyout;
  logic        ahb_resp;
  logic        ahb_irq;
  logic [31:0] lane0_dq_o;
  logic [3:0]  lane0_dq_oe;
  logic [3:0]  lane0_dqm;
  logic        lane0_ck;
  logic [31:0] lane1_dq_o;
  logic [3:0]  lane1_dq_oe;
  logic [3:0]  lane1_dqm;
  logic        lane1_ck;
  logic [31:0] lane2_dq_o;
  logic [3:0]  lane2_dq_oe;
  logic [3:0]  lane2_dqm;
  logic        lane2_ck;
  logic        sd_cke;
  logic        sd_cs_n;
  logic        sd_ras_n;
  logic        sd_cas_n;
  logic        sd_we_n;
  logic [1:0]  sd_ba;
  logic [12:0] sd_a;
  logic [7:0]  scan_out;

  // AHB master, idle but for the STATUS reads of release 2.1
  logic        ahb_sel   = 1'b0;
  logic [11:0] ahb_addr  = '0;
  logic [1:0]  ahb_trans = '0;
  logic [2:0]  ahb_size  = '0;

  mctl dut (
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_n),
    .clk_mem      (clk_mem),
    .rst_mem_n    (rst_mem_n),
    .hclk         (hclk),
    .hresetn      (hresetn),
    .axi_awid     ('0),
    .axi_awaddr   ('0),
    .axi_awlen    ('0),
    .axi_awsize   ('0),
    .axi_awburst  ('0),
    .axi_awvalid  (1'b0),
    .axi_awready  (axi_awready),
    .axi_wdata    ('0),
    .axi_wstrb    ('0),
    .axi_wlast    (1'b0),
    .axi_wvalid   (1'b0),
    .axi_wready   (axi_wready),
    .axi_bid      (axi_bid),
    .axi_bresp    (axi_bresp),
    .axi_bvalid   (axi_bvalid),
    .axi_bready   (1'b1),
    .axi_arid     ('0),
    .axi_araddr   ('0),
    .axi_arlen    ('0),
    .axi_arsize   ('0),
    .axi_arburst  ('0),
    .axi_arvalid  (1'b0),
    .axi_arready  (axi_arready),
    .axi_rid      (axi_rid),
    .axi_rdata    (axi_rdata),
    .axi_rresp    (axi_rresp),
    .axi_rlast    (axi_rlast),
    .axi_rvalid   (axi_rvalid),
    .axi_rready   (1'b1),
    .ahb_sel      (ahb_sel),
    .ahb_addr     (ahb_addr),
    .ahb_trans    (ahb_trans),
    .ahb_write    (1'b0),
    .ahb_size     (ahb_size),
    .ahb_wdata    ('0),
    .ahb_ready    (1'b1),
    .ahb_rdata    (ahb_rdata),
    .ahb_readyout (ahb_readyout),
    .ahb_resp     (ahb_resp),
    .ahb_irq      (ahb_irq),
    .rck0         (rck0),
    .lane0_dq_i   ('0),
    .lane0_dq_o   (lane0_dq_o),
    .lane0_dq_oe  (lane0_dq_oe),
    .lane0_dqm    (lane0_dqm),
    .lane0_ck     (lane0_ck),
    .rck1         (rck1),
    .lane1_dq_i   ('0),
    .lane1_dq_o   (lane1_dq_o),
    .lane1_dq_oe  (lane1_dq_oe),
    .lane1_dqm    (lane1_dqm),
    .lane1_ck     (lane1_ck),
    .rck2         (rck2),
    .lane2_dq_i   ('0),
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
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      ('0),
    .scan_out     (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Control outputs
  // ---------------------------------------------------------------------------

  // Every output but the data buses (axi_rdata, axi_rid, axi_bid, ahb_rdata,
  // laneN_dq_o)
  string       names   [SAMPLED];
  logic [12:0] values  [SAMPLED];
  int          misses  [SAMPLED];
  realtime     first   [SAMPLED];
  logic        checking = 1'b0;
  int          samples  = 0;

  always_comb begin
    values[0]  = {12'b0, axi_awready};
    values[1]  = {12'b0, axi_wready};
    values[2]  = {11'b0, axi_bresp};
    values[3]  = {12'b0, axi_bvalid};
    values[4]  = {12'b0, axi_arready};
    values[5]  = {11'b0, axi_rresp};
    values[6]  = {12'b0, axi_rlast};
    values[7]  = {12'b0, axi_rvalid};
    values[8]  = {12'b0, ahb_readyout};
    values[9]  = {12'b0, ahb_resp};
    values[10] = {12'b0, ahb_irq};
    values[11] = {12'b0, sd_cke};
    values[12] = {12'b0, sd_cs_n};
    values[13] = {12'b0, sd_ras_n};
    values[14] = {12'b0, sd_cas_n};
    values[15] = {12'b0, sd_we_n};
    values[16] = {11'b0, sd_ba};
    values[17] = sd_a;
    values[18] = {9'b0, lane0_dq_oe};
    values[19] = {9'b0, lane0_dqm};
    values[20] = {12'b0, lane0_ck};
    values[21] = {9'b0, lane1_dq_oe};
    values[22] = {9'b0, lane1_dqm};
    values[23] = {12'b0, lane1_ck};
    values[24] = {9'b0, lane2_dq_oe};
    values[25] = {9'b0, lane2_dqm};
    values[26] = {12'b0, lane2_ck};
    values[27] = {5'b0, scan_out};
`ifdef XCHECK_LANE_DEAD
    `LANE_DEAD_VALUES
`endif
  end

  string control_names [CONTROLS];

  initial begin
    control_names = '{"axi_awready", "axi_wready", "axi_bresp", "axi_bvalid", "axi_arready",
                      "axi_rresp", "axi_rlast", "axi_rvalid", "ahb_readyout", "ahb_resp",
                      "ahb_irq", "sd_cke", "sd_cs_n", "sd_ras_n", "sd_cas_n", "sd_we_n",
                      "sd_ba", "sd_a", "lane0_dq_oe", "lane0_dqm", "lane0_ck", "lane1_dq_oe",
                      "lane1_dqm", "lane1_ck", "lane2_dq_oe", "lane2_dqm", "lane2_ck",
                      "scan_out"};
    foreach (control_names[index]) begin
      names[index] = control_names[index];
    end
`ifdef XCHECK_LANE_DEAD
    `LANE_DEAD_NAMES
`endif
    foreach (misses[index]) begin
      misses[index] = 0;
      first[index]  = 0;
    end
  end

  // Sampled just before every edge of every clock
  always @(clk_core or clk_mem or hclk or rck0 or rck1 or rck2) begin
    if (checking) begin
      samples++;
      for (int index = 0; index < SAMPLED; index++) begin
        if ($isunknown(values[index])) begin
          if (misses[index] == 0) begin
            first[index] = $realtime;
          end
          misses[index]++;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // STATUS reads
  // ---------------------------------------------------------------------------

  // LANE_DEAD is STATUS[9:7]. A read that is not taken (readyout stays
  // high), does not end, ends with ERROR or returns an unknown field counts
  // as a miss.
  int      status_reads  = 0;
  int      status_misses = 0;
  realtime status_first  = 0;

  task automatic read_status();
    int   waited = 0;
    logic taken;
    @(negedge hclk);
    ahb_sel   = 1'b1;
    ahb_trans = 2'b10;
    ahb_addr  = mctl_pkg::REG_STATUS;
    ahb_size  = 3'd2;
    @(negedge hclk);
    ahb_sel   = 1'b0;
    ahb_trans = 2'b00;
    taken     = (ahb_readyout === 1'b0);
    while (ahb_readyout !== 1'b1 && waited < AHB_WAIT) begin
      @(negedge hclk);
      waited++;
    end
    status_reads++;
    $display("STATUS read at %0.1f ns: taken %b, readyout %b, resp %b, word %h, LANE_DEAD %b", $realtime,
             taken, ahb_readyout, ahb_resp, ahb_rdata, ahb_rdata[9:7]);
    if (!taken || ahb_readyout !== 1'b1 || ahb_resp !== 1'b0 || $isunknown(ahb_rdata[9:7])) begin
      if (status_misses == 0) begin
        status_first = $realtime;
      end
      status_misses++;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Reset sequence
  // ---------------------------------------------------------------------------

  // All three resets from all-X, released apart; then each reset alone. The
  // step from X to 0 at time 0 is what asserts them.
  initial begin
    rst_core_n = 1'b0;
    rst_mem_n  = 1'b0;
    hresetn    = 1'b0;
    repeat (SETTLE_CYCLES) @(posedge hclk);
    rst_mem_n = 1'b1;
    repeat (3) @(posedge clk_core);
    rst_core_n = 1'b1;
    repeat (2) @(posedge clk_mem);
    hresetn = 1'b1;
    checking = 1'b1;
    repeat (IDLE_CYCLES) @(posedge clk_core);
`ifdef XCHECK_LANE_DEAD
    read_status();
`endif

    rst_mem_n = 1'b0;
    repeat (SETTLE_CYCLES) @(posedge clk_mem);
    rst_mem_n = 1'b1;
    repeat (ALONE_CYCLES) @(posedge clk_core);
`ifdef XCHECK_LANE_DEAD
    read_status();
`endif

    rst_core_n = 1'b0;
    repeat (SETTLE_CYCLES) @(posedge clk_core);
    rst_core_n = 1'b1;
    repeat (ALONE_CYCLES) @(posedge clk_core);
`ifdef XCHECK_LANE_DEAD
    read_status();
`endif

    hresetn = 1'b0;
    repeat (SETTLE_CYCLES) @(posedge hclk);
    hresetn = 1'b1;
    repeat (ALONE_CYCLES) @(posedge clk_core);
`ifdef XCHECK_LANE_DEAD
    read_status();
`endif

    // Result lines for the script that runs this bench
    checking = 1'b0;
    for (int index = 0; index < SAMPLED; index++) begin
      $display("XCHECK %s %0d %0.1f", names[index], misses[index], first[index]);
    end
`ifdef XCHECK_LANE_DEAD
    $display("XCHECK status_lane_dead %0d %0.1f", status_misses + (status_reads == 4 ? 0 : 1), status_first);
`endif
    $display("XCHECK samples %0d", samples);
    $display("XCHECK DONE");
    $finish;
  end

endmodule

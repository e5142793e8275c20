// =============================================================================
// scan_shift_tb.sv : shifts a pattern through every scan chain
// =============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int PERIOD_NS   = 40;
  localparam int MAX_CYCLES  = 65536;

  logic       shift_clock;
  logic [7:0] scan_in;
  logic [7:0] scan_out;
  logic [7:0] pattern [MAX_CYCLES];
  int         cycles;
  int         output_file;
  string      pattern_path;
  string      output_path;

  // Every clock shifts its own chains on the same pulse. Inputs other than
  // scan are held at 0, and the resets are released, as a tester holds them.
  mctl dut (
    .clk_core     (shift_clock),
    .rst_core_n   (1'b1),
    .clk_mem      (shift_clock),
    .rst_mem_n    (1'b1),
    .hclk         (shift_clock),
    .hresetn      (1'b1),
    .axi_awid     ('0),
    .axi_awaddr   ('0),
    .axi_awlen    ('0),
    .axi_awsize   ('0),
    .axi_awburst  ('0),
    .axi_awvalid  (1'b0),
    .axi_awready  (),
    .axi_wdata    ('0),
    .axi_wstrb    ('0),
    .axi_wlast    (1'b0),
    .axi_wvalid   (1'b0),
    .axi_wready   (),
    .axi_bid      (),
    .axi_bresp    (),
    .axi_bvalid   (),
    .axi_bready   (1'b0),
    .axi_arid     ('0),
    .axi_araddr   ('0),
    .axi_arlen    ('0),
    .axi_arsize   ('0),
    .axi_arburst  ('0),
    .axi_arvalid  (1'b0),
    .axi_arready  (),
    .axi_rid      (),
    .axi_rdata    (),
    .axi_rresp    (),
    .axi_rlast    (),
    .axi_rvalid   (),
    .axi_rready   (1'b0),
    .ahb_sel      (1'b0),
    .ahb_addr     ('0),
    .ahb_trans    ('0),
    .ahb_write    (1'b0),
    .ahb_size     ('0),
    .ahb_wdata    ('0),
    .ahb_ready    (1'b0),
    .ahb_rdata    (),
    .ahb_readyout (),
    .ahb_resp     (),
    .ahb_irq      (),
    .rck0         (shift_clock),
    .lane0_dq_i   ('0),
    .lane0_dq_o   (),
    .lane0_dq_oe  (),
    .lane0_dqm    (),
    .lane0_ck     (),
    .rck1         (shift_clock),
    .lane1_dq_i   ('0),
    .lane1_dq_o   (),
    .lane1_dq_oe  (),
    .lane1_dqm    (),
    .lane1_ck     (),
    .rck2         (shift_clock),
    .lane2_dq_i   ('0),
    .lane2_dq_o   (),
    .lane2_dq_oe  (),
    .lane2_dqm    (),
    .lane2_ck     (),
    .sd_cke       (),
    .sd_cs_n      (),
    .sd_ras_n     (),
    .sd_cas_n     (),
    .sd_we_n      (),
    .sd_ba        (),
    .sd_a         (),
    .scan_en      (1'b1),
    .test_mode    (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // One shift a cycle: scan_in set, rising edge, falling edge, scan_out
  // sampled. Falling-edge flops lead each chain, so both edges move data
  // one flop along.
  initial begin
    if (!$value$plusargs("pattern=%s", pattern_path) || !$value$plusargs("output=%s", output_path)
        || !$value$plusargs("cycles=%d", cycles)) begin
      $fatal(1, "scan_shift_tb: +pattern, +output and +cycles are needed");
    end
    if (cycles > MAX_CYCLES) begin
      $fatal(1, "scan_shift_tb: %0d cycles exceed %0d", cycles, MAX_CYCLES);
    end
    $readmemb(pattern_path, pattern, 0, cycles - 1);
    output_file = $fopen(output_path, "w");

    shift_clock = 1'b0;
    scan_in     = '0;
    #(PERIOD_NS);

    for (int cycle = 0; cycle < cycles; cycle++) begin
      scan_in = pattern[cycle];
      #(PERIOD_NS / 4);
      shift_clock = 1'b1;
      #(PERIOD_NS / 2);
      shift_clock = 1'b0;
      #(PERIOD_NS / 4 - 1);
      $fwrite(output_file, "%b\n", scan_out);
      #1;
    end

    $fclose(output_file);
    $finish;
  end

endmodule

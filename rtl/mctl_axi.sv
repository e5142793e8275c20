// =============================================================================
// mctl_axi.sv : AXI4 slave front end
// =============================================================================

module mctl_axi (
  input  logic        clock_gate_test,
  input  logic        clk_core,
  input  logic        core_rst_n,

  // AXI write address
  input  logic [3:0]  axi_awid,
  input  logic [27:0] axi_awaddr,
  input  logic [7:0]  axi_awlen,
  input  logic [2:0]  axi_awsize,
  input  logic [1:0]  axi_awburst,
  input  logic        axi_awvalid,
  output logic        axi_awready,

  // AXI write data
  input  logic [63:0] axi_wdata,
  input  logic [7:0]  axi_wstrb,
  input  logic        axi_wlast,
  input  logic        axi_wvalid,
  output logic        axi_wready,

  // AXI write response
  output logic [3:0]  axi_bid,
  output logic [1:0]  axi_bresp,
  output logic        axi_bvalid,
  input  logic        axi_bready,

  // AXI read address
  input  logic [3:0]  axi_arid,
  input  logic [27:0] axi_araddr,
  input  logic [7:0]  axi_arlen,
  input  logic [2:0]  axi_arsize,
  input  logic [1:0]  axi_arburst,
  input  logic        axi_arvalid,
  output logic        axi_arready,

  // AXI read data
  output logic [3:0]  axi_rid,
  output logic [63:0] axi_rdata,
  output logic [1:0]  axi_rresp,
  output logic        axi_rlast,
  output logic        axi_rvalid,
  input  logic        axi_rready,

  // Scheduler
  input  logic        sched_ready,
  output logic        aw_req_valid,
  input  logic        aw_req_ready,
  output logic [3:0]  aw_req_id,
  output logic [21:0] aw_req_line,
  input  logic [4:0]  aw_req_wbline,
  output logic        ar_req_valid,
  input  logic        ar_req_ready,
  output logic [3:0]  ar_req_id,
  output logic [21:0] ar_req_line,
  output logic [5:0]  ar_req_offset,
  output logic [7:0]  ar_req_len,
  output logic [2:0]  ar_req_size,
  output logic [1:0]  ar_req_burst,
  output logic        ar_req_bad,
  input  logic        bdone_valid,
  input  logic [4:0]  bdone_wbline,
  input  logic        bdone_err,
  output logic        bsent_valid,
  output logic [4:0]  bsent_wbline,

  // Write buffer fill
  output logic        wfill_valid,
  input  logic        wfill_ready,
  output logic [4:0]  wfill_line,
  output logic [2:0]  wfill_beat,
  output logic [63:0] wfill_data,
  output logic [7:0]  wfill_strb,
  output logic        wfill_first,
  output logic        wfill_last,

  // R register
  output logic        r_free,
  input  logic        r_load,
  input  logic [3:0]  r_id,
  input  logic [63:0] r_data,
  input  logic [1:0]  r_resp,
  input  logic        r_last
);

  localparam logic [1:0] BURST_WRAP = 2'd2;

  // ===========================================================================
  // Write address
  // ===========================================================================

  logic        aw_valid;
  logic        aw_take;
  logic [3:0]  aw_id;
  logic [21:0] aw_line;
  logic [5:0]  aw_offset;
  logic [7:0]  aw_len;
  logic [2:0]  aw_size;
  logic [1:0]  aw_burst;
  logic        aw_bad;

  mctl_axi_addr u_aw (
    .clock_gate_test (clock_gate_test),
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .enable          (sched_ready),
    .pin_valid       (axi_awvalid),
    .pin_ready       (axi_awready),
    .pin_id          (axi_awid),
    .pin_addr        (axi_awaddr),
    .pin_len         (axi_awlen),
    .pin_size        (axi_awsize),
    .pin_burst       (axi_awburst),
    .req_valid       (aw_valid),
    .req_take        (aw_take),
    .req_id          (aw_id),
    .req_line        (aw_line),
    .req_offset      (aw_offset),
    .req_len         (aw_len),
    .req_size        (aw_size),
    .req_burst       (aw_burst),
    .req_bad         (aw_bad)
  );

  // Legal bursts go to the scheduler, illegal ones are taken here
  logic wcmd_full;
  logic bqueue_full;
  logic aw_room;

  assign aw_room      = !wcmd_full && !bqueue_full;
  assign aw_req_valid = aw_valid && !aw_bad && aw_room;
  assign aw_req_id    = aw_id;
  assign aw_req_line  = aw_line;
  assign aw_take      = aw_room && aw_valid && (aw_bad || aw_req_ready);

  // ===========================================================================
  // Write data
  // ===========================================================================

  // Wrap boundary mask of the beat address (an INCR burst stays in the line)
  logic [5:0] aw_size_mask;
  logic [5:0] aw_wrap_mask;

  assign aw_size_mask = ~(6'h3F << aw_size[1:0]);
  assign aw_wrap_mask = (aw_burst == BURST_WRAP) ? ((aw_len[5:0] << aw_size[1:0]) | aw_size_mask) : 6'h3F;

  logic        w_valid;
  logic        w_pop;
  logic [63:0] w_data;
  logic [7:0]  w_strb;
  logic        w_last;
  logic        burst_done;

  mctl_axi_slice #(
    .WIDTH (73)
  ) u_w_slice (
    .clock_gate_test (clock_gate_test),
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .enable          (sched_ready),
    .in_valid        (axi_wvalid),
    .in_ready        (axi_wready),
    .in_data         ({axi_wlast, axi_wstrb, axi_wdata}),
    .out_valid       (w_valid),
    .out_ready       (w_pop),
    .out_data        ({w_last, w_strb, w_data})
  );

  mctl_axi_wbeat u_wbeat (
    .clock_gate_test (clock_gate_test),
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .cmd_push        (aw_take),
    .cmd_illegal     (aw_bad),
    .cmd_wbline      (aw_req_wbline),
    .cmd_offset      (aw_offset),
    .cmd_size        (aw_size[1:0]),
    .cmd_mask        (aw_wrap_mask),
    .cmd_full        (wcmd_full),
    .w_valid         (w_valid),
    .w_pop           (w_pop),
    .w_data          (w_data),
    .w_strb          (w_strb),
    .w_last          (w_last),
    .wfill_valid     (wfill_valid),
    .wfill_ready     (wfill_ready),
    .wfill_line      (wfill_line),
    .wfill_beat      (wfill_beat),
    .wfill_data      (wfill_data),
    .wfill_strb      (wfill_strb),
    .wfill_first     (wfill_first),
    .wfill_last      (wfill_last),
    .burst_done      (burst_done)
  );

  // ===========================================================================
  // Write response
  // ===========================================================================

  mctl_axi_bqueue u_bqueue (
    .clock_gate_test (clock_gate_test),
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .push            (aw_take),
    .push_illegal    (aw_bad),
    .push_id         (aw_id),
    .push_wbline     (aw_req_wbline),
    .full            (bqueue_full),
    .burst_done      (burst_done),
    .bdone_valid     (bdone_valid),
    .bdone_wbline    (bdone_wbline),
    .bdone_err       (bdone_err),
    .axi_bid         (axi_bid),
    .axi_bresp       (axi_bresp),
    .axi_bvalid      (axi_bvalid),
    .axi_bready      (axi_bready),
    .bsent_valid     (bsent_valid),
    .bsent_wbline    (bsent_wbline)
  );

  // ===========================================================================
  // Read address
  // ===========================================================================

  mctl_axi_addr u_ar (
    .clock_gate_test (clock_gate_test),
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .enable          (sched_ready),
    .pin_valid       (axi_arvalid),
    .pin_ready       (axi_arready),
    .pin_id          (axi_arid),
    .pin_addr        (axi_araddr),
    .pin_len         (axi_arlen),
    .pin_size        (axi_arsize),
    .pin_burst       (axi_arburst),
    .req_valid       (ar_req_valid),
    .req_take        (ar_req_valid && ar_req_ready),
    .req_id          (ar_req_id),
    .req_line        (ar_req_line),
    .req_offset      (ar_req_offset),
    .req_len         (ar_req_len),
    .req_size        (ar_req_size),
    .req_burst       (ar_req_burst),
    .req_bad         (ar_req_bad)
  );

  // ===========================================================================
  // Read data
  // ===========================================================================

  // r_free is the slice's registered ready, so no pin reaches the read path
  mctl_axi_slice #(
    .WIDTH (71)
  ) u_r_slice (
    .clock_gate_test (clock_gate_test),
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .enable          (1'b1),
    .in_valid        (r_load),
    .in_ready        (r_free),
    .in_data         ({r_last, r_resp, r_id, r_data}),
    .out_valid       (axi_rvalid),
    .out_ready       (axi_rready),
    .out_data        ({axi_rlast, axi_rresp, axi_rid, axi_rdata})
  );

  // ===========================================================================
  // Invariants
  // ===========================================================================

  // Written to pass on X, so nothing fires before the first reset edge
  r_load_needs_room : assert property (@(posedge clk_core) (r_load && !r_free) !== 1'b1);

endmodule

// =============================================================================
// mctl_eco2_logic.sv : ECO 2 logic between release 2.0's nets
// =============================================================================
//
// The same function as eco/mctl_eco2_rtl.patch, written against the nets of
// release 2.0's netlist so that it can be mapped onto the spare cells. Each
// input is a released net and each output either drives a released net in
// place of its driver or takes over some of a released net's loads; the hook
// table (eco/mctl_eco2_hooks.txt) names them. The equivalence of the ECO
// netlist with the patched RTL is what proves the two alike.

module mctl_eco2_logic (
  input  logic       clk_core,
  input  logic       core_rst_n,
  input  logic [2:0] rck,
  input  logic [2:0] lane_cal_rst_n,

  // Monitors and E0: the released AND gate of E0's pop stays, and takes each
  // lane's FIFO or its flag, and the memory reset or all three flags
  input  logic       cal_done,
  input  logic [2:0] lane_holds,
  input  logic       mem_rst_core_n,
  input  logic       beat_popped,
  output logic [2:0] lane_ready,
  output logic       pop_enable,

  // Decoder classes into E3
  input  logic [1:0] class_a_next,
  input  logic [1:0] class_b_next,
  output logic [1:0] class_a_force,
  output logic [1:0] class_b_force,

  // E3 retry bit and the return unit's bypass
  input  logic       e3_retry_next,
  input  logic       line_stopped_next,
  input  logic       line_bypass_next,
  input  logic       line_stopped,
  output logic       e3_retry_force,
  output logic       line_bypass_force,

  // Line result register
  input  logic [1:0] head_kind,
  input  logic [1:0] lres_class_next,
  input  logic [1:0] lres_source_next,
  input  logic [1:0] lres_log_class_next,
  input  logic       lres_valid,
  output logic [1:0] lres_class_force,
  output logic [1:0] lres_source_force,
  output logic [1:0] lres_log_class_force,
  output logic       lres_scrub_valid,

  // Scrub walk
  input  logic       scrub_req_valid_next,
  output logic       scrub_req_valid_force,

  // Register file
  input  logic       irq_cal_fail_next,
  input  logic [2:0] status_dead_next,
  input  logic [4:0] status_address,
  input  logic       status_mapped,
  output logic       irq_cal_fail_force,
  output logic [2:0] status_dead_force
);

  // ===========================================================================
  // Monitors
  // ===========================================================================

  logic [2:0] rck_toggle;
  logic [2:0] toggle_stage1;
  logic [2:0] toggle_core;
  logic [2:0] toggle_before;
  logic [2:0] quiet;
  logic [2:0] still;
  logic [2:0] lane_dead;
  logic [2:0] lane_dead_next;
  logic       lane_dead_any;
  logic       lane_dead_q;
  logic [2:0] lane_dead_before;
  logic       lane_dead_set;

  for (genvar lane = 0; lane < 3; lane++) begin : g_toggle
    always_ff @(posedge rck[lane] or negedge lane_cal_rst_n[lane]) begin
      if (!lane_cal_rst_n[lane]) begin
        rck_toggle[lane] <= 1'b0;
      end else begin
        rck_toggle[lane] <= !rck_toggle[lane];
      end
    end
  end

  assign still = {3{cal_done}} & ~(toggle_core ^ toggle_before);

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      toggle_stage1 <= '0;
      toggle_core   <= '0;
      toggle_before <= '0;
      quiet         <= '0;
    end else begin
      toggle_stage1 <= rck_toggle;
      toggle_core   <= toggle_stage1;
      toggle_before <= toggle_core;
      quiet         <= still;
    end
  end

  // ===========================================================================
  // E0 and the backstop
  // ===========================================================================

  logic [2:0] held;
  logic       stall;
  logic [4:0] stall_count;
  logic       stall_last;
  logic       stall_expired;

  // A mux holds the late FIFO level to one gate on the way to the pop
  for (genvar lane = 0; lane < 3; lane++) begin : g_ready
    sg13g2_mux2_1 u_ready (
      .A0 (lane_holds[lane]),
      .A1 (lane_dead[lane]),
      .S  (lane_dead[lane]),
      .X  (lane_ready[lane])
    );
  end

  assign pop_enable    = mem_rst_core_n && !(&lane_dead);
  assign stall         = (|(held & ~lane_dead)) && !beat_popped && mem_rst_core_n;
  assign stall_expired = stall && stall_last;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      held <= '0;
    end else begin
      held <= lane_holds;
    end
  end

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      stall_count <= '0;
      stall_last  <= 1'b0;
    end else if (stall) begin
      stall_count <= stall_count + 5'd1;
      stall_last  <= (stall_count == 5'd30);
    end else begin
      stall_count <= '0;
      stall_last  <= 1'b0;
    end
  end

  // ===========================================================================
  // Flags
  // ===========================================================================

  assign lane_dead_next = lane_dead | (still & quiet) | ({3{stall_expired}} & ~held & ~lane_dead);
  assign lane_dead_any  = |lane_dead;
  assign lane_dead_set  = |(lane_dead & ~lane_dead_before);

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      lane_dead        <= '0;
      lane_dead_before <= '0;
      lane_dead_q      <= 1'b0;
    end else begin
      lane_dead        <= lane_dead_next;
      lane_dead_before <= lane_dead;
      lane_dead_q      <= lane_dead_any;
    end
  end

  // ===========================================================================
  // LOST
  // ===========================================================================

  logic lres_lost;
  logic lost_logged;

  assign class_a_force         = lane_dead_any ? 2'b10 : class_a_next;
  assign class_b_force         = lane_dead_any ? 2'b10 : class_b_next;
  assign e3_retry_force        = e3_retry_next || (lane_dead_any && !line_stopped_next);
  assign line_bypass_force     = line_bypass_next && !lane_dead_any;
  assign lres_class_force      = (lane_dead_q && (head_kind == 2'b00) && !line_stopped) ? 2'b00 : lres_class_next;
  assign lres_source_force     = lane_dead_q ? 2'b00 : lres_source_next;
  assign lres_log_class_force  = lane_dead_q ? 2'b10 : lres_log_class_next;
  assign lres_scrub_valid      = lres_valid && !(lres_lost && lost_logged);
  assign scrub_req_valid_force = scrub_req_valid_next && !lane_dead_any;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      lres_lost   <= 1'b0;
      lost_logged <= 1'b0;
    end else begin
      lres_lost   <= lane_dead_q;
      lost_logged <= lost_logged || (lres_valid && lres_lost);
    end
  end

  // ===========================================================================
  // STATUS[9:7] and the CAL_FAIL event
  // ===========================================================================

  logic status_select;

  assign status_select      = status_mapped && (status_address == 5'b00010);
  assign status_dead_force  = status_dead_next | ({3{status_select}} & lane_dead);
  assign irq_cal_fail_force = irq_cal_fail_next || lane_dead_set;

endmodule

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
  logic [2:0] quiet_twice;
  logic [2:0] still;
  logic [2:0] lane_dead;
  logic [2:0] lane_dead_next;
  logic       lane_dead_any;
  logic       lane_dead_decoder;
  logic       lane_dead_return;
  logic       lane_dead_line;
  logic       lane_dead_seen;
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
      quiet_twice   <= '0;
    end else begin
      toggle_stage1 <= rck_toggle;
      toggle_core   <= toggle_stage1;
      toggle_before <= toggle_core;
      quiet         <= still;
      quiet_twice   <= still & quiet;
    end
  end

  // ===========================================================================
  // E0 and the backstop
  // ===========================================================================

  logic [2:0] held;
  logic       stall;
  logic       stall_q;
  logic [2:0] empty_q;
  logic [2:0] backstop_dead_q;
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
  assign stall_expired = stall_q && stall_last;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      held            <= '0;
      stall_q         <= 1'b0;
      empty_q         <= '0;
      backstop_dead_q <= '0;
    end else begin
      held            <= lane_holds;
      stall_q         <= stall;
      empty_q         <= ~held & ~lane_dead;
      backstop_dead_q <= {3{stall_expired}} & empty_q;
    end
  end

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      stall_count <= '0;
      stall_last  <= 1'b0;
    end else if (stall_q) begin
      // Linear feedback count: state 24 is 29 steps from zero
      stall_count <= {stall_count[3:0], !(stall_count[4] ^ stall_count[2])};
      stall_last  <= (stall_count == 5'd24);
    end else begin
      stall_count <= '0;
      stall_last  <= 1'b0;
    end
  end

  // ===========================================================================
  // Flags
  // ===========================================================================

  assign lane_dead_next = lane_dead | quiet_twice | backstop_dead_q;
  assign lane_dead_any  = |lane_dead;
  assign lane_dead_set  = |(lane_dead & ~lane_dead_before);

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      lane_dead        <= '0;
      lane_dead_before <= '0;
    end else begin
      lane_dead        <= lane_dead_next;
      lane_dead_before <= lane_dead;
    end
  end

  // ===========================================================================
  // LOST
  // ===========================================================================

  // Each released register whose D changes takes one mux beside it: its
  // released next state passes A0 to X, and the ECO's early signals drive the
  // select and A1 (A1 is the value forced while the select is 1)
  logic lres_lost;
  logic lost_logged;
  logic decoder_live;
  logic return_live;
  logic request_live;
  logic lost_unstopped;
  logic status_select;
  logic [2:0] status_dead;
  logic lres_axi_lost;

  // The delayed flag, one copy beside each unit that reads it; instances
  // keep the copies from being merged
  sg13g2_dfrbpq_1 lane_dead_decoder_copy (.CLK(clk_core), .RESET_B(core_rst_n), .D(lane_dead_any), .Q(lane_dead_decoder));
  sg13g2_dfrbpq_1 lane_dead_return_copy  (.CLK(clk_core), .RESET_B(core_rst_n), .D(lane_dead_any), .Q(lane_dead_return));
  sg13g2_dfrbpq_1 lane_dead_seen_copy    (.CLK(clk_core), .RESET_B(core_rst_n), .D(lane_dead_any), .Q(lane_dead_seen));

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      lane_dead_line <= 1'b0;
    end else begin
      lane_dead_line <= lane_dead_return;
    end
  end

  assign decoder_live   = !lane_dead_decoder;
  assign return_live    = !lane_dead_return;
  assign request_live   = !lane_dead_seen;
  assign lost_unstopped = lane_dead_return && !line_stopped_next;
  assign lres_axi_lost  = lane_dead_line && (head_kind == 2'b00) && !line_stopped;
  assign status_select  = status_mapped && (status_address == 5'b00010);
  assign status_dead    = {3{status_select}} & lane_dead;

  // Decoder classes into E3: DE (2'b10) while a lane is dead
  sg13g2_mux2_1 u_class_a1 (.A0(class_a_next[1]), .A1(lane_dead_decoder), .S(lane_dead_decoder), .X(class_a_force[1]));
  sg13g2_mux2_1 u_class_a0 (.A0(class_a_next[0]), .A1(decoder_live),      .S(lane_dead_decoder), .X(class_a_force[0]));
  sg13g2_mux2_1 u_class_b1 (.A0(class_b_next[1]), .A1(lane_dead_decoder), .S(lane_dead_decoder), .X(class_b_force[1]));
  sg13g2_mux2_1 u_class_b0 (.A0(class_b_next[0]), .A1(decoder_live),      .S(lane_dead_decoder), .X(class_b_force[0]));

  // E3 retry bit, the return unit's bypass and the scrub request
  sg13g2_mux2_1 u_retry   (.A0(e3_retry_next),        .A1(lost_unstopped), .S(lost_unstopped), .X(e3_retry_force));
  sg13g2_mux2_1 u_bypass  (.A0(line_bypass_next),     .A1(return_live),    .S(lane_dead_return), .X(line_bypass_force));
  sg13g2_mux2_1 u_request (.A0(scrub_req_valid_next), .A1(request_live),   .S(lane_dead_seen),   .X(scrub_req_valid_force));

  // Line result register
  assign lres_class_force      = lres_axi_lost ? 2'b00 : lres_class_next;
  assign lres_source_force     = lane_dead_line ? 2'b00 : lres_source_next;
  assign lres_log_class_force  = lane_dead_line ? 2'b10 : lres_log_class_next;
  assign lres_scrub_valid      = lres_valid && !(lres_lost && lost_logged);

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      lres_lost   <= 1'b0;
      lost_logged <= 1'b0;
    end else begin
      lres_lost   <= lane_dead_line;
      lost_logged <= lost_logged || (lres_valid && lres_lost);
    end
  end

  // ===========================================================================
  // STATUS[9:7] and the CAL_FAIL event
  // ===========================================================================

  for (genvar lane = 0; lane < 3; lane++) begin : g_status
    sg13g2_mux2_1 u_status (.A0(status_dead_next[lane]), .A1(status_dead[lane]), .S(status_dead[lane]),
                            .X(status_dead_force[lane]));
  end

  assign irq_cal_fail_force = irq_cal_fail_next || lane_dead_set;

endmodule

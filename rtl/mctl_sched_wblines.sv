// =============================================================================
// mctl_sched_wblines.sv : write-buffer line allocation and release
// =============================================================================

module mctl_sched_wblines
  import mctl_pkg::*;
(
  input  logic                 clk_core,
  input  logic                 core_rst_n,

  // Allocation
  input  logic                 allocate,
  input  logic                 allocate_axi,
  output logic                 available,
  output logic [WBL_W-1:0]     available_line,

  // Release events
  input  logic                 bsent_valid,
  input  logic [WBL_W-1:0]     bsent_wbline,
  input  logic                 driven_valid,
  input  logic [WBL_W-1:0]     driven_wbline,
  input  logic                 cancel_valid,
  input  logic [WBL_W-1:0]     cancel_wbline,

  output logic [2**WBL_W-1:0]  line_busy
);

  localparam int LINES = 2**WBL_W;

  logic [LINES-1:0] wait_b;
  logic [LINES-1:0] wait_drive;
  logic [LINES-1:0] allocate_select;
  logic [LINES-1:0] bsent_select;
  logic [LINES-1:0] driven_select;
  logic [LINES-1:0] cancel_select;
  logic [LINES-1:0] candidates;
  logic [WBL_W-1:0] candidate_line;
  logic             candidate_found;

  // Event decode
  always_comb begin
    for (int k = 0; k < LINES; k++) begin
      allocate_select[k] = allocate & (available_line == WBL_W'(k));
      bsent_select[k]    = bsent_valid & (bsent_wbline == WBL_W'(k));
      driven_select[k]   = driven_valid & (driven_wbline == WBL_W'(k));
      cancel_select[k]   = cancel_valid & (cancel_wbline == WBL_W'(k));
    end
  end

  // Line state
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      wait_b     <= '0;
      wait_drive <= '0;
    end else begin
      for (int k = 0; k < LINES; k++) begin
        if (allocate_select[k]) begin
          wait_b[k]     <= allocate_axi;
          wait_drive[k] <= 1'b1;
        end else begin
          if (bsent_select[k]) begin
            wait_b[k] <= 1'b0;
          end
          if (driven_select[k] || cancel_select[k]) begin
            wait_drive[k] <= 1'b0;
          end
        end
      end
    end
  end

  assign line_busy = wait_b | wait_drive;

  // Next free line, one cycle ahead
  // The line handed out in this cycle is masked, because its state only
  // changes at the next edge.
  always_comb begin
    candidates      = ~line_busy & ~allocate_select;
    candidate_found = |candidates;
    candidate_line  = '0;
    for (int k = LINES - 1; k >= 0; k--) begin
      if (candidates[k]) begin
        candidate_line = WBL_W'(k);
      end
    end
  end

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      available      <= 1'b0;
      available_line <= '0;
    end else begin
      available      <= candidate_found;
      available_line <= candidate_line;
    end
  end

  // Release rules
  bsent_for_waiting_line : assert property (
    @(posedge clk_core)
    (bsent_valid && !wait_b[bsent_wbline]) !== 1'b1);

  driven_release_for_waiting_line : assert property (
    @(posedge clk_core)
    (driven_valid && !wait_drive[driven_wbline]) !== 1'b1);

  cancel_release_for_waiting_line : assert property (
    @(posedge clk_core)
    (cancel_valid && !wait_drive[cancel_wbline]) !== 1'b1);

  no_allocation_of_busy_line : assert property (
    @(posedge clk_core)
    (allocate && !(available && !line_busy[available_line])) !== 1'b1);

endmodule

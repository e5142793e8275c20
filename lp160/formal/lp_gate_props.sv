// =============================================================================
// lp_gate_props.sv : invariants and assumptions of the release 2.2 copy
// =============================================================================

// The assertions are checked by every task that elaborates them and serve the
// induction as hypotheses. The assumptions are the environment of a task,
// and each says where it comes from.

// -----------------------------------------------------------------------------
// SRAM read data registers
// -----------------------------------------------------------------------------

// Between the edge after a read and the next read the register already holds
// the macro output, so a closed gate loses nothing
module lp_rdata_props #(
  parameter int WIDTH = 32
) (
  input logic             wake,
  input logic             read_done,
  input logic [WIDTH-1:0] rdata,
  input logic [WIDTH-1:0] dout
);

  always_comb begin
    if (!wake && !read_done) begin
      assert (rdata == dout);
    end
  end

endmodule

bind mctl_sram_1p_256x16 lp_rdata_props #(.WIDTH(16)) u_lp_props (
  .wake      (rdata_wake),
  .read_done (read_done),
  .rdata     (rdata),
  .dout      (dout)
);

bind mctl_sram_1p_256x48 lp_rdata_props #(.WIDTH(48)) u_lp_props (
  .wake      (rdata_wake),
  .read_done (read_done),
  .rdata     (rdata),
  .dout      (dout)
);

bind mctl_sram_2p_256x16 lp_rdata_props #(.WIDTH(16)) u_lp_a_props (
  .wake      (a_rdata_wake),
  .read_done (a_read_done),
  .rdata     (a_rdata),
  .dout      (a_dout)
);

bind mctl_sram_2p_256x16 lp_rdata_props #(.WIDTH(16)) u_lp_b_props (
  .wake      (b_rdata_wake),
  .read_done (b_read_done),
  .rdata     (b_rdata),
  .dout      (b_dout)
);

bind mctl_sram_2p_256x32 lp_rdata_props #(.WIDTH(32)) u_lp_a_props (
  .wake      (a_rdata_wake),
  .read_done (a_read_done),
  .rdata     (a_rdata),
  .dout      (a_dout)
);

bind mctl_sram_2p_256x32 lp_rdata_props #(.WIDTH(32)) u_lp_b_props (
  .wake      (b_rdata_wake),
  .read_done (b_read_done),
  .rdata     (b_rdata),
  .dout      (b_dout)
);

// -----------------------------------------------------------------------------
// Scheduler entries
// -----------------------------------------------------------------------------

// Release 2.1 moves an unused state code to STATE_WAIT_DATA on every edge,
// and the closed state gate does not. No such code is reachable.
module lp_sched_props #(
  parameter int QUEUE_DEPTH = 16
) (
  input logic [2:0] entry_state [QUEUE_DEPTH]
);

  always_comb begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      assert (entry_state[i] <= 3'd4);
    end
  end

endmodule

bind mctl_sched lp_sched_props #(.QUEUE_DEPTH(QUEUE_DEPTH)) u_lp_props (.*);

// -----------------------------------------------------------------------------
// Return buffer head copies
// -----------------------------------------------------------------------------

// The head copies follow the slot at head, so a closed generator gate misses
// no change of them
module lp_return_props (
  input logic [4:0]  head,
  input logic [21:0] head_param,
  input logic [3:0]  head_count,
  input logic [7:0]  head_errors,
  input logic [21:0] param       [32],
  input logic [3:0]  ready_count [32],
  input logic [7:0]  error_beats [32]
);

  always_comb begin
    assert (head_param == param[head]);
    assert (head_count == ready_count[head]);
    assert (head_errors == error_beats[head]);
  end

endmodule

bind mctl_rpath_return lp_return_props u_lp_props (.*);

// -----------------------------------------------------------------------------
// Write path inputs from the read path
// -----------------------------------------------------------------------------

// Assumed here: a decoder-side data write comes three edges after its own
// tag access, with no core reset between. The rpath task asserts it of its
// outputs (lp_rpath_props below), to its bound only. A core reset also
// clears the read path's decoder, since xing_rst_n includes it.
module lp_wpath_props (
  input logic [2:0] merge_read_pending,
  input logic [2:0] scrub_set_pending,
  input logic       dside_wr
);

  always_comb begin
    assume (!dside_wr || merge_read_pending[2] || scrub_set_pending[2]);
  end

endmodule

bind mctl_wpath lp_wpath_props u_lp_props (.*);

// -----------------------------------------------------------------------------
// Read path outputs to the write path
// -----------------------------------------------------------------------------

module lp_rpath_props (
  input logic       clk_core,
  input logic       core_rst_n,
  input logic       xing_rst_n,
  input logic       rtag_valid,
  input logic       rtag_full,
  input logic [1:0] rtag_kind,
  input logic       dside_tag_rd,
  input logic       dside_tag_set,
  input logic       dside_wr
);

  // The scheduler sends the three tag kinds alone and never a tag while
  // the tags are full
  always_comb begin
    assume (rtag_kind != 2'd3);
    assume (!(rtag_valid && rtag_full));
  end

  logic [2:0] access_history;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      access_history <= '0;
    end else begin
      access_history <= {access_history[1:0], dside_tag_rd || dside_tag_set};
    end
  end

  // mctl drives xing_rst_n as core_rst_n with the crossing hold
  always_comb begin
    assume (core_rst_n || !xing_rst_n);
  end

  always_comb begin
    assert (!dside_wr || access_history[2]);
  end

endmodule

bind mctl_rpath lp_rpath_props u_lp_props (.*);

// =============================================================================
// mctl_lp_idle.sv : gated clock edges in idle stretches
// =============================================================================

module mctl_lp_idle (
  input logic       clk_core,
  input logic       rst_core_n,
  input logic       axi_arvalid,
  input logic       axi_awvalid,
  input logic       axi_wvalid,
  input logic       ahb_sel,
  input logic [1:0] ahb_trans
);

  import mctl_lp_gate_list_pkg::*;

  localparam int SLOTS = (GATES > 0) ? GATES : 1;

  // Edge counts of each listed gate, reached in release 2.2
  mctl_lp_gate_edges u_edges ();

  // ===========================================================================
  // Idle cycles
  // ===========================================================================

  // A cycle is idle when the clk_core edge that starts it samples no AXI
  // valid and no AHB transfer, after the first release of rst_core_n. X on
  // a valid counts as busy.
  int      min_cycles = 64;
  bit      released   = 1'b0;
  bit      quiet;

  longint  previous   [SLOTS];
  longint  run_edges  [SLOTS];
  longint  idle_edges [SLOTS];
  longint  run_cycles   = 0;
  realtime run_start    = 0.0;
  longint  stretches    = 0;
  longint  idle_cycles  = 0;
  realtime idle_ns      = 0.0;
  longint  longest      = 0;

  initial begin
    void'($value$plusargs("idle_cycles=%d", min_cycles));
    for (int gate = 0; gate < SLOTS; gate++) begin
      previous[gate]   = 0;
      run_edges[gate]  = 0;
      idle_edges[gate] = 0;
    end
  end

  always @(posedge rst_core_n)
    released = 1'b1;

  // ===========================================================================
  // Stretches
  // ===========================================================================

  function automatic void close_run(realtime now);
    if (run_cycles >= min_cycles) begin
      stretches++;
      idle_cycles += run_cycles;
      idle_ns     += now - run_start;
      if (run_cycles > longest)
        longest = run_cycles;
      for (int gate = 0; gate < SLOTS; gate++)
        idle_edges[gate] += run_edges[gate];
    end
    run_cycles = 0;
    for (int gate = 0; gate < SLOTS; gate++)
      run_edges[gate] = 0;
  endfunction

  // The edges of a cycle are counted 1 ps after its clk_core edge, when the
  // gated clocks of that edge have risen.
  always @(posedge clk_core) begin
    quiet = released && rst_core_n === 1'b1
            && axi_arvalid === 1'b0 && axi_awvalid === 1'b0 && axi_wvalid === 1'b0
            && !(ahb_sel !== 1'b0 && ahb_trans[1] !== 1'b0);
    if (quiet && run_cycles == 0)
      run_start = $realtime;
    #1ps;
    if (quiet) begin
      run_cycles++;
      for (int gate = 0; gate < GATES; gate++)
        run_edges[gate] += u_edges.edges[gate] - previous[gate];
    end else begin
      close_run($realtime - 1ps);
    end
    for (int gate = 0; gate < GATES; gate++)
      previous[gate] = u_edges.edges[gate];
  end

  // ===========================================================================
  // Summary
  // ===========================================================================

  final begin
    close_run($realtime);
    $display("ACTIVITY stretches %0d cycles %0d ns %0.1f longest %0d minimum %0d",
             stretches, idle_cycles, idle_ns, longest, min_cycles);
    for (int gate = 0; gate < GATES; gate++)
      $display("ACTIVITY gate %s edges %0d of %0d", GATE_PATHS[gate], idle_edges[gate], u_edges.edges[gate]);
  end

endmodule

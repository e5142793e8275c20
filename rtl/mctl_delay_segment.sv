// =============================================================================
// mctl_delay_segment.sv : tapped buffer chain with a 32-to-1 tap select
// =============================================================================

module mctl_delay_segment (
  input  logic       in,
  input  logic [4:0] select,
  output logic       out
);

  // ---------------------------------------------------------------------------
  // Buffer chain
  // ---------------------------------------------------------------------------

  // Tap i is the output of stage i, tap 0 the input. The last stage drives
  // nothing and loads tap 31 as every other tap is loaded.
  logic [32:0] tap;

  assign tap[0] = in;

  for (genvar stage = 0; stage < 32; stage++) begin : u_stage
    sg13g2_buf_1 u_cell (
      .A (tap[stage]),
      .X (tap[stage + 1])
    );
  end

  // ---------------------------------------------------------------------------
  // Tap select tree
  // ---------------------------------------------------------------------------

  // Heap order: node 1 is the output and nodes 32 to 63 are the taps. Node i
  // passes node 2i when its level's select bit is 0 and node 2i + 1 when it is 1.
  logic [63:1] node;

  assign node[63:32] = tap[31:0];

  for (genvar level = 0; level < 5; level++) begin : u_level
    for (genvar mux = 0; mux < (16 >> level); mux++) begin : u_mux
      localparam int INDEX = (16 >> level) + mux;
      sg13g2_mux2_1 u_cell (
        .A0 (node[2 * INDEX]),
        .A1 (node[2 * INDEX + 1]),
        .S  (select[level]),
        .X  (node[INDEX])
      );
    end
  end

  assign out = node[1];

endmodule

// =============================================================================
// mctl_delay_segment.sv : tapped buffer chain with a 64-to-1 tap select
// =============================================================================

module mctl_delay_segment (
  input  logic       in,
  input  logic [5:0] select,
  output logic       out
);

  // ---------------------------------------------------------------------------
  // Buffer chain
  // ---------------------------------------------------------------------------

  // Tap 0 is the input and tap k the output of stage k
  logic [63:0] tap;

  assign tap[0] = in;

  for (genvar stage = 1; stage < 64; stage++) begin : u_stage
    sg13g2_buf_1 u_cell (
      .A (tap[stage - 1]),
      .X (tap[stage])
    );
  end

  // ---------------------------------------------------------------------------
  // Tap select tree
  // ---------------------------------------------------------------------------

  // Node 0 is the output, nodes 1 to 4 the second level, 5 to 20 the first
  // level and 21 to 84 the taps. Node i passes one of nodes 4i + 1 to 4i + 4.
  logic [84:0] node;

  assign node[84:21] = tap;

  for (genvar level = 0; level < 3; level++) begin : u_level
    localparam int COUNT = 16 >> (2 * level);
    localparam int FIRST = (COUNT - 1) / 3;

    for (genvar mux = 0; mux < COUNT; mux++) begin : u_mux
      localparam int INDEX = FIRST + mux;

      sg13g2_mux4_1 u_cell (
        .A0 (node[4 * INDEX + 1]),
        .A1 (node[4 * INDEX + 2]),
        .A2 (node[4 * INDEX + 3]),
        .A3 (node[4 * INDEX + 4]),
        .S0 (select[2 * level]),
        .S1 (select[2 * level + 1]),
        .X  (node[INDEX])
      );
    end
  end

  assign out = node[0];

endmodule

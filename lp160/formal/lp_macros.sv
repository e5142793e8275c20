// =============================================================================
// lp_macros.sv : SRAM macro models and kit cells for the formal runs
// =============================================================================

// -----------------------------------------------------------------------------
// Macro port
// -----------------------------------------------------------------------------

// Contents are not modelled. The read data takes the value of a black box,
// which the miter makes an input shared by both copies, and holds until the
// next read, as the macro's output does. A plain undriven net would be
// folded to zero before the miter could expose it. This is sound only while both copies make the same
// accesses, so the views below are compared: a write with no mask bit set is
// no access, and address and data count only where they take effect.
module lp_macro_port #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             men,
  input  logic             wen,
  input  logic             ren,
  input  logic [7:0]       addr,
  input  logic [WIDTH-1:0] din,
  input  logic [WIDTH-1:0] bm,
  output logic [WIDTH-1:0] dout
);

  logic [63:0] read_value;

  lp_read_value u_read_value (
    .value (read_value)
  );

  always_ff @(posedge clk) begin
    if (men && ren) begin
      dout <= read_value[WIDTH-1:0];
    end
  end

  // Effects
  (* keep *) logic             view_read;
  (* keep *) logic [7:0]       view_read_addr;
  (* keep *) logic [WIDTH-1:0] view_write_mask;
  (* keep *) logic [7:0]       view_write_addr;
  (* keep *) logic [WIDTH-1:0] view_write_data;

  assign view_read       = men && ren;
  assign view_read_addr  = view_read ? addr : 8'd0;
  assign view_write_mask = (men && wen) ? bm : '0;
  assign view_write_addr = (view_write_mask != '0) ? addr : 8'd0;
  assign view_write_data = din & view_write_mask;

endmodule

(* blackbox *)
module lp_read_value (
  output logic [63:0] value
);
endmodule

// -----------------------------------------------------------------------------
// SRAM macros
// -----------------------------------------------------------------------------

module RM_IHPSG13_1P_256x16_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [7:0]  A_ADDR,
  input  logic [15:0] A_DIN,
  input  logic        A_DLY,
  output logic [15:0] A_DOUT,
  input  logic [15:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [7:0]  A_BIST_ADDR,
  input  logic [15:0] A_BIST_DIN,
  input  logic [15:0] A_BIST_BM
);

  lp_macro_port #(.WIDTH(16)) u_port_a (
    .clk   (A_CLK),
    .men   (A_MEN),
    .wen   (A_WEN),
    .ren   (A_REN),
    .addr  (A_ADDR),
    .din   (A_DIN),
    .bm    (A_BM),
    .dout  (A_DOUT)
  );

endmodule

module RM_IHPSG13_1P_256x48_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [7:0]  A_ADDR,
  input  logic [47:0] A_DIN,
  input  logic        A_DLY,
  output logic [47:0] A_DOUT,
  input  logic [47:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [7:0]  A_BIST_ADDR,
  input  logic [47:0] A_BIST_DIN,
  input  logic [47:0] A_BIST_BM
);

  lp_macro_port #(.WIDTH(48)) u_port_a (
    .clk   (A_CLK),
    .men   (A_MEN),
    .wen   (A_WEN),
    .ren   (A_REN),
    .addr  (A_ADDR),
    .din   (A_DIN),
    .bm    (A_BM),
    .dout  (A_DOUT)
  );

endmodule

module RM_IHPSG13_2P_256x16_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [7:0]  A_ADDR,
  input  logic [15:0] A_DIN,
  input  logic        A_DLY,
  output logic [15:0] A_DOUT,
  input  logic [15:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [7:0]  A_BIST_ADDR,
  input  logic [15:0] A_BIST_DIN,
  input  logic [15:0] A_BIST_BM,
  input  logic        B_CLK,
  input  logic        B_MEN,
  input  logic        B_WEN,
  input  logic        B_REN,
  input  logic [7:0]  B_ADDR,
  input  logic [15:0] B_DIN,
  input  logic        B_DLY,
  output logic [15:0] B_DOUT,
  input  logic [15:0] B_BM,
  input  logic        B_BIST_CLK,
  input  logic        B_BIST_EN,
  input  logic        B_BIST_MEN,
  input  logic        B_BIST_WEN,
  input  logic        B_BIST_REN,
  input  logic [7:0]  B_BIST_ADDR,
  input  logic [15:0] B_BIST_DIN,
  input  logic [15:0] B_BIST_BM
);

  lp_macro_port #(.WIDTH(16)) u_port_a (
    .clk   (A_CLK),
    .men   (A_MEN),
    .wen   (A_WEN),
    .ren   (A_REN),
    .addr  (A_ADDR),
    .din   (A_DIN),
    .bm    (A_BM),
    .dout  (A_DOUT)
  );

  lp_macro_port #(.WIDTH(16)) u_port_b (
    .clk   (B_CLK),
    .men   (B_MEN),
    .wen   (B_WEN),
    .ren   (B_REN),
    .addr  (B_ADDR),
    .din   (B_DIN),
    .bm    (B_BM),
    .dout  (B_DOUT)
  );

endmodule

module RM_IHPSG13_2P_256x32_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [7:0]  A_ADDR,
  input  logic [31:0] A_DIN,
  input  logic        A_DLY,
  output logic [31:0] A_DOUT,
  input  logic [31:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [7:0]  A_BIST_ADDR,
  input  logic [31:0] A_BIST_DIN,
  input  logic [31:0] A_BIST_BM,
  input  logic        B_CLK,
  input  logic        B_MEN,
  input  logic        B_WEN,
  input  logic        B_REN,
  input  logic [7:0]  B_ADDR,
  input  logic [31:0] B_DIN,
  input  logic        B_DLY,
  output logic [31:0] B_DOUT,
  input  logic [31:0] B_BM,
  input  logic        B_BIST_CLK,
  input  logic        B_BIST_EN,
  input  logic        B_BIST_MEN,
  input  logic        B_BIST_WEN,
  input  logic        B_BIST_REN,
  input  logic [7:0]  B_BIST_ADDR,
  input  logic [31:0] B_BIST_DIN,
  input  logic [31:0] B_BIST_BM
);

  lp_macro_port #(.WIDTH(32)) u_port_a (
    .clk   (A_CLK),
    .men   (A_MEN),
    .wen   (A_WEN),
    .ren   (A_REN),
    .addr  (A_ADDR),
    .din   (A_DIN),
    .bm    (A_BM),
    .dout  (A_DOUT)
  );

  lp_macro_port #(.WIDTH(32)) u_port_b (
    .clk   (B_CLK),
    .men   (B_MEN),
    .wen   (B_WEN),
    .ren   (B_REN),
    .addr  (B_ADDR),
    .din   (B_DIN),
    .bm    (B_BM),
    .dout  (B_DOUT)
  );

endmodule

// -----------------------------------------------------------------------------
// Kit cells of the delay lines and the forwarded clocks
// -----------------------------------------------------------------------------

(* blackbox *)
module sg13g2_buf_1 (
  input  logic A,
  output logic X
);
endmodule

(* blackbox *)
module sg13g2_mux2_1 (
  input  logic A0,
  input  logic A1,
  input  logic S,
  output logic X
);
endmodule

(* blackbox *)
module sg13g2_mux4_1 (
  input  logic A0,
  input  logic A1,
  input  logic A2,
  input  logic A3,
  input  logic S0,
  input  logic S1,
  output logic X
);
endmodule

(* blackbox *)
module sg13g2_tiehi (
  output logic L_HI
);
endmodule

(* blackbox *)
module sg13g2_tielo (
  output logic L_LO
);
endmodule

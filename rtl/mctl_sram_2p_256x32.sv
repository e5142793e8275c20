// =============================================================================
// mctl_sram_2p_256x32.sv : two-port 32-bit SRAM with registered read data
// =============================================================================

module mctl_sram_2p_256x32 (
  input  logic         a_clk,
  input  logic         a_rst_n,
  input  logic         a_en,
  input  logic         a_write,
  input  logic [7:0]   a_addr,
  input  logic [31:0]  a_wdata,
  input  logic [31:0]  a_bmask,
  output logic [31:0]  a_rdata,

  input  logic         b_clk,
  input  logic         b_rst_n,
  input  logic         b_en,
  input  logic         b_write,
  input  logic [7:0]   b_addr,
  input  logic [31:0]  b_wdata,
  input  logic [31:0]  b_bmask,
  output logic [31:0]  b_rdata
);

  logic [31:0] a_dout;
  logic [31:0] b_dout;

  // Read data registered at the macro pins
  always_ff @(posedge a_clk or negedge a_rst_n) begin
    if (!a_rst_n) begin
      a_rdata <= '0;
    end else begin
      a_rdata <= a_dout;
    end
  end

  always_ff @(posedge b_clk or negedge b_rst_n) begin
    if (!b_rst_n) begin
      b_rdata <= '0;
    end else begin
      b_rdata <= b_dout;
    end
  end

  // Delay select tied high, as the macro datasheet asks
  RM_IHPSG13_2P_256x32_c2_bm_bist u_ram (
    .A_CLK       (a_clk),
    .A_MEN       (a_en),
    .A_WEN       (a_en & a_write),
    .A_REN       (a_en & ~a_write),
    .A_ADDR      (a_addr),
    .A_DIN       (a_wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (a_dout),
    .A_BM        (a_bmask),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  ('0),
    .A_BIST_BM   ('0),
    .B_CLK       (b_clk),
    .B_MEN       (b_en),
    .B_WEN       (b_en & b_write),
    .B_REN       (b_en & ~b_write),
    .B_ADDR      (b_addr),
    .B_DIN       (b_wdata),
    .B_DLY       (1'b1),
    .B_DOUT      (b_dout),
    .B_BM        (b_bmask),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (8'd0),
    .B_BIST_DIN  ('0),
    .B_BIST_BM   ('0)
  );

endmodule

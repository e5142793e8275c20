// =============================================================================
// mctl_sram_1p_256x16.sv : single-port 16-bit SRAM with registered read data
// =============================================================================

module mctl_sram_1p_256x16 (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         en,
  input  logic         write,
  input  logic [7:0]   addr,
  input  logic [15:0]  wdata,
  input  logic [15:0]  bmask,
  output logic [15:0]  rdata
);

  logic [15:0] dout;

  // Read data registered at the macro pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rdata <= '0;
    end else begin
      rdata <= dout;
    end
  end

  // Delay select tied high, as the macro datasheet asks
  RM_IHPSG13_1P_256x16_c2_bm_bist u_ram (
    .A_CLK       (clk),
    .A_MEN       (en),
    .A_WEN       (en & write),
    .A_REN       (en & ~write),
    .A_ADDR      (addr),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        (bmask),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  ('0),
    .A_BIST_BM   ('0)
  );

endmodule

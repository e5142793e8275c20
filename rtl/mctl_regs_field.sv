// =============================================================================
// mctl_regs_field.sv : read-write register with byte enables
// =============================================================================

module mctl_regs_field #(
  parameter logic [31:0] MASK        = 32'hFFFF_FFFF,
  parameter logic [31:0] RESET_VALUE = 32'h0000_0000
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        write,
  input  logic [3:0]  strobe,
  input  logic [31:0] wdata,
  output logic [31:0] value
);

  // Flops only for the defined bits; the rest read 0
  for (genvar bit_index = 0; bit_index < 32; bit_index++) begin : g_bit
    if (MASK[bit_index]) begin : g_flop
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          value[bit_index] <= RESET_VALUE[bit_index];
        end else if (write && strobe[bit_index / 8]) begin
          value[bit_index] <= wdata[bit_index];
        end
      end
    end else begin : g_zero
      assign value[bit_index] = 1'b0;
    end
  end

endmodule

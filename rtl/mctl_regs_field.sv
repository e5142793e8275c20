// =============================================================================
// mctl_regs_field.sv : read-write register with byte enables
// =============================================================================

module mctl_regs_field #(
  parameter logic [31:0] MASK        = 32'hFFFF_FFFF,
  parameter logic [31:0] RESET_VALUE = 32'h0000_0000
) (
  input  logic        clock_gate_test,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        write,
  input  logic [3:0]  strobe,
  input  logic [31:0] wdata,
  output logic [31:0] value
);

  // Flops only for the defined bits; the rest read 0. A byte whose eight bits
  // are all defined loads through its own clock gate.
  for (genvar byte_index = 0; byte_index < 4; byte_index++) begin : g_byte
    if (MASK[8*byte_index +: 8] == 8'hFF) begin : g_gated
      logic byte_clock;

      mctl_clock_gate u_byte_gate (
        .clk         (clk),
        .enable      (write && strobe[byte_index]),
        .test_enable (clock_gate_test),
        .gclk        (byte_clock)
      );

      always_ff @(posedge byte_clock or negedge rst_n) begin
        if (!rst_n) begin
          value[8*byte_index +: 8] <= RESET_VALUE[8*byte_index +: 8];
        end else begin
          value[8*byte_index +: 8] <= wdata[8*byte_index +: 8];
        end
      end
    end else begin : g_bits
      for (genvar bit_index = 8 * byte_index; bit_index < 8 * byte_index + 8; bit_index++) begin : g_bit
        if (MASK[bit_index]) begin : g_flop
          always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
              value[bit_index] <= RESET_VALUE[bit_index];
            end else if (write && strobe[byte_index]) begin
              value[bit_index] <= wdata[bit_index];
            end
          end
        end else begin : g_zero
          assign value[bit_index] = 1'b0;
        end
      end
    end
  end

endmodule

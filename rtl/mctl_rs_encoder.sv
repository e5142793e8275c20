// =============================================================================
// mctl_rs_encoder.sv : RS(12,8) encoder of one 64-bit beat
// =============================================================================

module mctl_rs_encoder (
  input  logic [63:0] data,
  output logic [95:0] word
);

  // ---------------------------------------------------------------------------
  // GF(16) arithmetic, x^4 + x + 1
  // ---------------------------------------------------------------------------

  function automatic logic [3:0] gf_multiply(input logic [3:0] left, input logic [3:0] right);
    logic [3:0] product;
    logic [3:0] shifted;
    product = 4'd0;
    shifted = left;
    for (int bit_index = 0; bit_index < 4; bit_index++) begin
      if (right[bit_index]) begin
        product = product ^ shifted;
      end
      shifted = {shifted[2:0], 1'b0} ^ (shifted[3] ? 4'b0011 : 4'b0000);
    end
    return product;
  endfunction

  // g(x) = (x + 1)(x + a)(x + a^2)(x + a^3), coefficient of x^j at [4j+3:4j]
  localparam logic [19:0] GENERATOR = {4'd1, 4'd15, 4'd3, 4'd1, 4'd12};

  // Parity symbols c[0..3] of the codeword with data symbols d[0..7]
  function automatic logic [15:0] parity_of(input logic [31:0] symbols);
    logic [47:0] remainder;
    logic [3:0]  coefficient;
    remainder = {symbols, 16'd0};
    for (int power = 11; power >= 4; power--) begin
      coefficient = remainder[4*power +: 4];
      for (int term = 0; term < 5; term++) begin
        remainder[4*(power-4+term) +: 4] = remainder[4*(power-4+term) +: 4]
                                         ^ gf_multiply(coefficient, GENERATOR[4*term +: 4]);
      end
    end
    return remainder[15:0];
  endfunction

  // Column j of the parity matrix is the parity of data bit j alone
  function automatic logic [511:0] parity_matrix();
    logic [511:0] matrix;
    logic [15:0]  column;
    matrix = '0;
    for (int data_bit = 0; data_bit < 32; data_bit++) begin
      column = parity_of(32'd1 << data_bit);
      for (int parity_bit = 0; parity_bit < 16; parity_bit++) begin
        matrix[32*parity_bit + data_bit] = column[parity_bit];
      end
    end
    return matrix;
  endfunction

  localparam logic [511:0] PARITY_MATRIX = parity_matrix();

  // ---------------------------------------------------------------------------
  // Parity of codewords A and B
  // ---------------------------------------------------------------------------

  logic [31:0] data_a;
  logic [31:0] data_b;
  logic [15:0] parity_a;
  logic [15:0] parity_b;

  assign data_a = data[31:0];
  assign data_b = data[63:32];

  always_comb begin
    for (int parity_bit = 0; parity_bit < 16; parity_bit++) begin
      parity_a[parity_bit] = ^(data_a & PARITY_MATRIX[32*parity_bit +: 32]);
      parity_b[parity_bit] = ^(data_b & PARITY_MATRIX[32*parity_bit +: 32]);
    end
  end

  // ---------------------------------------------------------------------------
  // Bus word, device d holds {B[d], A[d]}
  // ---------------------------------------------------------------------------

  always_comb begin
    for (int device = 0; device < 4; device++) begin
      word[8*device +: 8] = {parity_b[4*device +: 4], parity_a[4*device +: 4]};
    end
    for (int device = 4; device < 12; device++) begin
      word[8*device +: 8] = {data_b[4*(device-4) +: 4], data_a[4*(device-4) +: 4]};
    end
  end

endmodule

// =============================================================================
// mctl_rs_codeword.sv : RS(12,8) decoder pipeline of one codeword
// =============================================================================

module mctl_rs_codeword (
  input  logic        clk_core,
  input  logic        core_rst_n,

  input  logic [47:0] received,

  output logic [31:0] data,
  output logic [1:0]  error_class,
  output logic [1:0]  corrected_count,
  output logic [11:0] corrected_positions
);

  import mctl_pkg::*;

  // ---------------------------------------------------------------------------
  // GF(16), x^4 + x + 1
  // ---------------------------------------------------------------------------

  localparam logic [3:0] ALPHA [15] = '{
    4'h1, 4'h2, 4'h4, 4'h8, 4'h3, 4'h6, 4'hC, 4'hB,
    4'h5, 4'hA, 4'h7, 4'hE, 4'hF, 4'hD, 4'h9
  };

  // Zero maps to zero, which the locator stage relies on
  localparam logic [3:0] INVERSE [16] = '{
    4'h0, 4'h1, 4'h9, 4'hE, 4'hD, 4'hB, 4'h7, 4'h6,
    4'hF, 4'h2, 4'hC, 4'h5, 4'hA, 4'h4, 4'h3, 4'h8
  };

  function automatic logic [3:0] gf_mul(input logic [3:0] a, input logic [3:0] b);
    logic [6:0] product;
    product = '0;
    for (int i = 0; i < 4; i++) begin
      if (b[i]) begin
        product = product ^ (7'(a) << i);
      end
    end
    for (int i = 6; i >= 4; i--) begin
      if (product[i]) begin
        product = product ^ (7'h13 << (i - 4));
      end
    end
    return product[3:0];
  endfunction

  function automatic logic [3:0] gf_square(input logic [3:0] a);
    return gf_mul(a, a);
  endfunction

  // ===========================================================================
  // E1: syndromes
  // ===========================================================================

  logic [3:0]  syndrome_next [4];
  logic [3:0]  syndrome      [4];
  logic [31:0] e1_data;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      syndrome_next[i] = '0;
      for (int j = 0; j < 12; j++) begin
        syndrome_next[i] = syndrome_next[i] ^ gf_mul(received[4*j +: 4], ALPHA[(i * j) % 15]);
      end
    end
  end

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      for (int i = 0; i < 4; i++) begin
        syndrome[i] <= '0;
      end
      e1_data <= '0;
    end else begin
      for (int i = 0; i < 4; i++) begin
        syndrome[i] <= syndrome_next[i];
      end
      e1_data <= received[47:16];
    end
  end

  // ===========================================================================
  // E2: locator and evaluator
  // ===========================================================================

  // The two-error locator is kept as D + N1 x + N2 x^2 (D times 1 + L1 x + L2 x^2),
  // so the search needs no division. Error value at X = a^j is A X + B, with
  // A = S0 / L1 and B = S1 / L1 + S0. With one error (D = 0) the same search runs
  // on S0 + S1 x and the value is S0.
  logic [3:0] determinant;
  logic [3:0] numerator_1;
  logic [3:0] numerator_2;
  logic [3:0] numerator_1_inverse;
  logic [3:0] value_slope_next;
  logic [3:0] value_offset_next;
  logic       determinant_zero;
  logic       syndromes_zero_next;
  logic       coefficients_ok_next;

  logic [3:0] search_0_next;
  logic [3:0] search_1_next;
  logic [3:0] search_2_next;
  logic [3:0] single_value_next;

  always_comb begin
    determinant         = gf_square(syndrome[1]) ^ gf_mul(syndrome[0], syndrome[2]);
    numerator_1         = gf_mul(syndrome[1], syndrome[2]) ^ gf_mul(syndrome[0], syndrome[3]);
    numerator_2         = gf_mul(syndrome[1], syndrome[3]) ^ gf_square(syndrome[2]);
    numerator_1_inverse = INVERSE[numerator_1];

    value_slope_next  = gf_mul(gf_mul(syndrome[0], determinant), numerator_1_inverse);
    value_offset_next = gf_mul(gf_mul(gf_square(syndrome[1]), syndrome[1])
                               ^ gf_mul(gf_square(syndrome[0]), syndrome[3]),
                               numerator_1_inverse);

    determinant_zero    = (determinant == '0);
    syndromes_zero_next = (syndrome[0] == '0) && (syndrome[1] == '0)
                       && (syndrome[2] == '0) && (syndrome[3] == '0);

    if (determinant_zero) begin
      coefficients_ok_next = (syndrome[0] != '0) && (numerator_1 == '0);
      search_0_next        = syndrome[0];
      search_1_next        = syndrome[1];
      search_2_next        = '0;
      single_value_next    = syndrome[0];
    end else begin
      coefficients_ok_next = (numerator_1 != '0) && (numerator_2 != '0);
      search_0_next        = determinant;
      search_1_next        = numerator_1;
      search_2_next        = numerator_2;
      single_value_next    = '0;
    end
  end

  logic [3:0]  search_0;
  logic [3:0]  search_1;
  logic [3:0]  search_2;
  logic [3:0]  value_slope;
  logic [3:0]  value_offset;
  logic        two_errors;
  logic        syndromes_zero;
  logic        coefficients_ok;
  logic [31:0] e2_data;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      search_0        <= '0;
      search_1        <= '0;
      search_2        <= '0;
      value_slope     <= '0;
      value_offset    <= '0;
      two_errors      <= 1'b0;
      syndromes_zero  <= 1'b1;
      coefficients_ok <= 1'b0;
      e2_data         <= '0;
    end else begin
      search_0        <= search_0_next;
      search_1        <= search_1_next;
      search_2        <= search_2_next;
      value_slope     <= value_slope_next;
      value_offset    <= value_offset_next ^ single_value_next;
      two_errors      <= !determinant_zero;
      syndromes_zero  <= syndromes_zero_next;
      coefficients_ok <= coefficients_ok_next;
      e2_data         <= e1_data;
    end
  end

  // ===========================================================================
  // E3: search over positions, error values, correction
  // ===========================================================================

  // Positions 12 to 14 lie outside the shortened code; a root there means DE
  logic [14:0] root;
  logic [3:0]  error_value [12];
  logic [11:0] value_zero;
  logic        correctable;
  logic [31:0] data_next;
  logic [1:0]  class_next;
  logic [1:0]  count_next;
  logic [11:0] positions_next;

  always_comb begin
    for (int j = 0; j < 15; j++) begin
      root[j] = ((search_0
                  ^ gf_mul(search_1, ALPHA[(15 - j) % 15])
                  ^ gf_mul(search_2, ALPHA[(30 - 2 * j) % 15])) == '0);
    end

    for (int j = 0; j < 12; j++) begin
      error_value[j] = gf_mul(value_slope, ALPHA[j]) ^ value_offset;
      value_zero[j]  = (error_value[j] == '0);
    end

    correctable = !syndromes_zero
               && coefficients_ok
               && (|root[11:0])
               && !(|root[14:12])
               && !(|(root[11:0] & value_zero));

    for (int k = 0; k < 8; k++) begin
      if (correctable && root[4 + k]) begin
        data_next[4*k +: 4] = e2_data[4*k +: 4] ^ error_value[4 + k];
      end else begin
        data_next[4*k +: 4] = e2_data[4*k +: 4];
      end
    end

    if (syndromes_zero) begin
      class_next = CLASS_NONE;
    end else if (correctable) begin
      class_next = CLASS_CE;
    end else begin
      class_next = CLASS_DE;
    end

    if (!correctable) begin
      count_next = 2'd0;
    end else if (two_errors) begin
      count_next = 2'd2;
    end else begin
      count_next = 2'd1;
    end

    positions_next = correctable ? root[11:0] : '0;
  end

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      data                <= '0;
      error_class         <= CLASS_NONE;
      corrected_count     <= '0;
      corrected_positions <= '0;
    end else begin
      data                <= data_next;
      error_class         <= class_next;
      corrected_count     <= count_next;
      corrected_positions <= positions_next;
    end
  end

endmodule

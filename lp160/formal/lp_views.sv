// =============================================================================
// lp_views.sv : qualified outputs compared in both copies
// =============================================================================

// An output that release 2.2 holds where release 2.1 loads every cycle is
// compared only while its valid is asserted, which is where the block reads
// it. The miter removes the raw output and compares the view.

// -----------------------------------------------------------------------------
// Read path
// -----------------------------------------------------------------------------

module lp_rpath_views #(
  parameter int QUEUE_DEPTH = 16
) (
  input logic                           lres_valid,
  input logic [$clog2(QUEUE_DEPTH)-1:0] lres_entry,
  input logic [1:0]                     lres_kind,
  input logic [1:0]                     lres_class,
  input logic [mctl_pkg::REGION_W-1:0]  lres_region,
  input logic [1:0]                     lres_source,
  input logic [1:0]                     lres_log_class,
  input logic [7:0]                     lres_beat_mask,
  input logic [3:0]                     lres_device,
  input logic [5:0]                     lres_count,
  input logic                           dside_wr,
  input logic [63:0]                    dside_data,
  input logic                           r_load,
  input logic [3:0]                     r_id,
  input logic [63:0]                    r_data,
  input logic [1:0]                     r_resp,
  input logic                           r_last
);

  // Line report
  (* keep *) logic [$clog2(QUEUE_DEPTH)-1:0] view_lres_entry;
  (* keep *) logic [1:0]                     view_lres_kind;
  (* keep *) logic [1:0]                     view_lres_class;
  (* keep *) logic [mctl_pkg::REGION_W-1:0]  view_lres_region;
  (* keep *) logic [1:0]                     view_lres_source;
  (* keep *) logic [1:0]                     view_lres_log_class;
  (* keep *) logic [7:0]                     view_lres_beat_mask;
  (* keep *) logic [3:0]                     view_lres_device;
  (* keep *) logic [5:0]                     view_lres_count;

  assign view_lres_entry     = lres_valid ? lres_entry : '0;
  assign view_lres_kind      = lres_valid ? lres_kind : '0;
  assign view_lres_class     = lres_valid ? lres_class : '0;
  assign view_lres_region    = lres_valid ? lres_region : '0;
  assign view_lres_source    = lres_valid ? lres_source : '0;
  assign view_lres_log_class = lres_valid ? lres_log_class : '0;
  assign view_lres_beat_mask = lres_valid ? lres_beat_mask : '0;
  assign view_lres_device    = lres_valid ? lres_device : '0;
  assign view_lres_count     = lres_valid ? lres_count : '0;

  // Merge and scrub data to the write buffer
  (* keep *) logic [63:0] view_dside_data;

  assign view_dside_data = dside_wr ? dside_data : '0;

  // R beat, which the R slice of mctl_axi loads on r_load alone
  (* keep *) logic [70:0] view_r_beat;

  assign view_r_beat = r_load ? {r_last, r_resp, r_id, r_data} : '0;

endmodule

bind mctl_rpath lp_rpath_views #(.QUEUE_DEPTH(QUEUE_DEPTH)) u_lp_views (.*);

// -----------------------------------------------------------------------------
// Decoder stages
// -----------------------------------------------------------------------------

// A stage's registers are compared while the stage holds a valid beat
module lp_codeword_views (
  input logic        e1_valid,
  input logic        e2_valid,
  input logic        e3_valid,
  input logic [3:0]  syndrome [4],
  input logic [31:0] e1_data,
  input logic [3:0]  search_0,
  input logic [3:0]  search_1,
  input logic [3:0]  search_2,
  input logic [3:0]  value_slope,
  input logic [3:0]  value_offset,
  input logic        two_errors,
  input logic        syndromes_zero,
  input logic        coefficients_ok,
  input logic [31:0] e2_data,
  input logic [31:0] data,
  input logic [1:0]  error_class,
  input logic [1:0]  corrected_count,
  input logic [11:0] corrected_positions
);

  (* keep *) logic [47:0] view_e1;
  (* keep *) logic [55:0] view_e2;
  (* keep *) logic [47:0] view_e3;

  assign view_e1 = e1_valid ? {syndrome[3], syndrome[2], syndrome[1], syndrome[0], e1_data} : '0;
  assign view_e2 = e2_valid ? {search_0, search_1, search_2, value_slope, value_offset, two_errors,
                               syndromes_zero, coefficients_ok, e2_data, 1'b0} : '0;
  assign view_e3 = e3_valid ? {data, error_class, corrected_count, corrected_positions} : '0;

endmodule

module lp_decoder_views (
  input logic        e0_valid,
  input logic [95:0] e0_word
);

  (* keep *) logic [95:0] view_e0_word;

  assign view_e0_word = e0_valid ? e0_word : '0;

endmodule

bind mctl_rpath lp_decoder_views u_lp_decoder_views (.*);

bind mctl_rpath lp_codeword_views u_lp_a_views (
  .e1_valid            (e1_valid),
  .e2_valid            (e2_valid),
  .e3_valid            (e3_valid),
  .syndrome            (u_codeword_a.syndrome),
  .e1_data             (u_codeword_a.e1_data),
  .search_0            (u_codeword_a.search_0),
  .search_1            (u_codeword_a.search_1),
  .search_2            (u_codeword_a.search_2),
  .value_slope         (u_codeword_a.value_slope),
  .value_offset        (u_codeword_a.value_offset),
  .two_errors          (u_codeword_a.two_errors),
  .syndromes_zero      (u_codeword_a.syndromes_zero),
  .coefficients_ok     (u_codeword_a.coefficients_ok),
  .e2_data             (u_codeword_a.e2_data),
  .data                (u_codeword_a.data),
  .error_class         (u_codeword_a.error_class),
  .corrected_count     (u_codeword_a.corrected_count),
  .corrected_positions (u_codeword_a.corrected_positions)
);

bind mctl_rpath lp_codeword_views u_lp_b_views (
  .e1_valid            (e1_valid),
  .e2_valid            (e2_valid),
  .e3_valid            (e3_valid),
  .syndrome            (u_codeword_b.syndrome),
  .e1_data             (u_codeword_b.e1_data),
  .search_0            (u_codeword_b.search_0),
  .search_1            (u_codeword_b.search_1),
  .search_2            (u_codeword_b.search_2),
  .value_slope         (u_codeword_b.value_slope),
  .value_offset        (u_codeword_b.value_offset),
  .two_errors          (u_codeword_b.two_errors),
  .syndromes_zero      (u_codeword_b.syndromes_zero),
  .coefficients_ok     (u_codeword_b.coefficients_ok),
  .e2_data             (u_codeword_b.e2_data),
  .data                (u_codeword_b.data),
  .error_class         (u_codeword_b.error_class),
  .corrected_count     (u_codeword_b.corrected_count),
  .corrected_positions (u_codeword_b.corrected_positions)
);

// -----------------------------------------------------------------------------
// Return buffer read stages
// -----------------------------------------------------------------------------

module lp_return_views (
  input logic       read_stage1_valid,
  input logic       read_stage1_last,
  input logic [1:0] read_stage1_resp,
  input logic       read_stage2_valid,
  input logic       read_stage2_last,
  input logic [1:0] read_stage2_resp
);

  (* keep *) logic [2:0] view_read_stage1;
  (* keep *) logic [2:0] view_read_stage2;

  assign view_read_stage1 = read_stage1_valid ? {read_stage1_last, read_stage1_resp} : 3'd0;
  assign view_read_stage2 = read_stage2_valid ? {read_stage2_last, read_stage2_resp} : 3'd0;

endmodule

bind mctl_rpath_return lp_return_views u_lp_views (.*);

// -----------------------------------------------------------------------------
// Write path tag-access delay line
// -----------------------------------------------------------------------------

module lp_wpath_views (
  input logic [2:0]  merge_read_pending,
  input logic [2:0]  scrub_set_pending,
  input logic [23:0] dside_addr_delayed
);

  (* keep *) logic [23:0] view_dside_addr_delayed;

  always_comb begin
    for (int stage = 0; stage < 3; stage++) begin
      view_dside_addr_delayed[8*stage +: 8] = (merge_read_pending[stage] || scrub_set_pending[stage])
                                            ? dside_addr_delayed[8*stage +: 8] : 8'd0;
    end
  end

endmodule

bind mctl_wpath lp_wpath_views u_lp_views (.*);

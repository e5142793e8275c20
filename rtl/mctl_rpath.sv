// =============================================================================
// mctl_rpath.sv : read path, lanes to decoder to R
// =============================================================================

module mctl_rpath #(
  parameter int QUEUE_DEPTH = 16
) (
  input  logic                              clock_gate_test,
  input  logic                              clk_core,
  input  logic                              core_rst_n,
  input  logic                              xing_rst_n,
  input  logic                              mem_rst_core_n,

  // Lanes
  input  logic [2:0]                        rck,
  input  logic [2:0]                        lane_rst_n,
  input  logic [2:0]                        lane_cal_rst_n,
  input  logic [95:0]                       lane_dq_i,

  // Launcher tokens and calibration levels
  input  logic [2:0]                        tok_rise,
  input  logic [2:0]                        tok_fall,
  input  logic [5:0]                        lane_select,
  input  logic                              cal_mode,
  input  logic                              cal_measure,
  input  logic [1:0]                        cal_trial,
  input  logic                              cal_choose,
  output logic [5:0]                        lane_delay,
  output logic [2:0]                        lane_edge,
  output logic [2:0]                        lane_fail,
  output logic [11:0]                       lane_dev_match,

  // Read tags
  input  logic                              rtag_valid,
  output logic                              rtag_full,
  input  logic [1:0]                        rtag_kind,
  input  logic                              rtag_retry,
  input  logic [$clog2(QUEUE_DEPTH)-1:0]    rtag_entry,
  input  logic [mctl_pkg::WBL_W-1:0]        rtag_bufline,
  input  logic [mctl_pkg::REGION_W-1:0]     rtag_region,

  // R order
  input  logic                              rord_push,
  input  logic [3:0]                        rord_id,
  input  logic [5:0]                        rord_offset,
  input  logic [7:0]                        rord_len,
  input  logic [2:0]                        rord_size,
  input  logic [1:0]                        rord_burst,
  input  logic                              rord_bad,
  output logic [mctl_pkg::RBL_W-1:0]        rord_line,
  output logic                              rord_full,

  // Line results
  output logic                              lres_valid,
  output logic [$clog2(QUEUE_DEPTH)-1:0]    lres_entry,
  output logic [1:0]                        lres_kind,
  output logic [1:0]                        lres_class,
  output logic [mctl_pkg::REGION_W-1:0]     lres_region,
  output logic [1:0]                        lres_source,
  output logic [1:0]                        lres_log_class,
  output logic [7:0]                        lres_beat_mask,
  output logic [3:0]                        lres_device,
  output logic [5:0]                        lres_count,

  // R register
  input  logic                              r_free,
  output logic                              r_load,
  output logic [3:0]                        r_id,
  output logic [63:0]                       r_data,
  output logic [1:0]                        r_resp,
  output logic                              r_last,

  // Write buffer port A, decoder side
  output logic                              dside_tag_rd,
  output logic                              dside_tag_set,
  output logic [7:0]                        dside_addr,
  output logic                              dside_wr,
  output logic                              dside_kind,
  output logic [63:0]                       dside_data
);

  import mctl_pkg::*;

  localparam int ENTRY_W = $clog2(QUEUE_DEPTH);
  localparam int TAGS    = 8;

  // ===========================================================================
  // Lanes
  // ===========================================================================

  logic [31:0] lane_beat_data [3];
  logic [2:0]  lane_beat_empty;
  logic        beat_pop;

  for (genvar lane = 0; lane < 3; lane++) begin : g_lane
    mctl_rpath_lane #(
      .LANE (lane)
    ) u_lane (
      .clock_gate_test (clock_gate_test),
      .rck             (rck[lane]),
      .lane_rst_n      (lane_rst_n[lane]),
      .lane_cal_rst_n  (lane_cal_rst_n[lane]),
      .dq_i            (lane_dq_i[32*lane +: 32]),
      .tok_rise        (tok_rise[lane]),
      .tok_fall        (tok_fall[lane]),
      .lane_select     (lane_select),
      .cal_mode        (cal_mode),
      .cal_measure     (cal_measure),
      .cal_trial       (cal_trial),
      .cal_choose      (cal_choose),
      .lane_delay      (lane_delay[2*lane +: 2]),
      .lane_edge       (lane_edge[lane]),
      .lane_fail       (lane_fail[lane]),
      .lane_dev_match  (lane_dev_match[4*lane +: 4]),
      .clk_core        (clk_core),
      .xing_rst_n      (xing_rst_n),
      .beat_pop        (beat_pop),
      .beat_data       (lane_beat_data[lane]),
      .beat_empty      (lane_beat_empty[lane])
    );
  end

  // ===========================================================================
  // Memory reset
  // ===========================================================================

  // Reads issued before a memory reset never return data. The tag FIFO and the
  // decoder stages are cleared with the crossing (xing_rst_n), and every R-order
  // slot held at the reset is answered with SLVERR beats. The decoder stops one
  // cycle earlier, on mem_rst_core_n, so no result leaves during the reset.
  logic memory_reset;

  assign memory_reset = !mem_rst_core_n;

  // ===========================================================================
  // Read tags
  // ===========================================================================

  // The buffer line is the return-buffer line of an AXI read and the
  // write-buffer line of a merge or scrub read
  logic [1:0]          tag_kind    [TAGS];
  logic                tag_retry   [TAGS];
  logic [ENTRY_W-1:0]  tag_entry   [TAGS];
  logic [WBL_W-1:0]    tag_bufline [TAGS];
  logic [REGION_W-1:0] tag_region  [TAGS];

  logic [3:0] tag_write_pointer;
  logic [3:0] tag_head_pointer;
  logic [3:0] tag_line_pointer;
  logic       line_done;
  logic       line_last_pop;
  logic       tags_empty;

  assign tags_empty = (tag_write_pointer == tag_head_pointer);
  assign rtag_full  = ((tag_write_pointer - tag_head_pointer) == 4'd8);

  // One clock gate per tag
  logic [TAGS-1:0] tag_clock;

  for (genvar tag = 0; tag < TAGS; tag++) begin : g_tag
    mctl_clock_gate u_tag_gate (
      .clk         (clk_core),
      .enable      (rtag_valid && (tag_write_pointer[2:0] == 3'(tag))),
      .test_enable (clock_gate_test),
      .gclk        (tag_clock[tag])
    );

    always_ff @(posedge tag_clock[tag] or negedge xing_rst_n) begin
      if (!xing_rst_n) begin
        tag_kind[tag]    <= '0;
        tag_retry[tag]   <= 1'b0;
        tag_entry[tag]   <= '0;
        tag_bufline[tag] <= '0;
        tag_region[tag]  <= '0;
      end else begin
        tag_kind[tag]    <= rtag_kind;
        tag_retry[tag]   <= rtag_retry;
        tag_entry[tag]   <= rtag_entry;
        tag_bufline[tag] <= rtag_bufline;
        tag_region[tag]  <= rtag_region;
      end
    end
  end

  always_ff @(posedge clk_core or negedge xing_rst_n) begin
    if (!xing_rst_n) begin
      tag_write_pointer <= '0;
      tag_head_pointer  <= '0;
      tag_line_pointer  <= '0;
    end else begin
      if (rtag_valid) begin
        tag_write_pointer <= tag_write_pointer + 4'd1;
      end
      if (line_done) begin
        tag_head_pointer <= tag_head_pointer + 4'd1;
      end
      if (line_last_pop) begin
        tag_line_pointer <= tag_line_pointer + 4'd1;
      end
    end
  end

  // ===========================================================================
  // E0: lane alignment
  // ===========================================================================

  logic [2:0]  pop_beat;
  logic        e0_valid;
  logic [2:0]  e0_beat;
  logic [2:0]  e0_tag;
  logic [95:0] e0_word;

  assign beat_pop      = !(|lane_beat_empty) && !memory_reset;
  assign line_last_pop = beat_pop && (pop_beat == 3'd7);

  // Words are qualified by the valid bits, so the data stages load every cycle
  always_ff @(posedge clk_core or negedge xing_rst_n) begin
    if (!xing_rst_n) begin
      pop_beat <= '0;
      e0_valid <= 1'b0;
      e0_beat  <= '0;
      e0_tag   <= '0;
      e0_word  <= '0;
    end else begin
      if (beat_pop) begin
        pop_beat <= pop_beat + 3'd1;
      end
      e0_valid <= beat_pop;
      e0_beat  <= pop_beat;
      e0_tag   <= tag_line_pointer[2:0];
      e0_word  <= {lane_beat_data[2], lane_beat_data[1], lane_beat_data[0]};
    end
  end

  // ===========================================================================
  // E1 to E3: decoder
  // ===========================================================================

  logic [47:0] received_a;
  logic [47:0] received_b;

  always_comb begin
    for (int device = 0; device < 12; device++) begin
      received_a[4*device +: 4] = e0_word[8*device +: 4];
      received_b[4*device +: 4] = e0_word[8*device + 4 +: 4];
    end
  end

  logic [31:0] e3_data_a;
  logic [31:0] e3_data_b;
  logic [1:0]  e3_class_a;
  logic [1:0]  e3_class_b;
  logic [1:0]  e3_count_a;
  logic [1:0]  e3_count_b;
  logic [11:0] e3_positions_a;
  logic [11:0] e3_positions_b;

  mctl_rs_codeword u_codeword_a (
    .clk_core            (clk_core),
    .core_rst_n          (core_rst_n),
    .received            (received_a),
    .data                (e3_data_a),
    .error_class         (e3_class_a),
    .corrected_count     (e3_count_a),
    .corrected_positions (e3_positions_a)
  );

  mctl_rs_codeword u_codeword_b (
    .clk_core            (clk_core),
    .core_rst_n          (core_rst_n),
    .received            (received_b),
    .data                (e3_data_b),
    .error_class         (e3_class_b),
    .corrected_count     (e3_count_b),
    .corrected_positions (e3_positions_b)
  );

  // ---------------------------------------------------------------------------
  // Beat sideband through the decoder
  // ---------------------------------------------------------------------------

  logic             e1_valid;
  logic [2:0]       e1_beat;
  logic [2:0]       e1_tag;
  logic             e2_valid;
  logic [2:0]       e2_beat;
  logic [2:0]       e2_tag;
  logic             e3_valid;
  logic [2:0]       e3_beat;
  logic [1:0]       e3_kind;
  logic             e3_retry;
  logic [RBL_W-1:0] e3_rbline;
  logic [3:0]       line_stop_beat;
  logic [3:0]       slot_ready_count;

  always_ff @(posedge clk_core or negedge xing_rst_n) begin
    if (!xing_rst_n) begin
      e1_valid       <= 1'b0;
      e1_beat        <= '0;
      e1_tag         <= '0;
      e2_valid       <= 1'b0;
      e2_beat        <= '0;
      e2_tag         <= '0;
      e3_valid       <= 1'b0;
      e3_beat        <= '0;
      e3_kind        <= '0;
      e3_retry       <= 1'b0;
      e3_rbline      <= '0;
      line_stop_beat <= '0;
    end else begin
      e1_valid  <= e0_valid && !memory_reset;
      e1_beat   <= e0_beat;
      e1_tag    <= e0_tag;
      e2_valid  <= e1_valid && !memory_reset;
      e2_beat   <= e1_beat;
      e2_tag    <= e1_tag;
      e3_valid  <= e2_valid && !memory_reset;
      e3_beat   <= e2_beat;
      e3_kind   <= tag_kind[e2_tag];
      e3_retry  <= tag_retry[e2_tag];
      e3_rbline <= tag_bufline[e2_tag];
      if (e2_valid && (e2_beat == 3'd0)) begin
        line_stop_beat <= slot_ready_count;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Beat results (E3)
  // ---------------------------------------------------------------------------

  logic        e3_fire;
  logic [63:0] e3_data;
  logic [1:0]  e3_class;
  logic [2:0]  e3_count;
  logic [11:0] e3_positions;
  logic        e3_de;
  logic        e3_axi;

  assign e3_fire      = e3_valid && !memory_reset;
  assign e3_data      = {e3_data_b, e3_data_a};
  assign e3_class     = (e3_class_a > e3_class_b) ? e3_class_a : e3_class_b;
  assign e3_count     = {1'b0, e3_count_a} + {1'b0, e3_count_b};
  assign e3_positions = e3_positions_a | e3_positions_b;
  assign e3_de        = (e3_class == CLASS_DE);
  assign e3_axi       = e3_fire && (e3_kind == TAG_AXI);

  // ===========================================================================
  // Return buffer and R
  // ===========================================================================

  mctl_rpath_return u_return (
    .clock_gate_test  (clock_gate_test),
    .clk_core         (clk_core),
    .core_rst_n       (core_rst_n),
    .rord_push        (rord_push),
    .rord_id          (rord_id),
    .rord_offset      (rord_offset),
    .rord_len         (rord_len),
    .rord_size        (rord_size),
    .rord_burst       (rord_burst),
    .rord_bad         (rord_bad),
    .rord_line        (rord_line),
    .rord_full        (rord_full),
    .beat_valid       (e3_axi),
    .beat_index       (e3_beat),
    .beat_retry       (e3_retry),
    .beat_slot        (e3_rbline),
    .beat_de          (e3_de),
    .beat_after_stop  ({1'b0, e3_beat} >= line_stop_beat),
    .beat_data        (e3_data),
    .memory_reset     (memory_reset),
    .count_read_slot  (tag_bufline[e2_tag]),
    .count_read_value (slot_ready_count),
    .r_free           (r_free),
    .r_load           (r_load),
    .r_id             (r_id),
    .r_data           (r_data),
    .r_resp           (r_resp),
    .r_last           (r_last)
  );

  // ===========================================================================
  // Write buffer merge and scrub write-back
  // ===========================================================================

  // Tag accesses happen in E0 and data writes in E3, so a scrub line next to a
  // merge line never needs the tag port twice in one cycle. u_wpath writes the
  // data at the E0 address it saw three cycles earlier.
  logic [WBL_W-1:0] e0_wbline;
  logic             e0_fire;

  assign e0_wbline     = tag_bufline[e0_tag];
  assign e0_fire       = e0_valid && !memory_reset;
  assign dside_tag_rd  = e0_fire && (tag_kind[e0_tag] == TAG_RMW);
  assign dside_tag_set = e0_fire && (tag_kind[e0_tag] == TAG_SCRUB);
  assign dside_addr    = {e0_wbline, e0_beat};
  assign dside_wr      = e3_fire && (e3_kind != TAG_AXI);
  assign dside_kind    = (e3_kind == TAG_SCRUB);
  assign dside_data    = e3_data;

  // ===========================================================================
  // Line results
  // ===========================================================================

  logic [1:0]  line_class;
  logic [7:0]  line_mask;
  logic [11:0] line_positions;
  logic [5:0]  line_count;
  logic [1:0]  line_class_now;
  logic [7:0]  line_mask_now;
  logic [11:0] line_positions_now;
  logic [5:0]  line_count_now;

  assign line_done = e3_fire && (e3_beat == 3'd7);

  always_comb begin
    if (e3_beat == 3'd0) begin
      line_class_now     = e3_class;
      line_mask_now      = '0;
      line_positions_now = e3_positions;
      line_count_now     = 6'(e3_count);
    end else begin
      line_class_now     = (line_class > e3_class) ? line_class : e3_class;
      line_mask_now      = line_mask;
      line_positions_now = line_positions | e3_positions;
      line_count_now     = line_count + 6'(e3_count);
    end
    line_mask_now[e3_beat] = (e3_class != CLASS_NONE);
  end

  logic line_clock;

  mctl_clock_gate u_line_gate (
    .clk         (clk_core),
    .enable      (e3_fire),
    .test_enable (clock_gate_test),
    .gclk        (line_clock)
  );

  always_ff @(posedge line_clock or negedge xing_rst_n) begin
    if (!xing_rst_n) begin
      line_class     <= CLASS_NONE;
      line_mask      <= '0;
      line_positions <= '0;
      line_count     <= '0;
    end else begin
      line_class     <= line_class_now;
      line_mask      <= line_mask_now;
      line_positions <= line_positions_now;
      line_count     <= line_count_now;
    end
  end

  // ---------------------------------------------------------------------------
  // Report register
  // ---------------------------------------------------------------------------

  logic [2:0] head_tag;
  logic [1:0] head_kind;
  logic       head_retry;
  logic [3:0] lowest_device;

  assign head_tag   = tag_head_pointer[2:0];
  assign head_kind  = tag_kind[head_tag];
  assign head_retry = tag_retry[head_tag];

  always_comb begin
    lowest_device = 4'hF;
    for (int device = 11; device >= 0; device--) begin
      if (line_positions_now[device]) begin
        lowest_device = 4'(device);
      end
    end
  end

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      lres_valid     <= 1'b0;
      lres_entry     <= '0;
      lres_kind      <= '0;
      lres_class     <= CLASS_NONE;
      lres_region    <= '0;
      lres_source    <= SOURCE_READ;
      lres_log_class <= CLASS_NONE;
      lres_beat_mask <= '0;
      lres_device    <= 4'hF;
      lres_count     <= '0;
    end else begin
      lres_valid  <= line_done;
      lres_entry  <= tag_entry[head_tag];
      lres_kind   <= head_kind;
      lres_region <= tag_region[head_tag];
      case (head_kind)
        TAG_RMW:   lres_source <= SOURCE_RMW;
        TAG_SCRUB: lres_source <= SOURCE_SCRUB;
        default:   lres_source <= head_retry ? SOURCE_RETRY : SOURCE_READ;
      endcase
      lres_class     <= line_class_now;
      lres_log_class <= ((line_class_now == CLASS_DE) && (head_retry || (head_kind != TAG_AXI)))
                      ? CLASS_UE : line_class_now;
      lres_beat_mask <= line_mask_now;
      lres_device    <= lowest_device;
      lres_count     <= line_count_now;
    end
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  assert property (@(posedge clk_core) (rtag_valid && rtag_full) !== 1'b1)
    else $error("read tag pushed while the tag FIFO is full");

  assert property (@(posedge clk_core) (beat_pop && (tag_line_pointer == tag_write_pointer)) !== 1'b1)
    else $error("read data without a read tag");

  assert property (@(posedge clk_core) (line_done && tags_empty) !== 1'b1)
    else $error("line result without a read tag");

endmodule

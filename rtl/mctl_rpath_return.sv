// =============================================================================
// mctl_rpath_return.sv : R order, return buffer, bypass and R beats
// =============================================================================

module mctl_rpath_return (
  input  logic                 clock_gate_test,
  input  logic                 clk_core,
  input  logic                 core_rst_n,

  // R order at AR acceptance
  input  logic                 rord_push,
  input  logic [3:0]           rord_id,
  input  logic [5:0]           rord_offset,
  input  logic [7:0]           rord_len,
  input  logic [2:0]           rord_size,
  input  logic [1:0]           rord_burst,
  input  logic                 rord_bad,
  output logic [4:0]           rord_line,
  output logic                 rord_full,

  // Decoded AXI beats (E3)
  input  logic                 beat_valid,
  input  logic [2:0]           beat_index,
  input  logic                 beat_retry,
  input  logic [4:0]           beat_slot,
  input  logic                 beat_de,
  input  logic                 beat_after_stop,
  input  logic [63:0]          beat_data,

  // Memory reset: every slot held now is answered with SLVERR
  input  logic                 memory_reset,

  // Ready count of a slot, for the retry start
  input  logic [4:0]           count_read_slot,
  output logic [3:0]           count_read_value,

  // R register in the AXI front end
  input  logic                 r_free,
  output logic                 r_load,
  output logic [3:0]           r_id,
  output logic [63:0]          r_data,
  output logic [1:0]           r_resp,
  output logic                 r_last
);

  import mctl_pkg::*;

  localparam int SLOTS = 32;

  // Stored burst: {id, offset, len, size[1:0], wrap, bad}
  localparam int PARAM_W = 4 + 6 + 8 + 2 + 1 + 1;

  // ===========================================================================
  // Slot storage
  // ===========================================================================

  logic [PARAM_W-1:0] param       [SLOTS];
  logic [3:0]         ready_count [SLOTS];
  logic [7:0]         error_beats [SLOTS];

  logic [PARAM_W-1:0] push_param;
  logic [4:0]         tail;
  logic [4:0]         head;
  logic [5:0]         used;
  logic               head_valid;
  logic [5:0]         abort_count;
  logic               aborting;

  assign push_param = {rord_id, rord_offset, rord_len, rord_size[1:0], (rord_burst == 2'b10), rord_bad};
  assign rord_line  = tail;
  assign rord_full  = (used == 6'd32);
  assign head_valid = (used != '0);

  // ---------------------------------------------------------------------------
  // Head of R order
  // ---------------------------------------------------------------------------

  logic [PARAM_W-1:0] head_param;
  logic [3:0]         head_count;
  logic [7:0]         head_errors;
  logic [3:0]         head_id;
  logic [5:0]         head_offset;
  logic [7:0]         head_len;
  logic [1:0]         head_size;
  logic               head_wrap;
  logic               head_bad;
  logic               head_bypassable;

  assign {head_id, head_offset, head_len, head_size, head_wrap, head_bad} = head_param;

  assign head_bypassable = !head_bad
                        && (head_len == 8'd7)
                        && (head_size == 2'd3)
                        && (head_offset == 6'd0);

  // ---------------------------------------------------------------------------
  // Beat address walk inside the line
  // ---------------------------------------------------------------------------

  logic [5:0] size_step;
  logic [5:0] size_mask;
  logic [5:0] wrap_mask;

  assign size_step = 6'd1 << head_size;
  assign size_mask = size_step - 6'd1;
  assign wrap_mask = (head_len[5:0] << head_size) | size_mask;

  function automatic logic [5:0] next_address(
    input logic [5:0] address,
    input logic [5:0] step,
    input logic [5:0] aligned_mask,
    input logic [5:0] boundary_mask,
    input logic       wrap
  );
    logic [5:0] incremented;
    incremented = (address & ~aligned_mask) + step;
    if (wrap) begin
      return (address & ~boundary_mask) | (incremented & boundary_mask);
    end
    return incremented;
  endfunction

  // ===========================================================================
  // Decoded beats: stop, bypass, buffer write
  // ===========================================================================

  // A first read stops at its first DE beat and its later beats are dropped.
  // A retry writes only the beats from the stop on, so no beat leaves twice.
  logic line_stopped;
  logic line_bypass;
  logic beat_write;
  logic beat_is_head;
  logic generator_idle;
  logic bypass_load;
  logic buffer_write;

  logic [7:0] committed_beat;
  logic       read_stage1_valid;
  logic       read_stage2_valid;

  assign beat_write     = beat_valid && (beat_retry ? beat_after_stop : (!line_stopped && !beat_de));
  assign beat_is_head   = head_valid && (beat_slot == head);
  assign generator_idle = (committed_beat == '0) && !read_stage1_valid && !read_stage2_valid;

  always_comb begin
    if (!beat_write || !r_free || read_stage2_valid) begin
      bypass_load = 1'b0;
    end else if (beat_index == 3'd0) begin
      bypass_load = !beat_retry && beat_is_head && generator_idle && head_bypassable;
    end else begin
      bypass_load = line_bypass;
    end
  end

  assign buffer_write = beat_write && !bypass_load;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      line_stopped <= 1'b0;
      line_bypass  <= 1'b0;
    end else if (memory_reset) begin
      line_stopped <= 1'b0;
      line_bypass  <= 1'b0;
    end else if (beat_valid) begin
      if (beat_index == 3'd7) begin
        line_stopped <= 1'b0;
        line_bypass  <= 1'b0;
      end else begin
        if (!beat_retry && beat_de) begin
          line_stopped <= 1'b1;
        end
        line_bypass <= bypass_load;
      end
    end
  end

  // ===========================================================================
  // Slot state update
  // ===========================================================================

  logic       slot_write;
  logic [4:0] slot_write_index;
  logic [3:0] slot_write_count;
  logic [7:0] slot_write_errors;

  assign count_read_value = ready_count[count_read_slot];

  assign slot_write        = beat_write;
  assign slot_write_index  = beat_slot;
  assign slot_write_count  = {1'b0, beat_index} + 4'd1;
  assign slot_write_errors = 8'(beat_retry && beat_de) << beat_index;

  // A push wins over a beat written to the same slot
  logic [SLOTS-1:0] slot_push;
  logic [SLOTS-1:0] slot_update;
  logic [3:0]       ready_count_load [SLOTS];
  logic [7:0]       error_beats_load [SLOTS];
  logic [3:0]       ready_count_next [SLOTS];
  logic [7:0]       error_beats_next [SLOTS];

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      slot_push[slot]        = rord_push && (tail == 5'(slot));
      slot_update[slot]      = slot_push[slot] || (slot_write && (slot_write_index == 5'(slot)));
      ready_count_load[slot] = slot_push[slot] ? (rord_bad ? 4'd8 : 4'd0) : slot_write_count;
      error_beats_load[slot] = slot_push[slot] ? 8'd0 : (error_beats[slot] | slot_write_errors);
      ready_count_next[slot] = slot_update[slot] ? ready_count_load[slot] : ready_count[slot];
      error_beats_next[slot] = slot_update[slot] ? error_beats_load[slot] : error_beats[slot];
    end
  end

  // Burst parameters and beat state, two clock gates per slot
  logic [SLOTS-1:0] param_clock;
  logic [SLOTS-1:0] state_clock;

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    mctl_clock_gate u_param_gate (
      .clk         (clk_core),
      .enable      (slot_push[slot]),
      .test_enable (clock_gate_test),
      .gclk        (param_clock[slot])
    );

    mctl_clock_gate u_state_gate (
      .clk         (clk_core),
      .enable      (slot_update[slot]),
      .test_enable (clock_gate_test),
      .gclk        (state_clock[slot])
    );

    always_ff @(posedge param_clock[slot] or negedge core_rst_n) begin
      if (!core_rst_n) begin
        param[slot] <= '0;
      end else begin
        param[slot] <= push_param;
      end
    end

    always_ff @(posedge state_clock[slot] or negedge core_rst_n) begin
      if (!core_rst_n) begin
        ready_count[slot] <= '0;
        error_beats[slot] <= '0;
      end else begin
        ready_count[slot] <= ready_count_load[slot];
        error_beats[slot] <= error_beats_load[slot];
      end
    end
  end

  // ===========================================================================
  // R generator
  // ===========================================================================

  // Buffer reads are issued ahead and dropped when the R register is still full
  // two cycles later; the issue position then falls back to the committed one.
  logic [5:0] committed_address_reg;
  logic [5:0] committed_address;
  logic [7:0] issue_beat;
  logic [5:0] issue_address_reg;
  logic [5:0] issue_address;
  logic       issue_done;
  logic       read_stage1_last;
  logic [1:0] read_stage1_resp;
  logic       read_stage2_last;
  logic [1:0] read_stage2_resp;

  logic       squash;
  logic       buffer_load;
  logic       commit;
  logic       commit_last;
  logic       burst_finished;
  logic       advance;
  logic       issue_available;
  logic       issue;
  logic       issue_last;
  logic [1:0] issue_resp;
  logic [2:0] issue_line_beat;
  logic [5:0] committed_next_address;
  logic [5:0] issue_next_address;
  logic [4:0] head_next;

  assign committed_address = (committed_beat == '0) ? head_offset : committed_address_reg;
  assign issue_address     = (issue_beat == '0)     ? head_offset : issue_address_reg;
  assign issue_line_beat   = issue_address[5:3];

  assign committed_next_address = next_address(committed_address, size_step, size_mask, wrap_mask, head_wrap);
  assign issue_next_address     = next_address(issue_address,     size_step, size_mask, wrap_mask, head_wrap);

  assign squash      = read_stage2_valid && !r_free;
  assign buffer_load = read_stage2_valid && r_free;
  assign commit      = buffer_load || bypass_load;
  assign commit_last = buffer_load ? read_stage2_last : (bypass_load && (beat_index == 3'd7));

  assign issue_available = head_bad || aborting || ({1'b0, issue_line_beat} < head_count);
  assign issue           = head_valid && !issue_done && !burst_finished && issue_available && r_free && !squash && !commit_last;
  assign issue_last      = (issue_beat == head_len);
  assign issue_resp      = (head_bad || aborting || head_errors[issue_line_beat]) ? RESP_SLVERR : RESP_OKAY;

  // A slot is released only when its line is final as well, because a narrow
  // burst can end before the rest of its line, or its retry, has been decoded.
  assign advance   = head_valid && ((head_count == 4'd8) || aborting) && (commit_last || burst_finished);
  assign head_next = advance ? head + 5'd1 : head;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      committed_beat        <= '0;
      committed_address_reg <= '0;
      issue_beat            <= '0;
      issue_address_reg     <= '0;
      issue_done            <= 1'b0;
      burst_finished        <= 1'b0;
    end else if (advance) begin
      committed_beat <= '0;
      issue_beat     <= '0;
      issue_done     <= 1'b0;
      burst_finished <= 1'b0;
    end else if (commit_last) begin
      burst_finished <= 1'b1;
    end else if (squash) begin
      issue_beat        <= committed_beat;
      issue_address_reg <= committed_address;
      issue_done        <= 1'b0;
    end else begin
      if (commit) begin
        committed_beat        <= committed_beat + 8'd1;
        committed_address_reg <= committed_next_address;
      end
      if (bypass_load) begin
        issue_beat        <= committed_beat + 8'd1;
        issue_address_reg <= committed_next_address;
      end else if (issue) begin
        issue_beat        <= issue_beat + 8'd1;
        issue_address_reg <= issue_next_address;
        if (issue_last) begin
          issue_done <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_stage1_valid <= 1'b0;
      read_stage1_last  <= 1'b0;
      read_stage1_resp  <= RESP_OKAY;
      read_stage2_valid <= 1'b0;
      read_stage2_last  <= 1'b0;
      read_stage2_resp  <= RESP_OKAY;
    end else begin
      read_stage1_valid <= issue;
      read_stage1_last  <= issue_last;
      read_stage1_resp  <= issue_resp;
      read_stage2_valid <= read_stage1_valid && !squash;
      read_stage2_last  <= read_stage1_last;
      read_stage2_resp  <= read_stage1_resp;
    end
  end

  // ---------------------------------------------------------------------------
  // Order pointers and head copies
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      tail        <= '0;
      head        <= '0;
      used        <= '0;
      head_param  <= '0;
      head_count  <= '0;
      head_errors <= '0;
    end else begin
      if (rord_push) begin
        tail <= tail + 5'd1;
      end
      head <= head_next;
      used <= used + 6'(rord_push) - 6'(advance);
      if (rord_push && (tail == head_next)) begin
        head_param <= push_param;
      end else begin
        head_param <= param[head_next];
      end
      head_count  <= ready_count_next[head_next];
      head_errors <= error_beats_next[head_next];
    end
  end

  // ---------------------------------------------------------------------------
  // Slots held at a memory reset
  // ---------------------------------------------------------------------------

  // Every beat of these slots that has not left yet is answered with SLVERR
  assign aborting = (abort_count != '0);

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      abort_count <= '0;
    end else if (memory_reset) begin
      abort_count <= used + 6'(rord_push) - 6'(advance);
    end else if (advance && aborting) begin
      abort_count <= abort_count - 6'd1;
    end
  end

  // ===========================================================================
  // Return buffer
  // ===========================================================================

  logic [7:0]  write_address;
  logic [7:0]  read_address;
  logic        buffer_read;
  logic [63:0] buffer_data;
  logic [63:0] write_port_data;

  assign write_address = {beat_slot, beat_index};
  assign read_address  = {head, issue_line_beat};
  assign buffer_read   = issue && !head_bad && !aborting;

  mctl_sram_2p_256x32 u_rbuf_lo (
    .a_clk   (clk_core),
    .a_rst_n (core_rst_n),
    .a_en    (buffer_write),
    .a_write (1'b1),
    .a_addr  (write_address),
    .a_wdata (beat_data[31:0]),
    .a_bmask ('1),
    .a_rdata (write_port_data[31:0]),
    .b_clk   (clk_core),
    .b_rst_n (core_rst_n),
    .b_en    (buffer_read),
    .b_write (1'b0),
    .b_addr  (read_address),
    .b_wdata ('0),
    .b_bmask ('0),
    .b_rdata (buffer_data[31:0])
  );

  mctl_sram_2p_256x32 u_rbuf_hi (
    .a_clk   (clk_core),
    .a_rst_n (core_rst_n),
    .a_en    (buffer_write),
    .a_write (1'b1),
    .a_addr  (write_address),
    .a_wdata (beat_data[63:32]),
    .a_bmask ('1),
    .a_rdata (write_port_data[63:32]),
    .b_clk   (clk_core),
    .b_rst_n (core_rst_n),
    .b_en    (buffer_read),
    .b_write (1'b0),
    .b_addr  (read_address),
    .b_wdata ('0),
    .b_bmask ('0),
    .b_rdata (buffer_data[63:32])
  );

  // ===========================================================================
  // R register load
  // ===========================================================================

  // Error beats carry zero data, never a stale buffer word
  assign r_load = commit;
  assign r_id   = head_id;
  assign r_last = commit_last;
  assign r_resp = buffer_load ? read_stage2_resp : RESP_OKAY;
  assign r_data = !buffer_load                    ? beat_data
                : (read_stage2_resp == RESP_OKAY) ? buffer_data
                :                                   64'd0;

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  assert property (@(posedge clk_core) (rord_push && rord_full) !== 1'b1)
    else $error("R order pushed while full");

  assert property (@(posedge clk_core) (buffer_load && bypass_load) !== 1'b1)
    else $error("buffer and bypass load the R register together");

  assert property (@(posedge clk_core) (beat_valid && !head_valid && beat_write && bypass_load) !== 1'b1)
    else $error("bypass without an R order head");

endmodule

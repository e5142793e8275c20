// =============================================================================
// mctl_axi_addr.sv : address channel slice and burst check
// =============================================================================

module mctl_axi_addr (
  input  logic        clock_gate_test,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        enable,

  // Pins
  input  logic        pin_valid,
  output logic        pin_ready,
  input  logic [3:0]  pin_id,
  input  logic [27:0] pin_addr,
  input  logic [7:0]  pin_len,
  input  logic [2:0]  pin_size,
  input  logic [1:0]  pin_burst,

  // Checked request
  output logic        req_valid,
  input  logic        req_take,
  output logic [3:0]  req_id,
  output logic [21:0] req_line,
  output logic [5:0]  req_offset,
  output logic [7:0]  req_len,
  output logic [2:0]  req_size,
  output logic [1:0]  req_burst,
  output logic        req_bad
);

  localparam logic [1:0]  BURST_FIXED = 2'd0;
  localparam logic [1:0]  BURST_INCR  = 2'd1;
  localparam logic [1:0]  BURST_WRAP  = 2'd2;
  localparam logic [21:0] CAL_LINE    = 22'h3F_FFFF;

  // ---------------------------------------------------------------------------
  // Pin register
  // ---------------------------------------------------------------------------

  logic        pin_ready_q;
  logic        hold_valid;
  logic [3:0]  hold_id;
  logic [27:0] hold_addr;
  logic [7:0]  hold_len;
  logic [2:0]  hold_size;
  logic [1:0]  hold_burst;
  logic        accept;
  logic        move;
  logic        hold_valid_next;
  logic        req_valid_next;

  assign accept = pin_valid && pin_ready_q;
  assign move   = hold_valid && (!req_valid || req_take);

  assign hold_valid_next = accept || (hold_valid && !move);
  assign req_valid_next  = move || (req_valid && !req_take);

  // Ready stays high while either stage will be free next cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_ready_q <= 1'b0;
      hold_valid  <= 1'b0;
    end else begin
      pin_ready_q <= enable && !(hold_valid_next && req_valid_next);
      hold_valid  <= hold_valid_next;
    end
  end

  logic hold_clock;

  mctl_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (clock_gate_test),
    .gclk        (hold_clock)
  );

  always_ff @(posedge hold_clock or negedge rst_n) begin
    if (!rst_n) begin
      hold_id    <= '0;
      hold_addr  <= '0;
      hold_len   <= '0;
      hold_size  <= '0;
      hold_burst <= '0;
    end else begin
      hold_id    <= pin_id;
      hold_addr  <= pin_addr;
      hold_len   <= pin_len;
      hold_size  <= pin_size;
      hold_burst <= pin_burst;
    end
  end

  assign pin_ready = pin_ready_q;

  // ---------------------------------------------------------------------------
  // Burst check
  // ---------------------------------------------------------------------------

  logic [5:0] offset;
  logic [1:0] size_low;
  logic [5:0] slot_first;
  logic [5:0] slot_last;
  logic [5:0] size_mask;
  logic [6:0] slots_left;
  logic       incr_fits;
  logic       wrap_len_ok;
  logic       wrap_aligned;
  logic       wrap_fits;
  logic       bad_burst;
  logic       bad;

  assign offset   = hold_addr[5:0];
  assign size_low = hold_size[1:0];

  // Beat slots of the line at this size, counted from the first beat
  assign slot_first = offset >> size_low;
  assign slot_last  = 6'h3F >> size_low;
  assign size_mask  = ~(6'h3F << size_low);
  assign slots_left = {1'b0, slot_last} - {1'b0, slot_first};

  assign incr_fits    = ({1'b0, hold_len} <= {2'b00, slots_left});
  assign wrap_len_ok  = (hold_len == 8'd1) || (hold_len == 8'd3) || (hold_len == 8'd7) || (hold_len == 8'd15);
  assign wrap_aligned = ((offset & size_mask) == 6'd0);
  assign wrap_fits    = ({2'b00, hold_len} <= {4'b0000, slot_last});

  always_comb begin
    bad_burst = 1'b1;
    if (hold_burst == BURST_INCR) begin
      bad_burst = !incr_fits;
    end else if (hold_burst == BURST_WRAP) begin
      bad_burst = !(wrap_len_ok && wrap_aligned && wrap_fits);
    end
  end

  assign bad = bad_burst || hold_size[2] || (hold_addr[27:6] == CAL_LINE);

  // ---------------------------------------------------------------------------
  // Request register
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_valid <= 1'b0;
    end else begin
      req_valid <= req_valid_next;
    end
  end

  logic req_clock;

  mctl_clock_gate u_req_gate (
    .clk         (clk),
    .enable      (move),
    .test_enable (clock_gate_test),
    .gclk        (req_clock)
  );

  always_ff @(posedge req_clock or negedge rst_n) begin
    if (!rst_n) begin
      req_id     <= '0;
      req_line   <= '0;
      req_offset <= '0;
      req_len    <= '0;
      req_size   <= '0;
      req_burst  <= '0;
      req_bad    <= 1'b0;
    end else begin
      req_id     <= hold_id;
      req_line   <= hold_addr[27:6];
      req_offset <= offset;
      req_len    <= hold_len;
      req_size   <= hold_size;
      req_burst  <= hold_burst;
      req_bad    <= bad;
    end
  end

  // A FIXED burst is never legal (the check passes on X before reset)
  fixed_is_illegal : assert property (@(posedge clk) (move && (hold_burst == BURST_FIXED) && !bad) !== 1'b1);

endmodule

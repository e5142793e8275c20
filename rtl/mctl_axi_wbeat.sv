// =============================================================================
// mctl_axi_wbeat.sv : write burst queue and W beat address generator
// =============================================================================

module mctl_axi_wbeat (
  input  logic        clock_gate_test,
  input  logic        clk,
  input  logic        rst_n,

  // Accepted AW bursts, in order
  input  logic        cmd_push,
  input  logic        cmd_illegal,
  input  logic [4:0]  cmd_wbline,
  input  logic [5:0]  cmd_offset,
  input  logic [1:0]  cmd_size,
  input  logic [5:0]  cmd_mask,
  output logic        cmd_full,

  // W beats from the pin slice
  input  logic        w_valid,
  output logic        w_pop,
  input  logic [63:0] w_data,
  input  logic [7:0]  w_strb,
  input  logic        w_last,

  // Write buffer fill
  output logic        wfill_valid,
  input  logic        wfill_ready,
  output logic [4:0]  wfill_line,
  output logic [2:0]  wfill_beat,
  output logic [63:0] wfill_data,
  output logic [7:0]  wfill_strb,
  output logic        wfill_first,
  output logic        wfill_last,

  // Last W beat of a burst taken
  output logic        burst_done
);

  localparam int CMD_DEPTH = 4;
  localparam int CMD_W     = 20;

  // ---------------------------------------------------------------------------
  // Burst queue
  // ---------------------------------------------------------------------------

  logic [CMD_W-1:0] cmd_storage [CMD_DEPTH];
  logic [1:0]       cmd_write_index;
  logic [1:0]       cmd_read_index;
  logic [2:0]       cmd_count;
  logic             cmd_pop;
  logic             cmd_valid;
  logic [CMD_W-1:0] cmd_head;

  assign cmd_full  = (cmd_count == 3'd4);
  assign cmd_valid = (cmd_count != 3'd0);
  assign cmd_head  = cmd_storage[cmd_read_index];

  logic [CMD_DEPTH-1:0] cmd_clock;

  for (genvar index = 0; index < CMD_DEPTH; index++) begin : g_cmd
    mctl_clock_gate u_cmd_gate (
      .clk         (clk),
      .enable      (cmd_push && (cmd_write_index == 2'(index))),
      .test_enable (clock_gate_test),
      .gclk        (cmd_clock[index])
    );

    always_ff @(posedge cmd_clock[index] or negedge rst_n) begin
      if (!rst_n) begin
        cmd_storage[index] <= '0;
      end else begin
        cmd_storage[index] <= {cmd_illegal, cmd_wbline, cmd_offset, cmd_size, cmd_mask};
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_write_index <= '0;
      cmd_read_index  <= '0;
      cmd_count       <= '0;
    end else begin
      if (cmd_push) begin
        cmd_write_index <= cmd_write_index + 2'd1;
      end
      if (cmd_pop) begin
        cmd_read_index <= cmd_read_index + 2'd1;
      end
      cmd_count <= cmd_count + {2'b00, cmd_push} - {2'b00, cmd_pop};
    end
  end

  logic       head_illegal;
  logic [4:0] head_wbline;
  logic [5:0] head_offset;
  logic [1:0] head_size;
  logic [5:0] head_mask;

  assign head_illegal = cmd_head[19];
  assign head_wbline  = cmd_head[18:14];
  assign head_offset  = cmd_head[13:8];
  assign head_size    = cmd_head[7:6];
  assign head_mask    = cmd_head[5:0];

  // ---------------------------------------------------------------------------
  // Beat address
  // ---------------------------------------------------------------------------

  logic       beat_first;
  logic [5:0] beat_address_q;
  logic [5:0] beat_address;
  logic [5:0] size_bytes;
  logic [5:0] aligned_address;
  logic [5:0] incremented;
  logic [5:0] next_address;

  assign beat_address    = beat_first ? head_offset : beat_address_q;
  assign size_bytes      = 6'd1 << head_size;
  assign aligned_address = beat_address & ~(size_bytes - 6'd1);
  assign incremented     = aligned_address + size_bytes;
  assign next_address    = (beat_address & ~head_mask) | (incremented & head_mask);

  // Beats of an illegal burst are drained without a write
  assign wfill_valid = w_valid && cmd_valid && !head_illegal;
  assign w_pop       = w_valid && cmd_valid && (head_illegal || wfill_ready);
  assign cmd_pop     = w_pop && w_last;
  assign burst_done  = cmd_pop;

  assign wfill_line  = head_wbline;
  assign wfill_beat  = beat_address[5:3];
  assign wfill_data  = w_data;
  assign wfill_strb  = w_strb;
  assign wfill_first = beat_first;
  assign wfill_last  = w_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_first     <= 1'b1;
      beat_address_q <= '0;
    end else if (w_pop) begin
      beat_first     <= w_last;
      beat_address_q <= next_address;
    end
  end

endmodule

// =============================================================================
// mctl_axi_bqueue.sv : in-order write response queue and B register
// =============================================================================

module mctl_axi_bqueue (
  input  logic       clock_gate_test,
  input  logic       clk,
  input  logic       rst_n,

  // Accepted AW bursts, in order
  input  logic       push,
  input  logic       push_illegal,
  input  logic [3:0] push_id,
  input  logic [4:0] push_wbline,
  output logic       full,

  // Last W beat of the oldest open burst taken
  input  logic       burst_done,

  // Write results from the scheduler
  input  logic       bdone_valid,
  input  logic [4:0] bdone_wbline,
  input  logic       bdone_err,

  // B pins
  output logic [3:0] axi_bid,
  output logic [1:0] axi_bresp,
  output logic       axi_bvalid,
  input  logic       axi_bready,

  // B taken by the master
  output logic       bsent_valid,
  output logic [4:0] bsent_wbline
);

  // 32 write-buffer lines plus room for illegal bursts between them
  localparam int DEPTH   = 36;
  localparam int ENTRY_W = 10;

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // ---------------------------------------------------------------------------
  // Queue
  // ---------------------------------------------------------------------------

  // The oldest entry sits in its own register, so the response decision
  // starts from flops and not from the storage read mux
  localparam int STORE_DEPTH = DEPTH - 1;

  logic [ENTRY_W-1:0] storage [STORE_DEPTH];
  logic [5:0]         write_index;
  logic [5:0]         read_index;
  logic [5:0]         stored;
  logic [5:0]         wdone_count;
  logic               pop;
  logic               head_valid;
  logic [ENTRY_W-1:0] head;
  logic [ENTRY_W-1:0] push_entry;
  logic               push_to_head;
  logic               push_to_storage;
  logic               refill_head;
  logic               head_illegal;
  logic [3:0]         head_id;
  logic [4:0]         head_wbline;

  assign full         = head_valid && (stored == 6'(STORE_DEPTH));
  assign push_entry   = {push_illegal, push_id, push_wbline};
  assign head_illegal = head[9];
  assign head_id      = head[8:5];
  assign head_wbline  = head[4:0];

  // A push never goes straight to a head that leaves in the same cycle, so
  // axi_bready does not reach the storage write enables
  assign refill_head     = (pop || !head_valid) && (stored != 6'd0);
  assign push_to_head    = push && !head_valid && (stored == 6'd0);
  assign push_to_storage = push && !push_to_head;

  function automatic logic [5:0] next_index(input logic [5:0] index);
    return (index == 6'(STORE_DEPTH - 1)) ? 6'd0 : index + 6'd1;
  endfunction

  // One clock gate per stored entry and one for the head
  logic [STORE_DEPTH-1:0] storage_clock;
  logic                   head_clock;

  for (genvar index = 0; index < STORE_DEPTH; index++) begin : g_storage
    mctl_clock_gate u_storage_gate (
      .clk         (clk),
      .enable      (push_to_storage && (write_index == 6'(index))),
      .test_enable (clock_gate_test),
      .gclk        (storage_clock[index])
    );

    always_ff @(posedge storage_clock[index] or negedge rst_n) begin
      if (!rst_n) begin
        storage[index] <= '0;
      end else begin
        storage[index] <= push_entry;
      end
    end
  end

  mctl_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (refill_head || push_to_head),
    .test_enable (clock_gate_test),
    .gclk        (head_clock)
  );

  always_ff @(posedge head_clock or negedge rst_n) begin
    if (!rst_n) begin
      head <= '0;
    end else begin
      head <= refill_head ? storage[read_index] : push_entry;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_index <= '0;
      read_index  <= '0;
      stored      <= '0;
      wdone_count <= '0;
      head_valid  <= 1'b0;
    end else begin
      if (push_to_storage) begin
        write_index <= next_index(write_index);
      end

      if (refill_head) begin
        read_index <= next_index(read_index);
      end

      if (push_to_head || refill_head) begin
        head_valid <= 1'b1;
      end else if (pop) begin
        head_valid <= 1'b0;
      end

      stored      <= stored + {5'd0, push_to_storage} - {5'd0, refill_head};
      wdone_count <= wdone_count + {5'd0, burst_done} - {5'd0, pop};
    end
  end

  // ---------------------------------------------------------------------------
  // Write results by write-buffer line
  // ---------------------------------------------------------------------------

  logic [31:0] line_done;
  logic [31:0] line_err;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_done <= '0;
      line_err  <= '0;
    end else begin
      for (int line = 0; line < 32; line++) begin
        if (bdone_valid && (bdone_wbline == 5'(line))) begin
          line_done[line] <= 1'b1;
          line_err[line]  <= bdone_err;
        end else if (pop && !head_illegal && (head_wbline == 5'(line))) begin
          line_done[line] <= 1'b0;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // B register
  // ---------------------------------------------------------------------------

  logic       head_ready;
  logic       b_legal;
  logic [4:0] b_wbline;

  // B leaves only after the last W beat of its burst
  assign head_ready = head_valid && (wdone_count != 6'd0) && (head_illegal || line_done[head_wbline]);
  assign pop        = head_ready && (!axi_bvalid || axi_bready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      axi_bvalid   <= 1'b0;
      axi_bid      <= '0;
      axi_bresp    <= RESP_OKAY;
      b_legal      <= 1'b0;
      b_wbline     <= '0;
      bsent_valid  <= 1'b0;
      bsent_wbline <= '0;
    end else begin
      if (pop) begin
        axi_bvalid <= 1'b1;
        axi_bid    <= head_id;
        axi_bresp  <= (head_illegal || line_err[head_wbline]) ? RESP_SLVERR : RESP_OKAY;
        b_legal    <= !head_illegal;
        b_wbline   <= head_wbline;
      end else if (axi_bready) begin
        axi_bvalid <= 1'b0;
      end

      bsent_valid  <= axi_bvalid && axi_bready && b_legal;
      bsent_wbline <= b_wbline;
    end
  end

  // ---------------------------------------------------------------------------
  // Invariants
  // ---------------------------------------------------------------------------

  // Written to pass on X, so nothing fires before the first reset edge
  push_needs_room     : assert property (@(posedge clk) (push && full) !== 1'b1);
  w_done_not_ahead    : assert property (@(posedge clk) (wdone_count > (stored + 6'(head_valid))) !== 1'b1);
  one_result_per_line : assert property (@(posedge clk) (bdone_valid && line_done[bdone_wbline]) !== 1'b1);

endmodule

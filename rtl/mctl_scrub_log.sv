// =============================================================================
// mctl_scrub_log.sv : circular event log control and head prefetch
// =============================================================================

module mctl_scrub_log (
  input  logic        clk,
  input  logic        rst_n,

  // Clear walk owns the port
  input  logic        clearing,

  // Entry from the bookkeeping
  input  logic        entry_valid,
  input  logic [47:0] entry,
  output logic        entry_taken,

  // Register side
  input  logic        pop,
  output logic [8:0]  log_count,
  output logic [47:0] log_head,

  // Events
  output logic        logged,
  output logic        dropped,

  // Log memory port
  output logic        mem_en,
  output logic        mem_write,
  output logic [7:0]  mem_addr,
  output logic [47:0] mem_wdata,
  input  logic [47:0] mem_rdata
);

  localparam logic [1:0] CLASS_CE = 2'd1;
  localparam logic [1:0] CLASS_UE = 2'd3;

  logic [7:0]  head_index;
  logic [7:0]  tail_index;
  logic [8:0]  count;
  logic [47:0] head_entry;
  logic        pop_pending;
  logic [1:0]  fetch_stage;
  logic        fetch_busy;
  logic        do_pop;
  logic        do_entry;
  logic        full;
  logic        entry_is_ce;
  logic        head_is_ue;
  logic        drop_new;

  assign fetch_busy  = (fetch_stage != 2'd0);
  assign full        = count[8];
  assign entry_is_ce = (entry[17:16] == CLASS_CE);
  assign head_is_ue  = (head_entry[17:16] == CLASS_UE);

  // One port operation per cycle: prefetch, then pop, then a new entry
  assign do_pop   = pop_pending && !fetch_busy && !clearing;
  assign do_entry = entry_valid && !pop_pending && !fetch_busy && !clearing;

  // A CE never replaces an unread UE
  assign drop_new    = full && entry_is_ce && head_is_ue;
  assign entry_taken = do_entry;

  // ---------------------------------------------------------------------------
  // Pointers and head register
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_index  <= '0;
      tail_index  <= '0;
      count       <= '0;
      head_entry  <= '0;
      pop_pending <= 1'b0;
      fetch_stage <= 2'd0;
      logged      <= 1'b0;
      dropped     <= 1'b0;
    end else begin
      logged  <= 1'b0;
      dropped <= 1'b0;

      if (pop) begin
        pop_pending <= 1'b1;
      end else if (do_pop) begin
        pop_pending <= 1'b0;
      end

      // Read issued at stage 1, data at the wrapper pins two cycles later
      case (fetch_stage)
        2'd1:    fetch_stage <= 2'd2;
        2'd2:    fetch_stage <= 2'd3;
        2'd3: begin
          fetch_stage <= 2'd0;
          head_entry  <= mem_rdata;
        end
        default: fetch_stage <= 2'd0;
      endcase

      if (do_pop && (count != 9'd0)) begin
        head_index <= head_index + 8'd1;
        count      <= count - 9'd1;
        if (count == 9'd1) begin
          head_entry <= '0;
        end else begin
          fetch_stage <= 2'd1;
        end
      end

      if (do_entry) begin
        if (drop_new) begin
          dropped <= 1'b1;
        end else begin
          logged     <= 1'b1;
          tail_index <= tail_index + 8'd1;
          if (count == 9'd0) begin
            head_entry <= entry;
            count      <= 9'd1;
          end else if (full) begin
            // Oldest unread entry is lost
            dropped     <= 1'b1;
            head_index  <= head_index + 8'd1;
            fetch_stage <= 2'd1;
          end else begin
            count <= count + 9'd1;
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Memory port
  // ---------------------------------------------------------------------------

  logic entry_write;

  assign entry_write = do_entry && !drop_new;

  always_comb begin
    mem_en    = 1'b0;
    mem_write = 1'b0;
    mem_addr  = tail_index;
    mem_wdata = entry;
    if (fetch_stage == 2'd1) begin
      mem_en   = 1'b1;
      mem_addr = head_index;
    end else if (entry_write) begin
      mem_en    = 1'b1;
      mem_write = 1'b1;
    end
  end

  assign log_count = count;
  assign log_head  = head_entry;

  // Written to pass on X, so nothing fires before the first reset edge
  count_in_range : assert property (@(posedge clk) (count > 9'd256) !== 1'b1);

endmodule

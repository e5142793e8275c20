// =============================================================================
// mctl_regs_ahb.sv : AHB-Lite slave and request crossing, hclk side
// =============================================================================

module mctl_regs_ahb (
  input  logic        clock_gate_test,
  input  logic        hclk,
  input  logic        h_rst_n,
  input  logic        core_rst_h_n,

  // AHB pins
  input  logic        ahb_sel,
  input  logic [11:0] ahb_addr,
  input  logic [1:0]  ahb_trans,
  input  logic        ahb_write,
  input  logic [2:0]  ahb_size,
  input  logic [31:0] ahb_wdata,
  input  logic        ahb_ready,
  output logic [31:0] ahb_rdata,
  output logic        ahb_readyout,
  output logic        ahb_resp,
  output logic        ahb_irq,

  // Held request and toggle to clk_core
  output logic        req_toggle,
  output logic [11:0] hold_addr,
  output logic        hold_write,
  output logic [3:0]  hold_strobe,
  output logic [31:0] hold_wdata,

  // From clk_core
  input  logic        ack_toggle,
  input  logic [31:0] ack_rdata,
  input  logic        irq_level
);

  localparam logic [2:0] STATE_IDLE   = 3'd0;
  localparam logic [2:0] STATE_DATA   = 3'd1;
  localparam logic [2:0] STATE_LAUNCH = 3'd2;
  localparam logic [2:0] STATE_WAIT   = 3'd3;
  localparam logic [2:0] STATE_ERROR  = 3'd4;

  // Both toggles restart from 0 when either side is reset
  logic link_rst_n;

  assign link_rst_n = h_rst_n && core_rst_h_n;

  // ---------------------------------------------------------------------------
  // Synchronisers
  // ---------------------------------------------------------------------------

  logic ack_sync;
  logic ack_seen;
  logic ack_event;
  logic core_up;

  mctl_sync u_ack_sync (
    .clk   (hclk),
    .rst_n (link_rst_n),
    .d     (ack_toggle),
    .q     (ack_sync)
  );

  mctl_sync u_core_up_sync (
    .clk   (hclk),
    .rst_n (h_rst_n),
    .d     (core_rst_h_n),
    .q     (core_up)
  );

  mctl_sync u_irq_sync (
    .clk   (hclk),
    .rst_n (h_rst_n),
    .d     (irq_level),
    .q     (ahb_irq)
  );

  always_ff @(posedge hclk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      ack_seen <= 1'b0;
    end else begin
      ack_seen <= ack_sync;
    end
  end

  assign ack_event = (ack_sync != ack_seen);

  // ---------------------------------------------------------------------------
  // Transfer control
  // ---------------------------------------------------------------------------

  logic [2:0] state;
  logic       address_phase;
  logic       launch;
  logic [3:0] strobe;

  assign address_phase = ahb_sel && ahb_trans[1] && ahb_ready;
  assign launch        = (state == STATE_LAUNCH) && core_up;

  always_comb begin
    case (ahb_size)
      3'd0:    strobe = 4'b0001 << ahb_addr[1:0];
      3'd1:    strobe = ahb_addr[1] ? 4'b1100 : 4'b0011;
      default: strobe = 4'b1111;
    endcase
  end

  // A core reset after launch ends the access with ERROR, and a core found in
  // reset at launch time gets no request at all.
  // readyout is low until the synchronised reset has been released, so that a
  // transfer started in the first cycle after hresetn rises is held, not lost.
  always_ff @(posedge hclk or negedge h_rst_n) begin
    if (!h_rst_n) begin
      state        <= STATE_IDLE;
      ahb_readyout <= 1'b0;
      ahb_resp     <= 1'b0;
    end else begin
      case (state)
        STATE_IDLE: begin
          ahb_resp <= 1'b0;
          if (address_phase) begin
            ahb_readyout <= 1'b0;
            state        <= STATE_DATA;
          end else begin
            ahb_readyout <= 1'b1;
          end
        end

        STATE_DATA: begin
          state <= STATE_LAUNCH;
        end

        STATE_LAUNCH: begin
          if (core_up) begin
            state <= STATE_WAIT;
          end else begin
            ahb_resp <= 1'b1;
            state    <= STATE_ERROR;
          end
        end

        STATE_WAIT: begin
          if (ack_event) begin
            ahb_readyout <= 1'b1;
            state        <= STATE_IDLE;
          end else if (!core_up) begin
            ahb_resp <= 1'b1;
            state    <= STATE_ERROR;
          end
        end

        STATE_ERROR: begin
          ahb_readyout <= 1'b1;
          state        <= STATE_IDLE;
        end

        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Read data
  // ---------------------------------------------------------------------------

  logic rdata_clock;

  mctl_clock_gate u_rdata_gate (
    .clk         (hclk),
    .enable      ((state == STATE_WAIT) && ack_event),
    .test_enable (clock_gate_test),
    .gclk        (rdata_clock)
  );

  always_ff @(posedge rdata_clock or negedge h_rst_n) begin
    if (!h_rst_n) begin
      ahb_rdata <= '0;
    end else begin
      ahb_rdata <= ack_rdata;
    end
  end

  // ---------------------------------------------------------------------------
  // Held request
  // ---------------------------------------------------------------------------

  // Held words have no reset: clk_core may be sampling them while hresetn
  // is asserted, and they change only before the toggle moves
  logic hold_clock;
  logic hold_wdata_clock;

  mctl_clock_gate u_hold_gate (
    .clk         (hclk),
    .enable      ((state == STATE_IDLE) && address_phase),
    .test_enable (clock_gate_test),
    .gclk        (hold_clock)
  );

  mctl_clock_gate u_hold_wdata_gate (
    .clk         (hclk),
    .enable      (state == STATE_DATA),
    .test_enable (clock_gate_test),
    .gclk        (hold_wdata_clock)
  );

  always_ff @(posedge hold_clock) begin
    hold_addr   <= ahb_addr;
    hold_write  <= ahb_write;
    hold_strobe <= strobe;
  end

  always_ff @(posedge hold_wdata_clock) begin
    hold_wdata <= ahb_wdata;
  end

  always_ff @(posedge hclk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      req_toggle <= 1'b0;
    end else if (launch) begin
      req_toggle <= !req_toggle;
    end
  end

endmodule

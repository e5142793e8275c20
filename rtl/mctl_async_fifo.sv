// =============================================================================
// mctl_async_fifo.sv : dual-clock FIFO with Gray-coded pointers
// =============================================================================

module mctl_async_fifo #(
  parameter int WIDTH      = 32,
  parameter int DEPTH_LOG2 = 3
) (
  input  logic                  clock_gate_test,

  input  logic                  wr_clk,
  input  logic                  wr_rst_n,
  input  logic                  wr_en,
  input  logic [WIDTH-1:0]      wr_data,
  output logic                  wr_full,

  input  logic                  rd_clk,
  input  logic                  rd_rst_n,
  input  logic                  rd_en,
  output logic [WIDTH-1:0]      rd_data,
  output logic                  rd_empty,
  output logic [DEPTH_LOG2:0]   rd_count
);

  localparam int DEPTH = 1 << DEPTH_LOG2;

  function automatic logic [DEPTH_LOG2:0] to_gray(input logic [DEPTH_LOG2:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  function automatic logic [DEPTH_LOG2:0] from_gray(input logic [DEPTH_LOG2:0] gray);
    logic [DEPTH_LOG2:0] binary;
    binary[DEPTH_LOG2] = gray[DEPTH_LOG2];
    for (int bit_index = DEPTH_LOG2 - 1; bit_index >= 0; bit_index--) begin
      binary[bit_index] = binary[bit_index + 1] ^ gray[bit_index];
    end
    return binary;
  endfunction

  // ---------------------------------------------------------------------------
  // Write side
  // ---------------------------------------------------------------------------

  logic [DEPTH_LOG2:0]         wr_pointer;
  logic [DEPTH_LOG2:0]         wr_pointer_gray;
  logic [DEPTH_LOG2:0]         rd_pointer_gray_at_wr;
  logic [DEPTH_LOG2:0]         rd_pointer_at_wr;
  logic [DEPTH-1:0][WIDTH-1:0] storage;

  logic [DEPTH_LOG2:0] rd_pointer;
  logic [DEPTH_LOG2:0] rd_pointer_gray;
  logic [DEPTH_LOG2:0] wr_pointer_gray_at_rd;
  logic [DEPTH_LOG2:0] wr_pointer_at_rd;

  assign rd_pointer_at_wr = from_gray(rd_pointer_gray_at_wr);
  assign wr_full          = (wr_pointer[DEPTH_LOG2] != rd_pointer_at_wr[DEPTH_LOG2])
                         && (wr_pointer[DEPTH_LOG2-1:0] == rd_pointer_at_wr[DEPTH_LOG2-1:0]);

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_pointer      <= '0;
      wr_pointer_gray <= '0;
    end else if (wr_en && !wr_full) begin
      wr_pointer      <= wr_pointer + 1'b1;
      wr_pointer_gray <= to_gray(wr_pointer + 1'b1);
    end
  end

  // One clock gate per word. Words need no reset: a word is read only after
  // the Gray pointer that covers it.
  logic [DEPTH-1:0] word_clock;

  for (genvar word = 0; word < DEPTH; word++) begin : g_word
    mctl_clock_gate u_word_gate (
      .clk         (wr_clk),
      .enable      (wr_en && !wr_full && (wr_pointer[DEPTH_LOG2-1:0] == DEPTH_LOG2'(word))),
      .test_enable (clock_gate_test),
      .gclk        (word_clock[word])
    );

    always_ff @(posedge word_clock[word]) begin
      storage[word] <= wr_data;
    end
  end

  mctl_sync #(.WIDTH(DEPTH_LOG2 + 1)) u_rd_pointer_sync (
    .clk   (wr_clk),
    .rst_n (wr_rst_n),
    .d     (rd_pointer_gray),
    .q     (rd_pointer_gray_at_wr)
  );

  // ---------------------------------------------------------------------------
  // Read side
  // ---------------------------------------------------------------------------


  assign wr_pointer_at_rd = from_gray(wr_pointer_gray_at_rd);
  assign rd_count         = wr_pointer_at_rd - rd_pointer;
  assign rd_empty         = (rd_count == '0);
  assign rd_data          = storage[rd_pointer[DEPTH_LOG2-1:0]];

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_pointer      <= '0;
      rd_pointer_gray <= '0;
    end else if (rd_en && !rd_empty) begin
      rd_pointer      <= rd_pointer + 1'b1;
      rd_pointer_gray <= to_gray(rd_pointer + 1'b1);
    end
  end

  mctl_sync #(.WIDTH(DEPTH_LOG2 + 1)) u_wr_pointer_sync (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (wr_pointer_gray),
    .q     (wr_pointer_gray_at_rd)
  );

endmodule

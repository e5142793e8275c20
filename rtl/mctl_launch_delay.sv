// =============================================================================
// mctl_launch_delay.sv : master delay line and its period measurement
// =============================================================================

module mctl_launch_delay (
  input  logic       clk_mem,
  input  logic       mem_rst_n,
  input  logic       core_rst_mem_n,

  input  logic       measure,
  output logic       done,

  output logic [5:0] lane_select,
  output logic [7:0] dline_code,
  output logic       dline_fail
);

  localparam logic [7:0] CODE_LAST      = 8'd251;
  localparam logic [7:0] CODE_TYPICAL   = 8'd76;
  localparam logic [5:0] SETTLE_CYCLES  = 6'd4;
  localparam logic [7:0] COARSE_STEP    = 8'd32;
  localparam logic [5:0] SAMPLE_CYCLES  = 6'd16;
  localparam logic [5:0] CODE_CYCLES    = SETTLE_CYCLES + SAMPLE_CYCLES;
  localparam logic [4:0] LONG_THRESHOLD = 5'd4;
  localparam logic [4:0] ZERO_LIMIT     = 5'd1;

  // ---------------------------------------------------------------------------
  // Master line
  // ---------------------------------------------------------------------------

  // Delay code n = 4 s + k: the first k segments take select s + 1, the others s
  logic [7:0] code;
  logic       probe;
  logic [5:0] segment_select [4];
  logic [4:0] line;

  for (genvar segment = 0; segment < 4; segment++) begin : g_segment
    assign segment_select[segment] = code[7:2] + 6'(segment < code[1:0]);

    mctl_delay_segment u_segment (
      .in     (line[segment]),
      .select (segment_select[segment]),
      .out    (line[segment + 1])
    );
  end

  assign line[0] = probe;

  // ---------------------------------------------------------------------------
  // Sampler and probe copy
  // ---------------------------------------------------------------------------

  // The sampler takes the line's output near its own edge on purpose; the
  // constraints cut its first stage from the line. The probe copy lines up
  // with the sampler's second stage, so the two differ exactly when the line
  // and its launch and capture take more than one period.
  logic       line_sampled;
  logic [1:0] probe_copy;
  logic       sample_long;
  logic       sample_rising;

  mctl_sync u_line_sync (
    .clk   (clk_mem),
    .rst_n (mem_rst_n),
    .d     (line[4]),
    .q     (line_sampled)
  );

  assign sample_long   = line_sampled ^ probe_copy[1];
  assign sample_rising = probe_copy[1];

  // ---------------------------------------------------------------------------
  // Code search
  // ---------------------------------------------------------------------------

  // Coarse steps of 32 codes from code 0 up to the first long code, with the
  // last code as the end of the range, then a binary search between the last
  // short and the first long code. A step of 32 codes adds eight stages to
  // each segment, under one period at every corner, so the line cannot pass
  // from short to two periods in one step. Code 0 must be short, or the line
  // is stuck.
  logic       running;
  logic       fine;
  logic [5:0] cycle;
  logic [4:0] long_count;
  logic       counting;
  logic       code_start;
  logic       code_end;
  logic       code_long;
  logic       fine_next;
  logic [7:0] code_next;
  logic [7:0] short_code;
  logic [7:0] long_code;
  logic [7:0] short_next;
  logic [7:0] long_next;
  logic [7:0] middle;
  logic       search_end;
  logic       search_failed;

  assign counting   = running && (cycle >= SETTLE_CYCLES) && (cycle < CODE_CYCLES);
  assign code_start = measure && !running && !done;
  assign code_end   = running && (cycle == CODE_CYCLES);
  assign code_long  = (long_count >= LONG_THRESHOLD);

  always_comb begin
    fine_next     = fine;
    code_next     = code;
    short_next    = short_code;
    long_next     = long_code;
    search_end    = 1'b0;
    search_failed = 1'b0;
    middle        = '0;
    if (code_end) begin
      if (!fine && code == 8'd0 && long_count > ZERO_LIMIT) begin
        search_end    = 1'b1;
        search_failed = 1'b1;
      end else if (!fine && !code_long && code == CODE_LAST) begin
        search_end    = 1'b1;
        search_failed = 1'b1;
      end else if (!fine && !code_long) begin
        short_next = code;
        code_next  = (code > CODE_LAST - COARSE_STEP) ? CODE_LAST : code + COARSE_STEP;
      end else begin
        if (code_long) begin
          long_next = code;
        end else begin
          short_next = code;
        end
        middle = short_next + ((long_next - short_next) >> 1);
        if (long_next - short_next == 8'd1) begin
          search_end = 1'b1;
        end else begin
          fine_next = 1'b1;
          code_next = middle;
        end
      end
    end
  end

  always_ff @(posedge clk_mem or negedge mem_rst_n) begin
    if (!mem_rst_n) begin
      probe      <= 1'b0;
      probe_copy <= '0;
      running    <= 1'b0;
      done       <= 1'b0;
      fine       <= 1'b0;
      cycle      <= '0;
      long_count <= '0;
      short_code <= '0;
      long_code  <= '0;
    end else begin
      probe_copy <= {probe_copy[0], probe};
      if (!measure) begin
        running <= 1'b0;
        done    <= 1'b0;
      end else if (code_start) begin
        running    <= 1'b1;
        fine       <= 1'b0;
        cycle      <= '0;
        long_count <= '0;
        short_code <= '0;
        long_code  <= CODE_LAST;
      end else if (running) begin
        probe <= ~probe;
        cycle <= cycle + 6'd1;
        if (counting && sample_rising && sample_long) begin
          long_count <= long_count + 5'd1;
        end
        if (code_end) begin
          fine       <= fine_next;
          short_code <= short_next;
          long_code  <= long_next;
          cycle      <= '0;
          long_count <= '0;
          if (search_end) begin
            running <= 1'b0;
            done    <= 1'b1;
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Code, lane select and fail flag
  // ---------------------------------------------------------------------------

  // Only a core reset clears the results, so a memory reset after calibration
  // keeps them. A lane segment takes (n + 6) / 4. The probe's clock-to-output
  // and the sampler's setup take about four stages off the line that spans a
  // period, and two more stages round to the nearest select.
  logic [7:0] code_chosen;
  logic [8:0] code_rounded;

  assign code_chosen  = search_failed ? CODE_TYPICAL : long_next;
  assign code_rounded = {1'b0, code_chosen} + 9'd6;

  always_ff @(posedge clk_mem or negedge core_rst_mem_n) begin
    if (!core_rst_mem_n) begin
      code        <= '0;
      lane_select <= '0;
      dline_fail  <= 1'b0;
    end else if (code_start) begin
      code       <= '0;
      dline_fail <= 1'b0;
    end else if (search_end) begin
      code        <= code_chosen;
      lane_select <= (code_rounded[8:2] > 7'd63) ? 6'd63 : code_rounded[7:2];
      dline_fail  <= search_failed;
    end else if (code_end) begin
      code <= code_next;
    end
  end

  assign dline_code = code;

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  assert property (@(posedge clk_mem)
    (core_rst_mem_n && counting
     && (code != $past(code, 1) || code != $past(code, 2)
      || code != $past(code, 3) || code != $past(code, 4))) !== 1'b1)
    else $error("delay code changed within four cycles of a counted sample");

endmodule

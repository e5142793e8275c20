// =============================================================================
// mctl_launch_delay.sv : master delay line and its period measurement
// =============================================================================

module mctl_launch_delay (
  input  logic       clk_mem,
  input  logic       mem_rst_n,
  input  logic       core_rst_mem_n,

  input  logic       measure,
  output logic       done,

  output logic [4:0] lane_select,
  output logic [6:0] dline_code,
  output logic       dline_fail
);

  localparam logic [6:0] CODE_LAST      = 7'd123;
  localparam logic [4:0] SETTLE_CYCLES  = 5'd4;
  localparam logic [4:0] SAMPLE_CYCLES  = 5'd16;
  localparam logic [4:0] LONG_THRESHOLD = 5'd8;
  localparam logic [4:0] CODE_CYCLES    = SETTLE_CYCLES + SAMPLE_CYCLES;

  // ---------------------------------------------------------------------------
  // Master line
  // ---------------------------------------------------------------------------

  // Delay code n = 4 s + k: the first k segments take select s + 1, the others s
  logic [6:0] code;
  logic       probe;
  logic [4:0] segment_select [4];
  logic [4:0] line;

  for (genvar segment = 0; segment < 4; segment++) begin : g_segment
    assign segment_select[segment] = code[6:2] + 5'(segment < code[1:0]);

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

  mctl_sync u_line_sync (
    .clk   (clk_mem),
    .rst_n (mem_rst_n),
    .d     (line[4]),
    .q     (line_sampled)
  );

  assign sample_long = line_sampled ^ probe_copy[1];

  // ---------------------------------------------------------------------------
  // Code stepping
  // ---------------------------------------------------------------------------

  logic       running;
  logic [4:0] cycle;
  logic [4:0] long_count;
  logic       counting;
  logic       code_start;
  logic       code_step;
  logic       code_found;
  logic       code_end;

  assign counting   = running && (cycle >= SETTLE_CYCLES) && (cycle < CODE_CYCLES);
  assign code_start = measure && !running && !done;
  assign code_end   = running && (cycle == CODE_CYCLES);
  assign code_found = code_end && (long_count >= LONG_THRESHOLD);
  assign code_step  = code_end && !code_found && (code != CODE_LAST);

  always_ff @(posedge clk_mem or negedge mem_rst_n) begin
    if (!mem_rst_n) begin
      probe      <= 1'b0;
      probe_copy <= '0;
      running    <= 1'b0;
      done       <= 1'b0;
      cycle      <= '0;
      long_count <= '0;
    end else begin
      probe_copy <= {probe_copy[0], probe};
      if (!measure) begin
        running <= 1'b0;
        done    <= 1'b0;
      end else if (code_start) begin
        running    <= 1'b1;
        cycle      <= '0;
        long_count <= '0;
      end else if (running) begin
        probe <= ~probe;
        cycle <= cycle + 5'd1;
        if (counting && sample_long) begin
          long_count <= long_count + 5'd1;
        end
        if (code_end) begin
          cycle      <= '0;
          long_count <= '0;
          if (!code_step) begin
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
  // keeps them. A lane segment takes (n + 4) / 4: half a stage of rounding and
  // half a stage for the probe's clock-to-output and the sampler's setup,
  // which the measurement includes and the lane does not.
  logic [7:0] code_rounded;

  assign code_rounded = {1'b0, code} + 8'd4;

  always_ff @(posedge clk_mem or negedge core_rst_mem_n) begin
    if (!core_rst_mem_n) begin
      code        <= '0;
      lane_select <= '0;
      dline_fail  <= 1'b0;
    end else if (code_start) begin
      code       <= '0;
      dline_fail <= 1'b0;
    end else if (code_step) begin
      code <= code + 7'd1;
    end else if (code_end) begin
      lane_select <= (code_rounded[7:2] > 6'd31) ? 5'd31 : code_rounded[6:2];
      dline_fail  <= !code_found;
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

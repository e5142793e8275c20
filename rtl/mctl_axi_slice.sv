// =============================================================================
// mctl_axi_slice.sv : two-entry register slice with registered ready
// =============================================================================

module mctl_axi_slice #(
  parameter int WIDTH = 8
) (
  input  logic             clock_gate_test,
  input  logic             clk,
  input  logic             rst_n,
  input  logic             enable,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             main_valid;
  logic [WIDTH-1:0] main_data;
  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             ready_q;
  logic             accept;
  logic             pop;
  logic             main_load;
  logic             skid_valid_next;

  assign accept = in_valid && ready_q;
  assign pop    = main_valid && out_ready;

  // Main register takes the skid word first, so order is kept
  assign main_load = !main_valid || pop;

  always_comb begin
    skid_valid_next = skid_valid;
    if (main_load) begin
      skid_valid_next = 1'b0;
    end else if (accept) begin
      skid_valid_next = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
      ready_q    <= 1'b0;
    end else begin
      if (main_load) begin
        main_valid <= skid_valid || accept;
      end
      skid_valid <= skid_valid_next;
      ready_q    <= enable && !skid_valid_next;
    end
  end

  // Data registers
  logic main_clock;
  logic skid_clock;

  mctl_clock_gate u_main_gate (
    .clk         (clk),
    .enable      (main_load && (skid_valid || accept)),
    .test_enable (clock_gate_test),
    .gclk        (main_clock)
  );

  mctl_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (!main_load && accept),
    .test_enable (clock_gate_test),
    .gclk        (skid_clock)
  );

  always_ff @(posedge main_clock or negedge rst_n) begin
    if (!rst_n) begin
      main_data <= '0;
    end else begin
      main_data <= skid_valid ? skid_data : in_data;
    end
  end

  always_ff @(posedge skid_clock or negedge rst_n) begin
    if (!rst_n) begin
      skid_data <= '0;
    end else begin
      skid_data <= in_data;
    end
  end

  assign in_ready  = ready_q;
  assign out_valid = main_valid;
  assign out_data  = main_data;

  // Ready only while the skid word is free (the check passes on X before reset)
  ready_means_skid_free : assert property (@(posedge clk) (accept && skid_valid) !== 1'b1);

endmodule

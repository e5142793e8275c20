// =============================================================================
// mctl_sched_oldest.sv : oldest requesting entry by age matrix
// =============================================================================

module mctl_sched_oldest #(
  parameter int QUEUE_DEPTH = 16
) (
  input  logic [QUEUE_DEPTH-1:0]             request,
  input  logic [QUEUE_DEPTH*QUEUE_DEPTH-1:0] older,
  output logic [QUEUE_DEPTH-1:0]             oldest
);

  // Row i of older: bit j set when entry j is older than entry i
  always_comb begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      oldest[i] = request[i] & ~|(request & older[i*QUEUE_DEPTH +: QUEUE_DEPTH]);
    end
  end

endmodule

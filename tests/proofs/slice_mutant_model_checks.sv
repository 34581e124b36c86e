// Ring slice checks of the mutant 106 model

module slice_mutant_model_checks
  import rss_pkg::*;
(
  input logic              clk,
  input logic              ring_clk,
  input logic              reset,
  input logic              error_valid,
  input logic [6:0]        error_ring,
  input logic [127:0][1:0] ring_state,
  input logic              state_write,
  input logic [1:0]        state_value,
  input logic [6:0]        issue_ring,
  input logic              issue_match,
  input logic [1:0]        issue_state,
  input logic [6:0]        stage_ring,
  input logic [1:0]        stage_state
);

  localparam logic [6:0] RING = 7'd98;

  // Start the trace in reset. The state checks start at the second edge,
  // because the clock gate's latch has had no low phase before the first,
  // and the staged state one edge later.
  logic clock_seen = 1'b0;
  logic armed = 1'b0;
  logic settled = 1'b0;

  always_ff @(posedge clk) begin
    clock_seen <= 1'b1;
    armed <= clock_seen;
    settled <= armed;
  end

  always_comb begin
    if (!armed) begin
      assume (reset);
    end
  end

  logic [1:0] mutant_state;
  logic [1:0] mutant_issue;
  logic [1:0] mutant_stage;

  slice_mutant_state #(.RING(RING)) u_mutant (.*);

  // Check the model against the slice's own state
  always_comb begin
    if (armed) begin
      assert (mutant_state == ring_state[RING]);
      assert (mutant_issue == issue_state);
    end
    if (settled) begin
      assert (mutant_stage == stage_state);
    end
  end

endmodule

bind rss_slice slice_mutant_model_checks u_model_checks (.*);

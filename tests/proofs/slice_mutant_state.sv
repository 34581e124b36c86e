// Mutant 106 state of one ring

module slice_mutant_state
  import rss_pkg::*;
#(
  parameter logic [6:0] RING = 7'd98
) (
  input  logic              clk,
  input  logic              ring_clk,
  input  logic              reset,
  input  logic              error_valid,
  input  logic [6:0]        error_ring,
  input  logic [127:0][1:0] ring_state,
  input  logic              state_write,
  input  logic [1:0]        state_value,
  input  logic [6:0]        issue_ring,
  input  logic              issue_match,
  input  logic [1:0]        issue_state,
  input  logic [6:0]        stage_ring,
  output logic [1:0]        mutant_state,
  output logic [1:0]        mutant_issue,
  output logic [1:0]        mutant_stage
);

  // Stop the ring on a write error in every state
  always_ff @(posedge ring_clk) begin
    if (reset) begin
      mutant_state <= RING_DISABLED;
    end else if (state_write && stage_ring == RING) begin
      mutant_state <= state_value;
    end else if (error_valid && error_ring == RING) begin
      mutant_state <= RING_STOPPED;
    end
  end

  // Read the ring at issue as the slice does, with the same bypass
  always_comb begin
    mutant_issue = issue_state;
    if (issue_ring == RING) begin
      mutant_issue = mutant_state;
      if (state_write && issue_match) begin
        mutant_issue = state_value;
      end else if (error_valid && error_ring == issue_ring && mutant_state == RING_ENABLED) begin
        mutant_issue = RING_STOPPED;
      end
    end
  end

  always_ff @(posedge clk) begin
    mutant_stage <= mutant_issue;
  end

endmodule

// Configuration checks of the slice request

module config_request_checks
  import rss_pkg::*;
(
  input logic              clk,
  input logic              reset,
  input logic [SLICES-1:0] request_valid,
  input logic [SLICES-1:0] request_ready,
  input logic [2:0]        request_op,
  input logic [6:0]        request_ring
);

  // Record the previous cycle. The checks start at the second edge, because
  // the first edge of a trace samples values that no earlier cycle set.
  logic              clock_seen = 1'b0;
  logic              armed = 1'b0;
  logic [SLICES-1:0] waiting;
  logic [2:0]        op_before;
  logic [6:0]        ring_before;

  always_ff @(posedge clk) begin
    clock_seen <= 1'b1;
    armed <= clock_seen;
    waiting <= request_valid & ~request_ready & {SLICES{~reset}};
    op_before <= request_op;
    ring_before <= request_ring;
  end

  // Start the trace in reset
  always_comb begin
    if (!armed) begin
      assume (reset);
    end
  end

  // Check that a request not yet taken stays on the bus unchanged
  always_comb begin
    if (armed) begin
      for (int k = 0; k < SLICES; k++) begin
        if (waiting[k]) begin
          assert (request_valid[k] && request_op == op_before && request_ring == ring_before);
        end
      end
    end
  end

endmodule

bind rss_config config_request_checks u_request_checks (.*);

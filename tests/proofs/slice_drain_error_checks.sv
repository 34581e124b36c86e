// Ring slice checks of a write error during a drain

module slice_drain_error_checks
  import rss_pkg::*;
(
  input logic              clk,
  input logic              ring_clk,
  input logic              reset,
  input logic              request_valid,
  input logic              request_ready,
  input logic [2:0]        request_op,
  input logic [6:0]        request_ring,
  input logic              error_valid,
  input logic [6:0]        error_ring,
  input logic [127:0][1:0] ring_state,
  input logic              state_write,
  input logic [1:0]        state_value,
  input logic [6:0]        issue_ring,
  input logic              issue_match,
  input logic [1:0]        issue_state,
  input logic [6:0]        stage_ring,
  input logic [1:0]        stage_state,
  input logic              stage_frame,
  input logic              stage_fill,
  input logic              stage_prefetch,
  input logic              stage_check,
  input logic              stage_request,
  input logic              finish,
  input logic [2:0]        pending_op,
  input logic [6:0]        pending_ring,
  input logic [3:0]        request_phase
);

  localparam logic [6:0] RING = 7'd98;

  // Phases of the slice's request_phase_t from the drain to the final write
  localparam logic [3:0] REQUEST_DRAIN = 4'd4;
  localparam logic [3:0] REQUEST_DISABLE = 4'd8;

  // Start the trace in reset. The checks start at the second edge, because
  // the clock gate's latch has had no low phase before the first.
  logic clock_seen = 1'b0;
  logic armed = 1'b0;

  always_ff @(posedge clk) begin
    clock_seen <= 1'b1;
    armed <= clock_seen;
  end

  always_comb begin
    if (!armed) begin
      assume (reset);
    end
  end

  // Hold a request on the bus until the slice takes it
  logic       request_waiting;
  logic [2:0] op_before;
  logic [6:0] ring_before;

  always_ff @(posedge clk) begin
    request_waiting <= request_valid & ~request_ready & ~reset;
    op_before <= request_op;
    ring_before <= request_ring;
  end

  always_comb begin
    if (request_waiting && !reset) begin
      assume (request_valid && request_op == op_before && request_ring == ring_before);
    end
  end

  // Send no write error to a Disabled ring
  always_comb begin
    if (error_valid && error_ring == RING) begin
      assume (ring_state[RING] != RING_DISABLED);
    end
  end

  // Keep the mutant's state of the ring beside the original's
  logic [1:0] mutant_state;
  logic [1:0] mutant_issue;
  logic [1:0] mutant_stage;

  slice_mutant_state #(.RING(RING)) u_mutant (.*);

  // Check that the two states part only while the original drains, and
  // that a Draining ring is the one whose disable is in progress
  logic draining;

  assign draining = request_phase >= REQUEST_DRAIN && request_phase <= REQUEST_DISABLE;

  always_comb begin
    if (armed) begin
      assert (mutant_state == ring_state[RING]
              || (ring_state[RING] == RING_DRAINING && mutant_state == RING_STOPPED));
      if (ring_state[RING] == RING_DRAINING) begin
        assert (draining && pending_ring == RING);
      end
    end
  end

  // Check every read of the state: the descriptor read pick, the checks at
  // issue, the staged frame, return, read and request decisions and the
  // state read's response
  always_comb begin
    if (armed) begin
      assert ((mutant_state == RING_ENABLED) == (ring_state[RING] == RING_ENABLED));
      assert ((mutant_issue == RING_ENABLED) == (issue_state == RING_ENABLED));
      assert ((mutant_issue == RING_DISABLED) == (issue_state == RING_DISABLED));
      if (stage_frame || stage_fill || stage_prefetch || stage_check) begin
        assert ((mutant_stage == RING_ENABLED) == (stage_state == RING_ENABLED));
      end
      if (stage_check) begin
        assert ((mutant_stage == RING_DISABLED) == (stage_state == RING_DISABLED));
      end
      if (stage_request && finish && pending_op == REQ_READ_STATE) begin
        assert (mutant_stage == stage_state);
      end
    end
  end

endmodule

bind rss_slice slice_drain_error_checks u_drain_error_checks (.*, .request_phase(4'(request_phase)));

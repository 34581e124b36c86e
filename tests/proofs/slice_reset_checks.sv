// Ring slice checks after reset

module slice_reset_checks (
  input logic              clk,
  input logic              reset,
  input logic              age_write,
  input logic              complete_write,
  input logic [127:0][1:0] ring_age
);

  // Mark cycles that follow a reset edge. The first edge of a trace is
  // skipped because the clock gate's latch has had no low phase before it.
  logic clock_seen = 1'b0;
  logic reset_before = 1'b0;

  always_ff @(posedge clk) begin
    clock_seen <= 1'b1;
    reset_before <= reset & clock_seen;
  end

  // Check the uses of ring_back. The checks hold at every step of the
  // proof's global clock, so that an idle clock cannot hide a bad state
  // from the induction.
  always_comb begin
    if (reset_before) begin
      assert (!age_write);
      assert (ring_age == '0);
      assert (!complete_write);
    end
  end

endmodule

bind rss_slice slice_reset_checks u_reset_checks (.*);

// Staging checks of the landing position

module staging_landing_checks (
  input logic       clk,
  input logic       reset,
  input logic       read_first,
  input logic [8:0] read_position,
  input logic [1:0] landing_last
);

  // Record the previous cycle. The checks start at the second edge, because
  // the first edge of a trace samples values that no earlier cycle set.
  logic       clock_seen = 1'b0;
  logic       armed = 1'b0;
  logic       reset_before = 1'b0;
  logic       reset_twice = 1'b0;
  logic       first_before;
  logic [1:0] position_before;

  always_ff @(posedge clk) begin
    clock_seen <= 1'b1;
    armed <= clock_seen;
    reset_before <= reset & armed;
    reset_twice <= reset & reset_before;
    first_before <= read_first;
    position_before <= read_position[1:0];
  end

  // Start the trace in reset
  always_comb begin
    if (!armed) begin
      assume (reset);
    end
  end

  // Check that a read follows a cycle without one, at the same position
  always_comb begin
    if (armed && read_first) begin
      assert (!first_before);
      assert (position_before == read_position[1:0]);
    end
  end

  // Check that no last beat is landed once reset has held for two edges
  always_comb begin
    if (reset_twice) begin
      assert (landing_last == 2'b00);
    end
  end

endmodule

bind rss_staging staging_landing_checks u_landing_checks (.*);

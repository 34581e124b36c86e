// Staging checks of the half reads

module staging_read_checks (
  input logic       clk,
  input logic       reset,
  input logic [1:0] read_here,
  input logic [3:0] landing,
  input logic       stage_valid,
  input logic [1:0] output_position
);

  // Record the previous cycle. The checks start at the second edge, because
  // the first edge of a trace samples values that no earlier cycle set.
  logic       clock_seen = 1'b0;
  logic       armed = 1'b0;
  logic [1:0] here_before;

  always_ff @(posedge clk) begin
    clock_seen <= 1'b1;
    armed <= clock_seen;
    here_before <= read_here;
  end

  // Mark the entries loaded by a read since reset
  logic [3:0] landed;

  always_ff @(posedge clk) begin
    if (reset) begin
      landed <= '0;
    end else begin
      landed <= landed | landing;
    end
  end

  // Start the trace in reset
  always_comb begin
    if (!armed) begin
      assume (reset);
    end
  end

  // Check that an entry loads outside reset only after a read of its half
  always_comb begin
    if (armed && !reset) begin
      for (int e = 0; e < 4; e++) begin
        if (landing[e]) begin
          assert (here_before[e % 2]);
        end
      end
    end
  end

  // Check that the head entry was loaded by a read when it is presented
  always_comb begin
    if (armed && stage_valid) begin
      assert (landed[output_position]);
    end
  end

endmodule

bind rss_staging staging_read_checks u_read_checks (.*);

// Frame dispatch
module rss_dispatch
  import rss_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset,
  input  logic                          scan_en,

  input  logic                          ring_valid,
  input  logic [15:0]                   ring_number,
  input  logic [31:0]                   ring_hash,
  input  logic [7:0]                    ring_user,
  input  logic                          frame_accepted,

  output logic [SLICES-1:0]             frame_valid,
  input  logic [SLICES-1:0]             frame_ready,
  output logic [SLICES-1:0][6:0]        frame_ring,
  output logic [SLICES-1:0][31:0]       frame_hash,
  output logic [SLICES-1:0][7:0]        frame_user,
  output logic [SLICES-1:0]             frame_entered,
  output logic                          frame_left,
  output logic [3:0]                    front_count,

  output logic                          order_valid,
  input  logic                          order_ready,
  output logic [SLICE_BITS-1:0]         order_slice,
  output logic                          order_drop,

  output logic                          count_drop_no_ring
);

  localparam int RECORD_BITS = SLICE_BITS + 7 + 32 + 8;

  typedef struct packed {
    logic [SLICE_BITS-1:0] slice;
    logic [6:0]            ring;
    logic [31:0]           hash;
    logic [7:0]            user;
  } record_t;

  logic                  ring_exists;
  record_t               incoming;
  record_t               head;
  logic                  head_valid;
  logic                  record_ready;
  logic                  order_in_ready;
  logic                  tag_valid;
  logic                  tag_ready;
  logic [SLICE_BITS:0]   tag;
  logic [SLICES-1:0]     frame_free;
  logic                  head_free;
  logic                  incoming_free;
  logic                  pop;
  logic                  bypass;
  logic                  push;
  logic [SLICES-1:0]     load;
  logic [SLICES-1:0]     frame_clk;

  // Split the ring number into slice and ring
  assign ring_exists = (ring_number[15:7] < 9'(SLICES));
  assign incoming.slice = ring_number[7 +: SLICE_BITS];
  assign incoming.ring = ring_number[6:0];
  assign incoming.hash = ring_hash;
  assign incoming.user = ring_user;

  // Free a slice register that is empty or taken in this cycle
  assign frame_free = ~frame_valid | frame_ready;

  // Dispatch from the queue head, or straight from the ring when the queue is empty
  always_comb begin
    head_free = 1'b0;
    incoming_free = 1'b0;
    for (int k = 0; k < SLICES; k++) begin
      if (head.slice == SLICE_BITS'(k)) begin
        head_free = frame_free[k];
      end
      if (incoming.slice == SLICE_BITS'(k)) begin
        incoming_free = frame_free[k];
      end
    end
  end

  assign pop = head_valid & head_free;
  assign bypass = ring_valid & ring_exists & ~head_valid & incoming_free;
  assign push = ring_valid & ring_exists & ~bypass;

  always_comb begin
    for (int k = 0; k < SLICES; k++) begin
      load[k] = (pop & (head.slice == SLICE_BITS'(k))) | (bypass & (incoming.slice == SLICE_BITS'(k)));
    end
  end

  // The frame limit keeps both queues from filling, so their in_ready is not needed.
  rss_fifo #(
    .WIDTH(RECORD_BITS),
    .DEPTH(FRAME_LIMIT)
  ) u_records (
    .clk      (clk),
    .reset    (reset),
    .scan_en  (scan_en),
    .in_valid (push),
    .in_ready (record_ready),
    .in_data  (incoming),
    .out_valid(head_valid),
    .out_ready(pop),
    .out_data (head)
  );

  rss_fifo #(
    .WIDTH(SLICE_BITS + 1),
    .DEPTH(FRAME_LIMIT)
  ) u_order (
    .clk      (clk),
    .reset    (reset),
    .scan_en  (scan_en),
    .in_valid (ring_valid),
    .in_ready (order_in_ready),
    .in_data  ({incoming.slice, ~ring_exists}),
    .out_valid(tag_valid),
    .out_ready(tag_ready),
    .out_data (tag)
  );

  // Present the head tag from a register, because the issuer's frame
  // start and the slice result selection hang on it.
  rss_skid #(
    .WIDTH(SLICE_BITS + 1)
  ) u_order_head (
    .clk      (clk),
    .reset    (reset),
    .scan_en  (scan_en),
    .in_valid (tag_valid),
    .in_ready (tag_ready),
    .in_data  (tag),
    .out_valid(order_valid),
    .out_ready(order_ready),
    .out_data ({order_slice, order_drop})
  );

  // Check the frame limit
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!push || record_ready);
      assert (!ring_valid || order_in_ready);
    end
  end

  // Hold each slice register until its slice takes the frame
  always_ff @(posedge clk) begin
    if (reset) begin
      frame_valid <= '0;
    end else begin
      frame_valid <= load | (frame_valid & ~frame_ready);
    end
  end

  for (genvar k = 0; k < SLICES; k++) begin : g_frame
    rss_clock_gate u_gate (
      .clk      (clk),
      .enable   (load[k] | reset),
      .scan_en  (scan_en),
      .gated_clk(frame_clk[k])
    );

    logic [6:0]  ring;
    logic [31:0] hash;
    logic [7:0]  user;

    always_ff @(posedge frame_clk[k]) begin
      ring <= pop ? head.ring : incoming.ring;
      hash <= pop ? head.hash : incoming.hash;
      user <= pop ? head.user : incoming.user;
    end

    assign frame_ring[k] = ring;
    assign frame_hash[k] = hash;
    assign frame_user[k] = user;
  end

  // Count frames to rings that do not exist, and tell each slice of every
  // frame taken for it
  always_ff @(posedge clk) begin
    if (reset) begin
      count_drop_no_ring <= 1'b0;
      frame_entered <= '0;
      frame_left <= 1'b0;
    end else begin
      count_drop_no_ring <= ring_valid & ~ring_exists;
      for (int k = 0; k < SLICES; k++) begin
        frame_entered[k] <= ring_valid & ring_exists & incoming.slice == SLICE_BITS'(k);
      end
      frame_left <= ring_valid;
    end
  end

  // Count the frames between the receive port and dispatch: at most two in
  // the receive registers and one a cycle in the header pipeline. The
  // slices need them to hold an enable behind frames that are not theirs yet.
  always_ff @(posedge clk) begin
    if (reset) begin
      front_count <= '0;
    end else begin
      front_count <= front_count + 4'(frame_accepted) - 4'(frame_left);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (front_count != '1 || !frame_accepted || frame_left);
      assert (front_count != '0 || !frame_left);
    end
  end

endmodule

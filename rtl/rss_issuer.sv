// Write issuer
module rss_issuer
  import rss_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset,
  input  logic                          scan_en,

  // Frame order
  input  logic                          order_valid,
  output logic                          order_ready,
  input  logic [SLICE_BITS-1:0]         order_slice,
  input  logic                          order_drop,

  // Frame results
  input  logic [SLICES-1:0]             result_valid,
  output logic [SLICES-1:0]             result_ready,
  input  logic [SLICES-1:0]             result_drop,
  input  logic [SLICES-1:0][6:0]        result_ring,
  input  logic [SLICES-1:0][1:0]        result_slot,
  input  logic [SLICES-1:0][63:6]       result_buffer,
  input  logic [SLICES-1:0][9:0]        result_units,
  input  logic [SLICES-1:0][31:0]       result_hash,
  input  logic [SLICES-1:0][7:0]        result_user,

  // Staged beats
  input  logic                          stage_valid,
  output logic                          stage_ready,
  input  logic [511:0]                  stage_data,
  input  logic                          stage_last,
  input  logic [6:0]                    stage_bytes,

  // Completions
  output logic [SLICES-1:0]             complete_valid,
  input  logic [SLICES-1:0]             complete_ready,
  output logic [6:0]                    complete_ring,
  output logic [1:0]                    complete_slot,
  output logic [15:0]                   complete_bytes,
  output logic                          complete_truncated,
  output logic [31:0]                   complete_hash,
  output logic [7:0]                    complete_user,

  // Writebacks
  input  logic [SLICES-1:0]             writeback_valid,
  output logic [SLICES-1:0]             writeback_ready,
  input  logic [SLICES-1:0][6:0]        writeback_ring,
  input  logic [SLICES-1:0][63:6]       writeback_address,
  input  logic [SLICES-1:0][3:0]        writeback_slots,
  input  logic [SLICES-1:0][2:0]        writeback_count,
  input  logic [SLICES-1:0]             writeback_error,
  input  logic [SLICES-1:0][511:0]      writeback_line,
  output logic [7:0]                    writeback_issued,
  output logic [7:0]                    writeback_answered,

  // Descriptor reads
  input  logic [SLICES-1:0]             fetch_valid,
  output logic [SLICES-1:0]             fetch_ready,
  input  logic [SLICES-1:0][63:6]       fetch_address,
  output logic [SLICES-1:0]             fill_valid,
  input  logic [SLICES-1:0]             fill_ready,
  output logic [511:0]                  fill_data,
  output logic                          fill_error,

  // Write errors, events and counters
  output logic                          write_error_valid,
  output logic [8:0]                    write_error_ring,
  output logic                          issuer_event_valid,
  input  logic                          issuer_event_ready,
  output logic [15:0]                   issuer_event_data,
  output logic                          count_truncated,
  output logic                          count_write_error,

  // AXI4 master
  output logic [3:0]                    m_axi_awid,
  output logic [63:0]                   m_axi_awaddr,
  output logic [7:0]                    m_axi_awlen,
  output logic [2:0]                    m_axi_awsize,
  output logic [1:0]                    m_axi_awburst,
  output logic                          m_axi_awvalid,
  input  logic                          m_axi_awready,
  output logic [511:0]                  m_axi_wdata,
  output logic [63:0]                   m_axi_wstrb,
  output logic                          m_axi_wlast,
  output logic                          m_axi_wvalid,
  input  logic                          m_axi_wready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]                    m_axi_bid,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [1:0]                    m_axi_bresp,
  input  logic                          m_axi_bvalid,
  output logic                          m_axi_bready,
  output logic [3:0]                    m_axi_arid,
  output logic [63:0]                   m_axi_araddr,
  output logic [7:0]                    m_axi_arlen,
  output logic [2:0]                    m_axi_arsize,
  output logic [1:0]                    m_axi_arburst,
  output logic                          m_axi_arvalid,
  input  logic                          m_axi_arready,
  input  logic [3:0]                    m_axi_rid,
  input  logic [511:0]                  m_axi_rdata,
  input  logic [1:0]                    m_axi_rresp,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                          m_axi_rlast,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                          m_axi_rvalid,
  output logic                          m_axi_rready
);

  localparam int LINES = WRITEBACK_LINES;
  localparam int OUTSTANDING_LIMIT = 64;
  localparam int ERROR_WINDOW = 7;
  localparam int SLOT_BITS = 58;

  typedef struct packed {
    logic [SLICE_BITS-1:0] slice;
    logic [6:0]            ring;
    logic [1:0]            slot;
    logic [15:0]           bytes;
    logic                  truncated;
    logic [31:0]           hash;
    logic [7:0]            user;
  } completion_t;

  typedef struct packed {
    logic [8:0] ring;
    logic [7:0] last;
  } sent_frame_t;

  typedef struct packed {
    logic [7:0] sequence_number;
    logic [2:0] count;
    logic [8:0] ring;
  } sent_writeback_t;

  //--------------------------------------------------------------------------
  // Result of the slice named by the order head
  //--------------------------------------------------------------------------

  logic [SLICES-1:0]     result_taken;
  logic [SLICES-1:0]     result_write;
  logic [SLICES-1:0]     result_single;
  logic                  head_result_valid;
  logic                  head_write;
  logic                  head_single;
  logic                  head_drop;
  logic [6:0]            head_ring;
  logic [1:0]            head_slot;
  logic [63:6]           head_buffer;
  logic [9:0]            head_units;
  logic [31:0]           head_hash;
  logic [7:0]            head_user;

  // Decode each slice's result before the selection by the order head
  always_comb begin
    for (int k = 0; k < SLICES; k++) begin
      result_write[k] = ~result_drop[k] & (result_units[k] != '0);
      result_single[k] = (result_units[k] == 10'd1);
    end
  end

  always_comb begin
    head_result_valid = 1'b0;
    head_write = 1'b0;
    head_single = 1'b0;
    head_drop = 1'b0;
    head_ring = '0;
    head_slot = '0;
    head_buffer = '0;
    head_units = '0;
    head_hash = '0;
    head_user = '0;
    for (int k = 0; k < SLICES; k++) begin
      if (order_slice == SLICE_BITS'(k)) begin
        head_result_valid = result_valid[k] & ~result_taken[k];
        head_write = result_write[k];
        head_single = result_single[k];
        head_drop = result_drop[k];
        head_ring = result_ring[k];
        head_slot = result_slot[k];
        head_buffer = result_buffer[k];
        head_units = result_units[k];
        head_hash = result_hash[k];
        head_user = result_user[k];
      end
    end
  end

  //--------------------------------------------------------------------------
  // Frame in progress
  //--------------------------------------------------------------------------

  logic                  active;
  logic                  active_drop;
  logic [SLICE_BITS-1:0] active_slice;
  logic [6:0]            active_ring;
  logic [1:0]            active_slot;
  logic [31:0]           active_hash;
  logic [7:0]            active_user;
  logic [9:0]            active_remaining;
  logic                  active_more;
  logic                  active_single;
  logic [9:0]            active_written;
  logic [63:6]           active_address;
  logic [8:0]            current_ring;

  logic                  source_ready;
  logic                  frame_drop;
  logic                  write_beat;
  logic                  last_write;
  logic                  channel_free;
  logic                  channel_ok;
  logic                  complete_ok;
  logic                  take;
  logic                  frame_start;
  logic                  frame_end;
  logic [9:0]            written_before;
  logic [15:0]           frame_bytes;
  logic [6:0]            data_bytes;

  // Writeback side, needed here for priority
  logic                  writeback_due;
  logic                  writeback_send;

  // Channel state
  logic                  aw_in_ready;
  logic                  w_in_ready;
  logic                  complete_in_ready;
  logic                  sent_frame_ready;
  logic                  credit_ok;
  logic                  aw_push;
  logic [63:6]           aw_address;
  logic [519:0]          w_beat;
  logic [519:0]          writeback_beat;
  logic [63:6]           writeback_head_address;
  logic [7:0]            issued;

  // Decide whether the staged beat can be taken in this cycle
  assign source_ready = active | (order_valid & (order_drop | head_result_valid));
  assign frame_drop = active ? active_drop : (order_drop | head_drop);
  assign write_beat = active ? (~active_drop & active_more) : (~order_drop & head_write);
  assign last_write = write_beat & (stage_last | (active ? active_single : head_single));
  assign channel_free = ~writeback_due & aw_in_ready & w_in_ready & credit_ok;
  assign channel_ok = ~write_beat | (channel_free & (~last_write | sent_frame_ready));
  assign complete_ok = ~stage_last | frame_drop | complete_in_ready;
  assign take = stage_valid & source_ready & channel_ok & complete_ok;
  assign frame_start = take & ~active;
  assign frame_end = take & stage_last;

  assign stage_ready = take;
  assign order_ready = frame_start;

  // Answer a result in the cycle after its frame starts. The slice holds the
  // result until then, and the pulse masks it, so no combinational path
  // returns to the slices.
  always_ff @(posedge clk) begin
    if (reset) begin
      result_taken <= '0;
    end else begin
      for (int k = 0; k < SLICES; k++) begin
        result_taken[k] <= frame_start & ~order_drop & (order_slice == SLICE_BITS'(k));
      end
    end
  end

  assign result_ready = result_taken;

  // Hold the frame fields after its first beat
  always_ff @(posedge clk) begin
    if (reset) begin
      active <= 1'b0;
    end else if (take) begin
      active <= ~stage_last;
    end
  end

  always_ff @(posedge clk) begin
    if (frame_start) begin
      active_drop <= order_drop | head_drop;
      active_slice <= order_slice;
      active_ring <= head_ring;
      active_slot <= head_slot;
      active_hash <= head_hash;
      active_user <= head_user;
      active_remaining <= head_units - 10'(write_beat);
      active_more <= head_units > 10'(write_beat);
      active_single <= head_units == 10'(write_beat) + 10'd1;
      active_written <= 10'(write_beat);
      active_address <= head_buffer + 1'b1;
      current_ring <= {2'(order_slice), head_ring};
    end else if (take) begin
      active_remaining <= active_remaining - 10'(write_beat);
      active_more <= active_remaining > 10'(write_beat);
      active_single <= active_remaining == 10'(write_beat) + 10'd1;
      active_written <= active_written + 10'(write_beat);
      active_address <= active_address + 1'b1;
    end
  end

  // Count the bytes of the data beat, all 64 but on the frame's last beat
  assign data_bytes = stage_last ? stage_bytes : 7'd64;

  assign written_before = active ? active_written : '0;
  assign frame_bytes = {written_before, 6'd0} + (write_beat ? 16'(stage_bytes) : 16'd0);

  //--------------------------------------------------------------------------
  // Completions
  //--------------------------------------------------------------------------

  completion_t           completion;
  completion_t           completion_out;
  logic                  completion_push;
  logic                  completion_valid;
  logic                  completion_taken;

  assign completion_push = frame_end & ~frame_drop;
  assign completion.slice = active ? active_slice : order_slice;
  assign completion.ring = active ? active_ring : head_ring;
  assign completion.slot = active ? active_slot : head_slot;
  assign completion.bytes = frame_bytes;
  assign completion.truncated = ~write_beat;
  assign completion.hash = active ? active_hash : head_hash;
  assign completion.user = active ? active_user : head_user;

  rss_skid #(
    .WIDTH($bits(completion_t))
  ) u_complete (
    .clk      (clk),
    .reset    (reset),
    .scan_en  (scan_en),
    .in_valid (completion_push),
    .in_ready (complete_in_ready),
    .in_data  (completion),
    .out_valid(completion_valid),
    .out_ready(completion_taken),
    .out_data (completion_out)
  );

  always_comb begin
    completion_taken = 1'b0;
    for (int k = 0; k < SLICES; k++) begin
      complete_valid[k] = completion_valid & (completion_out.slice == SLICE_BITS'(k));
      if (completion_out.slice == SLICE_BITS'(k)) begin
        completion_taken = complete_ready[k];
      end
    end
  end

  assign complete_ring = completion_out.ring;
  assign complete_slot = completion_out.slot;
  assign complete_bytes = completion_out.bytes;
  assign complete_truncated = completion_out.truncated;
  assign complete_hash = completion_out.hash;
  assign complete_user = completion_out.user;

  always_ff @(posedge clk) begin
    if (reset) begin
      count_truncated <= 1'b0;
    end else begin
      count_truncated <= completion_push & ~write_beat;
    end
  end

  //--------------------------------------------------------------------------
  // Writeback queue
  //--------------------------------------------------------------------------

  // The queue shifts in at entry 0 and the oldest entry sits at count - 1,
  // so the stored fields change only on a write and one clock gate covers them.
  // Only the completion fields that vary are kept: bits 49:0 and 63:56 of
  // each slot. The others are 0, and the done bit 127 is 1.
  logic [4*SLOT_BITS-1:0] queue_line [LINES];
  logic [8:0]            queue_ring [LINES];
  logic [63:6]           queue_address [LINES];
  logic [3:0]            queue_slots [LINES];
  logic [2:0]            queue_count [LINES];
  logic [7:0]            queue_sequence [LINES];
  logic [LINES-1:0]      queue_error;
  logic [3:0]            queue_used;
  logic [2:0]            queue_head;
  logic                  line_clk;

  logic [SLICES-1:0]     writeback_grant;
  logic                  writeback_accept;
  logic [SLICE_BITS-1:0] grant_slice;
  logic [4*SLOT_BITS-1:0] grant_line;
  logic [8:0]            grant_ring;
  logic [63:6]           grant_address;
  logic [3:0]            grant_slots;
  logic [2:0]            grant_count;
  logic                  grant_error;

  logic                  error_now;
  logic [8:0]            error_ring;
  logic [ERROR_WINDOW-1:0]      recent_valid;
  logic [ERROR_WINDOW-1:0][8:0] recent_ring;
  logic [SLICES-1:0]            recent_hit;
  logic [LINES-1:0]      error_mark;

  logic [7:0]            answered;
  logic [4*SLOT_BITS-1:0] head_stored;
  logic [511:0]          head_line;
  logic [3:0]            head_slots;
  logic [7:0]            stay_sequence;
  logic [7:0]            move_sequence;
  logic [7:0]            stay_wait;
  logic [7:0]            move_wait;
  logic                  stay_due;
  logic                  move_due;
  sent_writeback_t       sent_writeback;
  logic                  sent_writeback_ready;

  rss_arbiter #(
    .COUNT(SLICES)
  ) u_writeback_arbiter (
    .clk    (clk),
    .reset  (reset),
    .enable (~queue_used[3]),
    .request(writeback_valid),
    .grant  (writeback_grant)
  );

  assign writeback_ready = writeback_grant;
  assign writeback_accept = (writeback_grant != '0);

  always_comb begin
    grant_slice = '0;
    grant_line = '0;
    grant_ring = '0;
    grant_address = '0;
    grant_slots = '0;
    grant_count = '0;
    grant_error = 1'b0;
    for (int k = 0; k < SLICES; k++) begin
      if (writeback_grant[k]) begin
        grant_slice = SLICE_BITS'(k);
        for (int s = 0; s < 4; s++) begin
          grant_line[SLOT_BITS * s +: SLOT_BITS] = {writeback_line[k][128 * s + 56 +: 8], writeback_line[k][128 * s +: 50]};
        end
        grant_address = writeback_address[k];
        grant_slots = writeback_slots[k];
        grant_count = writeback_count[k];
        grant_error = writeback_error[k] | recent_hit[k];
      end
    end
    grant_ring = {2'(grant_slice), writeback_ring[grant_slice]};
  end

  rss_clock_gate u_cg (
    .clk      (clk),
    .enable   (writeback_accept | reset),
    .scan_en  (scan_en),
    .gated_clk(line_clk)
  );

  always_ff @(posedge line_clk) begin
    queue_line[0] <= grant_line;
    queue_ring[0] <= grant_ring;
    queue_address[0] <= grant_address;
    queue_slots[0] <= grant_slots;
    queue_count[0] <= grant_count;
    queue_sequence[0] <= issued;
    for (int i = 1; i < LINES; i++) begin
      queue_line[i] <= queue_line[i - 1];
      queue_ring[i] <= queue_ring[i - 1];
      queue_address[i] <= queue_address[i - 1];
      queue_slots[i] <= queue_slots[i - 1];
      queue_count[i] <= queue_count[i - 1];
      queue_sequence[i] <= queue_sequence[i - 1];
    end
  end

  // Mark the entries of a ring whose write failed
  always_comb begin
    for (int i = 0; i < LINES; i++) begin
      error_mark[i] = error_now & (queue_ring[i] == error_ring);
    end
  end

  always_ff @(posedge clk) begin
    if (writeback_accept) begin
      queue_error[0] <= grant_error | (error_now & (grant_ring == error_ring));
      for (int i = 1; i < LINES; i++) begin
        queue_error[i] <= queue_error[i - 1] | error_mark[i - 1];
      end
    end else begin
      queue_error <= queue_error | error_mark;
    end
  end

  // Keep the rings of the write errors of the last cycles. The slice's own
  // error flag reaches its writeback register only at the third edge after
  // the response, so a line offered before that is matched here against
  // every error of the window, however many rings failed in it.
  always_ff @(posedge clk) begin
    if (reset) begin
      recent_valid <= '0;
    end else begin
      recent_valid <= {recent_valid[ERROR_WINDOW-2:0], error_now};
    end
  end

  always_ff @(posedge clk) begin
    recent_ring <= {recent_ring[ERROR_WINDOW-2:0], error_ring};
  end

  always_comb begin
    for (int k = 0; k < SLICES; k++) begin
      recent_hit[k] = 1'b0;
      for (int j = 0; j < ERROR_WINDOW; j++) begin
        recent_hit[k] = recent_hit[k] | (recent_valid[j] & (recent_ring[j] == {2'(k), writeback_ring[k]}));
      end
    end
  end

  // Send the oldest entry once every write issued before it has its response.
  // The due flag is computed for the head after this edge, to keep the sequence
  // compare off the path from the slices to the write channels.
  assign queue_head = 3'(queue_used - 1'b1);
  assign writeback_send = writeback_due & aw_in_ready & w_in_ready & credit_ok & sent_writeback_ready;

  // Compare for both outcomes of the send and of the response, and pick late
  assign stay_sequence = (queue_used != '0) ? queue_sequence[queue_head] : issued;
  assign move_sequence = (queue_used >= 4'd2) ? queue_sequence[3'(queue_used - 4'd2)] : issued;
  assign stay_wait = answered - stay_sequence;
  assign move_wait = answered - move_sequence;
  assign stay_due = ((queue_used != '0) | writeback_accept)
                    & (response_taken ? ($signed(stay_wait) >= -8'sd1) : ($signed(stay_wait) >= 8'sd0));
  assign move_due = ((queue_used >= 4'd2) | writeback_accept)
                    & (response_taken ? ($signed(move_wait) >= -8'sd1) : ($signed(move_wait) >= 8'sd0));

  always_ff @(posedge clk) begin
    if (reset) begin
      writeback_due <= 1'b0;
    end else begin
      writeback_due <= writeback_send ? move_due : stay_due;
    end
  end

  assign head_slots = queue_slots[queue_head];
  assign writeback_head_address = queue_address[queue_head];

  always_comb begin
    head_stored = queue_line[queue_head];
    for (int s = 0; s < 4; s++) begin
      head_line[128 * s +: 128] = {1'b1, 63'd0, head_stored[SLOT_BITS * s + 50 +: 8], 6'd0,
                                   head_stored[SLOT_BITS * s + 49] | (queue_error[queue_head] & head_slots[s]),
                                   head_stored[SLOT_BITS * s +: 49]};
    end
  end

  always_comb begin
    writeback_beat[519:8] = head_line;
    writeback_beat[7:0] = {1'b1, 3'd0, head_slots};
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_used <= '0;
      writeback_issued <= '0;
    end else begin
      queue_used <= queue_used + 4'(writeback_accept) - 4'(writeback_send);
      writeback_issued <= writeback_issued + 8'(writeback_accept);
    end
  end

  //--------------------------------------------------------------------------
  // Write address and data channels
  //--------------------------------------------------------------------------

  logic [63:6]           aw_out;
  logic [519:0]          w_out;
  logic                  aw_out_valid;
  logic                  w_out_valid;
  logic [1:0]            aw_entries;
  logic [1:0]            w_entries;
  logic                  w_hold;
  logic                  w_advance;
  logic [8:0]            w_spare_ring;
  logic [8:0]            w_main_ring;
  logic                  w_spare_error;
  logic                  w_main_error;
  logic                  w_spare_hit;
  logic                  w_main_hit;
  logic [6:0]            in_flight;
  logic                  response_taken;
  sent_frame_t           sent_frame;

  assign aw_push = writeback_send | (take & write_beat);
  assign aw_address = writeback_send ? writeback_head_address : (active ? active_address : head_buffer);
  // Carry the strobe as a writeback flag with its slots, or as a byte count,
  // and expand it after the register.
  assign w_beat = writeback_send ? writeback_beat : {stage_data, 1'b0, data_bytes};

  rss_skid #(
    .WIDTH(58)
  ) u_aw (
    .clk      (clk),
    .reset    (reset),
    .scan_en  (scan_en),
    .in_valid (aw_push),
    .in_ready (aw_in_ready),
    .in_data  (aw_address),
    .out_valid(aw_out_valid),
    .out_ready(m_axi_awready),
    .out_data (aw_out)
  );

  rss_skid #(
    .WIDTH(520)
  ) u_w (
    .clk      (clk),
    .reset    (reset),
    .scan_en  (scan_en),
    .in_valid (aw_push),
    .in_ready (w_in_ready),
    .in_data  (w_beat),
    .out_valid(w_out_valid),
    .out_ready(m_axi_wready & ~w_hold),
    .out_data (w_out)
  );

  // Hold a writeback's data beat until its address is presented. Both
  // registers hold the newest writes, so the data register's head has its
  // address presented or taken when it holds at least as many writes.
  assign aw_entries = {1'b0, aw_out_valid} + {1'b0, ~aw_in_ready};
  assign w_entries = {1'b0, w_out_valid} + {1'b0, ~w_in_ready};
  assign w_hold = w_out_valid & w_out[7] & (w_entries < aw_entries);
  assign w_advance = ~w_out_valid | (m_axi_wready & ~w_hold);

  // Follow the ring of each writeback in the data register, and mark a write
  // error of that ring until the beat is presented. The queue marks errors
  // only up to the cycle in which the line is read out.
  assign w_spare_hit = error_now & (w_spare_ring == error_ring);
  assign w_main_hit = error_now & (w_main_ring == error_ring);

  always_ff @(posedge clk) begin
    if (w_in_ready) begin
      w_spare_ring <= queue_ring[queue_head];
      w_spare_error <= error_mark[queue_head];
    end else begin
      w_spare_error <= w_spare_error | w_spare_hit;
    end
  end

  always_ff @(posedge clk) begin
    if (w_advance) begin
      w_main_ring <= w_in_ready ? queue_ring[queue_head] : w_spare_ring;
      w_main_error <= w_in_ready ? error_mark[queue_head] : (w_spare_error | w_spare_hit);
    end else if (w_hold) begin
      w_main_error <= w_main_error | w_main_hit;
    end
  end

  assign m_axi_awid = 4'd0;
  assign m_axi_awaddr = {aw_out, 6'd0};
  assign m_axi_awlen = 8'd0;
  assign m_axi_awsize = 3'd6;
  assign m_axi_awburst = 2'd1;
  assign m_axi_awvalid = aw_out_valid & ~reset;

  // Set the write error bit of each slot of a marked writeback
  always_comb begin
    m_axi_wdata = w_out[519:8];
    for (int s = 0; s < 4; s++) begin
      m_axi_wdata[128 * s + 49] = w_out[8 + 128 * s + 49] | (w_main_error & w_out[7] & w_out[s]);
    end
  end

  always_comb begin
    for (int i = 0; i < 64; i++) begin
      m_axi_wstrb[i] = w_out[7] ? w_out[i / 16] : (7'(i) < w_out[6:0]);
    end
  end
  assign m_axi_wlast = 1'b1;
  assign m_axi_wvalid = w_out_valid & ~w_hold & ~reset;

  // Bound the writes without a response
  assign credit_ok = (in_flight < 7'(OUTSTANDING_LIMIT));

  always_ff @(posedge clk) begin
    if (reset) begin
      issued <= '0;
      in_flight <= '0;
    end else begin
      issued <= issued + 8'(aw_push);
      in_flight <= in_flight + 7'(aw_push) - 7'(response_taken);
    end
  end

  // Remember the ring and last write of every frame until its responses return
  logic                  sent_frame_valid;
  sent_frame_t           sent_frame_head;
  logic                  sent_frame_queued;
  logic                  sent_frame_move;
  sent_frame_t           sent_frame_next;
  logic                  sent_frame_pop;

  assign sent_frame.ring = active ? current_ring : {2'(order_slice), head_ring};
  assign sent_frame.last = issued;

  rss_fifo #(
    .WIDTH($bits(sent_frame_t)),
    .DEPTH(32)
  ) u_sent_frames (
    .clk      (clk),
    .reset    (reset),
    .scan_en  (scan_en),
    .in_valid (take & last_write),
    .in_ready (sent_frame_ready),
    .in_data  (sent_frame),
    .out_valid(sent_frame_queued),
    .out_ready(sent_frame_move),
    .out_data (sent_frame_next)
  );

  // Keep the queue heads in registers for the response path
  rss_skid #(
    .WIDTH($bits(sent_frame_t))
  ) u_sent_frame_head (
    .clk      (clk),
    .reset    (reset),
    .scan_en  (scan_en),
    .in_valid (sent_frame_queued),
    .in_ready (sent_frame_move),
    .in_data  (sent_frame_next),
    .out_valid(sent_frame_valid),
    .out_ready(sent_frame_pop),
    .out_data (sent_frame_head)
  );

  // Remember every writeback sent until its own response returns
  logic                  sent_writeback_valid;
  sent_writeback_t       sent_writeback_head;
  logic                  sent_writeback_queued;
  logic                  sent_writeback_move;
  sent_writeback_t       sent_writeback_next;
  logic                  sent_writeback_pop;

  assign sent_writeback.sequence_number = issued;
  assign sent_writeback.count = queue_count[queue_head];
  assign sent_writeback.ring = queue_ring[queue_head];

  rss_fifo #(
    .WIDTH($bits(sent_writeback_t)),
    .DEPTH(LINES)
  ) u_sent_writebacks (
    .clk      (clk),
    .reset    (reset),
    .scan_en  (scan_en),
    .in_valid (writeback_send),
    .in_ready (sent_writeback_ready),
    .in_data  (sent_writeback),
    .out_valid(sent_writeback_queued),
    .out_ready(sent_writeback_move),
    .out_data (sent_writeback_next)
  );

  rss_skid #(
    .WIDTH($bits(sent_writeback_t))
  ) u_sent_writeback_head (
    .clk      (clk),
    .reset    (reset),
    .scan_en  (scan_en),
    .in_valid (sent_writeback_queued),
    .in_ready (sent_writeback_move),
    .in_data  (sent_writeback_next),
    .out_valid(sent_writeback_valid),
    .out_ready(sent_writeback_pop),
    .out_data (sent_writeback_head)
  );

  //--------------------------------------------------------------------------
  // Write responses
  //--------------------------------------------------------------------------

  logic                  b_valid;
  logic                  b_error;
  logic                  response_writeback;
  logic                  response_events;
  logic                  error_reported;
  logic                  events_held;
  logic                  held_error;
  logic [8:0]            held_error_ring;
  logic                  held_writeback;
  logic [2:0]            held_count;
  logic [8:0]            held_ring;
  logic                  writeback_event;
  logic                  event_in_valid;
  logic                  event_in_ready;
  logic [15:0]           event_in_data;

  // Take a response only while no events are held, so that every response
  // taken is looked up, and its error acted on, in the next cycle.
  assign m_axi_bready = ~events_held & ~reset;

  always_ff @(posedge clk) begin
    if (reset) begin
      b_valid <= 1'b0;
    end else begin
      b_valid <= (m_axi_bvalid & m_axi_bready) | (b_valid & ~response_taken);
    end
  end

  always_ff @(posedge clk) begin
    if (m_axi_bready) begin
      b_error <= m_axi_bresp != 2'd0;
    end
  end

  // Find the ring of the response: a writeback, a finished frame, or the frame in progress
  assign response_writeback = sent_writeback_valid & (sent_writeback_head.sequence_number == answered);
  assign error_ring = response_writeback ? sent_writeback_head.ring
                    : (sent_frame_valid ? sent_frame_head.ring : current_ring);

  // Stop and mark the ring at once, since the error event may wait long for
  // room. A response with events waits only behind held events, and passes
  // on what the event register cannot take to the held events.
  assign response_events = b_error | response_writeback;
  assign response_taken = b_valid & ~(response_events & events_held);
  assign error_now = b_valid & b_error & ~error_reported;
  assign sent_writeback_pop = response_taken & response_writeback;
  assign sent_frame_pop = response_taken & ~response_writeback & sent_frame_valid
                          & (sent_frame_head.last == answered);

  // Send the held events first, the error ahead of the writeback
  always_comb begin
    if (events_held) begin
      event_in_valid = 1'b1;
      event_in_data = held_error ? {EVENT_WRITE_ERROR, 3'd0, held_error_ring}
                                 : {EVENT_WRITEBACK, held_count, held_ring};
      writeback_event = ~held_error;
    end else begin
      event_in_valid = response_taken & response_events;
      event_in_data = b_error ? {EVENT_WRITE_ERROR, 3'd0, error_ring}
                              : {EVENT_WRITEBACK, sent_writeback_head.count, sent_writeback_head.ring};
      writeback_event = ~b_error;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      events_held <= 1'b0;
      held_error <= 1'b0;
      held_writeback <= 1'b0;
    end else if (events_held) begin
      if (event_in_ready) begin
        events_held <= held_error & held_writeback;
        held_error <= 1'b0;
        held_writeback <= held_writeback & held_error;
      end
    end else if (response_taken && response_events) begin
      events_held <= ~event_in_ready | (b_error & response_writeback);
      held_error <= b_error & ~event_in_ready;
      held_writeback <= response_writeback & (b_error | ~event_in_ready);
    end
  end

  always_ff @(posedge clk) begin
    if (!events_held) begin
      held_error_ring <= error_ring;
      held_count <= sent_writeback_head.count;
      held_ring <= sent_writeback_head.ring;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      error_reported <= 1'b0;
      answered <= '0;
      writeback_answered <= '0;
      write_error_valid <= 1'b0;
      count_write_error <= 1'b0;
    end else begin
      if (response_taken) begin
        error_reported <= 1'b0;
      end else if (error_now) begin
        error_reported <= 1'b1;
      end
      answered <= answered + 8'(response_taken);
      writeback_answered <= writeback_answered + 8'(event_in_valid & event_in_ready & writeback_event);
      write_error_valid <= error_now;
      count_write_error <= error_now;
    end
  end

  always_ff @(posedge clk) begin
    if (error_now) begin
      write_error_ring <= error_ring;
    end
  end

  rss_skid #(
    .WIDTH(16)
  ) u_event (
    .clk      (clk),
    .reset    (reset),
    .scan_en  (scan_en),
    .in_valid (event_in_valid),
    .in_ready (event_in_ready),
    .in_data  (event_in_data),
    .out_valid(issuer_event_valid),
    .out_ready(issuer_event_ready),
    .out_data (issuer_event_data)
  );

  //--------------------------------------------------------------------------
  // Descriptor reads
  //--------------------------------------------------------------------------

  logic [SLICES-1:0]     fetch_grant;
  logic                  ar_in_ready;
  logic [SLICE_BITS-1:0] fetch_slice;
  logic [63:6]           fetch_line;
  logic [SLICE_BITS-1:0] ar_slice;
  logic [63:6]           ar_line;
  logic                  ar_valid;
  logic                  r_valid;
  logic                  r_taken;
  logic [3:0]            r_id;
  logic                  r_clk;

  rss_arbiter #(
    .COUNT(SLICES)
  ) u_fetch_arbiter (
    .clk    (clk),
    .reset  (reset),
    .enable (ar_in_ready),
    .request(fetch_valid),
    .grant  (fetch_grant)
  );

  assign fetch_ready = fetch_grant;

  always_comb begin
    fetch_slice = '0;
    fetch_line = '0;
    for (int k = 0; k < SLICES; k++) begin
      if (fetch_grant[k]) begin
        fetch_slice = SLICE_BITS'(k);
        fetch_line = fetch_address[k];
      end
    end
  end

  rss_skid #(
    .WIDTH(SLICE_BITS + 58)
  ) u_ar (
    .clk      (clk),
    .reset    (reset),
    .scan_en  (scan_en),
    .in_valid (fetch_grant != '0),
    .in_ready (ar_in_ready),
    .in_data  ({fetch_slice, fetch_line}),
    .out_valid(ar_valid),
    .out_ready(m_axi_arready),
    .out_data ({ar_slice, ar_line})
  );

  assign m_axi_arvalid = ar_valid & ~reset;
  assign m_axi_arid = 4'(ar_slice);
  assign m_axi_araddr = {ar_line, 6'd0};
  assign m_axi_arlen = 8'd0;
  assign m_axi_arsize = 3'd6;
  assign m_axi_arburst = 2'd1;

  // Hold one return at a time. The ready is the empty register, so the read
  // channel takes a beat every two cycles. Sustained 64-byte frames spread
  // over every ring ask for about that many reads, so reads can queue in the
  // memory then.
  assign m_axi_rready = ~r_valid & ~reset;

  always_ff @(posedge clk) begin
    if (reset) begin
      r_valid <= 1'b0;
    end else if (r_valid) begin
      r_valid <= ~r_taken;
    end else begin
      r_valid <= m_axi_rvalid;
    end
  end

  rss_clock_gate u_r_gate (
    .clk      (clk),
    .enable   (~r_valid | reset),
    .scan_en  (scan_en),
    .gated_clk(r_clk)
  );

  always_ff @(posedge r_clk) begin
    r_id <= m_axi_rid;
    fill_error <= (m_axi_rresp != 2'd0);
    fill_data <= m_axi_rdata;
  end

  // Route each return by its ID, and discard one with an ID never used
  always_comb begin
    r_taken = r_valid;
    for (int k = 0; k < SLICES; k++) begin
      fill_valid[k] = r_valid & (r_id == 4'(k));
      if (r_id == 4'(k)) begin
        r_taken = r_valid & fill_ready[k];
      end
    end
  end

endmodule

// Ring slice unit testbench
`timescale 1ns/1ps
module rss_slice_tb;
  import rss_pkg::*;

  localparam int SLICE = 1;
  localparam int TIMEOUT_CYCLES = 400000;

  logic clk = 1'b0;
  logic reset = 1'b1;
  always #1 clk = ~clk;

  // Ports
  logic         frame_valid = 1'b0;
  logic         frame_ready;
  logic [6:0]   frame_ring = '0;
  logic [31:0]  frame_hash = '0;
  logic [7:0]   frame_user = '0;
  logic         frame_entered = 1'b0;
  logic         frame_accepted = 1'b0;
  logic         frame_left = 1'b0;
  logic [3:0]   front_count = '0;
  logic         result_valid;
  logic         result_ready = 1'b0;
  logic         result_drop;
  logic [6:0]   result_ring;
  logic [1:0]   result_slot;
  logic [57:0]  result_buffer;
  logic [9:0]   result_units;
  logic [31:0]  result_hash;
  logic [7:0]   result_user;
  logic         complete_valid = 1'b0;
  logic         complete_ready;
  logic [6:0]   complete_ring = '0;
  logic [1:0]   complete_slot = '0;
  logic [15:0]  complete_bytes = '0;
  logic         complete_truncated = 1'b0;
  logic [31:0]  complete_hash = '0;
  logic [7:0]   complete_user = '0;
  logic         writeback_valid;
  logic         writeback_ready = 1'b0;
  logic [6:0]   writeback_ring;
  logic [57:0]  writeback_address;
  logic [3:0]   writeback_slots;
  logic [2:0]   writeback_count;
  logic         writeback_error;
  logic [511:0] writeback_line;
  logic [7:0]   writeback_issued = '0;
  logic [7:0]   writeback_answered = '0;
  logic         fetch_valid;
  logic         fetch_ready = 1'b0;
  logic [57:0]  fetch_address;
  logic         fill_valid = 1'b0;
  logic         fill_ready;
  logic [511:0] fill_data = '0;
  logic         fill_error = 1'b0;
  logic         write_error_valid = 1'b0;
  logic [8:0]   write_error_ring = '0;
  logic         slice_event_valid;
  logic         slice_event_ready = 1'b0;
  logic [15:0]  slice_event_data;
  logic [7:0]   event_queued = '0;
  logic [7:0]   event_sent = '0;
  logic         request_valid = 1'b0;
  logic         request_ready;
  logic [2:0]   request_op = '0;
  logic [6:0]   request_ring = '0;
  logic [63:0]  request_data0 = '0;
  logic [63:0]  request_data1 = '0;
  logic         response_valid;
  logic [1:0]   response_status;
  logic [63:0]  response_data;
  logic         timeout_tick = 1'b0;
  logic         count_drop_disabled;
  logic         count_drop_empty;
  logic         count_read_error;

  rss_slice #(.SLICE_INDEX(SLICE)) dut (.scan_en(1'b0), .*);

  // Knobs
  int result_ready_pct = 100;
  int writeback_ready_pct = 100;
  int fetch_ready_pct = 100;
  int event_ready_pct = 100;
  int fill_latency_min = 4;
  int fill_latency_max = 12;
  int answer_latency_max = 6;
  int sent_latency_max = 6;
  int complete_delay_max = 3;
  int complete_budget = -1;

  // Model of the rings and the host
  int          m_state [128];
  int          m_size [128];
  int          m_units [128];
  logic [63:0] m_base [128];
  int          m_head [128];
  int          m_tail [128];
  int          m_back [128];
  int          m_completed [128];
  int          m_sent [128];
  int          m_enables [128];
  bit          m_error [128];
  bit          m_closed [128];
  bit          m_reading [128];
  bit          m_fail_next [128];
  logic [63:0] host_memory [logic [63:0]];
  logic [56:0] completion_record [longint];

  int cycle = 0;
  int errors = 0;
  int results_seen = 0;
  int writebacks_seen = 0;
  int drops_disabled = 0;
  int drops_empty = 0;
  int read_errors = 0;
  int pulses_disabled = 0;
  int pulses_empty = 0;
  int pulses_read_error = 0;
  int last_frame_take = -100;
  int frame_takes [$];
  int last_fill_take = 0;
  int last_result_take = 0;

  typedef struct {
    logic [6:0]  ring;
    logic [31:0] hash;
    logic [7:0]  user;
    int          enables;
  } frame_t;

  typedef struct {
    logic [6:0]  ring;
    logic [1:0]  slot;
    int          count;
    logic [15:0] bytes;
    logic        truncated;
    logic [31:0] hash;
    logic [7:0]  user;
  } completion_t;

  typedef struct {
    logic [57:0] address;
    int          ring;
    int          due;
  } read_t;

  frame_t      frames_arriving [$];
  frame_t      frames_to_send [$];
  frame_t      frames_taken [$];
  completion_t completions [$];
  read_t       reads [$];
  int          answers_due [$];
  int          sends_due [$];
  int          event_rings [$];
  int          complete_due = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR at cycle %0d: %s", cycle, message);
  endtask

  function automatic logic [63:0] descriptor_content(input int ring, input int count);
    return {4'h8, 12'(ring), 16'(count), 16'(count * 13 + ring * 7), 10'(count), 6'd0};
  endfunction

  function automatic int ring_of_address(input logic [63:0] address);
    for (int r = 0; r < 128; r++) begin
      if (m_size[r] != 0 && address >= m_base[r] && address < m_base[r] + 64'(16 * m_size[r])) begin
        return r;
      end
    end
    return -1;
  endfunction

  function automatic logic [63:0] line_of(input int ring, input int count);
    return m_base[ring] + 64'(64 * ((count / 4) % (m_size[ring] / 4)));
  endfunction

  function automatic longint record_key(input int ring, input int count);
    return longint'(ring) * 1000000 + longint'(count);
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > TIMEOUT_CYCLES) begin
      $display("BENCH FAIL watchdog");
      $finish;
    end
  end

  // Dispatch queue and register, one frame entering a cycle. A frame keeps
  // the enable count of its ring from its entry.
  frame_t frame_in_register;
  always @(posedge clk) begin
    frame_entered <= 1'b0;
    if (frames_arriving.size() != 0 && !reset) begin
      frame_t arrival;
      arrival = frames_arriving.pop_front();
      arrival.enables = m_enables[arrival.ring];
      frames_to_send.push_back(arrival);
      frame_entered <= 1'b1;
    end
    if (frame_valid && frame_ready) begin
      if (cycle - last_frame_take < 4) begin
        fail($sformatf("frame starts %0d cycles apart", cycle - last_frame_take));
      end
      last_frame_take <= cycle;
      frame_takes.push_back(cycle);
      frames_taken.push_back(frame_in_register);
    end
    if (!frame_valid || frame_ready) begin
      if (frames_to_send.size() != 0 && !reset) begin
        frame_t next;
        next = frames_to_send.pop_front();
        frame_in_register = next;
        frame_valid <= 1'b1;
        frame_ring <= next.ring;
        frame_hash <= next.hash;
        frame_user <= next.user;
      end else begin
        frame_valid <= 1'b0;
      end
    end
  end

  // Check frame results against the model
  always @(posedge clk) begin
    result_ready <= $urandom_range(99) < result_ready_pct;
    if (result_valid && result_ready) begin
      frame_t frame;
      int r;
      last_result_take <= cycle;
      results_seen++;
      if (frames_taken.size() == 0) begin
        fail("result without a frame");
      end else begin
        frame = frames_taken.pop_front();
        r = frame.ring;
        if (result_ring != frame.ring || result_hash != frame.hash || result_user != frame.user) begin
          fail($sformatf("result tags ring %0d hash %h, expected ring %0d hash %h",
                         result_ring, result_hash, frame.ring, frame.hash));
        end
        if (m_state[r] != RING_ENABLED || frame.enables != m_enables[r]) begin
          drops_disabled++;
          if (!result_drop) fail($sformatf("ring %0d frame not dropped as disabled", r));
        end else if (m_head[r] == m_tail[r]) begin
          drops_empty++;
          if (!result_drop) fail($sformatf("ring %0d frame not dropped as empty", r));
        end else begin
          logic [63:0] expected;
          completion_t job;
          expected = descriptor_content(r, m_head[r]);
          if (result_drop) fail($sformatf("ring %0d frame dropped, head %0d tail %0d", r, m_head[r], m_tail[r]));
          if (result_slot != 2'(m_head[r])) fail($sformatf("ring %0d slot %0d expected %0d", r, result_slot, m_head[r] % 4));
          if (result_buffer != expected[63:6]) fail($sformatf("ring %0d buffer %h expected %h", r, {result_buffer, 6'd0}, expected));
          if (result_units != 10'(m_units[r])) fail($sformatf("ring %0d units %0d", r, result_units));
          job.ring = frame.ring;
          job.slot = result_slot;
          job.count = m_head[r];
          job.bytes = 16'($urandom_range(65535));
          job.truncated = 1'($urandom_range(1));
          job.hash = result_hash;
          job.user = result_user;
          completions.push_back(job);
          m_head[r]++;
        end
      end
    end
  end

  // Send completions in frame order
  always @(posedge clk) begin
    if (complete_valid && complete_ready) begin
      completion_t job;
      job = completions.pop_front();
      completion_record[record_key(job.ring, job.count)] = {job.user, job.truncated, job.bytes, job.hash};
      m_completed[job.ring]++;
      if (m_completed[job.ring] != job.count + 1) fail("completion out of order");
      if (complete_budget > 0) complete_budget--;
      complete_valid <= 1'b0;
      complete_due <= cycle + $urandom_range(complete_delay_max);
    end else if (!complete_valid && completions.size() != 0 && complete_budget != 0
                 && cycle >= complete_due) begin
      completion_t job;
      job = completions[0];
      complete_valid <= 1'b1;
      complete_ring <= job.ring;
      complete_slot <= job.slot;
      complete_bytes <= job.bytes;
      complete_truncated <= job.truncated;
      complete_hash <= job.hash;
      complete_user <= job.user;
    end
  end

  // Check writebacks
  always @(posedge clk) begin
    writeback_ready <= $urandom_range(99) < writeback_ready_pct;
    if (writeback_valid && writeback_ready) begin
      int r;
      int first;
      int n;
      logic [3:0] expected_slots;
      r = writeback_ring;
      first = m_back[r] % 4;
      n = writeback_count;
      writebacks_seen++;
      writeback_issued <= writeback_issued + 8'd1;
      answers_due.push_back(cycle + 1 + $urandom_range(answer_latency_max));
      expected_slots = 4'(((1 << n) - 1) << first);
      if (m_closed[r]) fail($sformatf("writeback of closed ring %0d", r));
      if (n < 1 || first + n > 4) fail($sformatf("ring %0d writeback count %0d from slot %0d", r, n, first));
      if (writeback_slots != expected_slots) fail($sformatf("ring %0d strobes %b expected %b", r, writeback_slots, expected_slots));
      if ({writeback_address, 6'd0} != line_of(r, m_back[r])) fail($sformatf("ring %0d writeback address %h", r, {writeback_address, 6'd0}));
      if (writeback_error != m_error[r]) fail($sformatf("ring %0d writeback error %b", r, writeback_error));
      for (int k = 0; k < n; k++) begin
        int count;
        logic [127:0] word;
        logic [56:0] record;
        count = m_back[r] + k;
        word = writeback_line[128*((first + k) % 4) +: 128];
        if (count >= m_completed[r]) begin
          fail($sformatf("ring %0d writeback of count %0d not completed", r, count));
        end else begin
          record = completion_record[record_key(r, count)];
          if (word != {1'b1, 63'd0, record[56:49], 7'd0, record[48:0]}) begin
            fail($sformatf("ring %0d completion %0d is %h", r, count, word));
          end
        end
      end
      m_back[r] += n;
    end
  end

  // Answer writebacks and send events
  always @(posedge clk) begin
    if (answers_due.size() != 0 && cycle >= answers_due[0]) begin
      void'(answers_due.pop_front());
      writeback_answered <= writeback_answered + 8'd1;
      event_queued <= event_queued + 8'd1 + 8'(slice_event_valid && slice_event_ready);
      sends_due.push_back(cycle + 1 + $urandom_range(sent_latency_max));
    end else if (slice_event_valid && slice_event_ready) begin
      event_queued <= event_queued + 8'd1;
    end
    if (slice_event_valid && slice_event_ready) begin
      int r;
      r = slice_event_data[6:0];
      sends_due.push_back(cycle + 1 + $urandom_range(sent_latency_max));
      if (slice_event_data != {4'd1, 3'd0, 2'(SLICE), 7'(r)}) fail($sformatf("event data %h", slice_event_data));
      if (event_rings.size() == 0 || event_rings[0] != r) begin
        fail($sformatf("unexpected read error event for ring %0d", r));
      end else begin
        void'(event_rings.pop_front());
      end
      if (m_closed[r]) fail($sformatf("event of closed ring %0d", r));
    end
    if (sends_due.size() != 0 && cycle >= sends_due[0]) begin
      void'(sends_due.pop_front());
      event_sent <= event_sent + 8'd1;
    end
    slice_event_ready <= $urandom_range(99) < event_ready_pct;
  end

  // Serve descriptor reads in order
  always @(posedge clk) begin
    fetch_ready <= $urandom_range(99) < fetch_ready_pct;
    if (fetch_valid && fetch_ready) begin
      int r;
      r = ring_of_address({fetch_address, 6'd0});
      if (r < 0) begin
        fail($sformatf("read outside every ring %h", {fetch_address, 6'd0}));
      end else begin
        if (m_state[r] == RING_DISABLED || m_closed[r]) fail($sformatf("read of disabled ring %0d", r));
        if (m_reading[r]) fail($sformatf("second read in flight for ring %0d", r));
        m_reading[r] = 1'b1;
        reads.push_back('{fetch_address, r, cycle + $urandom_range(fill_latency_max, fill_latency_min)});
      end
    end
    if (fill_valid && fill_ready) begin
      read_t read;
      read = reads.pop_front();
      m_reading[read.ring] = 1'b0;
      last_fill_take <= cycle;
      if (fill_error) begin
        m_fail_next[read.ring] = 1'b0;
        read_errors++;
        if (m_state[read.ring] == RING_ENABLED) m_state[read.ring] = RING_STOPPED;
      end
      fill_valid <= 1'b0;
    end else if (!fill_valid && reads.size() != 0 && cycle >= reads[0].due) begin
      logic [63:0] line;
      line = {reads[0].address, 6'd0};
      fill_valid <= 1'b1;
      fill_error <= m_fail_next[reads[0].ring];
      if (m_fail_next[reads[0].ring]) event_rings.push_back(reads[0].ring);
      for (int s = 0; s < 4; s++) begin
        logic [63:0] address;
        address = line + 64'(16 * s);
        fill_data[128*s +: 128] <= {64'hfeed_0000_0000_0000 | 64'(s),
                                    host_memory.exists(address) ? host_memory[address] : 64'hbad0_0000_0000_0000};
      end
    end
  end

  // Count the counter pulses
  always @(posedge clk) begin
    if (count_drop_disabled) pulses_disabled++;
    if (count_drop_empty) pulses_empty++;
    if (count_read_error) pulses_read_error++;
  end

  // Check that handshakes hold their payload
  logic        held_fetch_valid = 1'b0;
  logic [57:0] held_fetch_address;
  logic        held_writeback_valid = 1'b0;
  logic [6:0]  held_writeback_ring;
  logic [3:0]  held_writeback_slots;
  logic        held_result_valid = 1'b0;
  logic [6:0]  held_result_ring;
  always @(posedge clk) begin
    if (held_fetch_valid && (!fetch_valid || fetch_address != held_fetch_address)) fail("fetch changed results_before its transfer");
    if (held_writeback_valid && (!writeback_valid || writeback_ring != held_writeback_ring
                                 || writeback_slots != held_writeback_slots)) fail("writeback changed results_before its transfer");
    if (held_result_valid && (!result_valid || result_ring != held_result_ring)) fail("result changed results_before its transfer");
    held_fetch_valid <= fetch_valid && !fetch_ready;
    held_fetch_address <= fetch_address;
    held_writeback_valid <= writeback_valid && !writeback_ready;
    held_writeback_ring <= writeback_ring;
    held_writeback_slots <= writeback_slots;
    held_result_valid <= result_valid && !result_ready;
    held_result_ring <= result_ring;
  end

  // Requests
  task automatic request(input logic [2:0] op, input int ring, input logic [63:0] data0,
                         input logic [63:0] data1, output logic [1:0] status, output logic [63:0] data);
    @(posedge clk);
    request_valid <= 1'b1;
    request_op <= op;
    request_ring <= 7'(ring);
    request_data0 <= data0;
    request_data1 <= data1;
    do @(posedge clk); while (!request_ready);
    request_valid <= 1'b0;
    if (response_valid) fail("response in the cycle of the request transfer");
    do @(posedge clk); while (!response_valid);
    status = response_status;
    data = response_data;
  endtask

  task automatic expect_status(input string what, input logic [1:0] status, input logic [1:0] expected);
    if (status != expected) fail($sformatf("%s status %0d expected %0d", what, status, expected));
  endtask

  task automatic configure(input int ring, input int size_log, input int units, input logic [63:0] base);
    logic [1:0] status;
    logic [63:0] data;
    request(REQ_CONFIGURE, ring, base, 64'(units) << 16 | 64'(size_log), status, data);
    expect_status("configure", status, m_state[ring] == RING_DISABLED ? STATUS_DONE : STATUS_REFUSED);
    if (status == STATUS_DONE) begin
      m_size[ring] = 1 << size_log;
      m_units[ring] = units;
      m_base[ring] = base;
    end
  endtask

  task automatic enable(input int ring);
    logic [1:0] status;
    logic [63:0] data;
    request(REQ_ENABLE, ring, 0, 0, status, data);
    expect_status("enable", status, m_state[ring] == RING_DISABLED ? STATUS_DONE : STATUS_REFUSED);
    if (status == STATUS_DONE) begin
      m_state[ring] = RING_ENABLED;
      m_head[ring] = 0;
      m_tail[ring] = 0;
      m_back[ring] = 0;
      m_completed[ring] = 0;
      m_sent[ring] = 0;
      m_error[ring] = 1'b0;
      m_closed[ring] = 1'b0;
      m_enables[ring]++;
    end
  endtask

  task automatic doorbell(input int ring, input int tail);
    logic [1:0] status;
    logic [63:0] data;
    if (m_state[ring] == RING_ENABLED) begin
      for (int c = m_tail[ring]; c < tail; c++) begin
        host_memory[m_base[ring] + 64'(16 * (c % m_size[ring]))] = descriptor_content(ring, c);
      end
    end
    request(REQ_DOORBELL, ring, 64'(tail % 65536), 0, status, data);
    expect_status("doorbell", status, m_state[ring] == RING_ENABLED ? STATUS_DONE : STATUS_REFUSED);
    if (status == STATUS_DONE) m_tail[ring] = tail;
  endtask

  task automatic disable_ring(input int ring);
    logic [1:0] status;
    logic [63:0] data;
    int started;
    started = cycle;
    request(REQ_DISABLE, ring, 0, 0, status, data);
    expect_status("disable", status, STATUS_DONE);
    if (m_back[ring] != m_head[ring]) fail($sformatf("ring %0d disabled with %0d frames not written back", ring, m_head[ring] - m_back[ring]));
    if (writeback_answered != writeback_issued) fail("disable answered results_before the writeback responses");
    if (event_sent != event_queued) fail("disable answered results_before the events were sent");
    if (m_reading[ring]) fail("disable answered with a read in flight");
    m_state[ring] = RING_DISABLED;
    m_closed[ring] = 1'b1;
    $display("  ring %0d disabled after %0d cycles", ring, cycle - started);
  endtask

  task automatic read_state(input int ring, output int state, output int count, output int reading);
    logic [1:0] status;
    logic [63:0] data;
    request(REQ_READ_STATE, ring, 0, 0, status, data);
    expect_status("read state", status, STATUS_DONE);
    state = int'(data[1:0]);
    count = int'(data[4:2]);
    reading = int'(data[5]);
  endtask

  task automatic read_pointers(input int ring, output logic [63:0] pointers);
    logic [1:0] status;
    request(REQ_READ_POINTERS, ring, 0, 0, status, pointers);
    expect_status("read pointers", status, STATUS_DONE);
  endtask

  task automatic check_state(input int ring, input int state, input int count);
    int got_state;
    int got_count;
    int got_reading;
    read_state(ring, got_state, got_count, got_reading);
    if (got_state != state || got_count != count) begin
      fail($sformatf("ring %0d state %0d count %0d, expected %0d and %0d", ring, got_state, got_count, state, count));
    end
  endtask

  task automatic send_frame(input int ring);
    frames_arriving.push_back('{7'(ring), $urandom(), 8'($urandom()), 0});
    m_sent[ring]++;
  endtask

  task automatic tick();
    @(posedge clk);
    timeout_tick <= 1'b1;
    @(posedge clk);
    timeout_tick <= 1'b0;
  endtask

  task automatic write_error(input int slice, input int ring);
    @(posedge clk);
    write_error_valid <= 1'b1;
    write_error_ring <= {2'(slice), 7'(ring)};
    @(posedge clk);
    write_error_valid <= 1'b0;
    if (slice == SLICE && (m_state[ring] == RING_ENABLED || m_state[ring] == RING_STOPPED)) begin
      m_state[ring] = RING_STOPPED;
      m_error[ring] = 1'b1;
    end
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic settle();
    int quiet;
    quiet = 0;
    while (quiet < 30) begin
      @(posedge clk);
      if (frames_arriving.size() == 0 && frames_to_send.size() == 0 && frames_taken.size() == 0 && reads.size() == 0
          && !frame_valid && !fill_valid && !fetch_valid) begin
        quiet++;
      end else begin
        quiet = 0;
      end
    end
  endtask

  task automatic settle_all();
    settle();
    while (completions.size() != 0 || complete_valid) @(posedge clk);
    idle(20);
  endtask

  task automatic wait_back(input int ring, input int target, input int limit, input string what);
    int started;
    started = cycle;
    while (m_back[ring] < target && cycle - started < limit) @(posedge clk);
    if (m_back[ring] < target) fail($sformatf("%s: ring %0d written back to %0d, expected %0d", what, ring, m_back[ring], target));
  endtask

  // Tests
  task automatic test_frames();
    $display("test: two frames to one ring four cycles apart");
    configure(5, 4, 3, 64'h0000_1234_0000_0000);
    enable(5);
    doorbell(5, 8);
    settle();
    frame_takes.delete();
    send_frame(5);
    send_frame(5);
    settle();
    if (frame_takes.size() != 2 || frame_takes[1] - frame_takes[0] != 4) begin
      fail("two frames to one ring did not start four cycles apart");
    end
    $display("test: slot 3 completes a line");
    send_frame(5);
    send_frame(5);
    settle_all();
    wait_back(5, 4, 40, "slot 3 writeback");
    if (writebacks_seen != 1) fail($sformatf("%0d writebacks for one full line", writebacks_seen));
    check_state(5, RING_ENABLED, 0);
  endtask

  task automatic test_drops();
    int results_before;
    $display("test: drops");
    configure(6, 5, 2, 64'h0000_2000_0000_0000);
    enable(6);
    send_frame(6);
    send_frame(9);
    settle();
    if (drops_empty != 1 || drops_disabled != 1) fail("drop outcomes");
    results_before = results_seen;
    doorbell(6, 1);
    send_frame(6);
    send_frame(6);
    settle_all();
    if (results_seen != results_before + 2 || drops_empty != 2) fail("drop after the last posted descriptor");
  endtask

  task automatic test_wait();
    int fill_cycle;
    $display("test: a frame waits for its descriptor read");
    configure(7, 4, 5, 64'h0000_3000_0000_0000);
    enable(7);
    fill_latency_min = 60;
    fill_latency_max = 60;
    doorbell(7, 2);
    send_frame(7);
    send_frame(6);
    settle_all();
    if (last_result_take < last_fill_take) fail("the waiting frame finished results_before its read returned");
    fill_latency_min = 4;
    fill_latency_max = 12;
  endtask

  task automatic test_timeout();
    int state;
    int count;
    int reading;
    $display("test: timeout writes back only completed slots");
    complete_budget = 2;
    send_frame(5);
    send_frame(5);
    send_frame(5);
    settle();
    idle(20);
    check_state(5, RING_ENABLED, 2);
    tick();
    idle(30);
    if (m_back[5] != 4) fail("writeback after one tick");
    tick();
    wait_back(5, 6, 60, "timeout writeback");
    complete_budget = -1;
    send_frame(5);
    settle_all();
    wait_back(5, 8, 60, "line end after a timeout");
  endtask

  task automatic test_drain();
    $display("test: disable drains the ring");
    answer_latency_max = 40;
    sent_latency_max = 40;
    send_frame(5);
    settle_all();
    doorbell(5, 16);
    settle();
    send_frame(5);
    send_frame(5);
    settle_all();
    check_state(5, RING_ENABLED, 2);
    disable_ring(5);
    if (m_back[5] != 10) fail("drain did not write back the open line");
    check_state(5, RING_DISABLED, 0);
    answer_latency_max = 6;
    sent_latency_max = 6;
    send_frame(5);
    settle();
    enable(5);
    doorbell(5, 3);
    send_frame(5);
    settle_all();
  endtask

  task automatic test_read_error();
    $display("test: read error");
    configure(8, 4, 1, 64'h0000_4000_0000_0000);
    enable(8);
    m_fail_next[8] = 1'b1;
    doorbell(8, 4);
    settle();
    idle(20);
    if (read_errors != 1 || pulses_read_error != 1) fail("read error not counted");
    check_state(8, RING_STOPPED, 0);
    send_frame(8);
    settle();
    disable_ring(8);
    enable(8);
    doorbell(8, 4);
    send_frame(8);
    settle_all();
  endtask

  task automatic test_write_error();
    $display("test: write error");
    configure(10, 4, 1, 64'h0000_5000_0000_0000);
    enable(10);
    doorbell(10, 8);
    settle();
    complete_budget = 0;
    send_frame(10);
    send_frame(10);
    settle();
    write_error(SLICE + 1, 10);
    write_error(SLICE, 10);
    idle(5);
    check_state(10, RING_STOPPED, 0);
    complete_budget = -1;
    send_frame(10);
    settle_all();
    tick();
    tick();
    wait_back(10, 2, 60, "stopped ring timeout");
    disable_ring(10);
  endtask

  task automatic test_refusals();
    logic [1:0] status;
    logic [63:0] data;
    logic [63:0] pointers;
    $display("test: refused requests");
    enable(5);
    configure(5, 4, 3, 64'h0000_1234_0000_0000);
    doorbell(11, 4);
    request(3'd7, 5, 0, 0, status, data);
    expect_status("unknown request", status, STATUS_BAD_REQUEST);
    read_pointers(5, pointers);
    if (pointers[15:0] != 16'(m_head[5]) || pointers[47:32] != 16'(m_tail[5]) || pointers[63:48] != 16'(m_back[5])) begin
      fail($sformatf("ring 5 pointers %h", pointers));
    end
  endtask

  task automatic test_enable_after_queue();
    int drops_before;
    $display("test: frames queued across a disable and an enable");
    configure(14, 4, 1, 64'h0000_7000_0000_0000);
    enable(14);
    configure(15, 5, 1, 64'h0000_7100_0000_0000);
    enable(15);
    doorbell(15, 32);
    settle_all();

    // Hold ring 14's read, so that its frame waits and ring 15's queue behind it
    fill_latency_min = 300;
    fill_latency_max = 300;
    doorbell(14, 1);
    idle(10);
    drops_before = drops_disabled;
    send_frame(14);
    repeat (4) send_frame(15);
    idle(60);
    disable_ring(15);
    enable(15);
    doorbell(15, 32);
    settle_all();
    if (drops_disabled != drops_before + 4) begin
      fail($sformatf("%0d of the 4 frames queued before the enable dropped as disabled", drops_disabled - drops_before));
    end

    // Send a frame and disable, then enable at once while it waits behind ring 14
    doorbell(14, 2);
    idle(10);
    drops_before = drops_disabled;
    send_frame(14);
    send_frame(15);
    disable_ring(15);
    enable(15);
    doorbell(15, 32);
    settle_all();
    if (drops_disabled != drops_before + 1) fail("frame queued before the disable not dropped");
    fill_latency_min = 4;
    fill_latency_max = 12;
    disable_ring(14);
    disable_ring(15);
  endtask

  task automatic check_no_wanted_read(input int ring);
    logic [63:0] pointers;
    logic [15:0] head;
    logic [15:0] fetch;
    logic [15:0] tail;
    read_pointers(ring, pointers);
    head = pointers[15:0];
    fetch = pointers[31:16];
    tail = pointers[47:32];
    if (fetch != tail && 16'(fetch - head) < 16'd4) begin
      fail($sformatf("ring %0d quiet with head %0d fetch %0d tail %0d and no read", ring, head, fetch, tail));
    end
  endtask

  task automatic test_doorbell_reads();
    int started;
    $display("test: a doorbell while the ring's next read waits for the read channel");
    configure(16, 4, 1, 64'h0000_8000_0000_0000);
    enable(16);
    doorbell(16, 1);
    send_frame(16);
    settle_all();

    // Post count 1 and make a frame wait for its read
    fill_latency_min = 40;
    fill_latency_max = 40;
    doorbell(16, 2);
    send_frame(16);

    // Post count 2 during the read, then hold the read channel, so that the
    // frame's retry asks for the next read and it waits there
    doorbell(16, 3);
    fetch_ready_pct = 0;
    started = cycle;
    while (last_fill_take < started) @(posedge clk);
    idle(10);
    if (!fetch_valid) fail("ring 16: the next read was not asked for");

    // Post count 3 while that read waits
    doorbell(16, 4);
    fetch_ready_pct = 100;
    fill_latency_min = 4;
    fill_latency_max = 12;
    settle_all();
    check_no_wanted_read(16);
    disable_ring(16);
  endtask

  task automatic test_burst(input int frames, input int latency);
    int start;
    int first;
    $display("test: %0d frames back to back to one ring, reads return after %0d cycles", frames, latency);
    configure(12, 6, 1, 64'h0000_6000_0000_0000);
    enable(12);
    doorbell(12, 64);
    settle();
    fill_latency_min = 1;
    fill_latency_max = latency;
    start = cycle;
    first = m_head[12];
    for (int n = 0; n < frames; n++) begin
      if (m_sent[12] == m_tail[12]) doorbell(12, m_back[12] + 64);
      if (m_sent[12] < m_tail[12]) send_frame(12);
      while (frames_to_send.size() > 2) @(posedge clk);
    end
    settle_all();
    $display("  %0d frames in %0d cycles", m_head[12] - first, cycle - start);
    disable_ring(12);
    fill_latency_min = 4;
    fill_latency_max = 12;
  endtask

  task automatic test_random(input int frames);
    int rings [$];
    int r;
    $display("test: random traffic over %0d frames", frames);
    result_ready_pct = 70;
    writeback_ready_pct = 60;
    fetch_ready_pct = 60;
    event_ready_pct = 50;
    fill_latency_max = 30;
    answer_latency_max = 20;
    for (int k = 0; k < 10; k++) begin
      r = 20 + 9 * k;
      rings.push_back(r);
      configure(r, $urandom_range(6, 4), $urandom_range(1023, 1), 64'(r + 1) << 24);
      enable(r);
      doorbell(r, m_size[r]);
    end
    for (int n = 0; n < frames; n++) begin
      r = rings[$urandom_range(rings.size() - 1)];
      if (m_sent[r] < m_tail[r]) send_frame(r);
      if ($urandom_range(99) < 30) idle($urandom_range(6));
      if ($urandom_range(199) == 0) tick();
      if ($urandom_range(39) == 0) begin
        r = rings[$urandom_range(rings.size() - 1)];
        if (m_back[r] + m_size[r] > m_tail[r]) doorbell(r, m_back[r] + m_size[r]);
      end
      while (frames_to_send.size() > 4) @(posedge clk);
    end
    settle_all();
    foreach (rings[k]) begin
      check_no_wanted_read(rings[k]);
      disable_ring(rings[k]);
    end
    result_ready_pct = 100;
    writeback_ready_pct = 100;
    fetch_ready_pct = 100;
    event_ready_pct = 100;
  endtask

  initial begin
    for (int r = 0; r < 128; r++) begin
      m_state[r] = RING_DISABLED;
      m_size[r] = 0;
      m_head[r] = 0;
      m_tail[r] = 0;
      m_back[r] = 0;
      m_completed[r] = 0;
      m_sent[r] = 0;
      m_enables[r] = 0;
      m_error[r] = 1'b0;
      m_closed[r] = 1'b0;
      m_reading[r] = 1'b0;
      m_fail_next[r] = 1'b0;
    end
    repeat (5) @(posedge clk);
    reset <= 1'b0;
    idle(3);
    test_frames();
    test_drops();
    test_wait();
    test_timeout();
    test_drain();
    test_read_error();
    test_write_error();
    test_refusals();
    test_enable_after_queue();
    test_doorbell_reads();
    test_burst(400, 3);
    test_burst(200, 30);
    test_random(3000);
    if (pulses_disabled != drops_disabled || pulses_empty != drops_empty) begin
      fail($sformatf("drop pulses %0d and %0d, expected %0d and %0d", pulses_disabled, pulses_empty, drops_disabled, drops_empty));
    end
    $display("results %0d, writebacks %0d, drops %0d disabled and %0d empty, read errors %0d, cycles %0d",
             results_seen, writebacks_seen, drops_disabled, drops_empty, read_errors, cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule

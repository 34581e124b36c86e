// Configuration unit testbench

`timescale 1ns/1ps

module rss_config_tb;
  import rss_pkg::*;

  logic clk = 1'b0;
  logic reset = 1'b1;

  logic [63:0]             cfg_tdata = '0;
  logic                    cfg_tlast = 1'b0;
  logic                    cfg_tvalid = 1'b0;
  logic                    cfg_tready;
  logic [63:0]             rsp_tdata;
  logic                    rsp_tlast;
  logic                    rsp_tvalid;
  logic                    rsp_tready = 1'b0;
  logic [319:0]            key;
  logic                    key_written;
  logic                    table_write_valid;
  logic [7:0]              table_write_index;
  logic [63:0]             table_write_data;
  logic                    table_write_done = 1'b0;
  logic [SLICES-1:0]       request_valid;
  logic [SLICES-1:0]       request_ready = '0;
  logic [2:0]              request_op;
  logic [6:0]              request_ring;
  logic [63:0]             request_data0;
  logic [63:0]             request_data1;
  logic [SLICES-1:0]       response_valid = '0;
  logic [SLICES-1:0][1:0]  response_status = '0;
  logic [SLICES-1:0][63:0] response_data = '0;
  logic                    timeout_tick;
  logic                    count_frame = 1'b0;
  logic                    count_drop_no_ring = 1'b0;
  logic [SLICES-1:0]       count_drop_disabled = '0;
  logic [SLICES-1:0]       count_drop_empty = '0;
  logic [SLICES-1:0]       count_read_error = '0;
  logic                    count_truncated = 1'b0;
  logic                    count_write_error = 1'b0;

  int errors = 0;
  int checks = 0;
  longint cycle = 0;

  rss_config u_config (.*);

  always #0.476 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  function automatic void fail(input string message);
    errors++;
    $display("FAIL at cycle %0d: %s", cycle, message);
  endfunction

  function automatic void expect_equal(input string name, input logic [63:0] seen, input logic [63:0] wanted);
    checks++;
    if (seen !== wanted) begin
      fail($sformatf("%s: %016x, expected %016x", name, seen, wanted));
    end
  endfunction

  // Hold back cfg_ and rsp_ handshakes at random
  int stall_percent = 30;

  function automatic bit stall();
    return ($urandom % 100) < stall_percent;
  endfunction

  // Check the request port stays closed from a request's last beat to its response's last beat
  bit request_open = 1'b0;
  bit response_left = 1'b1;

  always @(posedge clk) begin
    if (!reset) begin
      if (cfg_tvalid && cfg_tready) begin
        if (!response_left) begin
          fail("request beat accepted before the previous response left");
        end
        if (cfg_tlast) begin
          response_left = 1'b0;
        end
      end
      if (rsp_tvalid && rsp_tready && rsp_tlast) begin
        response_left = 1'b1;
      end
    end
  end

  // Collect response beats
  logic [63:0] response_beats [$];
  bit          response_last [$];

  always @(posedge clk) begin
    if (rsp_tvalid && rsp_tready) begin
      response_beats.push_back(rsp_tdata);
      response_last.push_back(rsp_tlast);
    end
  end

  bit rsp_hold = 1'b0;

  always @(negedge clk) begin
    rsp_tready <= !stall() && !reset && !rsp_hold;
  end

  // Hold the valid and payload of a response until it is taken
  logic [63:0] held_data;
  logic        held_last;
  bit          held = 1'b0;

  always @(posedge clk) begin
    if (held && !reset && rsp_tvalid !== 1'b1) begin
      fail("rsp_tvalid fell before the transfer");
    end
    if (held && !reset && (rsp_tdata !== held_data || rsp_tlast !== held_last)) begin
      fail("response changed before the transfer");
    end
    held = rsp_tvalid && !rsp_tready && !reset;
    held_data = rsp_tdata;
    held_last = rsp_tlast;
  end

  // Answer the table writes after a random delay
  int table_writes = 0;
  logic [7:0] last_table_index;
  logic [63:0] last_table_data;

  initial begin
    forever begin
      @(negedge clk);
      if (table_write_valid) begin
        repeat ($urandom % 5) @(negedge clk);
        if (!table_write_valid) begin
          fail("table_write_valid fell before table_write_done");
        end
        last_table_index = table_write_index;
        last_table_data = table_write_data;
        table_write_done = 1'b1;
        table_writes++;
        @(negedge clk);
        table_write_done = 1'b0;
        @(negedge clk);
        if (table_write_valid) begin
          fail("table_write_valid held after table_write_done");
        end
      end
    end
  end

  // Model the slices
  int slice_delay = 3;
  logic [1:0]  slice_status = STATUS_DONE;
  logic [63:0] slice_data = '0;
  int          slice_requests = 0;
  int          last_slice;
  logic [2:0]  last_op;
  logic [6:0]  last_ring;
  logic [63:0] last_data0;
  logic [63:0] last_data1;

  initial begin
    forever begin
      @(negedge clk);
      request_ready = '0;
      if (request_valid != '0) begin
        if ($countones(request_valid) != 1) begin
          fail($sformatf("request_valid %b names more than one slice", request_valid));
        end
        repeat ($urandom % 3) @(negedge clk);
        for (int k = 0; k < SLICES; k++) begin
          if (request_valid[k]) begin
            last_slice = k;
          end
        end
        request_ready[last_slice] = 1'b1;
        last_op = request_op;
        last_ring = request_ring;
        last_data0 = request_data0;
        last_data1 = request_data1;
        slice_requests++;
        @(negedge clk);
        request_ready = '0;
        repeat (slice_delay) @(negedge clk);
        response_valid[last_slice] = 1'b1;
        response_status = '0;
        response_data = '0;
        response_status[last_slice] = slice_status;
        response_data[last_slice] = slice_data;
        @(negedge clk);
        response_valid = '0;
        response_status = {SLICES{2'd3}};
        response_data = {SLICES{64'hdead_beef_dead_beef}};
      end
    end
  end

  // Send one request packet and wait for its response
  task automatic transact(input logic [63:0] beats [$], output logic [63:0] response [$]);
    response_beats.delete();
    response_last.delete();
    for (int b = 0; b < beats.size(); b++) begin
      @(negedge clk);
      while (stall()) begin
        cfg_tvalid = 1'b0;
        @(negedge clk);
      end
      cfg_tvalid = 1'b1;
      cfg_tdata = beats[b];
      cfg_tlast = b == beats.size() - 1;
      @(posedge clk);
      while (!cfg_tready) begin
        @(posedge clk);
      end
    end
    @(negedge clk);
    cfg_tvalid = 1'b0;
    cfg_tlast = 1'b0;
    cfg_tdata = 64'hx;
    for (int wait_cycles = 0; wait_cycles < 2000; wait_cycles++) begin
      @(negedge clk);
      if (response_last.size() > 0 && response_last[$]) begin
        break;
      end
    end
    response = response_beats;
    if (response.size() == 0 || !response_last[$]) begin
      fail("no response");
    end
    for (int b = 0; b + 1 < response_last.size(); b++) begin
      if (response_last[b]) begin
        fail("rsp_tlast before the last beat");
      end
    end
  endtask

  function automatic logic [63:0] header(input logic [3:0] opcode, input logic [7:0] tag, input logic [15:0] index,
                                         input logic [31:0] immediate);
    return {immediate, index, tag, 4'd0, opcode};
  endfunction

  // Check a response header and its length
  task automatic check_response(input string name, input logic [63:0] response [$], input logic [3:0] opcode,
                                input logic [7:0] tag, input logic [15:0] index, input logic [3:0] status,
                                input int beats);
    checks++;
    if (response.size() != beats) begin
      fail($sformatf("%s: %0d response beats, expected %0d", name, response.size(), beats));
    end
    if (response.size() > 0) begin
      expect_equal({name, " header"}, response[0], {32'd0, index, tag, status, opcode});
    end
  endtask

  task automatic read_register(input string name, input logic [15:0] address, input logic [63:0] wanted);
    logic [63:0] beats [$];
    logic [63:0] response [$];
    logic [7:0] tag;
    tag = 8'($urandom);
    beats = '{header(4'd1, tag, address, $urandom)};
    transact(beats, response);
    check_response(name, response, 4'd1, tag, address, 4'd0, 2);
    if (response.size() == 2) begin
      expect_equal({name, " value"}, response[1], wanted);
    end
  endtask

  task automatic simple(input string name, input logic [63:0] beats [$], input logic [3:0] status);
    logic [63:0] response [$];
    transact(beats, response);
    check_response(name, response, beats[0][3:0], beats[0][15:8], beats[0][31:16], status, 1);
  endtask

  // Key bytes in order, byte 0 first
  function automatic logic [63:0] key_beat(input logic [319:0] bytes, input int b);
    logic [63:0] beat;
    for (int n = 0; n < 8; n++) begin
      beat[8 * n +: 8] = bytes[319 - 8 * (8 * b + n) -: 8];
    end
    return beat;
  endfunction

  // Measure the tick period
  longint last_tick = -1;
  longint tick_period = -1;
  int ticks = 0;

  always @(posedge clk) begin
    if (timeout_tick) begin
      if (last_tick >= 0) begin
        tick_period = cycle - last_tick;
      end
      last_tick = cycle;
      ticks++;
    end
  end

  localparam logic [319:0] USUAL_KEY =
    320'h6d5a56da255b0ec24167253d43a38fb0d0ca2bcbae7b30b477cb2da38030f20c6a42b73bbeac01fa;

  initial begin
    logic [63:0] beats [$];
    logic [63:0] response [$];
    logic [319:0] old_key;
    logic [31:0] expected_count [7];
    int pulses;

    // Hold reset and check that the ports stay closed
    $display("Reset");
    repeat (6) begin
      @(negedge clk);
      checks++;
      if (cfg_tready !== 1'b0 || rsp_tvalid !== 1'b0) begin
        fail("cfg_tready or rsp_tvalid high during reset");
      end
    end
    reset = 1'b0;
    @(negedge clk);
    if (key_written !== 1'b0) begin
      fail("key_written set after reset");
    end

    // Read the fixed registers
    $display("Register reads");
    read_register("ID", 16'h0000, 64'h0000_0000_0154_1550);
    read_register("TIMEOUT", 16'h0001, 64'd4096);
    for (int c = 0; c < 7; c++) begin
      read_register($sformatf("counter %0d", c), 16'h0010 + 16'(c), 64'd0);
    end
    for (int a = 0; a < 8; a++) begin
      logic [15:0] address [8] = '{16'h0002, 16'h000f, 16'h0017, 16'h0100, 16'h1200, 16'h2fff, 16'h3000, 16'hffff};
      simple($sformatf("read %04x", address[a]), '{header(4'd1, 8'(a), address[a], 0)}, 4'd2);
    end

    // Write TIMEOUT and watch the tick
    $display("TIMEOUT and tick");
    simple("write TIMEOUT", '{header(4'd2, 8'h11, 16'h0001, 32'hffff_0064)}, 4'd0);
    read_register("TIMEOUT after write", 16'h0001, 64'h64);
    repeat (250) @(negedge clk);
    expect_equal("tick period 100", 64'(tick_period), 64'd100);
    simple("write TIMEOUT 3", '{header(4'd2, 8'h12, 16'h0001, 32'd3)}, 4'd0);
    repeat (20) @(negedge clk);
    expect_equal("tick period 3", 64'(tick_period), 64'd3);
    simple("write TIMEOUT 1", '{header(4'd2, 8'h12, 16'h0001, 32'd1)}, 4'd0);
    repeat (20) @(negedge clk);
    expect_equal("tick period 1", 64'(tick_period), 64'd1);
    simple("write TIMEOUT 0", '{header(4'd2, 8'h13, 16'h0001, 32'd0)}, 4'd0);
    repeat (5) @(negedge clk);
    pulses = ticks;
    repeat (300) @(negedge clk);
    expect_equal("no tick at 0", 64'(ticks), 64'(pulses));
    for (int a = 0; a < 5; a++) begin
      logic [15:0] address [5] = '{16'h0000, 16'h0010, 16'h0016, 16'h1005, 16'h0002};
      simple($sformatf("write %04x", address[a]), '{header(4'd2, 8'(a), address[a], 32'h5)}, 4'd2);
    end
    read_register("TIMEOUT kept", 16'h0001, 64'h0);

    // Count pulses, several slices at once
    $display("Counters");
    for (int c = 0; c < 7; c++) begin
      expected_count[c] = 0;
    end
    for (int n = 0; n < 300; n++) begin
      @(negedge clk);
      count_frame = $urandom % 2;
      count_drop_no_ring = $urandom % 2;
      count_drop_disabled = SLICES'($urandom);
      count_drop_empty = SLICES'($urandom);
      count_read_error = SLICES'($urandom);
      count_truncated = $urandom % 2;
      count_write_error = $urandom % 2;
      expected_count[0] += 32'(count_frame);
      expected_count[1] += 32'(count_drop_no_ring);
      expected_count[2] += 32'($countones(count_drop_disabled));
      expected_count[3] += 32'($countones(count_drop_empty));
      expected_count[4] += 32'(count_truncated);
      expected_count[5] += 32'($countones(count_read_error));
      expected_count[6] += 32'(count_write_error);
    end
    @(negedge clk);
    count_frame = 1'b0;
    count_drop_no_ring = 1'b0;
    count_drop_disabled = '0;
    count_drop_empty = '0;
    count_read_error = '0;
    count_truncated = 1'b0;
    count_write_error = 1'b0;
    repeat (3) @(negedge clk);
    for (int c = 0; c < 7; c++) begin
      read_register($sformatf("counter %0d", c), 16'h0010 + 16'(c), {32'd0, expected_count[c]});
    end

    // Write the key and check that it has changed by the response
    $display("Key writes");
    beats = '{header(4'd3, 8'h21, 16'h0000, 0)};
    for (int b = 0; b < 5; b++) begin
      beats.push_back(key_beat(USUAL_KEY, b));
    end
    transact(beats, response);
    check_response("key", response, 4'd3, 8'h21, 16'h0000, 4'd0, 1);
    expect_equal("key written", {63'd0, key_written}, 64'd1);
    checks++;
    if (key !== USUAL_KEY) begin
      fail("key differs from the written bytes");
    end
    old_key = key;
    beats = '{header(4'd3, 8'h22, 16'h0000, 0)};
    for (int b = 0; b < 4; b++) begin
      beats.push_back(64'h0000_0000_0008_0008);
    end
    simple("key of 5 beats", beats, 4'd1);
    beats.push_back(64'h5555);
    beats.push_back(64'h6666);
    simple("key of 7 beats", beats, 4'd1);
    simple("key of 1 beat", '{header(4'd3, 8'h23, 16'h0000, 0)}, 4'd1);
    checks++;
    if (key !== old_key) begin
      fail("malformed key write changed the key");
    end

    // Write table words
    $display("Table writes");
    for (int n = 0; n < 6; n++) begin
      logic [15:0] index;
      logic [63:0] data;
      int writes;
      index = 16'(n == 5 ? 255 : $urandom % 256);
      data = {$urandom, $urandom};
      writes = table_writes;
      simple($sformatf("table %0d", index), '{header(4'd4, 8'(n), index, 0), data}, 4'd0);
      expect_equal("table writes", 64'(table_writes), 64'(writes + 1));
      expect_equal("table index", 64'(last_table_index), 64'(index));
      expect_equal("table data", last_table_data, data);
    end
    pulses = table_writes;
    simple("table index 256", '{header(4'd4, 8'h30, 16'd256, 0), 64'd1}, 4'd2);
    simple("table of 1 beat", '{header(4'd4, 8'h31, 16'd1, 0)}, 4'd1);
    simple("table of 3 beats", '{header(4'd4, 8'h32, 16'd1, 0), 64'd1, 64'd2}, 4'd1);
    expect_equal("no table writes", 64'(table_writes), 64'(pulses));

    // Send ring requests to their slices
    $display("Ring requests");
    for (int n = 0; n < 24; n++) begin
      int ring;
      logic [3:0] opcode;
      logic [2:0] op [4] = '{REQ_CONFIGURE, REQ_ENABLE, REQ_DISABLE, REQ_DOORBELL};
      logic [63:0] base;
      logic [63:0] sizes;
      int requests;
      ring = n == 0 ? 511 : $urandom % 512;
      opcode = 4'(5 + n % 4);
      base = {$urandom, $urandom};
      sizes = {$urandom, 6'($urandom), 10'($urandom % 1023 + 1), 12'($urandom), 4'($urandom % 12 + 4)};
      slice_status = n % 3 == 0 ? STATUS_REFUSED : STATUS_DONE;
      slice_delay = n % 4 == 2 ? 60 : $urandom % 4;
      requests = slice_requests;
      if (opcode == 4'd5) begin
        beats = '{header(opcode, 8'(n), 16'(ring), $urandom), base, sizes};
      end else begin
        beats = '{header(opcode, 8'(n), 16'(ring), 32'(n) * 32'h01010101)};
      end
      simple($sformatf("ring %0d opcode %0d", ring, opcode), beats, {2'd0, slice_status});
      expect_equal("slice requests", 64'(slice_requests), 64'(requests + 1));
      expect_equal("slice", 64'(last_slice), 64'(ring / 128));
      expect_equal("ring", 64'(last_ring), 64'(ring % 128));
      expect_equal("op", 64'(last_op), 64'(op[n % 4]));
      if (opcode == 4'd5) begin
        expect_equal("base", last_data0, base);
        expect_equal("sizes", last_data1, sizes);
      end
      if (opcode == 4'd8) begin
        expect_equal("tail", {48'd0, last_data0[15:0]}, 64'(n) * 64'h0101);
      end
    end
    slice_status = STATUS_DONE;
    slice_delay = 2;
    requests_check: begin
      int requests;
      requests = slice_requests;
      simple("ring 512", '{header(4'd5, 8'h40, 16'd512, 0), 64'h1000, {38'd0, 10'd8, 12'd0, 4'd8}}, 4'd2);
      simple("enable 512", '{header(4'd6, 8'h40, 16'd512, 0)}, 4'd2);
      simple("ring 0xffff", '{header(4'd8, 8'h41, 16'hffff, 0)}, 4'd2);
      simple("ring size 3", '{header(4'd5, 8'h42, 16'd3, 0), 64'h1000, {38'd0, 10'd8, 12'd0, 4'd3}}, 4'd1);
      simple("ring size 0", '{header(4'd5, 8'h43, 16'd3, 0), 64'h1000, {38'd0, 10'd8, 12'd0, 4'd0}}, 4'd1);
      simple("ring buffer 0", '{header(4'd5, 8'h44, 16'd3, 0), 64'h1000, {38'd0, 10'd0, 12'd0, 4'd8}}, 4'd1);
      simple("ring size 3 bad index", '{header(4'd5, 8'h45, 16'd600, 0), 64'h1000, {38'd0, 10'd8, 12'd0, 4'd3}}, 4'd1);
      simple("ring of 2 beats", '{header(4'd5, 8'h46, 16'd3, 0), 64'h1000}, 4'd1);
      simple("enable of 2 beats", '{header(4'd6, 8'h47, 16'd3, 0), 64'h1000}, 4'd1);
      simple("doorbell of 3 beats", '{header(4'd8, 8'h48, 16'd3, 0), 64'h1, 64'h2}, 4'd1);
      expect_equal("no slice requests", 64'(slice_requests), 64'(requests));
    end

    // Read ring registers through the slices
    $display("Ring register reads");
    for (int n = 0; n < 8; n++) begin
      int ring;
      bit state;
      logic [15:0] address;
      ring = n == 0 ? 511 : $urandom % 512;
      state = n % 2;
      address = (state ? 16'h2000 : 16'h1000) + 16'(ring);
      slice_data = {$urandom, $urandom};
      read_register($sformatf("ring register %04x", address), address, slice_data);
      expect_equal("read slice", 64'(last_slice), 64'(ring / 128));
      expect_equal("read ring", 64'(last_ring), 64'(ring % 128));
      expect_equal("read op", 64'(last_op), 64'(state ? REQ_READ_STATE : REQ_READ_POINTERS));
    end

    // Reject unknown opcodes, consuming their beats
    $display("Unknown opcodes");
    slice_status = STATUS_DONE;
    simple("ring with good sizes", '{header(4'd5, 8'h4f, 16'd9, 0), 64'h1000, {38'd0, 10'd8, 12'd0, 4'd8}}, 4'd0);
    simple("opcode 0", '{header(4'd0, 8'h50, 16'd0, 0)}, 4'd1);
    simple("opcode 9", '{header(4'd9, 8'h51, 16'd1, 0), 64'd1, 64'd2}, 4'd1);
    simple("opcode 15", '{header(4'd15, 8'h52, 16'd2, 0), 64'd1, 64'd2, 64'd3, 64'd4, 64'd5, 64'd6, 64'd7, 64'd8,
                          64'd9}, 4'd1);
    simple("read of 2 beats", '{header(4'd1, 8'h53, 16'd0, 0), 64'd1}, 4'd1);
    simple("write of 2 beats", '{header(4'd2, 8'h54, 16'd1, 0), 64'd1}, 4'd1);
    read_register("TIMEOUT unchanged", 16'h0001, 64'h0);

    // Send requests without stalls
    $display("Requests without stalls");
    stall_percent = 0;
    for (int n = 0; n < 4; n++) begin
      read_register("ID fast", 16'h0000, 64'h0000_0000_0154_1550);
      simple("write TIMEOUT fast", '{header(4'd2, 8'h60, 16'h0001, 32'(n))}, 4'd0);
    end

    // Reset in the middle of a response
    $display("Reset during a response");
    rsp_hold = 1'b1;
    @(negedge clk);
    cfg_tvalid = 1'b1;
    cfg_tdata = header(4'd1, 8'h70, 16'h0000, 0);
    cfg_tlast = 1'b1;
    @(negedge clk);
    cfg_tvalid = 1'b0;
    repeat (10) @(negedge clk);
    checks++;
    if (rsp_tvalid !== 1'b1) begin
      fail("no response before the reset");
    end
    reset = 1'b1;
    repeat (4) begin
      @(negedge clk);
      checks++;
      if (cfg_tready !== 1'b0 || rsp_tvalid !== 1'b0) begin
        fail("cfg_tready or rsp_tvalid high during reset");
      end
    end
    reset = 1'b0;
    rsp_hold = 1'b0;
    response_left = 1'b1;
    stall_percent = 30;
    repeat (4) @(negedge clk);
    read_register("TIMEOUT after reset", 16'h0001, 64'd4096);
    read_register("FRAMES after reset", 16'h0010, 64'd0);
    expect_equal("key_written after reset", {63'd0, key_written}, 64'd0);

    $display("%0d checks, %0d errors", checks, errors);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

  // Stop a hung run
  initial begin
    #200000;
    $display("FAIL: watchdog");
    $finish;
  end

endmodule

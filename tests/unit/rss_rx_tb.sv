// Receive interface and indirection table unit testbench

`timescale 1ns/1ps

module rss_rx_tb;

  logic clk = 1'b0;
  logic reset = 1'b1;

  logic [511:0] rx_tdata = '0;
  logic [63:0]  rx_tkeep = '0;
  logic [7:0]   rx_tuser = '0;
  logic         rx_tlast = 1'b0;
  logic         rx_tvalid = 1'b0;
  logic         rx_tready;
  logic         rx_beat_valid;
  logic         rx_beat_ready = 1'b0;
  logic [511:0] rx_beat_data;
  logic         rx_beat_first;
  logic         rx_beat_last;
  logic [6:0]   rx_beat_bytes;
  logic         hdr_valid;
  logic [511:0] hdr_data;
  logic [7:0]   hdr_user;
  logic         count_frame;
  logic         frame_accepted;

  logic         hash_valid = 1'b0;
  logic [31:0]  hash_value = '0;
  logic [7:0]   hash_user = '0;
  logic         table_write_valid = 1'b0;
  logic [7:0]   table_write_index = '0;
  logic [63:0]  table_write_data = '0;
  logic         table_write_done;
  logic         ring_valid;
  logic [15:0]  ring_number;
  logic [31:0]  ring_hash;
  logic [7:0]   ring_user;

  int errors = 0;
  int checks = 0;

  rss_rx u_rx (.*);

  rss_indirection u_indirection (.*);

  always #0.476 clk = ~clk;

  function automatic void fail(input string message);
    errors++;
    $display("FAIL: %s", message);
  endfunction

  // Beats sent and expected
  typedef struct {
    logic [511:0] data;
    logic [7:0]   user;
    bit           first;
    bit           last;
    int           bytes;
  } beat_t;

  beat_t sent [$];
  int    ready_percent = 70;
  int    valid_percent = 70;
  int    frames_sent = 0;
  int    frames_seen = 0;
  int    headers_seen = 0;
  bit    sending = 1'b0;
  bit    port_first = 1'b0;
  bit    first_taken = 1'b0;

  // Drive frames of random length on rx_
  initial begin
    int beats;
    int bytes;
    beat_t beat;
    forever begin
      @(negedge clk);
      if (sending) begin
        beats = 1 + $urandom % 4;
        bytes = 1 + $urandom % 64;
        for (int b = 0; b < beats; b++) begin
          while ($urandom % 100 >= valid_percent) begin
            rx_tvalid = 1'b0;
            rx_tdata = {16{$urandom}};
            @(negedge clk);
          end
          for (int w = 0; w < 16; w++) beat.data[32 * w +: 32] = $urandom;
          beat.user = 8'($urandom);
          beat.first = b == 0;
          beat.last = b == beats - 1;
          beat.bytes = beat.last ? bytes : 64;
          rx_tvalid = 1'b1;
          port_first = beat.first;
          rx_tdata = beat.data;
          rx_tuser = beat.user;
          rx_tlast = beat.last;
          rx_tkeep = beat.last ? (64'd1 << bytes) - 64'd1 : '1;
          if (beat.last && bytes == 64) rx_tkeep = '1;
          @(posedge clk);
          while (!rx_tready) @(posedge clk);
          sent.push_back(beat);
          @(negedge clk);
        end
        frames_sent++;
        rx_tvalid = 1'b0;
      end
    end
  end

  // Take beats at random and compare them
  always @(negedge clk) begin
    rx_beat_ready <= !reset && ($urandom % 100 < ready_percent);
  end

  always @(posedge clk) begin
    if (!reset) begin
      if (hdr_valid !== (rx_beat_valid && rx_beat_ready && rx_beat_first)) begin
        fail("hdr_valid does not follow the accepted first beat");
      end
      if (count_frame !== hdr_valid) begin
        fail("count_frame differs from hdr_valid");
      end
      if (frame_accepted !== first_taken) begin
        fail("frame_accepted does not follow the first beat taken from the port");
      end
      if (rx_beat_valid && rx_beat_ready) begin
        checks++;
        if (sent.size() == 0) begin
          fail("beat with none sent");
        end else begin
          beat_t wanted;
          wanted = sent.pop_front();
          if (rx_beat_data !== wanted.data || rx_beat_first !== wanted.first || rx_beat_last !== wanted.last
              || int'(rx_beat_bytes) != wanted.bytes) begin
            fail($sformatf("beat differs: first %0d last %0d bytes %0d, expected %0d %0d %0d", rx_beat_first,
                           rx_beat_last, rx_beat_bytes, wanted.first, wanted.last, wanted.bytes));
          end
          if (wanted.first && (hdr_data !== wanted.data || hdr_user !== wanted.user)) begin
            fail("header differs from the first beat");
          end
          if (rx_beat_last) frames_seen++;
          if (hdr_valid) headers_seen++;
        end
      end
    end
  end

  always @(posedge clk) begin
    first_taken <= !reset && rx_tvalid && rx_tready && port_first;
  end

  // Model of the table
  logic [63:0] table_model [256];
  bit          table_known [256];

  task automatic write_table(input logic [7:0] index, input logic [63:0] data);
    int cycles;
    @(negedge clk);
    table_write_valid = 1'b1;
    table_write_index = index;
    table_write_data = data;
    cycles = 0;
    do begin
      @(negedge clk);
      cycles++;
    end while (!table_write_done && cycles < 100);
    if (!table_write_done) fail("no table_write_done");
    table_write_valid = 1'b0;
    table_model[index] = data;
    table_known[index] = 1'b1;
  endtask

  // Check the rings of looked-up hashes two cycles later
  typedef struct {
    logic [31:0] hash;
    logic [7:0]  user;
  } lookup_t;

  lookup_t lookups [$];

  always @(posedge clk) begin
    if (!reset && ring_valid) begin
      lookup_t wanted;
      logic [7:0] word;
      logic [15:0] entry;
      checks++;
      wanted = lookups.pop_front();
      word = {wanted.user[2:0], wanted.hash[6:2]};
      entry = table_known[word] ? table_model[word][16 * wanted.hash[1:0] +: 16] : 16'hffff;
      if (ring_number !== entry || ring_hash !== wanted.hash || ring_user !== wanted.user) begin
        fail($sformatf("ring %04x for word %0d entry %0d, expected %04x", ring_number, word, wanted.hash[1:0],
                       entry));
      end
    end
  end

  initial begin
    repeat (4) begin
      @(negedge clk);
      checks++;
      if (rx_tready !== 1'b0 || rx_beat_valid !== 1'b0) fail("ready or valid high during reset");
    end
    reset = 1'b0;

    // Stream frames with random stalls on both sides
    $display("Receive with random stalls");
    sending = 1'b1;
    repeat (3000) @(negedge clk);
    $display("Receive at full rate");
    ready_percent = 100;
    valid_percent = 100;
    repeat (20) @(negedge clk);
    for (int n = 0; n < 1000; n++) begin
      @(negedge clk);
      if (!rx_tready) fail("rx_tready low with the taker always ready");
    end
    $display("Receive against a slow taker");
    ready_percent = 20;
    repeat (1000) @(negedge clk);
    sending = 1'b0;
    ready_percent = 100;
    repeat (50) @(negedge clk);
    checks++;
    if (sent.size() != 0 || frames_seen != frames_sent || headers_seen != frames_sent) begin
      fail($sformatf("%0d beats left, %0d of %0d frames, %0d headers", sent.size(), frames_seen, frames_sent,
                     headers_seen));
    end
    $display("%0d frames received", frames_seen);

    // Look up unwritten words, then write the table under lookups
    $display("Indirection table");
    for (int i = 0; i < 256; i++) table_known[i] = 1'b0;
    fork
      begin
        for (int n = 0; n < 3000; n++) begin
          @(negedge clk);
          hash_valid = ($urandom % 100) < 60;
          hash_value = $urandom;
          hash_user = 8'($urandom);
          if (n > 2900) hash_valid = 1'b0;
          if (hash_valid) lookups.push_back('{hash_value, hash_user});
        end
        @(negedge clk);
        hash_valid = 1'b0;
      end
      begin
        repeat (200) @(negedge clk);
        for (int n = 0; n < 150; n++) begin
          write_table(8'($urandom), {$urandom, $urandom});
        end
      end
    join
    repeat (5) @(negedge clk);
    checks++;
    if (lookups.size() != 0) fail($sformatf("%0d lookups without a ring", lookups.size()));

    // Clear the written flags with reset
    $display("Table after reset");
    reset = 1'b1;
    repeat (2) @(negedge clk);
    reset = 1'b0;
    for (int i = 0; i < 256; i++) table_known[i] = 1'b0;
    for (int n = 0; n < 64; n++) begin
      @(negedge clk);
      hash_valid = 1'b1;
      hash_value = $urandom;
      hash_user = 8'($urandom);
      lookups.push_back('{hash_value, hash_user});
    end
    @(negedge clk);
    hash_valid = 1'b0;
    repeat (5) @(negedge clk);

    $display("%0d checks, %0d errors", checks, errors);
    if (errors == 0) $display("PASS");
    else $display("FAIL");
    $finish;
  end

  initial begin
    #100000;
    $display("FAIL: watchdog");
    $finish;
  end

endmodule

// Isopod-RSS top-level testbench

`timescale 1ns/1ps

module isopod_rss_tb;
  import isopod_rss_tb_pkg::*;

  // Clock and reset
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  real period_ns = 0.952;
  real half_period = 0.476;

  // Receive stream
  logic [511:0] rx_tdata = '0;
  logic [63:0] rx_tkeep = '0;
  logic [7:0] rx_tuser = '0;
  logic rx_tlast = 1'b0;
  logic rx_tvalid = 1'b0;
  wire rx_tready;

  // AXI4 master
  wire [3:0] m_axi_awid;
  wire [63:0] m_axi_awaddr;
  wire [7:0] m_axi_awlen;
  wire [2:0] m_axi_awsize;
  wire [1:0] m_axi_awburst;
  wire m_axi_awvalid;
  logic m_axi_awready = 1'b0;
  wire [511:0] m_axi_wdata;
  wire [63:0] m_axi_wstrb;
  wire m_axi_wlast;
  wire m_axi_wvalid;
  logic m_axi_wready = 1'b0;
  logic [3:0] m_axi_bid = '0;
  logic [1:0] m_axi_bresp = '0;
  logic m_axi_bvalid = 1'b0;
  wire m_axi_bready;
  wire [3:0] m_axi_arid;
  wire [63:0] m_axi_araddr;
  wire [7:0] m_axi_arlen;
  wire [2:0] m_axi_arsize;
  wire [1:0] m_axi_arburst;
  wire m_axi_arvalid;
  logic m_axi_arready = 1'b0;
  logic [3:0] m_axi_rid = '0;
  logic [511:0] m_axi_rdata = '0;
  logic [1:0] m_axi_rresp = '0;
  logic m_axi_rlast = 1'b0;
  logic m_axi_rvalid = 1'b0;
  wire m_axi_rready;

  // Configuration, responses, events
  logic [63:0] cfg_tdata = '0;
  logic cfg_tlast = 1'b0;
  logic cfg_tvalid = 1'b0;
  wire cfg_tready;
  wire [63:0] rsp_tdata;
  wire rsp_tlast;
  wire rsp_tvalid;
  logic rsp_tready = 1'b0;
  wire [15:0] evt_data;
  wire evt_valid;
  logic evt_ready = 1'b0;

  // Scan held off
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  isopod_rss dut (
    .clk(clk),
    .rst_n(rst_n),
    .rx_tdata(rx_tdata),
    .rx_tkeep(rx_tkeep),
    .rx_tuser(rx_tuser),
    .rx_tlast(rx_tlast),
    .rx_tvalid(rx_tvalid),
    .rx_tready(rx_tready),
    .m_axi_awid(m_axi_awid),
    .m_axi_awaddr(m_axi_awaddr),
    .m_axi_awlen(m_axi_awlen),
    .m_axi_awsize(m_axi_awsize),
    .m_axi_awburst(m_axi_awburst),
    .m_axi_awvalid(m_axi_awvalid),
    .m_axi_awready(m_axi_awready),
    .m_axi_wdata(m_axi_wdata),
    .m_axi_wstrb(m_axi_wstrb),
    .m_axi_wlast(m_axi_wlast),
    .m_axi_wvalid(m_axi_wvalid),
    .m_axi_wready(m_axi_wready),
    .m_axi_bid(m_axi_bid),
    .m_axi_bresp(m_axi_bresp),
    .m_axi_bvalid(m_axi_bvalid),
    .m_axi_bready(m_axi_bready),
    .m_axi_arid(m_axi_arid),
    .m_axi_araddr(m_axi_araddr),
    .m_axi_arlen(m_axi_arlen),
    .m_axi_arsize(m_axi_arsize),
    .m_axi_arburst(m_axi_arburst),
    .m_axi_arvalid(m_axi_arvalid),
    .m_axi_arready(m_axi_arready),
    .m_axi_rid(m_axi_rid),
    .m_axi_rdata(m_axi_rdata),
    .m_axi_rresp(m_axi_rresp),
    .m_axi_rlast(m_axi_rlast),
    .m_axi_rvalid(m_axi_rvalid),
    .m_axi_rready(m_axi_rready),
    .cfg_tdata(cfg_tdata),
    .cfg_tlast(cfg_tlast),
    .cfg_tvalid(cfg_tvalid),
    .cfg_tready(cfg_tready),
    .rsp_tdata(rsp_tdata),
    .rsp_tlast(rsp_tlast),
    .rsp_tvalid(rsp_tvalid),
    .rsp_tready(rsp_tready),
    .evt_data(evt_data),
    .evt_valid(evt_valid),
    .evt_ready(evt_ready),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Reference model and scoreboard
  class bench_model;
    longint cycle = 0;
    bit trace = 1'b0;
    // Run control
    string test_name = "basic";
    int seed = 1;
    int errors = 0;
    int notes = 0;
    longint watchdog_cycles = 400000;
    longint watchdog_base = 0;

    function void fail(input string message);
      errors++;
      $display("FAIL cycle %0d: %s", cycle, message);
      $error("%s", message);
    endfunction

    function void note(input string message);
      notes++;
      $display("NOTE cycle %0d: %s", cycle, message);
    endfunction

    function void progress(input string message);
      $display("[%0s] cycle %0d: %s", test_name, cycle, message);
    endfunction

    //--------------------------------------------------------------------------
    // Scoreboard state
    //--------------------------------------------------------------------------


    frame_t frames[int];
    logic [511:0] beat_store[int];
    int next_frame_id = 0;
    int next_beat_index = 0;
    int pending_frames[$];
    int active_writes[$];

    // Ring model
    int ring_state[RINGS];
    logic [63:0] ring_base[RINGS];
    int ring_log2[RINGS];
    int ring_units[RINGS];
    int ring_gen[RINGS];
    bit ring_configured[RINGS];
    int ring_head[RINGS];
    int ring_tail[RINGS];
    int ring_wb[RINGS];
    int host_tail[RINGS];
    logic [63:0] ring_posted[RINGS][$];
    int ring_completions[RINGS][$];
    int ring_reserved[RINGS];
    int doorbell_pending[RINGS];
    bit ring_werr[RINGS];
    longint ring_werr_edge[RINGS];
    longint ring_stop_edge[RINGS];
    longint ring_stop_stalls[RINGS];
    longint ar_stall_cycles;
    int ring_reads[RINGS];
    int ring_read_count[RINGS];
    longint ring_read_edge[RINGS];
    int ring_wb_inflight[RINGS];
    int ring_events_pending[RINGS];
    bit ring_repost[RINGS];
    longint ring_drain_edge[RINGS];
    int ring_writebacks[RINGS];
    int ring_werr_writebacks[RINGS];
    int ring_last_wb_slots[RINGS];
    int ring_last_wb_first[RINGS];
    longint ring_enable_edge[RINGS];
    // Frames a run knows to wait in their slice for a descriptor
    bit frame_waiting[int];
    // Outcomes a run sets for one frame, whatever the ring state at its accept
    int forced_frame = -1;
    int forced_fates[$];
    int generation_serial = 0;
    int region_owner[longint];
    int region_gen[longint];

    // Counters
    longint count_frames = 0;
    longint count_no_ring = 0;
    longint count_disabled = 0;
    longint count_empty = 0;
    longint count_truncated = 0;
    longint count_read_errors = 0;
    longint count_write_errors = 0;
    int ambiguous_drops = 0;

    // Key, table, timeout
    bit key_valid = 1'b0;
    logic [319:0] key_value = '0;
    bit table_valid[256];
    logic [63:0] table_word[256];
    int timeout_value = 4096;
    longint timeout_change_edge = 0;

    // Requests meeting frames
    bit meet_key = 1'b0;
    logic [319:0] meet_key_value = '0;
    bit meet_table = 1'b0;
    int meet_table_index = 0;
    logic [63:0] meet_table_value = '0;

    // Host memory
    logic [511:0] memory[longint];
    logic [127:0] expect_desc[longint];
    longint buffer_serial = 0;

    // Expected events
    event_t expected_events[$];
    int events_seen = 0;
    int events_by_kind[4];

    // Checks switched per run
    bit overdue_check = 1'b0;
    int overdue_margin = 64;
    int idle_ring = -1;

    // Measurements
    int measure_first_id = -1;
    int measure_last_id = -1;
    longint measure_last_w = 0;
    longint measure_data_beats = 0;
    longint latency_worst = 0;
    bit latency_seen[SLICES][4];
    bit latency_record = 1'b0;
    int ring_rate_ring = -1;
    longint ring_rate_first = -1;
    longint ring_rate_last = -1;
    int ring_rate_frames = 0;
    int reads_seen = 0;
    bit read_log_on = 1'b0;
    int read_log[SLICES][$];
    int writes_seen = 0;
    int data_writes_seen = 0;
    int wb_writes_seen = 0;

    request_t cfg_queue[$];
    int request_serial = 0;
    int answered = 0;
    int answer_status[int];
    logic [63:0] answer_data[int];
    int rx_queue[$];
    //--------------------------------------------------------------------------
    // Small helpers
    //--------------------------------------------------------------------------

    function int ring_size(input int r);
      return 1 << ring_log2[r];
    endfunction

    function int wrap16(input int value);
      return value & 16'hffff;
    endfunction

    function logic [511:0] garbage_line(input logic [63:0] address);
      logic [511:0] line;
      for (int s = 0; s < 4; s++) begin
        line[128 * s +: 64] = 64'hdead_0000_0000_0000 | {32'h0, address[31:0]} | 64'(s << 6);
        line[128 * s + 64 +: 64] = {$urandom, $urandom};
      end
      return line;
    endfunction

    function logic [511:0] memory_read(input logic [63:0] address);
      longint key;
      key = longint'(address >> 6);
      if (memory.exists(key)) return memory[key];
      return garbage_line(address);
    endfunction

    // Loop bound kept in a variable so that the simulator does not unroll it
    int beat_bytes = 64;

    function void memory_write(input logic [63:0] address, input logic [511:0] data,
                                         input logic [63:0] strobes);
      longint key;
      logic [511:0] line;
      key = longint'(address >> 6);
      line = memory_read(address);
      for (int i = 0; i < beat_bytes; i++) begin
        if (strobes[i]) line[8 * i +: 8] = data[8 * i +: 8];
      end
      memory[key] = line;
    endfunction

    function logic [511:0] random_beat();
      logic [511:0] value;
      for (int i = 0; i < 16; i++) value[32 * i +: 32] = $urandom;
      return value;
    endfunction

    function logic [63:0] alloc_buffer();
      logic [63:0] address;
      buffer_serial++;
      address = 64'h0000_0200_0000_0000 + (64'(buffer_serial) << 16);
      if (buffer_serial % 3 == 1) address = address | 64'h8000_0000_0000_0000;
      return address;
    endfunction

    function logic [63:0] new_ring_base(input int r);
      logic [63:0] base;
      generation_serial++;
      base = 64'h0000_0100_0000_0000 + (64'(generation_serial) << 29) + (64'(r) << 20);
      if (generation_serial % 2 == 1) base = base | 64'hf000_0000_0000_0000;
      return base;
    endfunction

    //--------------------------------------------------------------------------
    // Hash model
    //--------------------------------------------------------------------------

    function logic [7:0] beat_byte(input logic [511:0] beat, input int n);
      return beat[8 * n +: 8];
    endfunction

    // Extract the hash input of a first beat as the interface guide states
    function int extract_input(input logic [511:0] beat, input logic [7:0] tuser,
                                         output hash_input_t data);
      int network;
      int transport;
      int offset;
      int ihl;
      int port_offset;
      bit ports;
      data = '0;
      network = tuser[5:4];
      transport = tuser[7:6];
      offset = tuser[3] ? 18 : 14;
      if (network == 1) begin
        for (int i = 0; i < 8; i++) data[287 - 8 * i -: 8] = beat_byte(beat, offset + 12 + i);
        ihl = beat_byte(beat, offset) & 8'h0f;
        port_offset = offset + 4 * ihl;
        ports = (transport == 1 || transport == 2) && ihl >= 5 && port_offset + 4 <= 64;
        if (ports) begin
          for (int i = 0; i < 4; i++) data[223 - 8 * i -: 8] = beat_byte(beat, port_offset + i);
          return 96;
        end
        return 64;
      end
      if (network == 2) begin
        for (int i = 0; i < 32; i++) data[287 - 8 * i -: 8] = beat_byte(beat, offset + 8 + i);
        port_offset = offset + 40;
        if (transport == 1 || transport == 2) begin
          for (int i = 0; i < 4; i++) data[31 - 8 * i -: 8] = beat_byte(beat, port_offset + i);
          return 288;
        end
        return 256;
      end
      return 0;
    endfunction

    function logic [31:0] frame_hash(input logic [511:0] beat, input logic [7:0] tuser,
                                               input bit valid, input logic [319:0] key);
      hash_input_t data;
      int nbits;
      nbits = extract_input(beat, tuser, data);
      if (!valid || nbits == 0) return 32'h0;
      return toeplitz(key, data, nbits);
    endfunction

    function logic [15:0] table_entry(input int index, input bit use_meet);
      int word;
      word = index >> 2;
      if (use_meet && meet_table && meet_table_index == word) return meet_table_value[16 * (index & 3) +: 16];
      if (!table_valid[word]) return 16'hffff;
      return table_word[word][16 * (index & 3) +: 16];
    endfunction

    //--------------------------------------------------------------------------
    // Frames
    //--------------------------------------------------------------------------


    function int header_end(input flow_t flow);
      int offset;
      offset = flow.vlan ? 18 : 14;
      if (flow.network == 1) return offset + 4 * flow.ihl + 4;
      if (flow.network == 2) return offset + 44;
      return 0;
    endfunction

    function int build_frame(input flow_t flow, input int length, input longint not_before);
      byte unsigned bytes[$];
      int total;
      int offset;
      int ports_at;
      int id;
      frame_t f;
      logic [511:0] beat;
      int network;
      int transport;
      network = flow.network;
      transport = flow.transport;
      if (length < header_end(flow) && (network == 1 || network == 2)) begin
        network = 0;
        transport = 0;
      end
      total = ((length + 63) / 64) * 64;
      if (total < 64) total = 64;
      for (int i = 0; i < total; i++) bytes.push_back(byte'($urandom));
      offset = 14;
      if (flow.vlan) begin
        bytes[12] = 8'h81;
        bytes[13] = 8'h00;
        offset = 18;
      end
      if (network == 1) begin
        bytes[offset - 2] = 8'h08;
        bytes[offset - 1] = 8'h00;
        bytes[offset] = 8'h40 | 8'(flow.ihl & 15);
        bytes[offset + 9] = (transport == 1) ? 8'd6 : (transport == 2) ? 8'd17 : 8'd47;
        for (int i = 0; i < 4; i++) bytes[offset + 12 + i] = flow.source[31 - 8 * i -: 8];
        for (int i = 0; i < 4; i++) bytes[offset + 16 + i] = flow.destination[31 - 8 * i -: 8];
        ports_at = offset + 4 * (flow.ihl & 15);
      end else if (network == 2) begin
        bytes[offset - 2] = 8'h86;
        bytes[offset - 1] = 8'hdd;
        bytes[offset] = 8'h60;
        bytes[offset + 6] = (transport == 1) ? 8'd6 : (transport == 2) ? 8'd17 : 8'd59;
        for (int i = 0; i < 16; i++) bytes[offset + 8 + i] = flow.source[127 - 8 * i -: 8];
        for (int i = 0; i < 16; i++) bytes[offset + 24 + i] = flow.destination[127 - 8 * i -: 8];
        ports_at = offset + 40;
      end else begin
        bytes[offset - 2] = 8'h88;
        bytes[offset - 1] = 8'hb5;
        ports_at = total;
      end
      if (ports_at + 4 <= total && !(network == 1 && (flow.ihl & 15) < 5)) begin
        bytes[ports_at] = flow.source_port[15:8];
        bytes[ports_at + 1] = flow.source_port[7:0];
        bytes[ports_at + 2] = flow.destination_port[15:8];
        bytes[ports_at + 3] = flow.destination_port[7:0];
      end
      id = next_frame_id;
      next_frame_id++;
      f = '{default: 0};
      f.id = id;
      f.not_before = not_before;
      f.accept_edge = -1;
      f.last_edge = -1;
      f.wb_edge = -1;
      f.tuser = {2'(transport), 2'(network), flow.vlan, 3'(flow.function_number)};
      f.length = length;
      f.beats = (length + 63) / 64;
      f.beat_base = next_beat_index;
      f.ring = -1;
      f.fate = -1;
      for (int b = 0; b < f.beats; b++) begin
        for (int i = 0; i < beat_bytes; i++) beat[8 * i +: 8] = bytes[64 * b + i];
        beat_store[next_beat_index] = beat;
        next_beat_index++;
      end
      frames[id] = f;
      return id;
    endfunction

    // Random flow of one kind
    function flow_t random_flow(input int function_number, input int network, input int transport,
                                          input bit vlan);
      flow_t flow;
      flow.function_number = function_number;
      flow.vlan = vlan;
      flow.network = network;
      flow.transport = transport;
      flow.source = {$urandom, $urandom, $urandom, $urandom};
      flow.destination = {$urandom, $urandom, $urandom, $urandom};
      flow.source_port = 16'($urandom);
      flow.destination_port = 16'($urandom);
      flow.ihl = 5;
      return flow;
    endfunction

    function bit flow_has_ports(input flow_t flow);
      int offset;
      offset = flow.vlan ? 18 : 14;
      if (flow.transport != 1 && flow.transport != 2) return 1'b0;
      if (flow.network == 2) return 1'b1;
      if (flow.network != 1) return 1'b0;
      return flow.ihl >= 5 && offset + 4 * flow.ihl + 4 <= 64;
    endfunction

    function logic [31:0] flow_hash(input flow_t flow, input logic [319:0] key);
      if (flow.network != 1 && flow.network != 2) return 32'h0;
      return tuple_hash(key, flow.network == 2, flow_has_ports(flow), flow.source, flow.destination,
                        flow.source_port, flow.destination_port);
    endfunction

    // Choose a 16-bit field so that the hash lands on low7; the hash is linear in its input
    function flow_t flow_for_entry(input flow_t flow, input int low7, input logic [319:0] key);
      int position;
      logic [31:0] base_hash;
      logic [31:0] contribution[16];
      logic [31:0] h;
      logic [15:0] value;
      logic [15:0] start;
      bit ports;
      flow_t probe;
      if (flow.network != 1 && flow.network != 2) return flow;
      ports = flow_has_ports(flow);
      if (flow.network == 1) position = ports ? 64 : 16;
      else position = ports ? 256 : 112;
      probe = flow;
      if (ports) probe.source_port = 16'h0;
      else if (flow.network == 1) probe.source[15:0] = 16'h0;
      else probe.source[15:0] = 16'h0;
      base_hash = flow_hash(probe, key);
      for (int k = 0; k < 16; k++) contribution[k] = key[319 - (position + 15 - k) -: 32];
      start = 16'($urandom);
      for (int t = 0; t < 65536; t++) begin
        value = start + 16'(t);
        h = base_hash;
        for (int k = 0; k < 16; k++) begin
          if (value[k]) h = h ^ contribution[k];
        end
        if (h[6:0] == 7'(low7)) begin
          if (ports) probe.source_port = value;
          else probe.source[15:0] = value;
          if (flow_hash(probe, key) != h) fail("bench: linear hash search disagrees with the hash model");
          return probe;
        end
      end
      fail("bench: no flow found for a table entry");
      return flow;
    endfunction

    // Flow to a ring under the identity table (entry 128 f + e holds ring 128 f + e)
    function flow_t flow_to_ring(input int r);
      flow_t flow;
      int network;
      int transport;
      network = ($urandom_range(1, 0) == 0) ? 1 : 2;
      transport = ($urandom_range(1, 0) == 0) ? 1 : 2;
      flow = random_flow(r / 128, network, transport, $urandom_range(3, 0) == 0);
      return flow_for_entry(flow, r % 128, key_value);
    endfunction

    function void queue_frame(input int id);
      rx_queue.push_back(id);
    endfunction

    //--------------------------------------------------------------------------
    // Frame outcomes
    //--------------------------------------------------------------------------

    function void add_candidate(inout frame_t f, input int r, input logic [31:0] h, input int fate);
      for (int c = 0; c < f.candidates; c++) begin
        if (f.cand_ring[c] == r && f.cand_hash[c] == h && f.cand_fate[c] == fate) return;
      end
      if (f.candidates >= 8) begin
        fail("bench: too many candidate outcomes");
        return;
      end
      f.cand_ring[f.candidates] = r;
      f.cand_hash[f.candidates] = h;
      f.cand_fate[f.candidates] = fate;
      f.candidates++;
    endfunction

    function void add_ring_candidates(inout frame_t f, input int r, input logic [31:0] h);
      int available;
      if (r >= RINGS) begin
        add_candidate(f, r, h, FATE_NO_RING);
        return;
      end
      if (ring_state[r] != ST_ENABLED) begin
        add_candidate(f, r, h, FATE_DISABLED);
        return;
      end
      available = wrap16(ring_tail[r] - ring_head[r]) - ring_reserved[r];
      if (available > 0) begin
        add_candidate(f, r, h, FATE_WRITE);
      end else if (doorbell_pending[r] > 0) begin
        add_candidate(f, r, h, FATE_WRITE);
        add_candidate(f, r, h, FATE_EMPTY);
      end else begin
        add_candidate(f, r, h, FATE_EMPTY);
      end
    endfunction

    function void frame_accept(input int id);
      frame_t f;
      logic [511:0] first;
      logic [31:0] h;
      int index;
      int key_options;
      logic [319:0] keys[2];
      bit key_ok[2];
      f = frames[id];
      f.accept_edge = cycle;
      count_frames++;
      first = beat_store[f.beat_base];
      keys[0] = key_value;
      key_ok[0] = key_valid;
      key_options = 1;
      if (meet_key) begin
        keys[1] = meet_key_value;
        key_ok[1] = 1'b1;
        key_options = 2;
      end
      for (int k = 0; k < key_options; k++) begin
        h = frame_hash(first, f.tuser, key_ok[k], keys[k]);
        index = 128 * f.tuser[2:0] + h[6:0];
        add_ring_candidates(f, table_entry(index, 1'b0), h);
        if (meet_table) add_ring_candidates(f, table_entry(index, 1'b1), h);
      end
      if (id == forced_frame && f.candidates > 0) begin
        index = f.cand_ring[0];
        h = f.cand_hash[0];
        f.candidates = 0;
        foreach (forced_fates[i]) add_candidate(f, index, h, forced_fates[i]);
      end
      for (int c = 0; c < f.candidates; c++) begin
        if (f.cand_fate[c] == FATE_WRITE) ring_reserved[f.cand_ring[c]]++;
      end
      if (f.expect_hash_known) begin
        h = frame_hash(first, f.tuser, key_valid, key_value);
        if (h != f.expect_hash) fail($sformatf("bench: hash model gives %08h, published figure %08h", h, f.expect_hash));
      end
      frames[id] = f;
      pending_frames.push_back(id);
      if (trace) begin
        for (int c = 0; c < f.candidates; c++)
          $display("TRACE cycle %0d: frame %0d accepted, %0d beats, outcome %0d ring %0d fate %0d hash %08h", cycle, id,
                   f.beats, c, f.cand_ring[c], f.cand_fate[c], f.cand_hash[c]);
      end
      if (ring_rate_ring >= 0 && f.candidates == 1 && f.cand_ring[0] == ring_rate_ring) begin
        if (ring_rate_first < 0) ring_rate_first = cycle;
      end
    endfunction

    function void release_reservations(input frame_t f);
      for (int c = 0; c < f.candidates; c++) begin
        if (f.cand_fate[c] == FATE_WRITE) ring_reserved[f.cand_ring[c]]--;
      end
    endfunction

    function void resolve_drop(input int id);
      frame_t f;
      int fate;
      bit mixed;
      f = frames[id];
      fate = -1;
      mixed = 1'b0;
      for (int c = 0; c < f.candidates; c++) begin
        if (f.cand_fate[c] != FATE_WRITE) begin
          if (fate < 0) fate = f.cand_fate[c];
          else if (fate != f.cand_fate[c]) mixed = 1'b1;
        end
      end
      release_reservations(f);
      f.fate = fate;
      if (mixed) ambiguous_drops++;
      else if (fate == FATE_NO_RING) count_no_ring++;
      else if (fate == FATE_DISABLED) count_disabled++;
      else if (fate == FATE_EMPTY) count_empty++;
      frames[id] = f;
    endfunction

    function void resolve_write(input int id, input int r);
      frame_t f;
      int bytes;
      f = frames[id];
      release_reservations(f);
      if (wrap16(ring_tail[r] - ring_head[r]) <= 0 && doorbell_pending[r] == 0)
        fail($sformatf("frame %0d written to ring %0d, which has no posted descriptor", id, r));
      f.ring = r;
      f.fate = FATE_WRITE;
      f.hash_count = 0;
      for (int c = 0; c < f.candidates; c++) begin
        if (f.cand_fate[c] == FATE_WRITE && f.cand_ring[c] == r) begin
          f.hash_option[f.hash_count] = f.cand_hash[c];
          f.hash_count++;
        end
      end
      f.count = ring_head[r];
      ring_head[r] = wrap16(ring_head[r] + 1);
      f.buffer = ring_posted[r].pop_front();
      bytes = ring_units[r] * 64;
      f.truncated = f.length > bytes;
      f.written = f.truncated ? bytes : f.length;
      if (f.truncated) count_truncated++;
      f.write_beats = (f.written + 63) / 64;
      f.issued = 0;
      f.acked = 0;
      frames[id] = f;
      ring_completions[r].push_back(id);
      active_writes.push_back(id);
    endfunction

    // Close an open frame with the drop that the block counted
    function void resolve_open(input int id, input int fate);
      frame_t f;
      for (int i = 0; i < pending_frames.size(); i++) begin
        if (pending_frames[i] == id) begin
          pending_frames.delete(i);
          break;
        end
      end
      f = frames[id];
      release_reservations(f);
      f.fate = fate;
      if (fate == FATE_DISABLED) count_disabled++;
      else if (fate == FATE_EMPTY) count_empty++;
      frames[id] = f;
    endfunction

    function bit frame_has_write(input int id);
      for (int c = 0; c < frames[id].candidates; c++) begin
        if (frames[id].cand_fate[c] == FATE_WRITE) return 1'b1;
      end
      return 1'b0;
    endfunction

    function bit frame_has_drop(input int id);
      for (int c = 0; c < frames[id].candidates; c++) begin
        if (frames[id].cand_fate[c] != FATE_WRITE) return 1'b1;
      end
      return 1'b0;
    endfunction

    // Drop frames at the head that can only be dropped
    function void settle_drops();
      while (pending_frames.size() > 0 && !frame_has_write(pending_frames[0])) begin
        resolve_drop(pending_frames[0]);
        void'(pending_frames.pop_front());
      end
    endfunction

    // Remove the write outcome on one ring from frames still open
    function void drop_open_frames(input int r, input longint since, input bit all);
      frame_t f;
      int id;
      bit touched;
      for (int i = 0; i < pending_frames.size(); i++) begin
        id = pending_frames[i];
        f = frames[id];
        touched = 1'b0;
        if (all || f.accept_edge >= since) begin
          for (int c = 0; c < f.candidates; c++) begin
            if (f.cand_ring[c] == r && f.cand_fate[c] == FATE_WRITE) touched = 1'b1;
          end
          if (touched) begin
            // A frame known to wait for its descriptor can only be dropped
            if (all || frame_waiting.exists(id)) begin
              for (int c = 0; c < f.candidates; c++) begin
                if (f.cand_ring[c] == r && f.cand_fate[c] == FATE_WRITE) begin
                  f.cand_fate[c] = FATE_DISABLED;
                  ring_reserved[r]--;
                end
              end
            end else begin
              add_candidate(f, r, 32'h0, FATE_DISABLED);
            end
            frames[id] = f;
          end
        end
      end
    endfunction

    // A doorbell may reach frames accepted just before it
    function void allow_open_writes(input int r, input longint since);
      frame_t f;
      int id;
      for (int i = 0; i < pending_frames.size(); i++) begin
        id = pending_frames[i];
        f = frames[id];
        if (f.accept_edge >= since) begin
          for (int c = 0; c < f.candidates; c++) begin
            if (f.cand_ring[c] == r && f.cand_fate[c] == FATE_EMPTY) begin
              add_candidate(f, r, f.cand_hash[c], FATE_WRITE);
              ring_reserved[r]++;
            end
          end
          frames[id] = f;
        end
      end
    endfunction

    // Find the frame that a data write address belongs to
    function int frame_for_data(input logic [63:0] address, input logic [511:0] data, input logic [63:0] strobes);
      int id;
      int r;
      while (1) begin
        if (active_writes.size() > 0) return active_writes[0];
        if (pending_frames.size() == 0) return -1;
        id = pending_frames[0];
        for (int c = 0; c < frames[id].candidates; c++) begin
          r = frames[id].cand_ring[c];
          if (frames[id].cand_fate[c] == FATE_WRITE && ring_posted[r].size() > 0) begin
            if (ring_posted[r][0] == address &&
                (data & byte_mask(strobes)) == (beat_store[frames[id].beat_base] & byte_mask(strobes))) begin
              void'(pending_frames.pop_front());
              resolve_write(id, r);
              return id;
            end
          end
        end
        if (frame_has_drop(id)) begin
          resolve_drop(id);
          void'(pending_frames.pop_front());
        end else begin
          return -2;
        end
      end
      return -1;
    endfunction

    function string expected_write_text();
      int id;
      int r;
      if (pending_frames.size() == 0) return "no frame expected";
      id = pending_frames[0];
      r = frames[id].cand_ring[0];
      if (r < RINGS && ring_posted[r].size() > 0)
        return $sformatf("frame %0d (accepted at cycle %0d) to ring %0d at %016h", id, frames[id].accept_edge, r,
                         ring_posted[r][0]);
      return $sformatf("frame %0d (accepted at cycle %0d) to ring %0d", id, frames[id].accept_edge, r);
    endfunction

    //--------------------------------------------------------------------------
    // Host
    //--------------------------------------------------------------------------

    function void host_post(input int r, input int n);
      logic [63:0] slot;
      logic [63:0] address;
      logic [127:0] descriptor;
      logic [511:0] line;
      logic [63:0] strobes;
      int c;
      for (int k = 0; k < n; k++) begin
        c = wrap16(host_tail[r] + k);
        slot = ring_base[r] + 64'(16 * (c % ring_size(r)));
        address = alloc_buffer();
        descriptor[63:0] = address | 64'($urandom_range(63, 0));
        descriptor[127:64] = {$urandom, $urandom};
        line = '0;
        line[128 * slot[5:4] +: 128] = descriptor;
        strobes = 64'hffff << (16 * slot[5:4]);
        memory_write({slot[63:6], 6'b0}, line, strobes);
        expect_desc[longint'(slot)] = descriptor;
        ring_posted[r].push_back(address);
      end
      host_tail[r] = wrap16(host_tail[r] + n);
    endfunction

    // Fill a new ring's lines with descriptors nobody posted
    function void host_scrub(input int r);
      logic [63:0] line_address;
      for (int j = 0; j < ring_size(r) / 4; j++) begin
        line_address = ring_base[r] + 64'(64 * j);
        memory[longint'(line_address >> 6)] = garbage_line(line_address);
      end
    endfunction

    //--------------------------------------------------------------------------
    // Requests
    //--------------------------------------------------------------------------

    function request_t new_request(input int op, input int index, input logic [31:0] imm);
      request_t q;
      q = '{default: 0};
      q.op = op;
      q.index = index;
      q.imm = imm;
      q.nbeats = 1;
      q.forced_status = -1;
      q.read_kind = RK_NONE;
      q.strict_state = 1'b1;
      return q;
    endfunction

    function int submit(input request_t q);
      q.seq = request_serial;
      request_serial++;
      q.tag = q.seq & 8'hff;
      q.beats[0] = {q.imm, 16'(q.index), 8'(q.tag), 4'h0, 4'(q.op)};
      cfg_queue.push_back(q);
      return q.seq;
    endfunction

    function bit register_exists(input int address);
      if (address == REG_ID || address == REG_TIMEOUT) return 1'b1;
      if (address >= REG_FRAMES && address <= REG_WRITE_ERRORS) return 1'b1;
      if (address >= REG_RING_POINTERS && address < REG_RING_POINTERS + RINGS) return 1'b1;
      if (address >= REG_RING_STATE && address < REG_RING_STATE + RINGS) return 1'b1;
      return 1'b0;
    endfunction

    function int status_for(input request_t q);
      int log2;
      int units;
      if (q.forced_status >= 0) return q.forced_status;
      case (q.op)
        OP_READ: return (q.nbeats != 1) ? 1 : register_exists(q.index) ? 0 : 2;
        OP_WRITE: return (q.nbeats != 1) ? 1 : (q.index == REG_TIMEOUT) ? 0 : 2;
        OP_KEY: return (q.nbeats != 6) ? 1 : 0;
        OP_TABLE: return (q.nbeats != 2) ? 1 : (q.index > 255) ? 2 : 0;
        OP_RING: begin
          if (q.nbeats != 3) return 1;
          if (q.index >= RINGS) return 2;
          log2 = q.beats[2][3:0];
          units = q.beats[2][25:16];
          if (log2 < 4 || units < 1) return 1;
          return (ring_state[q.index] == ST_DISABLED) ? 0 : 3;
        end
        OP_ENABLE: begin
          if (q.nbeats != 1) return 1;
          if (q.index >= RINGS) return 2;
          return (ring_state[q.index] == ST_DISABLED) ? 0 : 3;
        end
        OP_DISABLE: begin
          if (q.nbeats != 1) return 1;
          if (q.index >= RINGS) return 2;
          return 0;
        end
        OP_DOORBELL: begin
          if (q.nbeats != 1) return 1;
          if (q.index >= RINGS) return 2;
          return (ring_state[q.index] == ST_ENABLED) ? 0 : 3;
        end
        default: return 1;
      endcase
    endfunction

    function void request_accepted(inout request_t q);
      q.accept_edge = cycle;
      if (q.op == OP_ENABLE && q.index < RINGS) ring_enable_edge[q.index] = cycle;
      q.expected_status = status_for(q);
      if (q.index < RINGS) q.state_before = ring_state[q.index];
      if (q.op == OP_DISABLE && q.expected_status == 0 && q.index < RINGS) begin
        if (ring_state[q.index] == ST_ENABLED || ring_state[q.index] == ST_STOPPED) begin
          ring_state[q.index] = ST_DRAINING;
          ring_drain_edge[q.index] = cycle;
          drop_open_frames(q.index, (ring_reads[q.index] > 0) ? 0 : cycle - 32, 1'b0);
        end
      end
      if (q.op == OP_DOORBELL && q.expected_status == 0) begin
        doorbell_pending[q.index]++;
        allow_open_writes(q.index, cycle - 32);
      end
    endfunction

    // Ring quiet at its disable response
    function void check_ring_quiet(input int r);
      int id;
      drop_open_frames(r, 0, 1'b1);
      settle_drops();
      for (int i = 0; i < active_writes.size(); i++) begin
        if (frames[active_writes[i]].ring == r)
          fail($sformatf("disable response of ring %0d before every data write of frame %0d", r, active_writes[i]));
      end
      if (ring_completions[r].size() > 0) begin
        id = ring_completions[r][0];
        fail($sformatf("disable response of ring %0d with %0d completions not written back (frame %0d)", r,
                       ring_completions[r].size(), id));
      end
      if (ring_wb_inflight[r] > 0) fail($sformatf("disable response of ring %0d before its writeback response", r));
      if (ring_events_pending[r] > 0)
        fail($sformatf("disable response of ring %0d before its last event was accepted", r));
      if (ring_reads[r] > 0) fail($sformatf("disable response of ring %0d with a descriptor read in flight", r));
    endfunction

    function logic [63:0] expected_pointers(input int r);
      return {16'(ring_wb[r]), 16'(ring_tail[r]), 16'h0, 16'(ring_head[r])};
    endfunction

    function void check_read_data(input request_t q, input logic [63:0] value);
      logic [63:0] expected;
      int r;
      int fetch;
      case (q.read_kind)
        RK_VALUE: begin
          if (value != q.read_value)
            fail($sformatf("register %04h reads %016h, expected %016h", q.index, value, q.read_value));
        end
        RK_TIMEOUT: begin
          if (value[15:0] != 16'(timeout_value))
            fail($sformatf("TIMEOUT reads %0d, expected %0d", value[15:0], timeout_value));
          if (value[63:16] != 0) note($sformatf("TIMEOUT reads %016h: bits above 15 set", value));
        end
        RK_COUNTER: begin
          case (q.index)
            REG_FRAMES: expected = 64'(count_frames);
            REG_DROP_NO_RING: expected = 64'(count_no_ring);
            REG_DROP_DISABLED: expected = 64'(count_disabled);
            REG_DROP_EMPTY: expected = 64'(count_empty);
            REG_TRUNCATED: expected = 64'(count_truncated);
            REG_READ_ERRORS: expected = 64'(count_read_errors);
            default: expected = 64'(count_write_errors);
          endcase
          if (ambiguous_drops > 0 && q.index >= REG_DROP_NO_RING && q.index <= REG_DROP_EMPTY) begin
            note($sformatf("counter %04h reads %0d; %0d drops had more than one possible reason", q.index,
                           value[31:0], ambiguous_drops));
          end else if (value[31:0] != expected[31:0]) begin
            fail($sformatf("counter %04h reads %0d, expected %0d", q.index, value[31:0], expected[31:0]));
          end
          if (value[63:32] != 0) note($sformatf("counter %04h reads %016h: bits above 31 set", q.index, value));
        end
        RK_POINTERS, RK_SETTLED: begin
          r = q.index - REG_RING_POINTERS;
          expected = expected_pointers(r);
          fetch = value[31:16];
          if (value[15:0] != expected[15:0]) fail($sformatf("ring %0d head reads %0d, expected %0d", r, value[15:0], expected[15:0]));
          if (value[47:32] != expected[47:32]) fail($sformatf("ring %0d tail reads %0d, expected %0d", r, value[47:32], expected[47:32]));
          if (value[63:48] != expected[63:48]) fail($sformatf("ring %0d writeback reads %0d, expected %0d", r, value[63:48], expected[63:48]));
          if (wrap16(fetch - ring_head[r]) > 4 || wrap16(fetch - ring_head[r]) > wrap16(ring_tail[r] - ring_head[r]))
            fail($sformatf("ring %0d fetch reads %0d with head %0d and tail %0d", r, fetch, ring_head[r], ring_tail[r]));
          if (q.read_kind == RK_SETTLED && ring_state[r] == ST_ENABLED &&
              wrap16(fetch - ring_head[r]) != ((wrap16(ring_tail[r] - ring_head[r]) < 4) ? wrap16(ring_tail[r] - ring_head[r]) : 4))
            fail($sformatf("ring %0d fetch reads %0d once idle, expected its cache full (head %0d tail %0d)", r, fetch,
                           ring_head[r], ring_tail[r]));
        end
        RK_STATE: begin
          r = q.index - REG_RING_STATE;
          if (value[1:0] != 2'(ring_state[r])) fail($sformatf("ring %0d state reads %0d, expected %0d", r, value[1:0], ring_state[r]));
          if (q.strict_state) begin
            if (value[4:2] != 3'(ring_completions[r].size()))
              fail($sformatf("ring %0d completions waiting read %0d, expected %0d", r, value[4:2], ring_completions[r].size()));
            if (value[5] != (ring_reads[r] > 0))
              fail($sformatf("ring %0d read in flight reads %0d, expected %0d", r, value[5], ring_reads[r] > 0));
          end
          if (value[63:6] != 0) note($sformatf("RING_STATE of ring %0d reads %016h: bits above 5 set", r, value));
        end
        default: ;
      endcase
    endfunction

    // Apply a request at its response
    function void request_answered(input request_t q, input int status, input logic [63:0] data);
      int r;
      answer_status[q.seq] = status;
      answer_data[q.seq] = data;
      answered++;
      if (status != q.expected_status) begin
        fail($sformatf("request op %0d index %04h with %0d beats (tag %0d) answered with status %0d, expected %0d",
                       q.op, q.index, q.nbeats, q.tag, status, q.expected_status));
        if (q.op == OP_DOORBELL && doorbell_pending[q.index] > 0 && q.expected_status == 0)
          doorbell_pending[q.index]--;
        return;
      end
      if (status != 0) return;
      r = q.index;
      case (q.op)
        OP_READ: check_read_data(q, data);
        OP_WRITE: begin
          timeout_value = q.imm[15:0];
          timeout_change_edge = cycle;
        end
        OP_KEY: begin
          for (int b = 1; b <= 5; b++) begin
            for (int n = 0; n < 8; n++) key_value[319 - 8 * (8 * (b - 1) + n) -: 8] = q.beats[b][8 * n +: 8];
          end
          key_valid = 1'b1;
          meet_key = 1'b0;
        end
        OP_TABLE: begin
          table_word[q.index] = q.beats[1];
          table_valid[q.index] = 1'b1;
          meet_table = 1'b0;
        end
        OP_RING: begin
          ring_base[r] = q.beats[1];
          ring_log2[r] = q.beats[2][3:0];
          ring_units[r] = q.beats[2][25:16];
          ring_gen[r]++;
          ring_configured[r] = 1'b1;
          region_owner[longint'(ring_base[r] >> 20)] = r;
          region_gen[longint'(ring_base[r] >> 20)] = ring_gen[r];
        end
        OP_ENABLE: begin
          ring_state[r] = ST_ENABLED;
          ring_head[r] = 0;
          ring_tail[r] = 0;
          ring_wb[r] = 0;
          ring_completions[r].delete();
          ring_werr[r] = 1'b0;
          ring_writebacks[r] = 0;
        end
        OP_DISABLE: begin
          if (q.state_before != ST_DISABLED) check_ring_quiet(r);
          ring_state[r] = ST_DISABLED;
          ring_posted[r].delete();
        end
        OP_DOORBELL: begin
          ring_tail[r] = q.imm[15:0];
          if (doorbell_pending[r] > 0) doorbell_pending[r]--;
        end
        default: ;
      endcase
    endfunction

    //--------------------------------------------------------------------------
    // AXI write checks
    //--------------------------------------------------------------------------

    function bit ring_of_address(input logic [63:0] address, output int r, output int gen);
      longint key;
      key = longint'(address >> 20);
      r = -1;
      gen = -1;
      if (!region_owner.exists(key)) return 1'b0;
      r = region_owner[key];
      gen = region_gen[key];
      return 1'b1;
    endfunction

    function void data_address(inout aw_t aw, input w_t w);
      int id;
      frame_t f;
      logic [63:0] expected;
      aw.kind = KIND_DATA;
      id = frame_for_data(aw.addr, w.data, w.strb);
      if (id < 0) begin
        fail($sformatf("data write to %016h matches no frame; expected %s", aw.addr, expected_write_text()));
        aw.frame = -1;
        return;
      end
      f = frames[id];
      expected = f.buffer + 64'(64 * f.issued);
      if (aw.addr != expected)
        fail($sformatf("frame %0d beat %0d written to %016h, expected %016h (ring %0d)", id, f.issued, aw.addr,
                       expected, f.ring));
      if (aw.id != 0) fail($sformatf("data write of frame %0d with awid %0d", id, aw.id));
  
        if (trace) $display("TRACE cycle %0d: data write %016h frame %0d beat %0d ring %0d", cycle, aw.addr, id, f.issued, f.ring);
      if (f.issued == 0) begin
        f.aw_first_edge = aw.first_edge;
        if (latency_record) record_latency(f);
        if (f.ring == ring_rate_ring) begin
          ring_rate_last = aw.stamp;
          if (ring_rate_frames == 0) ring_rate_first = aw.stamp;
          ring_rate_frames++;
        end
      end
      aw.frame = id;
      aw.beat = f.issued;
      f.issued++;
      frames[id] = f;
      if (f.issued == f.write_beats) void'(active_writes.pop_front());
    endfunction

    function void record_latency(input frame_t f);
      longint latency;
      int phase;
      int slice;
      latency = f.aw_first_edge - 1 - f.accept_edge;
      phase = int'(f.accept_edge % 4);
      slice = f.ring / 128;
      latency_seen[slice][phase] = 1'b1;
      if (latency > latency_worst) latency_worst = latency;
      $display("[%0s] frame %0d slice %0d phase %0d: first beat to awvalid %0d cycles", test_name, f.id, slice,
               phase, latency);
    endfunction

    function void writeback_address(inout aw_t aw, input int r, input int gen);
      aw.kind = KIND_WB;
      aw.ring = r;
      aw.gen = gen;
      if (gen != ring_gen[r] || ring_state[r] == ST_DISABLED)
        fail($sformatf("write to %016h in the lines of ring %0d, which is not active there", aw.addr, r));
      if (idle_ring >= 0 && r != idle_ring) fail($sformatf("writeback of ring %0d during the idle check", r));
    endfunction

    function void check_write_fields(input aw_t aw, input w_t w);
      if (aw.len != 0 || aw.size != 6 || aw.burst != 1)
        fail($sformatf("write to %016h with awlen %0d awsize %0d awburst %0d", aw.addr, aw.len, aw.size, aw.burst));
      if (w.last !== 1'b1) fail($sformatf("write to %016h without wlast", aw.addr));
    endfunction

    function void check_data_beat(input aw_t aw, input w_t w);
      frame_t f;
      logic [511:0] expected;
      logic [63:0] strobes;
      logic [511:0] mask;
      if (aw.frame < 0) return;
      f = frames[aw.frame];
      expected = beat_store[f.beat_base + aw.beat];
      strobes = '1;
      if (aw.beat == f.write_beats - 1 && !f.truncated) strobes = keep_of(f.written - 64 * aw.beat);
      if (w.strb != strobes)
        fail($sformatf("frame %0d beat %0d wstrb %016h, expected %016h", f.id, aw.beat, w.strb, strobes));
      mask = byte_mask(strobes);
      if ((w.data & mask) != (expected & mask))
        fail($sformatf("frame %0d beat %0d data differs from the received beat", f.id, aw.beat));
      f.w_last_edge = w.stamp;
      frames[aw.frame] = f;
      if (measure_first_id >= 0 && f.id >= measure_first_id && f.id <= measure_last_id) begin
        measure_data_beats++;
        if (w.stamp > measure_last_w) measure_last_w = w.stamp;
      end
    endfunction

    function logic [127:0] completion_of(input frame_t f, input logic [31:0] h, input bit werr);
      logic [127:0] value;
      value = '0;
      value[31:0] = h;
      value[47:32] = 16'(f.written);
      value[48] = f.truncated;
      value[49] = werr;
      value[63:56] = f.tuser;
      value[127] = 1'b1;
      return value;
    endfunction

    function void check_writeback(inout aw_t aw, input w_t w);
      int r;
      int lines;
      logic [63:0] offset;
      int line_index;
      int first;
      int last;
      bit contiguous;
      logic [15:0] group;
      int n;
      int id;
      frame_t f;
      logic [127:0] slot;
      logic [127:0] expected;
      bit match;
      bit werr_required;
      bit werr_allowed;
      bit werr_seen;
      longint rise;
      longint slot_address;
      r = aw.ring;
      lines = ring_size(r) / 4;
      offset = aw.addr - ring_base[r];
      line_index = int'(offset >> 6);
      if (offset[5:0] != 0 || offset >= 64'(16 * ring_size(r))) begin
        fail($sformatf("writeback of ring %0d to %016h outside its lines", r, aw.addr));
        return;
      end
      first = -1;
      last = -1;
      contiguous = 1'b1;
      for (int s = 0; s < 4; s++) begin
        group = w.strb[16 * s +: 16];
        if (group == 16'hffff) begin
          if (first < 0) first = s;
          else if (last != s - 1) contiguous = 1'b0;
          last = s;
        end else if (group != 16'h0) begin
          fail($sformatf("writeback of ring %0d strobes part of slot %0d (%016h)", r, s, w.strb));
        end
      end
      if (first < 0) begin
        fail($sformatf("writeback of ring %0d with no slot strobed", r));
        return;
      end
      if (!contiguous) fail($sformatf("writeback of ring %0d strobes slots that are not contiguous (%016h)", r, w.strb));
      n = last - first + 1;
      if (line_index != (ring_wb[r] / 4) % lines || first != ring_wb[r] % 4)
        fail($sformatf("writeback of ring %0d to line %0d slot %0d, expected line %0d slot %0d (writeback pointer %0d)",
                       r, line_index, first, (ring_wb[r] / 4) % lines, ring_wb[r] % 4, ring_wb[r]));
      if (n > ring_completions[r].size()) begin
        fail($sformatf("writeback of ring %0d strobes %0d slots, only %0d completions exist", r, n,
                       ring_completions[r].size()));
        n = ring_completions[r].size();
      end
      // The bit is due once m_axi_awvalid rose 2 or more cycles after the
      // ring's first error response. It rose one edge before the first edge
      // that saw it high.
      rise = aw.first_edge - 1 - ring_werr_edge[r];
      werr_required = ring_werr[r] && rise >= 2;
      werr_allowed = ring_werr[r] && ring_werr_edge[r] < aw.first_edge;
      for (int k = 0; k < n; k++) begin
        f = frames[ring_completions[r][k]];
        if (f.bad_response && f.acked_edge < aw.first_edge) werr_required = 1'b1;
      end
      werr_seen = 1'b0;
      for (int k = 0; k < n; k++) begin
        id = ring_completions[r][k];
        f = frames[id];
        if (f.issued != f.write_beats || f.acked != f.write_beats || f.acked_edge >= aw.first_edge)
          fail($sformatf("writeback of ring %0d slot %0d (frame %0d) sent before its data writes had their responses",
                         r, first + k, id));
        slot = w.data[128 * (first + k) +: 128];
        frames[id].wb_edge = aw.first_edge;
        frames[id].wb_werr = slot[49];
        if (k == 0) werr_seen = slot[49];
        if (slot[49] != werr_seen) fail($sformatf("writeback of ring %0d mixes write error bits", r));
        if (slot[49] && !werr_allowed) fail($sformatf("completion of frame %0d on ring %0d carries the write error bit", id, r));
        if (!slot[49] && werr_required)
          fail($sformatf("completion of frame %0d on ring %0d lacks the write error bit (m_axi_awvalid rose %0d cycles after the error response of cycle %0d)",
                         id, r, rise, ring_werr_edge[r]));
        match = 1'b0;
        for (int h = 0; h < f.hash_count; h++) begin
          expected = completion_of(f, f.hash_option[h], slot[49]);
          if (slot == expected) match = 1'b1;
        end
        if (!match) begin
          expected = completion_of(f, f.hash_option[0], slot[49]);
          fail($sformatf("completion of frame %0d (ring %0d count %0d) is %032h, expected %032h", id, r, f.count, slot,
                         expected));
        end
      end
      if (last != 3 && ring_state[r] != ST_DRAINING && !(ring_werr[r])) begin
        f = frames[ring_completions[r][0]];
        if (f.accept_edge > timeout_change_edge) begin
          if (timeout_value == 0)
            fail($sformatf("partial writeback of ring %0d with the timeout off", r));
          else if (aw.first_edge - f.last_edge < timeout_value)
            fail($sformatf("partial writeback of ring %0d %0d cycles after frame %0d ended, timeout %0d", r,
                           aw.first_edge - f.last_edge, f.id, timeout_value));
        end
      end
      for (int k = 0; k < n; k++) void'(ring_completions[r].pop_front());
      ring_wb[r] = wrap16(ring_wb[r] + n);
      ring_writebacks[r]++;
      if (werr_seen) ring_werr_writebacks[r]++;
      ring_last_wb_slots[r] = n;
      ring_last_wb_first[r] = first;
      for (int s = first; s <= last; s++) begin
        slot_address = longint'(aw.addr) + 16 * s;
        if (expect_desc.exists(slot_address)) expect_desc.delete(slot_address);
      end
      memory_write(aw.addr, w.data, w.strb);
      aw.slots = n;
      ring_wb_inflight[r]++;
    endfunction

    function void write_error(input int r);
      count_write_errors++;
      expected_events.push_back('{ring: r, count: 0, kind: 2, stamp: cycle});
      ring_events_pending[r]++;
      if (ring_state[r] == ST_ENABLED) begin
        ring_state[r] = ST_STOPPED;
        ring_stop_edge[r] = cycle;
        ring_stop_stalls[r] = ar_stall_cycles;
        drop_open_frames(r, cycle - 32, 1'b0);
      end
      if (!ring_werr[r]) begin
        ring_werr[r] = 1'b1;
        ring_werr_edge[r] = cycle;
      end
    endfunction

    function void write_response(input b_t b);
      frame_t f;
      if (b.aw.kind == KIND_DATA) begin
        if (b.aw.frame < 0) return;
        f = frames[b.aw.frame];
        f.acked++;
        f.acked_edge = cycle;
        if (b.resp != 0) f.bad_response = 1'b1;
        frames[b.aw.frame] = f;
        if (b.resp != 0) write_error(f.ring);
      end else begin
        ring_wb_inflight[b.aw.ring]--;
        expected_events.push_back('{ring: b.aw.ring, count: b.aw.slots, kind: 0, stamp: cycle});
        ring_events_pending[b.aw.ring]++;
        if (b.resp != 0) write_error(b.aw.ring);
      end
    endfunction

    //--------------------------------------------------------------------------
    // AXI read checks
    //--------------------------------------------------------------------------

    function void read_address(inout ar_t ar);
      int r;
      int gen;
      int lines;
      logic [63:0] offset;
      int line_index;
      bit posted;
      int c;
      longint slot_address;
      reads_seen++;
      if (!ring_of_address(ar.addr, r, gen)) begin
        fail($sformatf("descriptor read of %016h outside every ring", ar.addr));
        ar.ring = -1;
        return;
      end
      ar.ring = r;
      ar.gen = gen;
      ring_read_count[r]++;
      ring_read_edge[r] = cycle;
      if (read_log_on) read_log[r / 128].push_back(r);
      if (trace) $display("TRACE cycle %0d: descriptor read %016h ring %0d head %0d", cycle, ar.addr, r, ring_head[r]);
      if (idle_ring >= 0 && r != idle_ring) fail($sformatf("descriptor read of ring %0d during the idle check", r));
      // A read that the slice launched before a write error stopped the ring
      // still goes out: 6 cycles after the response, 3 more for the other
      // slices' reads, and the cycles that m_axi_arready was low since
      if (gen != ring_gen[r] || ring_state[r] == ST_DISABLED
          || (ring_state[r] == ST_STOPPED
              && cycle > ring_stop_edge[r] + 9 + (ar_stall_cycles - ring_stop_stalls[r])))
        fail($sformatf("descriptor read of ring %0d at %016h in state %0d", r, ar.addr, ring_state[r]));
      if (ar.id != 4'(r / 128)) fail($sformatf("descriptor read of ring %0d with arid %0d", r, ar.id));
      if (m_axi_arlen != 0 || m_axi_arsize != 6 || m_axi_arburst != 1)
        fail($sformatf("descriptor read with arlen %0d arsize %0d arburst %0d", m_axi_arlen, m_axi_arsize, m_axi_arburst));
      offset = ar.addr - ring_base[r];
      line_index = int'(offset >> 6);
      if (offset[5:0] != 0 || offset >= 64'(16 * ring_size(r)))
        fail($sformatf("descriptor read of ring %0d at %016h outside its lines", r, ar.addr));
      if (ring_reads[r] > 0) fail($sformatf("second descriptor read in flight on ring %0d", r));
      ring_reads[r]++;
      posted = 1'b0;
      lines = ring_size(r) / 4;
      for (int k = 0; k < wrap16(host_tail[r] - ring_head[r]) && k < 16 + ring_reserved[r]; k++) begin
        c = wrap16(ring_head[r] + k);
        if (((c % ring_size(r)) / 4) == line_index) posted = 1'b1;
      end
      if (!posted && ring_state[r] == ST_ENABLED)
        fail($sformatf("descriptor read of ring %0d line %0d holds no posted descriptor (head %0d tail %0d)", r,
                       line_index, ring_head[r], host_tail[r]));
      // Host memory serves the line now, so every descriptor posted so far
      // must still be in it
      for (int s = 0; s < 4; s++) begin
        slot_address = longint'(ar.addr) + 16 * s;
        // Test for the entry on its own: the simulator evaluates both operands
        // of && and its read of a missing key would add one
        if (expect_desc.exists(slot_address)) begin
          if (ar.data[128 * s +: 128] != expect_desc[slot_address])
            fail($sformatf("posted descriptor at %016h was overwritten before its fetch", slot_address));
        end
      end
    endfunction

    function void read_return(input ar_t ar, input logic [511:0] data, input logic [1:0] resp);
      if (ar.ring < 0) return;
      ring_reads[ar.ring]--;
      if (resp != 0) begin
        count_read_errors++;
        expected_events.push_back('{ring: ar.ring, count: 0, kind: 1, stamp: cycle});
        ring_events_pending[ar.ring]++;
        if (ring_state[ar.ring] == ST_ENABLED) begin
          ring_state[ar.ring] = ST_STOPPED;
          drop_open_frames(ar.ring, cycle - 32, 1'b0);
        end
        return;
      end
    endfunction

    //--------------------------------------------------------------------------
    // Events
    //--------------------------------------------------------------------------

    function void event_seen(input logic [15:0] data);
      int r;
      int n;
      int kind;
      int found;
      r = data[8:0];
      n = data[11:9];
      kind = data[15:12];
      events_seen++;
      if (kind < 4) events_by_kind[kind]++;
      found = -1;
      for (int i = 0; i < expected_events.size(); i++) begin
        if (expected_events[i].ring == r && expected_events[i].count == n && expected_events[i].kind == kind) begin
          found = i;
          break;
        end
      end
      if (found < 0) begin
        fail($sformatf("unexpected event %04h (ring %0d, count %0d, kind %0d)", data, r, n, kind));
        return;
      end
      for (int i = 0; i < found; i++) begin
        if ((expected_events[i].kind == kind && expected_events[i].stamp != expected_events[found].stamp) ||
            expected_events[found].stamp - expected_events[i].stamp > 16)
          fail($sformatf("event %04h left before the earlier event of ring %0d kind %0d", data,
                         expected_events[i].ring, expected_events[i].kind));
      end
      if (expected_events[found].stamp >= cycle)
        fail($sformatf("event %04h sent before the response it reports", data));
      expected_events.delete(found);
      ring_events_pending[r]--;
      if (kind == 0 && ring_repost[r] && ring_state[r] == ST_ENABLED) begin
        host_post(r, n);
        void'(submit(new_request(OP_DOORBELL, r, 32'(host_tail[r]))));
      end
    endfunction

    //--------------------------------------------------------------------------
    // Reset of the model and the partners
    //--------------------------------------------------------------------------

    function void model_reset();
      pending_frames.delete();
      active_writes.delete();
      for (int r = 0; r < RINGS; r++) begin
        ring_state[r] = ST_DISABLED;
        ring_gen[r] = ring_gen[r] + 1;
        ring_configured[r] = 1'b0;
        ring_head[r] = 0;
        ring_tail[r] = 0;
        ring_wb[r] = 0;
        ring_completions[r].delete();
        ring_reserved[r] = 0;
        doorbell_pending[r] = 0;
        ring_werr[r] = 1'b0;
        ring_reads[r] = 0;
        ring_wb_inflight[r] = 0;
        ring_events_pending[r] = 0;
        ring_repost[r] = 1'b0;
      end
      count_frames = 0;
      count_no_ring = 0;
      count_disabled = 0;
      count_empty = 0;
      count_truncated = 0;
      count_read_errors = 0;
      count_write_errors = 0;
      ambiguous_drops = 0;
      key_valid = 1'b0;
      for (int i = 0; i < 256; i++) table_valid[i] = 1'b0;
      timeout_value = 4096;
      timeout_change_edge = cycle;
      meet_key = 1'b0;
      meet_table = 1'b0;
      expected_events.delete();
      expect_desc.delete();
      frame_waiting.delete();
    endfunction

  endclass

  bench_model sb = new();


  // Partner settings
  int rx_gap_pct = 0;
  int cfg_gap_pct = 0;
  int aw_ready_pct = 100;
  int w_ready_pct = 100;
  int ar_ready_pct = 100;
  int b_valid_pct = 100;
  int r_valid_pct = 100;
  int b_latency_min = 2;
  int b_latency_max = 2;
  int r_latency_min = 6;
  int r_latency_max = 6;
  int rsp_ready_pct = 100;
  int evt_ready_pct = 100;
  bit evt_hold = 1'b0;
  bit partners_alone = 1'b0;

  // First edges at which m_axi_awready and m_axi_wready may be high
  localparam longint NEVER = 64'h7fff_ffff_ffff_ffff;
  longint aw_ready_from = 0;
  longint w_ready_from = 0;

  // Reset bookkeeping
  bit reset_seen = 1'b0;
  int edges_since_release = 1000;
  int resets_done = 0;
  int first_rx_edge_after_reset = -1;
  int first_cfg_edge_after_reset = -1;
  int rx_edge3_count = 0;
  int cfg_edge3_count = 0;

  function automatic bit chance(input int pct);
    /* verilator no_inline_task */
    if (pct >= 100) return 1'b1;
    if (pct <= 0) return 1'b0;
    return $urandom_range(99, 0) < pct;
  endfunction

  //--------------------------------------------------------------------------
  // AXI responder state
  //--------------------------------------------------------------------------






  aw_t aw_fifo[$];
  w_t w_fifo[$];
  b_t b_fifo[$];
  b_t b_current;
  bit b_active = 1'b0;
  ar_t r_list[$];
  ar_t r_current;
  bit r_active = 1'b0;
  int b_error_frame = -1;
  int b_error_beat = 0;
  longint b_error_due = 0;
  int b_next_error_frame = -1;
  int b_next_error_gap = 1;
  int r_error_ring = -1;
  longint aw_start = -1;
  longint w_start = -1;
  bit w_ahead = 1'b0;
  longint evt_start = -1;

  //--------------------------------------------------------------------------
  // Configuration agent state
  //--------------------------------------------------------------------------



  request_t cfg_current;
  bit cfg_active = 1'b0;
  int cfg_beat = 0;
  request_t cfg_flight[$];
  logic [63:0] rsp_beats[4];
  int rsp_count = 0;

  // Receive agent state
  int rx_frame = -1;
  int rx_beat = 0;

  // Handshake flags from the last edge
  bit rx_taken = 1'b0;
  bit cfg_taken = 1'b0;
  bit b_taken = 1'b0;
  bit r_taken = 1'b0;

  // Payload held under valid
  bit aw_hold = 1'b0;
  logic [81:0] aw_hold_payload;
  bit w_hold = 1'b0;
  logic [576:0] w_hold_payload;
  bit ar_hold = 1'b0;
  logic [81:0] ar_hold_payload;
  bit rsp_hold = 1'b0;
  logic [64:0] rsp_hold_payload;
  bit evt_hold_seen = 1'b0;
  logic [15:0] evt_hold_payload;

  function automatic void partners_reset();
    aw_fifo.delete();
    w_fifo.delete();
    b_fifo.delete();
    r_list.delete();
    b_active = 1'b0;
    r_active = 1'b0;
    m_axi_bvalid = 1'b0;
    m_axi_rvalid = 1'b0;
    sb.rx_queue.delete();
    rx_frame = -1;
    rx_tvalid = 1'b0;
    sb.cfg_queue.delete();
    cfg_active = 1'b0;
    cfg_tvalid = 1'b0;
    cfg_flight.delete();
    rsp_count = 0;
    aw_hold = 1'b0;
    w_hold = 1'b0;
    ar_hold = 1'b0;
    rsp_hold = 1'b0;
    evt_hold_seen = 1'b0;
    aw_start = -1;
    w_start = -1;
    evt_start = -1;
    rx_taken = 1'b0;
    cfg_taken = 1'b0;
    b_taken = 1'b0;
    r_taken = 1'b0;
    if (!partners_alone) begin
      m_axi_awready = 1'b0;
      m_axi_wready = 1'b0;
      m_axi_arready = 1'b0;
      rsp_tready = 1'b0;
      evt_ready = 1'b0;
    end
  endfunction

  function automatic bit outputs_quiet();
    return rx_tready === 1'b0 && m_axi_awvalid === 1'b0 && m_axi_wvalid === 1'b0 && m_axi_bready === 1'b0 &&
           m_axi_arvalid === 1'b0 && m_axi_rready === 1'b0 && cfg_tready === 1'b0 && rsp_tvalid === 1'b0 &&
           evt_valid === 1'b0;
  endfunction

  function automatic string outputs_text();
    return $sformatf("rx_tready %b awvalid %b wvalid %b bready %b arvalid %b rready %b cfg_tready %b rsp_tvalid %b evt_valid %b",
                     rx_tready, m_axi_awvalid, m_axi_wvalid, m_axi_bready, m_axi_arvalid, m_axi_rready, cfg_tready,
                     rsp_tvalid, evt_valid);
  endfunction

  always @(negedge rst_n) begin
    reset_seen = 1'b1;
    resets_done++;
    sb.model_reset();
    partners_reset();
    #(0.01);
    if (!rst_n && !outputs_quiet()) sb.fail({"handshake outputs not low once rst_n fell: ", outputs_text()});
  end

  always @(posedge rst_n) begin
    edges_since_release = 0;
    first_rx_edge_after_reset = -1;
    first_cfg_edge_after_reset = -1;
  end

  //--------------------------------------------------------------------------
  // Edge monitor
  //--------------------------------------------------------------------------

  function automatic void check_unknown();
    if ($isunknown({rx_tready, m_axi_awvalid, m_axi_wvalid, m_axi_bready, m_axi_arvalid, m_axi_rready, cfg_tready,
                    rsp_tvalid, evt_valid}))
      sb.fail({"handshake output unknown after reset: ", outputs_text()});
  endfunction

  function automatic void check_stable();
    logic [81:0] aw_payload;
    logic [576:0] w_payload;
    logic [81:0] ar_payload;
    logic [64:0] rsp_payload;
    aw_payload = {m_axi_awid, m_axi_awaddr, m_axi_awlen, m_axi_awsize, m_axi_awburst, 1'b0};
    w_payload = {m_axi_wdata, m_axi_wstrb, m_axi_wlast};
    ar_payload = {m_axi_arid, m_axi_araddr, m_axi_arlen, m_axi_arsize, m_axi_arburst, 1'b0};
    rsp_payload = {rsp_tdata, rsp_tlast};
    if (aw_hold && (!m_axi_awvalid || aw_payload != aw_hold_payload)) sb.fail("AW valid or payload changed before its transfer");
    if (w_hold && (!m_axi_wvalid || w_payload != w_hold_payload)) sb.fail("W valid or payload changed before its transfer");
    if (ar_hold && (!m_axi_arvalid || ar_payload != ar_hold_payload)) sb.fail("AR valid or payload changed before its transfer");
    if (rsp_hold && (!rsp_tvalid || rsp_payload != rsp_hold_payload)) sb.fail("response valid or payload changed before its transfer");
    if (evt_hold_seen && (!evt_valid || evt_data != evt_hold_payload)) sb.fail("event valid or payload changed before its transfer");
    aw_hold = m_axi_awvalid && !m_axi_awready;
    aw_hold_payload = aw_payload;
    w_hold = m_axi_wvalid && !m_axi_wready;
    w_hold_payload = w_payload;
    ar_hold = m_axi_arvalid && !m_axi_arready;
    ar_hold_payload = ar_payload;
    rsp_hold = rsp_tvalid && !rsp_tready;
    rsp_hold_payload = rsp_payload;
    evt_hold_seen = evt_valid && !evt_ready;
    evt_hold_payload = evt_data;
  endfunction

  function automatic void pair_writes();
    aw_t aw;
    w_t w;
    b_t b;
    while (aw_fifo.size() > 0 && w_fifo.size() > 0) begin
      aw = aw_fifo.pop_front();
      w = w_fifo.pop_front();
      sb.writes_seen++;
      sb.check_write_fields(aw, w);
      if (aw.kind == KIND_WB && w.ahead_of_address)
        sb.fail($sformatf("writeback of ring %0d to %016h: W beat presented on m_axi_w from cycle %0d, before its address on m_axi_aw from cycle %0d",
                          aw.ring, aw.addr, w.first_edge, aw.first_edge));
      if (aw.kind == KIND_DATA) begin
        sb.data_writes_seen++;
        sb.data_address(aw, w);
        sb.check_data_beat(aw, w);
      end else begin
        sb.wb_writes_seen++;
        sb.check_writeback(aw, w);
      end
      b.id = aw.id;
      b.resp = 2'b00;
      b.due = sb.cycle + longint'($urandom_range(b_latency_max, b_latency_min));
      if (aw.kind == KIND_DATA && aw.frame >= 0 && aw.frame == b_error_frame && aw.beat == b_error_beat) begin
        b.resp = 2'b10;
        b_error_frame = -1;
        b_error_due = b.due;
      end
      // Answer the second failed write a set number of cycles after the first
      if (aw.kind == KIND_DATA && aw.frame >= 0 && aw.frame == b_next_error_frame && aw.beat == 0 && b_error_frame < 0) begin
        b.resp = 2'b10;
        b.due = b_error_due + b_next_error_gap;
        b_next_error_frame = -1;
      end
      b.aw = aw;
      b_fifo.push_back(b);
    end
  endfunction

  function automatic void overdue_scan();
    frame_t f;
    int limit;
    for (int r = 0; r < RINGS; r++) begin
      if (sb.ring_completions[r].size() > 0 && sb.ring_state[r] != ST_DISABLED) begin
        f = sb.frames[sb.ring_completions[r][0]];
        if (f.acked == f.write_beats && f.accept_edge > sb.timeout_change_edge && sb.timeout_value > 0) begin
          limit = 2 * sb.timeout_value + 200 + sb.overdue_margin;
          if (sb.cycle - f.acked_edge > limit)
            sb.fail($sformatf("ring %0d: completion of frame %0d waited %0d cycles after its last write response, timeout %0d",
                           r, f.id, sb.cycle - f.acked_edge, sb.timeout_value));
        end
        for (int k = 0; k < sb.ring_completions[r].size(); k++) begin
          f = sb.frames[sb.ring_completions[r][k]];
          if (f.count % 4 == 3 && f.acked == f.write_beats && sb.cycle - f.acked_edge > 200 + sb.overdue_margin)
            sb.fail($sformatf("ring %0d: line of frame %0d complete in slot 3 and not written back after %0d cycles", r,
                           f.id, sb.cycle - f.acked_edge));
        end
      end
    end
  endfunction

  always @(posedge clk) begin
    aw_t aw;
    w_t w;
    ar_t ar;
    request_t q;
    logic [63:0] data;
    sb.cycle++;
    if (m_axi_arvalid && !m_axi_arready) sb.ar_stall_cycles++;
    if (sb.cycle - sb.watchdog_base > sb.watchdog_cycles) begin
      sb.fail($sformatf("watchdog: run %0s passed %0d cycles", sb.test_name, sb.watchdog_cycles));
      $display("BENCH FAIL");
      $finish;
    end
    if (reset_seen) begin
      if (!rst_n) begin
        if (!outputs_quiet()) sb.fail({"handshake output high at an edge while rst_n is low: ", outputs_text()});
      end else begin
        edges_since_release++;
        if (edges_since_release <= 2 && !scan_mode && !outputs_quiet())
          sb.fail($sformatf("handshake output high at edge %0d after rst_n rose: %s", edges_since_release, outputs_text()));
        check_unknown();
        check_stable();

        // Write responses
        if (m_axi_bvalid && m_axi_bready) begin
          b_taken = 1'b1;
          b_active = 1'b0;
          sb.write_response(b_current);
        end

        // Read data
        if (m_axi_rvalid && m_axi_rready) begin
          r_taken = 1'b1;
          r_active = 1'b0;
          sb.read_return(r_current, m_axi_rdata, m_axi_rresp);
        end

        // Note a W beat that shows before its own address. W beats follow
        // the AW order, so its address is the first one not yet paired.
        if (m_axi_wvalid && w_start < 0) begin
          w_start = sb.cycle;
          w_ahead = !(aw_fifo.size() > 0 || (w_fifo.size() == 0 && m_axi_awvalid));
        end

        // Write addresses
        if (m_axi_awvalid && aw_start < 0) aw_start = sb.cycle;
        if (m_axi_awvalid && m_axi_awready) begin
          aw.id = m_axi_awid;
          aw.addr = m_axi_awaddr;
          aw.len = m_axi_awlen;
          aw.size = m_axi_awsize;
          aw.burst = m_axi_awburst;
          aw.stamp = sb.cycle;
          aw.first_edge = aw_start;
          aw.frame = -1;
          aw.beat = 0;
          aw.ring = -1;
          aw.gen = -1;
          aw.slots = 0;
          aw_start = -1;
          begin
            int r;
            int gen;
            if (sb.ring_of_address(aw.addr, r, gen)) sb.writeback_address(aw, r, gen);
            else aw.kind = KIND_DATA;
          end
          aw_fifo.push_back(aw);
        end

        // Write data
        if (m_axi_wvalid && m_axi_wready) begin
          w.data = m_axi_wdata;
          w.strb = m_axi_wstrb;
          w.last = m_axi_wlast;
          w.stamp = sb.cycle;
          w.first_edge = w_start;
          w.ahead_of_address = w_ahead;
          w_start = -1;
          w_fifo.push_back(w);
        end
        pair_writes();

        // Read addresses
        if (m_axi_arvalid && m_axi_arready) begin
          ar.id = m_axi_arid;
          ar.addr = m_axi_araddr;
          ar.len = m_axi_arlen;
          ar.size = m_axi_arsize;
          ar.burst = m_axi_arburst;
          ar.stamp = sb.cycle;
          ar.due = sb.cycle + longint'($urandom_range(r_latency_max, r_latency_min));
          ar.error = 1'b0;
          // Host memory serves the line when it accepts the read: descriptors
          // posted later are not in the returned data
          ar.data = sb.memory_read(ar.addr);
          sb.read_address(ar);
          if (ar.ring >= 0 && ar.ring == r_error_ring) begin
            ar.error = 1'b1;
            r_error_ring = -1;
          end
          r_list.push_back(ar);
        end

        // Configuration requests
        if (cfg_tvalid && cfg_tready) begin
          cfg_taken = 1'b1;
          if (first_cfg_edge_after_reset < 0) begin
            first_cfg_edge_after_reset = edges_since_release;
            if (edges_since_release == 3) cfg_edge3_count++;
          end
          if (cfg_beat == 0) begin
            if (cfg_flight.size() > 0 || rsp_count > 0)
              sb.fail("request accepted before the previous response left");
            sb.request_accepted(cfg_current);
          end
          if (cfg_tlast) begin
            cfg_flight.push_back(cfg_current);
            cfg_active = 1'b0;
          end else begin
            cfg_beat++;
          end
        end

        // Receive stream
        if (rx_tvalid && rx_tready) begin
          rx_taken = 1'b1;
          if (first_rx_edge_after_reset < 0) begin
            first_rx_edge_after_reset = edges_since_release;
            if (edges_since_release == 3) rx_edge3_count++;
          end
          if (rx_beat == 0) sb.frame_accept(rx_frame);
          if (rx_tlast) begin
            sb.frames[rx_frame].last_edge = sb.cycle;
            rx_frame = -1;
          end else begin
            rx_beat++;
          end
        end

        // Responses
        if (rsp_tvalid && rsp_tready) begin
          if (cfg_flight.size() == 0) begin
            sb.fail($sformatf("response %016h with no complete request", rsp_tdata));
          end else begin
            if (rsp_count < 4) rsp_beats[rsp_count] = rsp_tdata;
            rsp_count++;
            if (rsp_tlast) begin
              q = cfg_flight.pop_front();
              check_response(q);
              rsp_count = 0;
            end
          end
        end

        // Events
        if (evt_valid && evt_start < 0) evt_start = sb.cycle;
        if (evt_valid && evt_ready) begin
          evt_start = -1;
          if (sb.idle_ring >= 0 && int'(evt_data[8:0]) != sb.idle_ring) sb.fail("event of another ring during the idle check");
          sb.event_seen(evt_data);
        end

        sb.settle_drops();
        if (sb.overdue_check && sb.cycle % 32 == 0) overdue_scan();
      end
    end
  end

  function automatic void check_response(input request_t q);
    logic [63:0] head;
    int status;
    int beats_expected;
    head = rsp_beats[0];
    status = head[7:4];
    if (head[3:0] != 4'(q.op) || head[15:8] != 8'(q.tag) || head[31:16] != 16'(q.index) || head[63:32] != 0)
      sb.fail($sformatf("response %016h to request op %0d tag %0d index %04h", head, q.op, q.tag, q.index));
    beats_expected = (q.op == OP_READ && status == 0) ? 2 : 1;
    if (rsp_count != beats_expected)
      sb.fail($sformatf("response to op %0d index %04h has %0d beats, expected %0d", q.op, q.index, rsp_count,
                     beats_expected));
    sb.request_answered(q, status, rsp_count > 1 ? rsp_beats[1] : 64'h0);
  endfunction

  //--------------------------------------------------------------------------
  // Drivers
  //--------------------------------------------------------------------------

  function automatic void drive_rx();
    frame_t f;
    int b;
    if (!rst_n && !partners_alone) begin
      rx_tvalid = 1'b0;
      return;
    end
    if (rx_tvalid && !rx_taken) return;
    rx_taken = 1'b0;
    rx_tvalid = 1'b0;
    if (rx_frame < 0) begin
      if (sb.rx_queue.size() == 0) return;
      if (sb.frames[sb.rx_queue[0]].not_before > sb.cycle + 1) return;
      rx_frame = sb.rx_queue.pop_front();
      rx_beat = 0;
    end
    if (!chance(100 - rx_gap_pct)) return;
    f = sb.frames[rx_frame];
    b = rx_beat;
    rx_tdata = sb.beat_store[f.beat_base + b];
    rx_tlast = (b == f.beats - 1);
    rx_tkeep = rx_tlast ? keep_of(f.length - 64 * b) : '1;
    rx_tuser = (b == 0) ? f.tuser : 8'($urandom);
    rx_tvalid = 1'b1;
  endfunction

  function automatic void drive_cfg();
    if (!rst_n && !partners_alone) begin
      cfg_tvalid = 1'b0;
      return;
    end
    if (cfg_tvalid && !cfg_taken) return;
    cfg_taken = 1'b0;
    cfg_tvalid = 1'b0;
    if (!cfg_active) begin
      if (sb.cfg_queue.size() == 0) return;
      if (sb.cfg_queue[0].not_before > sb.cycle + 1) return;
      cfg_current = sb.cfg_queue.pop_front();
      cfg_active = 1'b1;
      cfg_beat = 0;
    end
    if (!chance(100 - cfg_gap_pct)) return;
    cfg_tdata = cfg_current.beats[cfg_beat];
    cfg_tlast = (cfg_beat == cfg_current.nbeats - 1);
    cfg_tvalid = 1'b1;
  endfunction

  function automatic void drive_b();
    if (!rst_n) begin
      m_axi_bvalid = 1'b0;
      return;
    end
    if (m_axi_bvalid && !b_taken) return;
    b_taken = 1'b0;
    m_axi_bvalid = 1'b0;
    if (b_fifo.size() == 0 || b_fifo[0].due > sb.cycle + 1 || !chance(b_valid_pct)) return;
    b_current = b_fifo.pop_front();
    b_active = 1'b1;
    m_axi_bid = b_current.id;
    m_axi_bresp = b_current.resp;
    m_axi_bvalid = 1'b1;
  endfunction

  function automatic void drive_r();
    int pick;
    bit older;
    if (!rst_n) begin
      m_axi_rvalid = 1'b0;
      return;
    end
    if (m_axi_rvalid && !r_taken) return;
    r_taken = 1'b0;
    m_axi_rvalid = 1'b0;
    if (!chance(r_valid_pct)) return;
    pick = -1;
    for (int i = 0; i < r_list.size() && pick < 0; i++) begin
      older = 1'b0;
      for (int j = 0; j < i; j++) begin
        if (r_list[j].id == r_list[i].id) older = 1'b1;
      end
      if (!older && r_list[i].due <= sb.cycle + 1) pick = i;
    end
    if (pick < 0) return;
    r_current = r_list[pick];
    r_list.delete(pick);
    r_active = 1'b1;
    m_axi_rid = r_current.id;
    m_axi_rdata = r_current.error ? sb.garbage_line(r_current.addr) : r_current.data;
    m_axi_rresp = r_current.error ? 2'b10 : 2'b00;
    m_axi_rlast = 1'b1;
    m_axi_rvalid = 1'b1;
  endfunction

  always @(negedge clk) begin
    if (reset_seen) begin
      drive_rx();
      drive_cfg();
      drive_b();
      drive_r();
      if (!rst_n && !partners_alone) begin
        m_axi_awready = 1'b0;
        m_axi_wready = 1'b0;
        m_axi_arready = 1'b0;
        rsp_tready = 1'b0;
        evt_ready = 1'b0;
      end else begin
        m_axi_awready = sb.cycle + 1 >= aw_ready_from && chance(aw_ready_pct);
        m_axi_wready = sb.cycle + 1 >= w_ready_from && chance(w_ready_pct);
        m_axi_arready = chance(ar_ready_pct);
        rsp_tready = chance(rsp_ready_pct);
        evt_ready = !evt_hold && chance(evt_ready_pct);
      end
    end
  end

  //--------------------------------------------------------------------------
  // Sequences
  //--------------------------------------------------------------------------

  task automatic wait_cycles(input int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic wait_answer(input int seq);
    int n;
    n = 0;
    while (sb.answered <= seq && !sb.answer_status.exists(seq)) begin
      @(posedge clk);
      n++;
      if (n > 20000) begin
        sb.fail($sformatf("no response to request %0d", seq));
        return;
      end
    end
  endtask

  task automatic request(input request_t q, output int status);
    int seq;
    seq = sb.submit(q);
    wait_answer(seq);
    status = sb.answer_status.exists(seq) ? sb.answer_status[seq] : -1;
  endtask

  task automatic simple(input int op, input int index, input logic [31:0] imm);
    int status;
    request(sb.new_request(op, index, imm), status);
  endtask

  task automatic read_register(input int address, input int kind);
    request_t q;
    int status;
    q = sb.new_request(OP_READ, address, 32'h0);
    q.read_kind = kind;
    if (address == REG_ID) begin
      q.read_kind = RK_VALUE;
      q.read_value = ID_VALUE;
    end
    request(q, status);
  endtask

  function automatic request_t key_request(input logic [319:0] key);
    /* verilator no_inline_task */
    request_t q;
    q = sb.new_request(OP_KEY, 0, 32'h0);
    q.nbeats = 6;
    for (int b = 1; b <= 5; b++) begin
      for (int n = 0; n < 8; n++) q.beats[b][8 * n +: 8] = key[319 - 8 * (8 * (b - 1) + n) -: 8];
    end
    return q;
  endfunction

  function automatic request_t table_request(input int word, input logic [63:0] entries);
    /* verilator no_inline_task */
    request_t q;
    q = sb.new_request(OP_TABLE, word, 32'h0);
    q.nbeats = 2;
    q.beats[1] = entries;
    return q;
  endfunction

  function automatic request_t ring_request(input int r, input logic [63:0] base, input int log2, input int units);
    /* verilator no_inline_task */
    request_t q;
    q = sb.new_request(OP_RING, r, 32'h0);
    q.nbeats = 3;
    q.beats[1] = base;
    q.beats[2] = {38'h0, 10'(units), 12'h0, 4'(log2)};
    return q;
  endfunction

  task automatic write_key(input logic [319:0] key);
    int status;
    request(key_request(key), status);
  endtask

  task automatic write_table(input int word, input logic [63:0] entries);
    int status;
    request(table_request(word, entries), status);
  endtask

  task automatic set_timeout(input int value);
    simple(OP_WRITE, REG_TIMEOUT, 32'(value));
  endtask

  // Configure, enable and post a ring, without waiting
  int fetch_mark[RINGS];

  function automatic void ring_up_async(input int r, input int log2, input int units, input int post);
    logic [63:0] base;
    fetch_mark[r] = sb.ring_read_count[r];
    base = sb.new_ring_base(r);
    void'(sb.submit(ring_request(r, base, log2, units)));
    void'(sb.submit(sb.new_request(OP_ENABLE, r, 32'h0)));
    sb.ring_base[r] = base;
    sb.ring_log2[r] = log2;
    sb.host_tail[r] = 0;
    sb.ring_posted[r].delete();
    sb.host_scrub(r);
    if (post > 0) begin
      sb.host_post(r, post);
      void'(sb.submit(sb.new_request(OP_DOORBELL, r, 32'(sb.host_tail[r]))));
    end
  endfunction

  task automatic ring_up(input int r, input int log2, input int units, input int post);
    int one[$];
    ring_up_async(r, log2, units, post);
    wait_requests();
    if (post > 0) begin
      one.push_back(r);
      wait_fetched(one, 4000);
    end
  endtask

  task automatic wait_requests();
    int n;
    n = 0;
    while (sb.cfg_queue.size() > 0 || cfg_active || cfg_flight.size() > 0) begin
      @(posedge clk);
      n++;
      if (n > 200000) begin
        sb.fail("requests never answered");
        return;
      end
    end
  endtask

  task automatic post(input int r, input int n);
    sb.host_post(r, n);
    simple(OP_DOORBELL, r, 32'(sb.host_tail[r]));
  endtask

  // Identity table for functions 0 to 3
  task automatic table_identity();
    logic [63:0] entries;
    for (int word = 0; word < 128; word++) begin
      for (int lane = 0; lane < 4; lane++) entries[16 * lane +: 16] = 16'(4 * word + lane);
      void'(sb.submit(table_request(word, entries)));
    end
    wait_requests();
  endtask

  function automatic bit writes_open();
    for (int i = 0; i < sb.pending_frames.size(); i++) begin
      if (sb.frame_has_write(sb.pending_frames[i])) return 1'b1;
    end
    return sb.active_writes.size() > 0;
  endfunction

  function automatic bit bench_idle();
    bit any_reads;
    any_reads = r_list.size() > 0 || r_active;
    return sb.rx_queue.size() == 0 && rx_frame < 0 && !writes_open() && aw_fifo.size() == 0 &&
           w_fifo.size() == 0 && b_fifo.size() == 0 && !b_active && !any_reads && sb.cfg_queue.size() == 0 &&
           !cfg_active && cfg_flight.size() == 0 && sb.expected_events.size() == 0 && !m_axi_awvalid &&
           !m_axi_wvalid && !m_axi_arvalid;
  endfunction

  function automatic bit completions_open();
    for (int r = 0; r < RINGS; r++) begin
      if (sb.ring_completions[r].size() > 0 || sb.ring_wb_inflight[r] > 0) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic string open_text();
    string text;
    text = $sformatf("rx %0d/%0d pending %0d active %0d aw %0d w %0d b %0d reads %0d cfg %0d/%0d/%0d events %0d",
                     sb.rx_queue.size(), rx_frame, sb.pending_frames.size(), sb.active_writes.size(), aw_fifo.size(),
                     w_fifo.size(), b_fifo.size(), r_list.size(), sb.cfg_queue.size(), cfg_active, cfg_flight.size(),
                     sb.expected_events.size());
    if (sb.pending_frames.size() > 0) text = {text, "; next ", sb.expected_write_text()};
    if (sb.expected_events.size() > 0)
      text = {text, $sformatf("; event of ring %0d kind %0d count %0d expected since cycle %0d",
                              sb.expected_events[0].ring, sb.expected_events[0].kind, sb.expected_events[0].count,
                              sb.expected_events[0].stamp)};
    for (int r = 0; r < RINGS; r++) begin
      if (sb.ring_completions[r].size() > 0) begin
        text = {text, $sformatf("; ring %0d has %0d completions waiting", r, sb.ring_completions[r].size())};
        break;
      end
    end
    return text;
  endfunction

  // Wait until each ring's first descriptor line has come back
  task automatic wait_fetched(input int rings[$], input int cap);
    int n;
    bit done;
    n = 0;
    done = 1'b0;
    while (!done) begin
      done = 1'b1;
      foreach (rings[i]) begin
        if (sb.ring_read_count[rings[i]] <= fetch_mark[rings[i]] || sb.ring_reads[rings[i]] > 0) done = 1'b0;
      end
      if (!done) begin
        @(posedge clk);
        n++;
        if (n > cap) begin
          sb.fail("descriptor fetches of new rings not finished");
          return;
        end
      end
    end
  endtask

  task automatic wait_event_kind(input int kind, input int count, input int cap);
    int n;
    n = 0;
    while (sb.events_by_kind[kind] < count) begin
      @(posedge clk);
      n++;
      if (n > cap) begin
        sb.fail($sformatf("%0d events of kind %0d, expected %0d", sb.events_by_kind[kind], kind, count));
        return;
      end
    end
  endtask

  task automatic wait_idle(input int cap, input string what);
    int n;
    n = 0;
    while (!bench_idle()) begin
      @(posedge clk);
      n++;
      if (n > cap) begin
        sb.fail($sformatf("%s not finished after %0d cycles: %s", what, cap, open_text()));
        return;
      end
    end
  endtask

  // Wait until every completion is written back and its event accepted
  task automatic wait_written_back(input int cap, input string what);
    int n;
    n = 0;
    while (!bench_idle() || completions_open()) begin
      @(posedge clk);
      n++;
      if (n > cap) begin
        sb.fail($sformatf("%s not written back after %0d cycles: %s", what, cap, open_text()));
        return;
      end
    end
  endtask

  task automatic drain_lines(input int cap);
    set_timeout(16);
    wait_written_back(cap, "open lines");
  endtask

  task automatic check_counters();
    for (int address = REG_FRAMES; address <= REG_WRITE_ERRORS; address++) begin
      read_register(address, RK_COUNTER);
    end
  endtask

  task automatic check_ring_registers(input int r, input bit strict);
    request_t q;
    int status;
    read_register(REG_RING_POINTERS + r, RK_POINTERS);
    q = sb.new_request(OP_READ, REG_RING_STATE + r, 32'h0);
    q.read_kind = RK_STATE;
    q.strict_state = strict;
    request(q, status);
  endtask

  task automatic send_and_wait(input int id, input int cap);
    sb.queue_frame(id);
    wait_idle(cap, $sformatf("frame %0d", id));
  endtask

  function automatic void default_partners();
    rx_gap_pct = 0;
    cfg_gap_pct = 0;
    aw_ready_pct = 100;
    w_ready_pct = 100;
    ar_ready_pct = 100;
    b_valid_pct = 100;
    r_valid_pct = 100;
    b_latency_min = 2;
    b_latency_max = 2;
    r_latency_min = 6;
    r_latency_max = 6;
    rsp_ready_pct = 100;
    evt_ready_pct = 100;
    evt_hold = 1'b0;
  endfunction

  function automatic void random_partners();
    rx_gap_pct = 25;
    cfg_gap_pct = 25;
    aw_ready_pct = 70;
    w_ready_pct = 65;
    ar_ready_pct = 50;
    b_valid_pct = 70;
    r_valid_pct = 60;
    b_latency_min = 1;
    b_latency_max = 24;
    r_latency_min = 4;
    r_latency_max = 40;
    rsp_ready_pct = 60;
    evt_ready_pct = 55;
  endfunction

  task automatic apply_reset(input int length, input real phase);
    @(posedge clk);
    #(phase * period_ns);
    rst_n = 1'b0;
    repeat (length) @(posedge clk);
    #(0.5 * period_ns);
    rst_n = 1'b1;
  endtask

  //--------------------------------------------------------------------------
  // Run helpers
  //--------------------------------------------------------------------------

  function automatic logic [63:0] identity_word(input int word);
    /* verilator no_inline_task */
    logic [63:0] entries;
    for (int lane = 0; lane < 4; lane++) entries[16 * lane +: 16] = 16'(4 * word + lane);
    return entries;
  endfunction

  // Table words that reach the given rings under the identity layout
  task automatic table_for_rings(input int rings[$]);
    bit done[256];
    for (int i = 0; i < 256; i++) done[i] = 1'b0;
    foreach (rings[i]) begin
      if (!done[rings[i] / 4]) begin
        done[rings[i] / 4] = 1'b1;
        void'(sb.submit(table_request(rings[i] / 4, identity_word(rings[i] / 4))));
      end
    end
    wait_requests();
  endtask

  function automatic int frame_to(input int r, input int length, input longint not_before);
    return sb.build_frame(sb.flow_to_ring(r), length, not_before);
  endfunction

  function automatic int random_length();
    /* verilator no_inline_task */
    int pick;
    pick = $urandom_range(9, 0);
    if (pick < 2) return $urandom_range(63, 1);
    if (pick < 4) return 64 * $urandom_range(4, 1);
    if (pick < 8) return $urandom_range(640, 65);
    return $urandom_range(4000, 641);
  endfunction

  task automatic wait_accepted(input int id, input int cap);
    int n;
    n = 0;
    while (sb.frames[id].accept_edge < 0) begin
      @(posedge clk);
      n++;
      if (n > cap) begin
        sb.fail($sformatf("frame %0d never accepted", id));
        return;
      end
    end
  endtask

  task automatic setup_many(input int rings[$], input int log2, input int units, input int post);
    write_key(MS_KEY);
    table_for_rings(rings);
    foreach (rings[i]) ring_up_async(rings[i], log2, units, post);
    wait_requests();
    wait_fetched(rings, 20000);
    wait_idle(20000, "ring set-up");
  endtask

  function automatic int rate_per_kcycle(input longint count, input longint cycles);
    /* verilator no_inline_task */
    if (cycles <= 0) return 0;
    return int'((count * 1000) / cycles);
  endfunction

  // Frames round robin over slices, a fresh ring order in each pass
  function automatic void queue_spread(input int passes, input int per_slice, input int length, input flow_t flows[int],
                                       output int first_id, output int last_id);
    int order[SLICES][$];
    int id;
    int j;
    int swap;
    first_id = -1;
    last_id = -1;
    for (int pass = 0; pass < passes; pass++) begin
      for (int s = 0; s < SLICES; s++) begin
        order[s].delete();
        for (int k = 0; k < per_slice; k++) order[s].push_back(k);
        for (int k = per_slice - 1; k > 0; k--) begin
          j = $urandom_range(k, 0);
          swap = order[s][k];
          order[s][k] = order[s][j];
          order[s][j] = swap;
        end
      end
      for (int k = 0; k < per_slice; k++) begin
        for (int s = 0; s < SLICES; s++) begin
          id = sb.build_frame(flows[128 * s + order[s][k]], length, 0);
          if (first_id < 0) first_id = id;
          last_id = id;
          sb.queue_frame(id);
        end
      end
    end
  endfunction

  task automatic finish_run();
    wait_idle(40000, "end of run");
    sb.settle_drops();
    if (writes_open()) sb.fail($sformatf("frames still expected at the end: %s", open_text()));
    sb.progress($sformatf("%0d frames accepted, %0d data writes, %0d writebacks, %0d reads, %0d events, %0d resets",
                       sb.count_frames, sb.data_writes_seen, sb.wb_writes_seen, sb.reads_seen, sb.events_seen, resets_done));
    if (sb.errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  //--------------------------------------------------------------------------
  // basic: registers, request checks, drops, truncation, ring wrap
  //--------------------------------------------------------------------------

  task automatic bad_request(input request_t q, input int status);
    int seen;
    q.forced_status = status;
    request(q, seen);
  endtask

  task automatic run_basic();
    request_t q;
    int rings[$];
    int id;
    int pick;
    int target;
    flow_t flow;
    logic [319:0] other_key;
    logic [63:0] entries;
    int read_mark;
    int wait_count;
    bit in_flight;
    sb.watchdog_cycles = 80000;
    apply_reset(5, 0.3);
    wait_cycles(3);

    sb.progress("reset values");
    read_register(REG_ID, RK_VALUE);
    read_register(REG_TIMEOUT, RK_TIMEOUT);
    check_counters();
    for (int r = 0; r < RINGS; r += 97) begin
      q = sb.new_request(OP_READ, REG_RING_STATE + r, 32'h0);
      q.read_kind = RK_STATE;
      request(q, pick);
    end

    sb.progress("key and table");
    write_key(MS_KEY);
    rings = '{3, 20, 77, 90, 130, 300, 450, 7};
    table_for_rings(rings);
    entries = identity_word(125);
    entries[31:16] = 16'd512;
    entries[47:32] = 16'h7fff;
    write_table(125, entries);

    sb.progress("rings up, random back-pressure on every channel");
    random_partners();
    set_timeout(300);
    ring_up(3, 6, 4, 64);
    ring_up(130, 6, 20, 64);
    ring_up(300, 7, 1023, 128);
    ring_up(450, 5, 8, 32);
    ring_up(90, 6, 4, 0);
    ring_up(20, 4, 32, 16);
    sb.ring_repost[20] = 1'b1;
    wait_idle(5000, "ring set-up");

    sb.progress("mixed frames with drops and truncation");
    for (int n = 0; n < 110; n++) begin
      pick = $urandom_range(19, 0);
      case (pick)
        0: id = frame_to(77, random_length(), 0);
        1: id = frame_to(90, random_length(), 0);
        2: begin
          flow = sb.random_flow(3, 1, 1, 1'b0);
          flow = sb.flow_for_entry(flow, 501 - 384, sb.key_value);
          id = sb.build_frame(flow, 100, 0);
        end
        3: begin
          flow = sb.random_flow(3, 2, 2, 1'b1);
          flow = sb.flow_for_entry(flow, 502 - 384, sb.key_value);
          id = sb.build_frame(flow, 200, 0);
        end
        4: begin
          flow = sb.random_flow(5, 1, 2, 1'b0);
          id = sb.build_frame(flow, 90, 0);
        end
        default: begin
          case (pick % 4)
            0: target = 3;
            1: target = 130;
            2: target = 300;
            default: target = 450;
          endcase
          id = frame_to(target, random_length(), 0);
        end
      endcase
      sb.queue_frame(id);
    end
    wait_idle(60000, "mixed frames");

    sb.progress("ring of 16 descriptors wraps with the host posting again");
    for (int burst = 0; burst < 5; burst++) begin
      for (int n = 0; n < 8; n++) sb.queue_frame(frame_to(20, $urandom_range(300, 40), 0));
      wait_written_back(8000, "ring 20 burst");
    end

    sb.progress("drain and check registers");
    drain_lines(4000);
    default_partners();
    check_counters();
    check_ring_registers(3, 1'b1);
    check_ring_registers(20, 1'b1);
    check_ring_registers(90, 1'b1);
    check_ring_registers(300, 1'b1);

    sb.progress("doorbell while the ring's descriptor read is in flight");
    // The interface's ring rules: a return stores slots only up to the tail
    // taken when its read was requested
    r_latency_min = 150;
    r_latency_max = 150;
    ring_up(7, 6, 4, 0);
    read_mark = sb.ring_read_count[7];
    post(7, 1);
    wait_count = 0;
    while (sb.ring_read_count[7] == read_mark && wait_count < 2000) begin
      @(posedge clk);
      wait_count++;
    end
    if (sb.ring_read_count[7] == read_mark) sb.fail("ring 7: no descriptor read after the first doorbell");
    post(7, 3);
    in_flight = r_active && r_current.ring == 7;
    foreach (r_list[i]) if (r_list[i].ring == 7) in_flight = 1'b1;
    if (!in_flight) sb.fail("ring 7: the read returned before the second doorbell, so the case was not reached");
    for (int n = 0; n < 4; n++) sb.queue_frame(frame_to(7, 100, 0));
    wait_idle(4000, "frames to ring 7");
    r_latency_min = 6;
    r_latency_max = 6;
    drain_lines(4000);
    check_ring_registers(7, 1'b1);

    sb.progress("requests with a bad format");
    bad_request(sb.new_request(0, 0, 32'h0), 1);
    bad_request(sb.new_request(9, 3, 32'h1234), 1);
    bad_request(sb.new_request(15, 0, 32'h0), 1);
    q = sb.new_request(OP_READ, REG_ID, 32'h0);
    q.nbeats = 2;
    q.beats[1] = 64'h0123_4567_89ab_cdef;
    bad_request(q, 1);
    other_key = {10{$urandom}};
    q = key_request(other_key);
    q.nbeats = 4;
    bad_request(q, 1);
    q = key_request(other_key);
    q.nbeats = 7;
    q.beats[6] = 64'hffff_ffff_ffff_ffff;
    bad_request(q, 1);
    q = key_request(other_key);
    q.nbeats = 11;
    for (int b = 6; b < 11; b++) q.beats[b] = {$urandom, $urandom};
    bad_request(q, 1);
    q = sb.new_request(OP_TABLE, 3 / 4, 32'h0);
    bad_request(q, 1);
    q = table_request(3 / 4, 64'h0);
    q.nbeats = 3;
    q.beats[2] = 64'h0;
    bad_request(q, 1);
    q = ring_request(7, sb.new_ring_base(7), 3, 4);
    bad_request(q, 1);
    q = ring_request(7, sb.new_ring_base(7), 0, 4);
    bad_request(q, 1);
    q = ring_request(7, sb.new_ring_base(7), 6, 0);
    bad_request(q, 1);
    q = ring_request(7, sb.new_ring_base(7), 6, 4);
    q.nbeats = 2;
    bad_request(q, 1);
    q = ring_request(7, sb.new_ring_base(7), 6, 4);
    q.nbeats = 4;
    bad_request(q, 1);
    q = sb.new_request(OP_ENABLE, 7, 32'h0);
    q.nbeats = 2;
    bad_request(q, 1);
    q = sb.new_request(OP_DOORBELL, 7, 32'h0);
    q.nbeats = 2;
    bad_request(q, 1);

    sb.progress("requests with a bad index");
    read_register(16'h0002, RK_NONE);
    read_register(16'h000f, RK_NONE);
    read_register(16'h0017, RK_NONE);
    read_register(16'h1200, RK_NONE);
    read_register(16'h2200, RK_NONE);
    read_register(16'h3000, RK_NONE);
    read_register(16'hffff, RK_NONE);
    simple(OP_WRITE, REG_ID, 32'h5);
    simple(OP_WRITE, REG_FRAMES, 32'h5);
    simple(OP_WRITE, REG_RING_POINTERS + 3, 32'h5);
    simple(OP_WRITE, REG_RING_STATE + 3, 32'h1);
    simple(OP_WRITE, 16'h0005, 32'h5);
    q = table_request(256, 64'h0);
    request(q, pick);
    q = table_request(16'hffff, 64'h0);
    request(q, pick);
    q = ring_request(512, sb.new_ring_base(7), 6, 4);
    request(q, pick);
    simple(OP_ENABLE, 512, 32'h0);
    simple(OP_DISABLE, 600, 32'h0);
    simple(OP_DOORBELL, 1000, 32'h4);

    sb.progress("requests refused in the ring state");
    simple(OP_DOORBELL, 7, 32'h4);
    simple(OP_DISABLE, 7, 32'h0);
    simple(OP_ENABLE, 7, 32'h0);
    simple(OP_ENABLE, 7, 32'h0);
    q = ring_request(7, sb.new_ring_base(7), 6, 4);
    request(q, pick);
    simple(OP_DOORBELL, 7, 32'h0);
    simple(OP_DISABLE, 7, 32'h0);
    simple(OP_WRITE, REG_TIMEOUT, 32'd777);
    read_register(REG_TIMEOUT, RK_TIMEOUT);


    sb.progress("frames after the refused requests");
    for (int n = 0; n < 4; n++) sb.queue_frame(frame_to(3, 100, 0));
    wait_idle(4000, "frames after the refused requests");

    sb.progress("descriptors posted part of a line at a time");
    for (int count = 1; count <= 3; count++) begin
      post(90, count);
      for (int n = 0; n < count; n++) sb.queue_frame(frame_to(90, 80, 0));
      wait_idle(4000, "frames to ring 90");
    end
    check_ring_registers(90, 1'b0);
    drain_lines(3000);
    check_counters();
  endtask

  //--------------------------------------------------------------------------
  // hash: published figures, header variants, key and table meeting frames
  //--------------------------------------------------------------------------

  task automatic send_vector(input vector_t v, input bit ipv6, input int transport, input bit vlan, input int ihl);
    flow_t flow;
    int id;
    bit ports;
    flow = sb.random_flow($urandom_range(7, 0), ipv6 ? 2 : 1, transport, vlan);
    flow.source = v.source;
    flow.destination = v.destination;
    flow.source_port = v.source_port;
    flow.destination_port = v.destination_port;
    flow.ihl = ihl;
    ports = sb.flow_has_ports(flow);
    id = sb.build_frame(flow, 128, 0);
    sb.frames[id].expect_hash_known = 1'b1;
    sb.frames[id].expect_hash = ports ? v.hash_ports : v.hash_addresses;
    sb.queue_frame(id);
  endtask

  task automatic run_hash();
    int rings[4];
    logic [63:0] entries;
    logic [319:0] new_key;
    flow_t flow;
    int id;
    int word;
    sb.watchdog_cycles = 80000;
    apply_reset(5, 0.3);
    wait_cycles(3);
    rings = '{11, 140, 270, 400};
    random_partners();
    b_latency_max = 8;
    r_latency_max = 16;
    set_timeout(200);

    sb.progress("hash 0 before the first key write");
    for (int f = 0; f < 8; f++) write_table(32 * f, {4{16'(rings[f % 4])}});
    foreach (rings[i]) ring_up(rings[i], 8, 32, 250);
    for (int f = 0; f < 8; f++) begin
      sb.queue_frame(sb.build_frame(sb.random_flow(f, 1 + f % 2, 1 + (f / 2) % 2, f[2]), 150, 0));
    end
    wait_idle(6000, "frames before the key");

    sb.progress("key and full table");
    write_key(MS_KEY);
    for (int w = 0; w < 250; w++) begin
      for (int lane = 0; lane < 4; lane++) begin
        case ($urandom_range(15, 0))
          0: entries[16 * lane +: 16] = 16'd512;
          1: entries[16 * lane +: 16] = 16'hffff;
          default: entries[16 * lane +: 16] = 16'(rings[$urandom_range(3, 0)]);
        endcase
      end
      void'(sb.submit(table_request(w, entries)));
    end
    wait_requests();

    sb.progress("published figures, IPv4 and IPv6, with and without ports and VLAN");
    for (int n = 0; n < 5; n++) begin
      for (int vlan = 0; vlan < 2; vlan++) begin
        send_vector(ipv4_vector(n), 1'b0, 0, vlan[0], 5);
        send_vector(ipv4_vector(n), 1'b0, 1, vlan[0], 5);
        send_vector(ipv4_vector(n), 1'b0, 2, vlan[0], 5);
        send_vector(ipv4_vector(n), 1'b0, 3, vlan[0], 5);
      end
    end
    for (int n = 0; n < 3; n++) begin
      for (int vlan = 0; vlan < 2; vlan++) begin
        send_vector(ipv6_vector(n), 1'b1, 0, vlan[0], 5);
        send_vector(ipv6_vector(n), 1'b1, 1, vlan[0], 5);
        send_vector(ipv6_vector(n), 1'b1, 2, vlan[0], 5);
      end
    end
    wait_idle(20000, "published figures");

    sb.progress("IPv4 header lengths and ports beyond the first beat");
    for (int ihl = 0; ihl < 16; ihl++) begin
      send_vector(ipv4_vector(ihl % 5), 1'b0, 1, 1'b0, ihl);
      send_vector(ipv4_vector(ihl % 5), 1'b0, 2, 1'b1, ihl);
    end
    wait_idle(20000, "header lengths");

    sb.progress("IPv4 ports at the end of the first beat, with and without VLAN, written to a ring");
    for (int n = 0; n < 8; n++) begin
      int entry;
      flow = sb.random_flow(n % 4, 1, 1 + n % 2, n[2]);
      flow.ihl = n[2] ? 10 + n[0] : 11 + n[0];
      entry = -1;
      for (int e = 0; e < 128 && entry < 0; e++) begin
        foreach (rings[i]) begin
          if (sb.table_entry(128 * flow.function_number + e, 1'b0) == 16'(rings[i])) entry = e;
        end
      end
      if (entry < 0) begin
        sb.fail($sformatf("no table entry of function %0d reaches a ring", flow.function_number));
        entry = 0;
      end
      flow = sb.flow_for_entry(flow, entry, sb.key_value);
      id = sb.build_frame(flow, 128, 0);
      sb.frames[id].expect_hash_known = 1'b1;
      sb.frames[id].expect_hash = sb.flow_hash(flow, sb.key_value);
      send_and_wait(id, 2000);
      if (sb.frames[id].fate != FATE_WRITE) sb.fail($sformatf("frame %0d with IHL %0d was not written", id, flow.ihl));
    end

    sb.progress("other network layers and random flows");
    for (int n = 0; n < 8; n++) begin
      flow = sb.random_flow(n, (n % 2 == 0) ? 0 : 3, n % 4, n[1]);
      sb.queue_frame(sb.build_frame(flow, 100, 0));
    end
    for (int n = 0; n < 120; n++) begin
      flow = sb.random_flow($urandom_range(7, 0), $urandom_range(3, 0), $urandom_range(3, 0), $urandom_range(1, 0));
      flow.ihl = $urandom_range(9, 5);
      sb.queue_frame(sb.build_frame(flow, $urandom_range(300, 64), 0));
    end
    wait_idle(40000, "random flows");

    sb.progress("key write meeting frames");
    default_partners();
    new_key = {10{$urandom}};
    sb.meet_key_value = new_key;
    sb.meet_key = 1'b1;
    for (int n = 0; n < 40; n++) begin
      flow = sb.random_flow($urandom_range(3, 0), 1 + n % 2, 1 + n % 2, 1'b0);
      sb.queue_frame(sb.build_frame(flow, 64 + 64 * (n % 3), 0));
    end
    wait_cycles(12);
    void'(sb.submit(key_request(new_key)));
    wait_requests();
    for (int n = 0; n < 20; n++) begin
      flow = sb.random_flow($urandom_range(3, 0), 1 + n % 2, 1 + n % 2, 1'b0);
      sb.queue_frame(sb.build_frame(flow, 64, 0));
    end
    wait_idle(20000, "frames around the key write");

    sb.progress("table write meeting frames");
    flow = sb.random_flow(2, 1, 1, 1'b0);
    flow = sb.flow_for_entry(flow, 37, sb.key_value);
    word = (256 + 37) / 4;
    sb.meet_table_index = word;
    sb.meet_table_value = {4{16'(rings[($urandom_range(3, 0))])}};
    sb.meet_table_value[16 * ((256 + 37) % 4) +: 16] = 16'(rings[3]);
    if (sb.table_word[word][16 * ((256 + 37) % 4) +: 16] == 16'(rings[3]))
      sb.meet_table_value[16 * ((256 + 37) % 4) +: 16] = 16'(rings[0]);
    sb.meet_table = 1'b1;
    for (int n = 0; n < 40; n++) sb.queue_frame(sb.build_frame(flow, 64 + 32 * (n % 4), 0));
    wait_cycles(10);
    void'(sb.submit(table_request(word, sb.meet_table_value)));
    wait_requests();
    for (int n = 0; n < 10; n++) sb.queue_frame(sb.build_frame(flow, 64, 0));
    wait_idle(20000, "frames around the table write");

    drain_lines(6000);
    check_counters();
  endtask

  //--------------------------------------------------------------------------
  // Throughput runs over every ring
  //--------------------------------------------------------------------------

  task automatic all_rings_up(input int units, input int post);
    int rings[$];
    for (int r = 0; r < RINGS; r++) rings.push_back(r);
    write_key(MS_KEY);
    table_identity();
    for (int r = 0; r < RINGS; r++) ring_up_async(r, 4, units, post);
    wait_requests();
    wait_fetched(rings, 20000);
    wait_idle(20000, "ring set-up");
  endtask

  task automatic run_workload();
    flow_t flows[int];
    int first_id;
    int last_id;
    int rate;
    longint start_edge;
    sb.watchdog_cycles = 150000;
    apply_reset(5, 0.3);
    wait_cycles(3);
    b_latency_min = 4;
    b_latency_max = 4;
    r_latency_min = 8;
    r_latency_max = 8;
    sb.progress("512 rings up");
    all_rings_up(1, 16);
    for (int r = 0; r < RINGS; r++) flows[r] = sb.flow_to_ring(r);
    sb.progress("workload: 64-byte frames, 8 to every ring, timeout 4096");
    sb.overdue_check = 1'b1;
    queue_spread(8, 128, 64, flows, first_id, last_id);
    sb.measure_first_id = first_id;
    sb.measure_last_id = last_id;
    wait_accepted(first_id, 1000);
    start_edge = sb.frames[first_id].accept_edge;
    $display("FIGURE workload_start_ns %0d", longint'(start_edge * period_ns));
    wait_written_back(60000, "workload");
    for (int k = 0; k < 8; k++) begin
      sb.progress($sformatf("pass %0d: first frame accepted at cycle %0d, its last beat written at cycle %0d", k,
                            sb.frames[first_id + 512 * k].accept_edge, sb.frames[first_id + 512 * k].w_last_edge));
    end
    rate = rate_per_kcycle(last_id - first_id + 1, sb.measure_last_w - start_edge);
    sb.progress($sformatf("%0d frames from cycle %0d to cycle %0d", last_id - first_id + 1, start_edge, sb.measure_last_w));
    $display("FIGURE workload_end_ns %0d", longint'(sb.measure_last_w * period_ns));
    $display("FIGURE frames_per_kcycle %0d", rate);
    if (rate < 760) sb.fail($sformatf("workload: %0d frames per 1000 cycles, goal 760", rate));
    check_counters();
  endtask

  task automatic run_dispatch();
    flow_t flows[int];
    int first_id;
    int last_id;
    int rate;
    longint start_edge;
    sb.watchdog_cycles = 150000;
    apply_reset(5, 0.3);
    wait_cycles(3);
    b_latency_min = 4;
    b_latency_max = 4;
    r_latency_min = 8;
    r_latency_max = 8;
    sb.progress("512 rings up, timeout off");
    set_timeout(0);
    all_rings_up(1, 16);
    for (int r = 0; r < RINGS; r++) flows[r] = sb.flow_to_ring(r);
    sb.progress("burst of 1024 frames, two to every ring, slices in turn");
    queue_spread(2, 128, 64, flows, first_id, last_id);
    sb.measure_first_id = first_id;
    sb.measure_last_id = last_id;
    wait_accepted(first_id, 1000);
    start_edge = sb.frames[first_id].accept_edge;
    wait_idle(20000, "burst");
    rate = rate_per_kcycle(last_id - first_id + 1, sb.measure_last_w - start_edge);
    sb.progress($sformatf("%0d frames from cycle %0d to cycle %0d, %0d writebacks", last_id - first_id + 1, start_edge,
                       sb.measure_last_w, sb.wb_writes_seen));
    $display("FIGURE dispatch_per_kcycle %0d", rate);
    if (rate < 950) sb.fail($sformatf("dispatch: %0d frames per 1000 cycles, goal 950", rate));
    sb.progress("open lines written back by a short timeout");
    drain_lines(8000);
    check_counters();
    read_priority(flows);
  endtask

  // Wait until every frame is written, with reads held back
  task automatic wait_written(input int cap, input string what);
    int n;
    n = 0;
    while (sb.rx_queue.size() > 0 || rx_frame >= 0 || writes_open() || aw_fifo.size() > 0 || w_fifo.size() > 0) begin
      @(posedge clk);
      n++;
      if (n > cap) begin
        sb.fail($sformatf("%s not written after %0d cycles: %s", what, cap, open_text()));
        return;
      end
    end
  endtask

  // Read a ring's pointers once it is idle, expecting its cache full
  task automatic check_settled(input int r);
    read_register(REG_RING_POINTERS + r, RK_SETTLED);
  endtask

  // Rings low on descriptors are read first; idle rings hold back no read
  task automatic read_priority(input flow_t flows[int]);
    int last;
    int seen[RINGS];
    sb.progress("read priority: reads held while every ring of each slice comes to want one");
    ar_ready_pct = 0;
    for (int k = 1; k < 128; k++) begin
      for (int s = 0; s < SLICES; s++) begin
        sb.queue_frame(sb.build_frame(flows[128 * s + k], 64, 0));
        sb.queue_frame(sb.build_frame(flows[128 * s + k], 64, 0));
      end
    end
    for (int s = 0; s < SLICES; s++) sb.queue_frame(sb.build_frame(flows[128 * s], 64, 0));
    wait_written(8000, "frames with reads held");
    wait_cycles(20);

    sb.progress("reads released: rings with two cached first, the ring with three last");
    for (int s = 0; s < SLICES; s++) sb.read_log[s].delete();
    sb.read_log_on = 1'b1;
    ar_ready_pct = 100;
    wait_idle(8000, "released reads");
    sb.read_log_on = 1'b0;
    for (int s = 0; s < SLICES; s++) begin
      for (int k = 0; k < 128; k++) seen[128 * s + k] = 0;
      last = -1;
      foreach (sb.read_log[s][i]) begin
        seen[sb.read_log[s][i]]++;
        if (sb.read_log[s][i] == 128 * s) last = i;
      end
      for (int k = 0; k < 128; k++) begin
        if (seen[128 * s + k] != 1)
          sb.fail($sformatf("ring %0d read %0d times after the release, expected once", 128 * s + k, seen[128 * s + k]));
      end
      if (last >= 0 && last != sb.read_log[s].size() - 1)
        sb.fail($sformatf("slice %0d read ring %0d (two cached) after ring %0d (three cached)", s,
                          sb.read_log[s][sb.read_log[s].size() - 1], 128 * s));
    end

    sb.progress("idle rings with full caches hold back no read of a higher ring");
    for (int s = 0; s < SLICES; s++) begin
      sb.queue_frame(sb.build_frame(flows[128 * s + 126], 64, 0));
      sb.queue_frame(sb.build_frame(flows[128 * s + 127], 64, 0));
    end
    wait_idle(2000, "frames to the top rings");
    wait_cycles(300);
    for (int s = 0; s < SLICES; s++) begin
      check_settled(128 * s + 126);
      check_settled(128 * s + 127);
    end
    drain_lines(4000);
  endtask

  task automatic run_beats();
    flow_t flows[int];
    int rings[$];
    int first_id;
    int last_id;
    int rate;
    longint start_edge;
    sb.watchdog_cycles = 80000;
    apply_reset(5, 0.3);
    wait_cycles(3);
    b_latency_min = 4;
    b_latency_max = 4;
    r_latency_min = 8;
    r_latency_max = 8;
    for (int s = 0; s < SLICES; s++) begin
      for (int k = 0; k < 16; k++) rings.push_back(128 * s + k);
    end
    sb.progress("64 rings up, buffers of 1024 bytes");
    setup_many(rings, 4, 16, 16);
    foreach (rings[i]) flows[rings[i]] = sb.flow_to_ring(rings[i]);
    sb.progress("sustained 16-beat frames, 4 to every ring");
    sb.overdue_check = 1'b1;
    queue_spread(4, 16, 1024, flows, first_id, last_id);
    sb.measure_first_id = first_id;
    sb.measure_last_id = last_id;
    wait_accepted(first_id, 1000);
    start_edge = sb.frames[first_id].accept_edge;
    wait_written_back(30000, "16-beat frames");
    rate = rate_per_kcycle(sb.measure_data_beats, sb.measure_last_w - start_edge);
    sb.progress($sformatf("%0d beats from cycle %0d to cycle %0d", sb.measure_data_beats, start_edge, sb.measure_last_w));
    $display("FIGURE beats_per_kcycle %0d", rate);
    if (rate < 950) sb.fail($sformatf("beats: %0d beats per 1000 cycles, goal 950", rate));
    check_counters();
  endtask

  //--------------------------------------------------------------------------
  // latency: idle rings stay silent, first beat to write address
  //--------------------------------------------------------------------------

  task automatic run_latency();
    int rings[$];
    int reads_before;
    int writes_before;
    int events_before;
    int ring;
    int id;
    longint when;
    bit covered;
    int tries;
    sb.watchdog_cycles = 60000;
    apply_reset(5, 0.3);
    wait_cycles(3);
    for (int s = 0; s < SLICES; s++) begin
      for (int k = 0; k < 8; k++) rings.push_back(128 * s + 40 + k);
    end
    rings.push_back(200);
    write_key(MS_KEY);
    table_for_rings(rings);

    sb.progress("one ring enabled, 3000 idle cycles");
    ring_up(200, 4, 1, 16);
    wait_idle(2000, "ring 200 set-up");
    sb.idle_ring = 200;
    reads_before = sb.reads_seen;
    writes_before = sb.writes_seen;
    events_before = sb.events_seen;
    wait_cycles(3000);
    sb.idle_ring = -1;
    if (sb.writes_seen != writes_before) sb.fail("write during the idle check");
    if (sb.events_seen != events_before) sb.fail("event during the idle check");
    sb.progress($sformatf("%0d descriptor reads of ring 200 during the idle check", sb.reads_seen - reads_before));

    sb.progress("isolated frames to every slice in each cycle phase");
    for (int s = 0; s < SLICES; s++) begin
      for (int k = 0; k < 8; k++) ring_up_async(128 * s + 40 + k, 4, 1, 16);
    end
    wait_requests();
    rings.delete();
    for (int s = 0; s < SLICES; s++) begin
      for (int k = 0; k < 8; k++) rings.push_back(128 * s + 40 + k);
    end
    wait_fetched(rings, 4000);
    wait_idle(4000, "ring set-up");
    sb.latency_record = 1'b1;
    tries = 0;
    covered = 1'b0;
    while (!covered && tries < 4) begin
      for (int s = 0; s < SLICES; s++) begin
        for (int p = 0; p < 4; p++) begin
          ring = 128 * s + 40 + (2 * p + tries) % 8;
          when = sb.cycle + 30;
          while (when % 4 != p) when++;
          id = frame_to(ring, 64, when);
          sb.queue_frame(id);
          wait_idle(2000, "isolated frame");
          wait_cycles(10);
        end
      end
      covered = 1'b1;
      for (int s = 0; s < SLICES; s++) begin
        for (int p = 0; p < 4; p++) begin
          if (!sb.latency_seen[s][p]) covered = 1'b0;
        end
      end
      tries++;
    end
    sb.latency_record = 1'b0;
    if (!covered) sb.fail("isolated frames did not reach every slice in every phase");
    $display("FIGURE first_beat_to_aw_cycles %0d", sb.latency_worst);
    if (sb.latency_worst > 11)
      sb.fail($sformatf("first beat to write address takes %0d cycles, target 11", sb.latency_worst));
    drain_lines(3000);
    check_counters();
  endtask

  //--------------------------------------------------------------------------
  // timeout: partial writebacks, a long frame across the timeout, re-posting
  //--------------------------------------------------------------------------

  task automatic wait_writebacks(input int r, input int count, input int cap);
    int n;
    n = 0;
    while (sb.ring_writebacks[r] < count) begin
      @(posedge clk);
      n++;
      if (n > cap) begin
        sb.fail($sformatf("ring %0d: writeback %0d not seen after %0d cycles", r, count, cap));
        return;
      end
    end
  endtask

  // A completion into a ring's next line waits while that ring's full line
  // waits for its readout, here behind full writeback queues. The completion
  // just before it goes to slot 1 of another ring, whose line is not wanted.
  task automatic next_line_held(input int s);
    int rings[$];
    int ring_x;
    int ring_y;
    sb.progress($sformatf("slice %0d: completion into the next line while the full line waits for its writeback", s));
    ring_x = 128 * s + 80;
    ring_y = 128 * s + 81;
    for (int k = 0; k < 9; k++) rings.push_back(128 * s + 64 + k);
    rings.push_back(ring_x);
    rings.push_back(ring_y);
    table_for_rings(rings);
    foreach (rings[i]) ring_up_async(rings[i], 6, 16, 16);
    wait_requests();
    wait_fetched(rings, 4000);
    wait_idle(2000, "ring set-up");

    // Fill the issuer's eight lines and the slice's own writeback register
    set_timeout(16);
    b_valid_pct = 0;
    for (int k = 0; k < 9; k++) sb.queue_frame(frame_to(128 * s + 64 + k, 64, 0));
    wait_written(1000, "single frames");
    wait_cycles(150);
    set_timeout(4096);

    sb.queue_frame(frame_to(ring_y, 64, 0));
    for (int n = 0; n < 4; n++) sb.queue_frame(frame_to(ring_x, 64, 0));
    wait_written(1000, "full line");
    wait_cycles(10);

    // Send a long frame ahead, so that the last two completions reach the slice back to back
    sb.queue_frame(frame_to(ring_y, 1024, 0));
    sb.queue_frame(frame_to(ring_x, 64, 0));
    wait_written(1000, "frames into the next line");
    wait_cycles(60);
    b_valid_pct = 100;
    wait_idle(3000, "frames after the responses");
    drain_lines(3000);
  endtask

  task automatic run_timeout();
    int rings[$];
    int id;
    int long_id;
    request_t q;
    int status;
    sb.watchdog_cycles = 60000;
    apply_reset(5, 0.3);
    wait_cycles(3);
    rings = '{10, 11, 12, 13, 142, 270};
    write_key(MS_KEY);
    table_for_rings(rings);
    sb.overdue_check = 1'b1;

    sb.progress("single frames written back by the timeout");
    set_timeout(100);
    ring_up(10, 6, 2, 64);
    for (int n = 0; n < 3; n++) begin
      send_and_wait(frame_to(10, 64 + 50 * n, 0), 2000);
      wait_writebacks(10, n + 1, 2 * 100 + 200 + 100);
      if (sb.ring_last_wb_slots[10] != 1) sb.fail($sformatf("ring 10 writeback %0d holds %0d slots", n, sb.ring_last_wb_slots[10]));
    end
    for (int n = 0; n < 5; n++) sb.queue_frame(frame_to(10, 64, 0));
    wait_written_back(2000, "ring 10 line and a half");

    sb.progress("timeout expiring while a 141-beat frame arrives");
    ring_up(11, 6, 160, 64);
    id = frame_to(11, 64, 0);
    send_and_wait(id, 1000);
    rx_gap_pct = 70;
    long_id = frame_to(11, 140 * 64 + 37, sb.cycle + 40);
    sb.queue_frame(long_id);
    wait_accepted(long_id, 500);
    while (sb.frames[long_id].last_edge < 0) begin
      @(posedge clk);
    end
    rx_gap_pct = 0;
    if (sb.ring_writebacks[11] != 1)
      sb.fail($sformatf("ring 11: %0d writebacks while the long frame arrived, expected 1", sb.ring_writebacks[11]));
    else if (sb.ring_last_wb_slots[11] != 1 || sb.ring_last_wb_first[11] != 0)
      sb.fail("ring 11: the writeback during the long frame did not strobe slot 0 alone");
    sb.progress($sformatf("long frame took %0d cycles to arrive", sb.frames[long_id].last_edge - sb.frames[long_id].accept_edge));
    wait_written_back(2000, "long frame");
    if (sb.ring_writebacks[11] != 2 || sb.ring_last_wb_first[11] != 1 || sb.ring_last_wb_slots[11] != 1)
      sb.fail("ring 11: the long frame was not written back alone in slot 1");

    sb.progress("ring of 16 with frames spaced past the timeout, host posting again at once");
    set_timeout(16);
    ring_up(12, 4, 1, 16);
    sb.ring_repost[12] = 1'b1;
    for (int n = 0; n < 20; n++) begin
      sb.queue_frame(frame_to(12, 64 + n, 0));
      wait_writebacks(12, n + 1, 2 * 16 + 200 + 100);
      if (sb.ring_last_wb_slots[12] != 1) sb.fail($sformatf("ring 12 writeback %0d holds %0d slots", n, sb.ring_last_wb_slots[12]));
      wait_idle(500, "ring 12 posting");
      wait_cycles(10);
    end
    check_ring_registers(12, 1'b1);

    sb.progress("timeout off");
    set_timeout(0);
    ring_up(13, 6, 2, 64);
    sb.queue_frame(frame_to(13, 64, 0));
    sb.queue_frame(frame_to(13, 64, 0));
    wait_idle(1000, "ring 13 frames");
    wait_cycles(1200);
    if (sb.ring_writebacks[13] != 0) sb.fail("ring 13 written back with the timeout off");
    check_ring_registers(13, 1'b1);
    sb.queue_frame(frame_to(13, 64, 0));
    sb.queue_frame(frame_to(13, 64, 0));
    wait_written_back(1000, "ring 13 full line");
    sb.queue_frame(frame_to(13, 64, 0));
    wait_idle(1000, "ring 13 frame");
    wait_cycles(300);
    if (sb.ring_writebacks[13] != 1) sb.fail("ring 13 partial line written back with the timeout off");
    set_timeout(50);
    wait_written_back(1000, "ring 13 after the timeout is set");

    for (int s = 0; s < SLICES; s++) next_line_held(s);

    sb.progress("timeout register read back");
    set_timeout(4096);
    read_register(REG_TIMEOUT, RK_TIMEOUT);
    check_counters();
  endtask

  //--------------------------------------------------------------------------
  // errors: descriptor read and data write answered with an error
  //--------------------------------------------------------------------------

  task automatic run_errors();
    int rings[$];
    int id;
    request_t q;
    int status;
    sb.watchdog_cycles = 60000;
    apply_reset(5, 0.3);
    wait_cycles(3);
    rings = '{40, 41, 170, 299};
    write_key(MS_KEY);
    table_for_rings(rings);
    set_timeout(200);

    sb.progress("descriptor read answered with an error");
    ring_up(40, 6, 2, 0);
    r_error_ring = 40;
    post(40, 8);
    wait_event_kind(1, 1, 2000);
    wait_idle(2000, "read error");
    if (sb.events_by_kind[1] != 1) sb.fail($sformatf("%0d read error events, expected 1", sb.events_by_kind[1]));
    check_ring_registers(40, 1'b0);
    for (int n = 0; n < 3; n++) sb.queue_frame(frame_to(40, 100, 0));
    wait_idle(2000, "frames to a stopped ring");
    simple(OP_DOORBELL, 40, 32'd12);
    simple(OP_ENABLE, 40, 32'h0);
    request(ring_request(40, sb.new_ring_base(40), 6, 2), status);
    simple(OP_DISABLE, 40, 32'h0);
    ring_up(40, 6, 2, 8);
    for (int n = 0; n < 4; n++) sb.queue_frame(frame_to(40, 100, 0));
    wait_written_back(2000, "ring 40 after enable");

    sb.progress("data write answered with an error");
    ring_up(41, 6, 2, 64);
    for (int n = 0; n < 4; n++) sb.queue_frame(frame_to(41, 64, 0));
    wait_written_back(2000, "ring 41 first line");
    sb.queue_frame(frame_to(41, 64, 0));
    id = frame_to(41, 64, 0);
    b_error_frame = id;
    b_error_beat = 0;
    sb.queue_frame(id);
    wait_event_kind(2, 1, 2000);
    wait_idle(2000, "write error");
    if (sb.events_by_kind[2] != 1) sb.fail($sformatf("%0d write error events, expected 1", sb.events_by_kind[2]));
    wait_written_back(2000, "stopped ring line");
    check_ring_registers(41, 1'b1);
    for (int n = 0; n < 3; n++) sb.queue_frame(frame_to(41, 64, 0));
    wait_idle(2000, "frames to a stopped ring");
    simple(OP_DOORBELL, 41, 32'd70);
    simple(OP_DISABLE, 41, 32'h0);
    ring_up(41, 6, 2, 64);
    for (int n = 0; n < 4; n++) sb.queue_frame(frame_to(41, 64, 0));
    wait_written_back(2000, "ring 41 after enable");

    sb.progress("error on the second beat of a frame, other rings running");
    ring_up(170, 6, 8, 64);
    ring_up(299, 6, 8, 64);
    sb.queue_frame(frame_to(299, 300, 0));
    id = frame_to(170, 300, 0);
    b_error_frame = id;
    b_error_beat = 1;
    sb.queue_frame(id);
    sb.queue_frame(frame_to(299, 300, 0));
    wait_idle(3000, "second-beat error");
    wait_written_back(3000, "after the second-beat error");
    simple(OP_DISABLE, 170, 32'h0);
    check_ring_registers(170, 1'b1);
    check_ring_registers(299, 1'b1);

    sb.progress("error answered while the next frame, on another ring, is written");
    ring_up(171, 6, 8, 64);
    ring_up(298, 6, 16, 64);
    b_latency_min = 12;
    b_latency_max = 12;
    id = frame_to(171, 64, 0);
    b_error_frame = id;
    b_error_beat = 0;
    sb.queue_frame(id);
    sb.queue_frame(frame_to(298, 1024, 0));
    sb.queue_frame(frame_to(298, 200, 0));
    wait_event_kind(2, 3, 2000);
    wait_idle(3000, "error behind the next frame");
    b_latency_min = 2;
    b_latency_max = 2;
    wait_written_back(3000, "after the error behind the next frame");
    check_ring_registers(171, 1'b1);
    check_ring_registers(298, 1'b1);
    simple(OP_DISABLE, 171, 32'h0);
    simple(OP_DISABLE, 298, 32'h0);

    write_error_while_stopped();
    write_error_while_draining();
    read_beside_stopped_ring();
    event_order();
    check_counters();
  endtask

  // Answer a write held in the response queue with SLVERR
  task automatic fail_held_write(input int id, input int beat);
    bit found;
    found = 1'b0;
    foreach (b_fifo[i]) begin
      if (b_fifo[i].aw.kind == KIND_DATA && b_fifo[i].aw.frame == id && b_fifo[i].aw.beat == beat) begin
        b_fifo[i].resp = 2'b10;
        found = 1'b1;
      end
    end
    if (!found) sb.fail($sformatf("frame %0d beat %0d: no held write response to answer with an error", id, beat));
  endtask

  task automatic wait_data_writes(input int count, input int cap);
    int n;
    n = 0;
    while (sb.data_writes_seen < count) begin
      @(posedge clk);
      n++;
      if (n > cap) begin
        sb.fail($sformatf("%0d data writes, expected %0d", sb.data_writes_seen, count));
        return;
      end
    end
  endtask

  // Ring 226 is ring 98 of slice 1. The first error stops the enabled ring,
  // and the second, on a frame that had started, finds it stopped.
  task automatic write_error_while_stopped();
    int rings[$];
    int ids[2];
    int mark;
    int errors_before;
    int writebacks_before;
    int flagged_before;
    sb.progress("write errors on ring 226 while enabled and then while stopped");
    rings = '{226};
    table_for_rings(rings);
    ring_up(226, 6, 16, 64);

    // Hold the responses until both frames are written
    b_valid_pct = 0;
    mark = sb.data_writes_seen;
    for (int k = 0; k < 2; k++) begin
      ids[k] = frame_to(226, 128, 0);
      sb.queue_frame(ids[k]);
    end
    wait_data_writes(mark + 4, 500);
    fail_held_write(ids[0], 1);
    fail_held_write(ids[1], 0);
    errors_before = sb.events_by_kind[2];
    writebacks_before = sb.ring_writebacks[226];
    flagged_before = sb.ring_werr_writebacks[226];
    b_valid_pct = 100;
    wait_event_kind(2, errors_before + 2, 500);
    wait_written_back(2000, "ring 226 after two write errors");

    // Check the state and the error bit of the line
    check_ring_registers(226, 1'b1);
    if (sb.events_by_kind[2] != errors_before + 2)
      sb.fail($sformatf("ring 226: %0d write error events, expected 2", sb.events_by_kind[2] - errors_before));
    if (sb.ring_writebacks[226] == writebacks_before)
      sb.fail("ring 226: the frames that had started were not written back");
    if (sb.ring_werr_writebacks[226] - flagged_before != sb.ring_writebacks[226] - writebacks_before)
      sb.fail($sformatf("ring 226: %0d of %0d writebacks after the errors carry the write error bit",
                        sb.ring_werr_writebacks[226] - flagged_before, sb.ring_writebacks[226] - writebacks_before));
    sb.progress($sformatf("ring 226 reads Stopped: %0d write error events, %0d of %0d writebacks with the error bit",
                          sb.events_by_kind[2] - errors_before, sb.ring_werr_writebacks[226] - flagged_before,
                          sb.ring_writebacks[226] - writebacks_before));
    simple(OP_DISABLE, 226, 32'h0);
  endtask

  // Disable ring 226 while the last beats of a frame wait on the write data
  // channel, then fail a data write of the ring. The ring stays Draining, and
  // the frame's completion reaches the slice after the error.
  task automatic write_error_while_draining();
    int ids[5];
    int mark;
    int seq;
    int state_seq;
    int errors_before;
    int writeback_events_before;
    int writebacks_before;
    int flagged_before;
    int events_before;
    int writes_before;
    int reads_before;
    longint error_edge;
    request_t q;
    sb.progress("write error on ring 226 while it drains");
    ring_up(226, 6, 16, 64);

    // Write four single-beat frames and part of a 12-beat frame, holding every response
    b_valid_pct = 0;
    mark = sb.data_writes_seen;
    for (int k = 0; k < 5; k++) begin
      ids[k] = frame_to(226, (k < 4) ? 64 : 768, 0);
      sb.queue_frame(ids[k]);
    end
    b_error_frame = ids[1];
    b_error_beat = 0;
    wait_data_writes(mark + 6, 500);
    w_ready_pct = 0;
    wait_cycles(4);
    if (!m_axi_wvalid || sb.frames[ids[4]].issued >= sb.frames[ids[4]].write_beats)
      sb.fail("ring 226: no data write of the long frame waits on the write channel, so the case was not reached");

    // Disable, then answer the held writes, one of them with an error
    errors_before = sb.events_by_kind[2];
    writeback_events_before = sb.events_by_kind[0];
    writebacks_before = sb.ring_writebacks[226];
    flagged_before = sb.ring_werr_writebacks[226];
    seq = sb.submit(sb.new_request(OP_DISABLE, 226, 32'h0));
    wait_cycles(30);
    if (sb.ring_state[226] != ST_DRAINING || sb.answer_status.exists(seq))
      sb.fail("ring 226: the disable was not in progress when the write error was answered");
    b_valid_pct = 100;
    wait_event_kind(2, errors_before + 1, 500);
    error_edge = sb.ring_werr_edge[226];

    // A state read waits behind the disable, so it cannot see Draining
    q = sb.new_request(OP_READ, REG_RING_STATE + 226, 32'h0);
    q.read_kind = RK_STATE;
    state_seq = sb.submit(q);

    // Let the long frame finish well after the error
    wait_cycles(50);
    if (sb.answer_status.exists(seq)) sb.fail("ring 226: disable answered before the long frame was written");
    w_ready_pct = 100;
    wait_answer(seq);
    sb.progress($sformatf("disable answered %0d cycles after the write error", sb.cycle - error_edge));
    events_before = sb.events_seen;
    writes_before = sb.data_writes_seen + sb.wb_writes_seen;
    reads_before = sb.ring_read_count[226];
    wait_answer(state_seq);

    // Check the events and the error bit of every writeback of the drain
    if (sb.events_by_kind[2] != errors_before + 1)
      sb.fail($sformatf("ring 226: %0d write error events during the drain, expected 1",
                        sb.events_by_kind[2] - errors_before));
    if (sb.ring_writebacks[226] - writebacks_before != 2)
      sb.fail($sformatf("ring 226: %0d writebacks during the drain, expected 2",
                        sb.ring_writebacks[226] - writebacks_before));
    if (sb.events_by_kind[0] - writeback_events_before != sb.ring_writebacks[226] - writebacks_before)
      sb.fail($sformatf("ring 226: %0d writeback events for %0d writebacks", sb.events_by_kind[0] - writeback_events_before,
                        sb.ring_writebacks[226] - writebacks_before));
    if (sb.ring_werr_writebacks[226] - flagged_before != sb.ring_writebacks[226] - writebacks_before)
      sb.fail($sformatf("ring 226: %0d of %0d writebacks after the error carry the write error bit",
                        sb.ring_werr_writebacks[226] - flagged_before, sb.ring_writebacks[226] - writebacks_before));
    sb.progress($sformatf("drain of ring 226: %0d write error event, %0d of %0d writebacks with the error bit",
                          sb.events_by_kind[2] - errors_before, sb.ring_werr_writebacks[226] - flagged_before,
                          sb.ring_writebacks[226] - writebacks_before));

    // Send a frame to the disabled ring and see nothing of the ring follow
    sb.queue_frame(frame_to(226, 64, 0));
    wait_idle(300, "frame to the disabled ring 226");
    wait_cycles(250);
    if (sb.events_seen != events_before || sb.data_writes_seen + sb.wb_writes_seen != writes_before ||
        sb.ring_read_count[226] != reads_before)
      sb.fail("ring 226: an event, write or read after the disable response");
    check_ring_registers(226, 1'b1);
    sb.progress("ring 226 reads Disabled, with nothing of the ring after the response");
  endtask

  task automatic wait_read_of(input int r, input int mark, input int cap);
    int n;
    n = 0;
    while (sb.ring_read_count[r] == mark) begin
      @(posedge clk);
      n++;
      if (n > cap) begin
        sb.fail($sformatf("ring %0d: no descriptor read within %0d cycles", r, cap));
        return;
      end
    end
  endtask

  // A ring stopped by a read error while a doorbell left it wanting another
  // read must take no turn in its slice's read schedule. Its turn would show
  // as a later read for a frame on another ring of the slice, so time that
  // read with and without the doorbell. Both rings are in slice 1.
  task automatic read_beside_stopped_ring();
    int rings[$];
    int stopped;
    int running;
    int id;
    int mark;
    int errors_before;
    bit in_flight;
    longint delay[2];
    stopped = 143;
    running = 140;
    rings = '{stopped, running};
    table_for_rings(rings);
    for (int round = 0; round < 2; round++) begin
      sb.progress($sformatf("read error on ring %0d %0s, then a frame on ring %0d", stopped,
                            (round == 0) ? "alone" : "with a doorbell in flight", running));
      ring_up(stopped, 6, 2, 0);
      ring_up(running, 6, 2, 0);

      // Hold the read data until both rings have a read out
      r_valid_pct = 0;
      r_error_ring = stopped;
      mark = sb.ring_read_count[stopped];
      post(stopped, 4);
      wait_read_of(stopped, mark, 200);
      mark = sb.ring_read_count[running];
      post(running, 8);
      wait_read_of(running, mark, 200);
      if (round == 1) begin
        post(stopped, 4);
        in_flight = 1'b0;
        foreach (r_list[i]) if (r_list[i].ring == stopped) in_flight = 1'b1;
        if (!in_flight) sb.fail($sformatf("ring %0d: the read returned before the second doorbell", stopped));
      end

      // Return both lines back to back, the error first
      errors_before = sb.count_read_errors;
      r_valid_pct = 100;
      wait_read_errors(errors_before + 1, 200);
      wait_idle(1000, "read error beside a running ring");

      // Time the read that a frame on the running ring starts
      mark = sb.ring_read_count[running];
      id = frame_to(running, 64, 0);
      sb.queue_frame(id);
      wait_read_of(running, mark, 200);
      delay[round] = sb.ring_read_edge[running] - sb.frames[id].accept_edge;
      sb.progress($sformatf("frame %0d on ring %0d: read %0d cycles after its first beat", id, running, delay[round]));
      wait_idle(1000, "frame beside a stopped ring");
      simple(OP_DISABLE, stopped, 32'h0);
      simple(OP_DISABLE, running, 32'h0);
    end
    if (delay[1] > delay[0] + 1)
      sb.fail($sformatf("ring %0d: read %0d cycles after the frame beside stopped ring %0d that wanted a read, %0d without",
                        running, delay[1], stopped, delay[0]));
  endtask

  task automatic wait_read_errors(input int count, input int cap);
    int n;
    n = 0;
    while (sb.count_read_errors < count) begin
      @(posedge clk);
      n++;
      if (n > cap) begin
        sb.fail($sformatf("%0d read errors returned, expected %0d", sb.count_read_errors, count));
        return;
      end
    end
  endtask

  // Read errors of two slices wait behind a full event queue and leave in order
  task automatic event_order();
    int rings[$];
    int errors_before;
    sb.progress("read errors of slices 2 and 3 behind a full event queue");
    rings = '{50};
    table_for_rings(rings);
    ring_up(50, 7, 2, 64);
    ring_up(301, 6, 2, 0);
    ring_up(430, 6, 2, 0);
    evt_hold = 1'b1;
    for (int n = 0; n < 64; n++) sb.queue_frame(frame_to(50, 64, 0));
    wait_writebacks(50, 16, 3000);
    for (int n = 0; sb.ring_wb_inflight[50] > 0; n++) begin
      if (n > 2000) begin
        sb.fail("writeback responses of ring 50 never came");
        break;
      end
      @(posedge clk);
    end
    wait_cycles(10);
    if (sb.expected_events.size() != 16)
      sb.fail($sformatf("%0d events held, expected the 16 writebacks of ring 50", sb.expected_events.size()));
    errors_before = sb.count_read_errors;
    r_error_ring = 301;
    post(301, 4);
    wait_read_errors(errors_before + 1, 2000);
    wait_cycles(6);
    r_error_ring = 430;
    post(430, 4);
    wait_read_errors(errors_before + 2, 2000);
    wait_cycles(20);
    evt_hold = 1'b0;
    wait_idle(2000, "events after the hold");
    check_ring_registers(301, 1'b1);
    check_ring_registers(430, 1'b1);
    simple(OP_DISABLE, 301, 32'h0);
    simple(OP_DISABLE, 430, 32'h0);
    simple(OP_DISABLE, 50, 32'h0);
  endtask

  //--------------------------------------------------------------------------
  // disable: drain under traffic with slow reads, then a new base
  //--------------------------------------------------------------------------

  task automatic run_disable();
    int rings[$];
    int seq;
    int status;
    longint release_edge;
    longint step;
    int id;
    int read_mark;
    int write_mark;
    int wait_count;
    int latency_min;
    int latency_max;
    bit in_flight;
    sb.watchdog_cycles = 60000;
    apply_reset(5, 0.3);
    wait_cycles(3);
    rings = '{5, 133, 260, 6, 390, 391};
    write_key(MS_KEY);
    table_for_rings(rings);
    set_timeout(4096);
    r_latency_min = 300;
    r_latency_max = 300;
    b_latency_min = 4;
    b_latency_max = 4;

    sb.progress("rings up with read data delayed 300 cycles");
    ring_up(5, 6, 2, 64);
    ring_up(133, 6, 2, 64);
    ring_up(260, 6, 2, 64);
    wait_idle(2000, "first fetches");

    sb.progress("six frames to ring 5: one line written back, two completions open");
    for (int n = 0; n < 6; n++) begin
      sb.queue_frame(frame_to(5, 64 + 10 * n, 0));
      sb.queue_frame(frame_to(133 + 127 * (n % 2), 64, 0));
    end
    wait_idle(4000, "six frames");
    check_ring_registers(5, 1'b1);

    sb.progress("disable ring 5 under traffic with events held back");
    step = sb.cycle + 20;
    for (int n = 0; n < 24; n++) begin
      sb.queue_frame(frame_to(5, 64, step + 40 * n));
      sb.queue_frame(frame_to(133, 64, step + 40 * n + 13));
    end
    wait_cycles(160);
    evt_hold = 1'b1;
    seq = sb.submit(sb.new_request(OP_DISABLE, 5, 32'h0));
    wait_cycles(250);
    release_edge = sb.cycle;
    evt_hold = 1'b0;
    wait_answer(seq);
    sb.progress($sformatf("disable answered %0d cycles after events were released", sb.cycle - release_edge));
    wait_idle(6000, "traffic after the disable");

    sb.progress("ring 5 again with a new base");
    ring_up(5, 5, 3, 32);
    for (int n = 0; n < 10; n++) sb.queue_frame(frame_to(5, 100, 0));
    wait_idle(4000, "ring 5 after the new base");

    sb.progress("disable of ring 391 with a frame waiting for its descriptor");
    latency_min = r_latency_min;
    latency_max = r_latency_max;
    r_latency_min = 200;
    r_latency_max = 200;
    ring_up(391, 6, 2, 0);
    wait_idle(2000, "ring 391 set-up");

    // Post one descriptor and wait for its read to leave
    read_mark = sb.ring_read_count[391];
    post(391, 1);
    wait_count = 0;
    while (sb.ring_read_count[391] == read_mark && wait_count < 2000) begin
      @(posedge clk);
      wait_count++;
    end
    if (sb.ring_read_count[391] == read_mark) sb.fail("ring 391: no descriptor read after the doorbell");

    // Send one frame and let it reach its slice
    id = frame_to(391, 100, 0);
    sb.queue_frame(id);
    wait_accepted(id, 1000);
    wait_cycles(30);
    in_flight = r_active && r_current.ring == 391;
    foreach (r_list[i]) if (r_list[i].ring == 391) in_flight = 1'b1;
    if (!in_flight)
      sb.fail("ring 391: the descriptor read returned before the disable, so the case was not reached");

    // Disable with the frame still waiting
    sb.progress($sformatf("frame %0d accepted at cycle %0d waits, disabling ring 391", id, sb.frames[id].accept_edge));
    sb.frame_waiting[id] = 1'b1;
    write_mark = sb.data_writes_seen;
    simple(OP_DISABLE, 391, 32'h0);
    if (sb.data_writes_seen != write_mark)
      sb.fail($sformatf("ring 391: %0d data writes after the disable of a ring with a waiting frame",
                        sb.data_writes_seen - write_mark));
    if (sb.frames[id].fate != FATE_DISABLED)
      sb.fail($sformatf("frame %0d waiting at the disable of ring 391 ended with fate %0d, expected a drop as disabled",
                        id, sb.frames[id].fate));
    wait_idle(2000, "disable of ring 391");
    check_counters();
    check_ring_registers(391, 1'b1);
    r_latency_min = latency_min;
    r_latency_max = latency_max;

    sb.progress("disable with only a descriptor read in flight");
    ring_up_async(6, 6, 2, 16);
    wait_requests();
    simple(OP_DISABLE, 6, 32'h0);
    check_ring_registers(6, 1'b1);

    sb.progress("disable of a stopped-free idle ring and of a ring never enabled");
    simple(OP_DISABLE, 390, 32'h0);
    simple(OP_DISABLE, 260, 32'h0);
    r_latency_min = 6;
    r_latency_max = 6;
    drain_lines(4000);
    check_counters();
  endtask

  //--------------------------------------------------------------------------
  // reset: in every cycle of a frame and its writes, alone and with partners
  //--------------------------------------------------------------------------

  task automatic reset_probe();
    request_t q;
    flow_t flow;
    q = sb.new_request(OP_READ, REG_ID, 32'h0);
    q.read_kind = RK_VALUE;
    q.read_value = ID_VALUE;
    void'(sb.submit(q));
    flow = sb.random_flow($urandom_range(7, 0), 1, 1, 1'b0);
    sb.queue_frame(sb.build_frame(flow, 64 * $urandom_range(3, 1), 0));
  endtask

  task automatic run_reset();
    int ring;
    int ids[4];
    flow_t flow;
    longint trigger;
    int length;
    real phase;
    int iterations;
    int rings[$];
    sb.watchdog_cycles = 60000;
    iterations = 45;
    b_latency_min = 3;
    b_latency_max = 3;
    r_latency_min = 5;
    r_latency_max = 5;

    sb.progress("first reset at its minimum length from the start state");
    apply_reset(4, 0.35);
    wait_cycles(2);
    wait_idle(200, "start");
    reset_probe();
    wait_idle(400, "first transfers");
    check_counters();

    for (int k = 0; k < iterations; k++) begin
      partners_alone = k % 2;
      ring = 128 * (k % 4) + 9 + (k % 7);
      write_key(MS_KEY);
      write_table(ring / 4, identity_word(ring / 4));
      ring_up(ring, 4, 2, 16);
      wait_idle(500, "ring set-up");
      flow = sb.flow_to_ring(ring);
      for (int i = 0; i < 4; i++) begin
        ids[i] = sb.build_frame(flow, 100 + i, 0);
        sb.queue_frame(ids[i]);
      end
      wait_accepted(ids[0], 200);
      trigger = sb.frames[ids[0]].accept_edge + k;
      while (sb.cycle < trigger) @(posedge clk);
      phase = 0.2 + 0.25 * (k % 3);
      length = (k % 5 == 4) ? 4 + k % 3 : 4;
      #(phase * period_ns);
      rst_n = 1'b0;
      #(0.02);
      reset_probe();
      repeat (length) @(posedge clk);
      #(0.5 * period_ns);
      rst_n = 1'b1;
      wait_idle(600, $sformatf("transfers after reset %0d", k));
      check_counters();
      if (k % 8 == 0) sb.progress($sformatf("reset %0d cycles after the first beat, %0s", k,
                                         partners_alone ? "partners running" : "partners reset too"));
    end
    partners_alone = 1'b0;
    sb.progress($sformatf("first transfer at edge 3 after reset: receive %0d, requests %0d of %0d resets",
                       rx_edge3_count, cfg_edge3_count, resets_done));

    sb.progress("reset with scan_mode high, which bypasses the synchronizer");
    scan_mode = 1'b1;
    apply_reset(4, 0.4);
    wait_cycles(2);
    reset_probe();
    wait_idle(400, "transfers after the bypassed reset");
    check_counters();
    scan_mode = 1'b0;

    sb.progress("traffic after the last reset");
    rings = '{9, 200, 300, 450};
    setup_many(rings, 5, 4, 32);
    random_partners();
    for (int n = 0; n < 40; n++) sb.queue_frame(frame_to(rings[n % 4], random_length() % 700 + 1, 0));
    wait_idle(20000, "traffic after reset");
    default_partners();
    drain_lines(3000);
    check_counters();
  endtask

  //--------------------------------------------------------------------------
  // queue: back-to-back frames to one ring, then slow write responses
  //--------------------------------------------------------------------------

  task automatic run_queue();
    int rings[$];
    flow_t flows[int];
    flow_t flow;
    int latencies[3];
    int first_id;
    int last_id;
    int rate;
    real ring_rate;
    longint start_edge;
    sb.watchdog_cycles = 80000;
    apply_reset(5, 0.3);
    wait_cycles(3);
    latencies = '{1, 8, 32};
    write_key(MS_KEY);
    rings = '{77};
    table_for_rings(rings);
    set_timeout(4096);
    ring_up(77, 8, 1, 192);
    wait_idle(2000, "ring 77 set-up");
    flow = sb.flow_to_ring(77);
    sb.overdue_check = 1'b1;
    foreach (latencies[i]) begin
      b_latency_min = latencies[i];
      b_latency_max = latencies[i];
      sb.ring_rate_ring = 77;
      sb.ring_rate_frames = 0;
      sb.ring_rate_first = -1;
      for (int n = 0; n < 64; n++) sb.queue_frame(sb.build_frame(flow, 64, 0));
      wait_written_back(4000, "64 frames to ring 77");
      ring_rate = (sb.ring_rate_frames - 1) * 1000.0 / real'(sb.ring_rate_last - sb.ring_rate_first);
      sb.progress($sformatf("ring 77, write response delay %0d: %0d frames in %0d cycles, %0.1f frames per 1000 cycles",
                         latencies[i], sb.ring_rate_frames, sb.ring_rate_last - sb.ring_rate_first, ring_rate));
      if (sb.ring_rate_frames != 64) sb.fail($sformatf("ring 77: %0d frames written, expected 64", sb.ring_rate_frames));
      if (ring_rate < 249.999)
        sb.fail($sformatf("ring 77 with write response delay %0d: %0.1f frames per 1000 cycles, expected at least 250",
                       latencies[i], ring_rate));
    end
    sb.ring_rate_ring = -1;
    check_ring_registers(77, 1'b1);

    sb.progress("workload with write responses delayed 300 cycles, 128 rings");
    rings.delete();
    for (int s = 0; s < SLICES; s++) begin
      for (int k = 0; k < 32; k++) rings.push_back(128 * s + 96 + k);
    end
    table_for_rings(rings);
    foreach (rings[i]) ring_up_async(rings[i], 4, 1, 16);
    wait_requests();
    wait_fetched(rings, 4000);
    wait_idle(4000, "ring set-up");
    foreach (rings[i]) flows[rings[i] - 96] = sb.flow_to_ring(rings[i]);
    b_latency_min = 300;
    b_latency_max = 300;
    sb.overdue_check = 1'b0;
    sb.overdue_margin = 400;
    queue_spread(8, 32, 64, flows, first_id, last_id);
    sb.measure_first_id = first_id;
    sb.measure_last_id = last_id;
    wait_accepted(first_id, 1000);
    start_edge = sb.frames[first_id].accept_edge;
    wait_written_back(30000, "slow write responses");
    rate = rate_per_kcycle(last_id - first_id + 1, sb.measure_last_w - start_edge);
    $display("FIGURE frames_per_kcycle_slow_b %0d", rate);
    b_latency_min = 2;
    b_latency_max = 2;
    check_counters();
  endtask

  //--------------------------------------------------------------------------
  // mixed: random traffic, random back-pressure, requests meeting frames
  //--------------------------------------------------------------------------

  task automatic run_mixed();
    int rings[$];
    logic [63:0] entries;
    flow_t flow;
    int word;
    int lane;
    int status;
    request_t q;
    sb.watchdog_cycles = 80000;
    apply_reset(5, 0.3);
    wait_cycles(3);
    for (int s = 0; s < SLICES; s++) begin
      for (int k = 0; k < 4; k++) rings.push_back(128 * s + 32 * k + $urandom_range(31, 0));
    end
    write_key(MS_KEY);
    for (int w = 0; w < 256; w++) begin
      for (int l = 0; l < 4; l++) begin
        entries[16 * l +: 16] = ($urandom_range(20, 0) == 0) ? 16'd600 : 16'(rings[$urandom_range(15, 0)]);
      end
      void'(sb.submit(table_request(w, entries)));
    end
    wait_requests();
    foreach (rings[i]) begin
      if (!sb.ring_configured[rings[i]]) begin
        ring_up_async(rings[i], $urandom_range(8, 6), $urandom_range(40, 1), 0);
      end
    end
    wait_requests();
    foreach (rings[i]) begin
      if (sb.host_tail[rings[i]] == 0) begin
        sb.host_post(rings[i], sb.ring_size(rings[i]));
        void'(sb.submit(sb.new_request(OP_DOORBELL, rings[i], 32'(sb.host_tail[rings[i]]))));
        sb.ring_repost[rings[i]] = 1'b1;
      end
    end
    wait_requests();
    random_partners();
    set_timeout($urandom_range(400, 60));

    sb.progress("random frames over 16 rings");
    for (int n = 0; n < 260; n++) begin
      flow = sb.random_flow($urandom_range(7, 0), $urandom_range(3, 0), $urandom_range(3, 0), $urandom_range(1, 0));
      sb.queue_frame(sb.build_frame(flow, random_length() % 2500 + 1, 0));
      if (n == 120) begin
        word = $urandom_range(255, 0);
        sb.meet_table_index = word;
        sb.meet_table_value = sb.table_word[word];
        lane = $urandom_range(3, 0);
        sb.meet_table_value[16 * lane +: 16] = 16'(rings[$urandom_range(15, 0)]);
        sb.meet_table = 1'b1;
      end
    end
    wait_cycles(400);
    q = sb.new_request(OP_READ, REG_ID, 32'h0);
    q.read_kind = RK_VALUE;
    q.read_value = ID_VALUE;
    void'(sb.submit(q));
    void'(sb.submit(table_request(sb.meet_table_index, sb.meet_table_value)));
    void'(sb.submit(sb.new_request(OP_READ, REG_TIMEOUT, 32'h0)));
    wait_idle(60000, "random frames");
    default_partners();
    drain_lines(6000);
    check_counters();
    check_ring_registers(rings[0], 1'b1);
    check_ring_registers(rings[15], 1'b1);
  endtask

  //--------------------------------------------------------------------------
  // Shared helpers of the ring-slice and issuer runs
  //--------------------------------------------------------------------------

  // Buffers that no data write may reach, and a ring that may read no line
  bit watch_buffer[logic [63:0]];
  int watch_writes = 0;
  longint watch_first_edge = -1;
  logic [63:0] watch_first_address = '0;
  string watch_what = "";
  bit watch_reported = 1'b0;
  int read_watch_ring = -1;
  longint read_watch_after = 0;
  string read_watch_what = "";
  bit read_watch_reported = 1'b0;

  always @(posedge clk) begin
    if (reset_seen && rst_n && m_axi_awvalid && m_axi_awready && watch_buffer.num() > 0) begin
      if (watch_buffer.exists({m_axi_awaddr[63:16], 16'h0})) begin
        if (watch_writes == 0) begin
          watch_first_edge = sb.cycle;
          watch_first_address = m_axi_awaddr;
        end
        watch_writes++;
      end
    end
  end

  // Report the first watched address while it is still on the channel
  always @(negedge clk) begin
    int r;
    int gen;
    if (reset_seen && rst_n && m_axi_awvalid && watch_buffer.num() > 0 && !watch_reported) begin
      if (watch_buffer.exists({m_axi_awaddr[63:16], 16'h0})) begin
        watch_reported = 1'b1;
        sb.fail($sformatf("%0s: data write to %016h at cycle %0d", watch_what, m_axi_awaddr, sb.cycle));
      end
    end
    if (reset_seen && rst_n && m_axi_arvalid && read_watch_ring >= 0 && !read_watch_reported &&
        sb.cycle > read_watch_after) begin
      if (sb.ring_of_address(m_axi_araddr, r, gen) && r == read_watch_ring) begin
        read_watch_reported = 1'b1;
        sb.fail($sformatf("%0s: descriptor read of %016h at cycle %0d", read_watch_what, m_axi_araddr, sb.cycle));
      end
    end
  end

  function automatic void watch_clear();
    watch_buffer.delete();
    watch_writes = 0;
    watch_first_edge = -1;
    watch_reported = 1'b0;
  endfunction

  // Watch the buffers posted on a ring from the given position on
  function automatic void watch_posted(input int r, input int from);
    for (int i = from; i < sb.ring_posted[r].size(); i++) watch_buffer[sb.ring_posted[r][i]] = 1'b1;
  endfunction

  // Return the reads that the host holds back
  function automatic void release_held_reads();
    foreach (r_list[i]) begin
      if (r_list[i].due > sb.cycle + 100000) r_list[i].due = sb.cycle;
    end
  endfunction

  task automatic read_pointers(input int r, output logic [63:0] value);
    request_t q;
    int seq;
    q = sb.new_request(OP_READ, REG_RING_POINTERS + r, 32'h0);
    seq = sb.submit(q);
    wait_answer(seq);
    value = sb.answer_data.exists(seq) ? sb.answer_data[seq] : 64'h0;
  endtask

  //--------------------------------------------------------------------------
  // drain_queued: frames queued in the slice across a disable and an enable
  //--------------------------------------------------------------------------

  // Send the enable of a disabled ring and a doorbell of n new descriptors, and watch their buffers
  function automatic void enable_watched(input int r, input int n);
    sb.host_tail[r] = 0;
    void'(sb.submit(sb.new_request(OP_ENABLE, r, 32'h0)));
    sb.host_post(r, n);
    watch_clear();
    watch_posted(r, 0);
    watch_what = $sformatf("ring %0d: a frame that arrived before the disable is written into a buffer posted after the enable",
                           r);
    void'(sb.submit(sb.new_request(OP_DOORBELL, r, 32'(sb.host_tail[r]))));
  endfunction

  // Check that frames which arrived before the disable reached no buffer of the new enable
  task automatic check_queued_frames(input int r, input int ids[$], input string what);
    int written;
    int dropped;
    written = 0;
    dropped = 0;
    if (watch_writes > 0)
      sb.fail($sformatf("ring %0d: %0d data writes into buffers posted after the enable (first to %016h at cycle %0d), with no frame sent since the disable; frames that arrived before the disable were written into the new enable (%s)",
                        r, watch_writes, watch_first_address, watch_first_edge, what));
    foreach (ids[i]) begin
      if (sb.frames[ids[i]].fate == FATE_WRITE) written++;
      else if (sb.frames[ids[i]].fate == FATE_DISABLED) dropped++;
      else sb.fail($sformatf("frame %0d to ring %0d, accepted before the disable, ended with fate %0d", ids[i], r,
                             sb.frames[ids[i]].fate));
    end
    sb.progress($sformatf("%s: %0d frames written before the disable, %0d dropped as disabled, %0d writes into the new enable",
                          what, written, dropped, watch_writes));
    watch_clear();
  endtask

  task automatic run_drain_queued();
    int rings[$];
    int ring_a;
    int ring_r;
    int id_a;
    int ids[$];
    int seq;
    int mark;
    int waited;
    int count;
    int length;
    bit held;
    sb.watchdog_cycles = 40000;
    apply_reset(5, 0.3);
    wait_cycles(3);
    ring_a = 20;
    ring_r = 21;
    rings = '{20, 21};
    write_key(MS_KEY);
    table_for_rings(rings);
    set_timeout(0);
    ring_up(ring_r, 5, 1, 32);
    ring_up(ring_a, 6, 1, 0);
    wait_idle(2000, "ring set-up");

    sb.progress("ring 20 waits for a held descriptor line, four frames of ring 21 queue behind it");
    r_latency_min = 1000000;
    r_latency_max = 1000000;
    mark = sb.ring_read_count[ring_a];
    post(ring_a, 1);
    wait_read_of(ring_a, mark, 200);
    r_latency_min = 6;
    r_latency_max = 6;
    held = 1'b1;
    count = sb.data_writes_seen;
    id_a = frame_to(ring_a, 64, 0);
    sb.queue_frame(id_a);
    for (int n = 0; n < 4; n++) begin
      ids.push_back(frame_to(ring_r, 64, 0));
      sb.queue_frame(ids[n]);
    end
    wait_accepted(ids[3], 200);
    wait_cycles(60);
    if (sb.data_writes_seen != count || sb.frames[id_a].fate >= 0)
      sb.fail("ring 20: its frame did not wait for the held line, so the case was not reached");

    // Disable ring 21, whose response may wait until its frames are dropped
    sb.progress("disable of ring 21 with its four frames queued behind ring 20");
    seq = sb.submit(sb.new_request(OP_DISABLE, ring_r, 32'h0));
    waited = 0;
    while (!sb.answer_status.exists(seq) && waited < 300) begin
      @(posedge clk);
      waited++;
    end
    if (!sb.answer_status.exists(seq)) begin
      sb.progress("disable not answered while the frames wait; host memory returns ring 20's line");
      release_held_reads();
      held = 1'b0;
      wait_answer(seq);
    end else begin
      sb.progress($sformatf("disable answered %0d cycles after it was sent", waited));
    end

    // Enable with 32 new descriptors and return ring 20's line once the block
    // reads the new line. The enable may wait for the queued frames, which
    // wait for that line, so the line also returns after 300 cycles without it.
    mark = sb.ring_read_count[ring_r];
    enable_watched(ring_r, 32);
    if (held) begin
      waited = 0;
      while (sb.ring_read_count[ring_r] == mark && waited < 300) begin
        @(posedge clk);
        waited++;
      end
      wait_cycles(10);
      if (sb.ring_read_count[ring_r] != mark)
        sb.progress("ring 21 enabled and its new line read; host memory returns ring 20's line");
      else
        sb.progress("no read of ring 21 within 300 cycles of its enable; host memory returns ring 20's line");
      release_held_reads();
    end
    wait_requests();
    wait_idle(3000, "frames after ring 20's line returned");
    wait_cycles(150);
    wait_idle(3000, "frames after ring 20's line returned");
    check_queued_frames(ring_r, ids, "frames queued behind a waiting frame");
    check_counters();
    check_ring_registers(ring_r, 1'b1);

    // Streams of frames to ring 21 meet a disable and an enable at once
    for (int round = 0; round < 2; round++) begin
      count = (round == 0) ? 24 : 30;
      length = (round == 0) ? 64 : 128;
      sb.progress($sformatf("stream of %0d frames of %0d bytes to ring 21, then a disable and an enable at once", count,
                            length));
      ids.delete();
      for (int n = 0; n < count; n++) begin
        ids.push_back(frame_to(ring_r, length, 0));
        sb.queue_frame(ids[n]);
      end
      wait_accepted(ids[count - 1], 2000);
      simple(OP_DISABLE, ring_r, 32'h0);
      enable_watched(ring_r, 32);
      wait_requests();
      wait_idle(3000, "stream after the enable");
      wait_cycles(150);
      wait_idle(3000, "stream after the enable");
      check_queued_frames(ring_r, ids, $sformatf("stream %0d", round + 1));
    end
    drain_lines(3000);
    check_counters();
    check_ring_registers(ring_r, 1'b1);
  endtask

  //--------------------------------------------------------------------------
  // error_waiting_line: a write error while the ring's line waits for the queue
  //--------------------------------------------------------------------------

  // Fill the writeback queue with full lines of other rings and read out the
  // line of ring e behind them, with every write response held. Only slot 3 of
  // each other line is written in the hold, since the issuer keeps at most 34
  // frames open. Answer the first write of ring e with an error alone, and
  // hold the rest for 20 cycles. Mode 0 leaves the ring enabled, mode 1
  // disables it after the error and mode 2 before the error.
  task automatic error_waiting_line(input int e, input int fill[$], input int mode);
    string what;
    int ids[4];
    int mark;
    int seq;
    int waited;
    int writebacks_before;
    int flagged_before;
    longint error_edge;
    what = (mode == 0) ? "ring enabled" : (mode == 1) ? "disable after the error" : "error during the drain";
    sb.progress($sformatf("ring %0d: write error while its line waits for room in the writeback queue, %0s", e, what));
    ring_up(e, 6, 2, 16);
    writebacks_before = sb.ring_writebacks[e];
    flagged_before = sb.ring_werr_writebacks[e];

    // Open three slots of every other line
    for (int k = 0; k < 3; k++) begin
      foreach (fill[i]) sb.queue_frame(frame_to(fill[i], 64, 0));
    end
    wait_idle(2000, "three slots of the other lines");

    // Three frames of ring e, then complete the other lines
    b_valid_pct = 0;
    mark = sb.data_writes_seen;
    for (int k = 0; k < 3; k++) begin
      ids[k] = frame_to(e, 64, 0);
      sb.queue_frame(ids[k]);
    end
    foreach (fill[i]) sb.queue_frame(frame_to(fill[i], 64, 0));
    wait_data_writes(mark + 3 + fill.size(), 1000);
    wait_cycles(30);

    // Complete the line of ring e, which the slice reads out while the queue is full
    ids[3] = frame_to(e, 64, 0);
    sb.queue_frame(ids[3]);
    wait_data_writes(mark + 4 + fill.size(), 500);
    wait_cycles(30);
    if (mode == 2) begin
      seq = sb.submit(sb.new_request(OP_DISABLE, e, 32'h0));
      wait_cycles(20);
    end

    // Answer the first frame's write with an error and hold the later responses
    fail_held_write(ids[0], 0);
    b_valid_pct = 100;
    waited = 0;
    while (!sb.ring_werr[e] && waited < 300) begin
      @(posedge clk);
      waited++;
    end
    b_valid_pct = 0;
    error_edge = sb.cycle;
    if (!sb.ring_werr[e]) sb.fail($sformatf("ring %0d: the failed write was never answered", e));
    if (mode == 1) seq = sb.submit(sb.new_request(OP_DISABLE, e, 32'h0));
    wait_cycles(20);
    if (sb.ring_writebacks[e] != writebacks_before)
      sb.fail($sformatf("ring %0d: written back while the responses were held, so the case was not reached", e));
    b_valid_pct = 100;
    if (mode != 0) wait_answer(seq);
    wait_written_back(3000, $sformatf("ring %0d after the write error", e));

    // Every writeback of the ring after the error carries the error bit
    if (sb.ring_writebacks[e] == writebacks_before)
      sb.fail($sformatf("ring %0d: no writeback of the frame whose write failed", e));
    else if (sb.ring_werr_writebacks[e] - flagged_before != sb.ring_writebacks[e] - writebacks_before)
      sb.fail($sformatf("ring %0d: %0d of %0d writebacks that left after its write error carry the write error bit (%0s)",
                        e, sb.ring_werr_writebacks[e] - flagged_before, sb.ring_writebacks[e] - writebacks_before,
                        what));
    sb.progress($sformatf("ring %0d: %0d of %0d writebacks after the error carry the write error bit", e,
                          sb.ring_werr_writebacks[e] - flagged_before, sb.ring_writebacks[e] - writebacks_before));
    if (mode == 0) begin
      check_ring_registers(e, 1'b1);
      simple(OP_DISABLE, e, 32'h0);
    end
  endtask

  task automatic run_error_waiting_line();
    int rings[$];
    int fill[$];
    sb.watchdog_cycles = 30000;
    apply_reset(5, 0.3);
    wait_cycles(3);
    fill = '{160, 161, 162, 163, 290, 291, 420, 421};
    rings = fill;
    rings.push_back(53);
    write_key(MS_KEY);
    table_for_rings(rings);
    foreach (fill[i]) ring_up_async(fill[i], 6, 2, 16);
    wait_requests();
    wait_fetched(fill, 4000);
    wait_idle(2000, "ring set-up");
    set_timeout(0);
    for (int mode = 0; mode < 3; mode++) error_waiting_line(53, fill, mode);
    drain_lines(3000);
    check_counters();
  endtask

  //--------------------------------------------------------------------------
  // error_event_held: a write error answered while its event has no room
  //--------------------------------------------------------------------------

  // Send frames to ring y one at a time with events held, each written back
  // alone, until count writeback responses are taken or one is not
  task automatic fill_events(input int y, input int count, output int taken);
    int mark;
    int waited;
    taken = 0;
    for (int k = 0; k < count; k++) begin
      mark = sb.ring_writebacks[y];
      sb.queue_frame(frame_to(y, 64, 0));
      waited = 0;
      while ((sb.ring_writebacks[y] == mark || sb.ring_wb_inflight[y] > 0) && waited < 300) begin
        @(posedge clk);
        waited++;
      end
      if (sb.ring_writebacks[y] == mark || sb.ring_wb_inflight[y] > 0) return;
      taken++;
    end
  endtask

  task automatic run_error_event_held();
    int rings[$];
    int x;
    int y;
    int id;
    int taken;
    int room;
    int reads_before;
    int waited;
    longint error_edge;
    longint late_read;
    request_t q;
    int status;
    sb.watchdog_cycles = 30000;
    apply_reset(5, 0.3);
    wait_cycles(3);
    x = 405;
    y = 150;
    rings = '{405, 150};
    write_key(MS_KEY);
    table_for_rings(rings);
    set_timeout(8);
    ring_up(y, 7, 2, 120);

    // Count the writeback events that the block holds before write responses stop
    sb.progress("events held: writebacks of ring 150 one at a time until the write responses stop");
    evt_hold = 1'b1;
    fill_events(y, 40, taken);
    if (taken >= 40) sb.fail("40 writebacks with events held and the write responses never stopped");
    room = taken - 1;
    sb.progress($sformatf("%0d writeback responses taken, so the block holds %0d events", taken, room));
    evt_hold = 1'b0;
    wait_idle(3000, "events after the count");

    // Fill the event path exactly, then fail a data write of ring 405
    ring_up(x, 6, 2, 12);
    wait_idle(1000, "ring 405 set-up");
    watch_clear();
    watch_posted(x, 1);
    watch_what = "ring 405: a frame accepted after its write error was answered is written, with the error's event waiting for room";
    sb.progress($sformatf("events held again with %0d writebacks, then a data write of ring 405 answered with SLVERR", room));
    evt_hold = 1'b1;
    fill_events(y, room, taken);
    if (taken != room) sb.fail($sformatf("%0d writeback responses taken with events held, %0d before", taken, room));
    reads_before = sb.ring_read_count[x];
    id = frame_to(x, 64, 0);
    b_error_frame = id;
    b_error_beat = 0;
    sb.queue_frame(id);
    waited = 0;
    while (!sb.ring_werr[x] && waited < 300) begin
      @(posedge clk);
      waited++;
    end
    error_edge = sb.cycle;
    if (!sb.ring_werr[x]) sb.fail("ring 405: the failed write was never answered");

    // Frames and reads of the ring after the response was taken
    reads_before = sb.ring_read_count[x];
    read_watch_ring = x;
    read_watch_after = error_edge + 8;
    read_watch_what = "ring 405: read more than 8 cycles after its write error was answered, with the error's event waiting for room";
    for (int n = 0; n < 8; n++) sb.queue_frame(frame_to(x, 64, 0));
    late_read = -1;
    for (int n = 0; n < 400; n++) begin
      @(posedge clk);
      if (late_read < 0 && sb.ring_read_count[x] != reads_before && sb.ring_read_edge[x] > error_edge + 8)
        late_read = sb.ring_read_edge[x];
    end
    if (late_read >= 0)
      sb.fail($sformatf("ring 405: descriptor read %0d cycles after its write error was answered, with the error's event waiting for room",
                        late_read - error_edge));
    if (watch_writes > 0)
      sb.fail($sformatf("ring 405: %0d data writes of frames accepted after its write error was answered, the first %0d cycles after the response, with the error's event waiting for room",
                        watch_writes, watch_first_edge - error_edge));
    sb.progress($sformatf("ring 405 after the error with events held: %0d reads, %0d data writes of later frames",
                          sb.ring_read_count[x] - reads_before, watch_writes));
    // Read the state alone, since the writeback pointer has moved past a line that still waits
    q = sb.new_request(OP_READ, REG_RING_STATE + x, 32'h0);
    q.read_kind = RK_STATE;
    q.strict_state = 1'b0;
    request(q, status);
    watch_clear();
    read_watch_ring = -1;

    sb.progress("events released");
    evt_hold = 1'b0;
    wait_idle(4000, "events after the release");
    drain_lines(3000);
    check_ring_registers(x, 1'b1);
    simple(OP_DISABLE, x, 32'h0);
    check_counters();
  endtask

  //--------------------------------------------------------------------------
  // read_error_bit: a descriptor read error is no write error
  //--------------------------------------------------------------------------

  // Fail the ring's next descriptor read and wait for its error
  task automatic fail_next_read(input int r, input int count, output longint error_edge);
    int errors_before;
    errors_before = sb.count_read_errors;
    r_error_ring = r;
    post(r, count);
    wait_read_errors(errors_before + 1, 1000);
    error_edge = sb.cycle;
  endtask

  task automatic check_no_error_bit(input int r, input int writebacks_before, input int flagged_before,
                                    input string what);
    if (sb.ring_writebacks[r] == writebacks_before)
      sb.fail($sformatf("ring %0d: no writeback %0s", r, what));
    else if (sb.ring_werr_writebacks[r] != flagged_before)
      sb.fail($sformatf("ring %0d: %0d of %0d writebacks %0s carry the write error bit, and no write of the ring failed",
                        r, sb.ring_werr_writebacks[r] - flagged_before, sb.ring_writebacks[r] - writebacks_before, what));
    sb.progress($sformatf("ring %0d: %0d writebacks %0s, %0d with the write error bit", r,
                          sb.ring_writebacks[r] - writebacks_before, what, sb.ring_werr_writebacks[r] - flagged_before));
  endtask

  task automatic run_read_error_bit();
    int rings[$];
    int x;
    int id;
    int writebacks_before;
    int flagged_before;
    longint error_edge;
    sb.watchdog_cycles = 30000;
    apply_reset(5, 0.3);
    wait_cycles(3);
    x = 300;
    rings = '{300};
    write_key(MS_KEY);
    table_for_rings(rings);

    sb.progress("ring 300: two completions open, the next descriptor read fails, then a disable");
    set_timeout(0);
    ring_up(x, 6, 2, 4);
    for (int n = 0; n < 2; n++) sb.queue_frame(frame_to(x, 64, 0));
    wait_idle(1000, "two frames");
    writebacks_before = sb.ring_writebacks[x];
    flagged_before = sb.ring_werr_writebacks[x];
    fail_next_read(x, 4, error_edge);
    wait_idle(1000, "read error");
    check_ring_registers(x, 1'b1);
    simple(OP_DISABLE, x, 32'h0);
    check_no_error_bit(x, writebacks_before, flagged_before, "of the drain after a read error");

    sb.progress("ring 300: three completions open, the next read fails, then the timeout writes them back");
    ring_up(x, 6, 2, 4);
    for (int n = 0; n < 3; n++) sb.queue_frame(frame_to(x, 64, 0));
    wait_idle(1000, "three frames");
    writebacks_before = sb.ring_writebacks[x];
    flagged_before = sb.ring_werr_writebacks[x];
    fail_next_read(x, 4, error_edge);
    wait_idle(1000, "read error");
    set_timeout(64);
    wait_written_back(1000, "stopped ring's line");
    check_no_error_bit(x, writebacks_before, flagged_before, "by the timeout after a read error");
    set_timeout(0);
    simple(OP_DISABLE, x, 32'h0);

    sb.progress("ring 300: a long frame that started before the read error completes the line");
    ring_up(x, 6, 64, 4);
    for (int n = 0; n < 3; n++) sb.queue_frame(frame_to(x, 64, 0));
    wait_idle(1000, "three frames");
    writebacks_before = sb.ring_writebacks[x];
    flagged_before = sb.ring_werr_writebacks[x];
    r_latency_min = 20;
    r_latency_max = 20;
    id = frame_to(x, 4000, 0);
    sb.queue_frame(id);
    fail_next_read(x, 4, error_edge);
    r_latency_min = 6;
    r_latency_max = 6;
    if (sb.ring_writebacks[x] != writebacks_before)
      sb.fail("ring 300: the line was written back before the read error, so the case was not reached");
    wait_idle(2000, "long frame");
    if (sb.frames[id].fate != FATE_WRITE || sb.frames[id].aw_first_edge >= error_edge)
      sb.fail("ring 300: the long frame did not start before the read error, so the case was not reached");
    wait_written_back(1000, "full line");
    check_no_error_bit(x, writebacks_before, flagged_before, "of a line completed after a read error");
    simple(OP_DISABLE, x, 32'h0);
    check_counters();
  endtask

  //--------------------------------------------------------------------------
  // prefetch_doorbell: a doorbell while the ring's read waits for the channel
  //--------------------------------------------------------------------------

  // With every read returned, the ring's cache holds four descriptors or all posted ones
  task automatic check_prefetched(input int r, input string what);
    logic [63:0] value;
    int head;
    int fetch;
    int tail;
    int expected;
    read_pointers(r, value);
    head = value[15:0];
    fetch = value[31:16];
    tail = value[47:32];
    expected = sb.wrap16(head + ((sb.wrap16(tail - head) < 4) ? sb.wrap16(tail - head) : 4));
    if (fetch != expected)
      sb.fail($sformatf("ring %0d reads head %0d fetch %0d tail %0d with no read in flight; no read of count %0d followed (%0s)",
                        r, head, fetch, tail, fetch, what));
  endtask

  task automatic run_prefetch_doorbell();
    int rings[$];
    int p;
    int mark;
    int posted;
    int second;
    int gap;
    longint start;
    sb.watchdog_cycles = 40000;
    apply_reset(5, 0.3);
    wait_cycles(3);
    p = 128;
    rings = '{128, 129, 256, 384};
    write_key(MS_KEY);
    table_for_rings(rings);
    set_timeout(16);
    ring_up(p, 4, 2, 0);
    ring_up(129, 6, 2, 0);
    ring_up(256, 6, 2, 0);
    ring_up(384, 6, 2, 0);
    wait_idle(1000, "ring set-up");

    // Second doorbell while the first read waits for m_axi_arready
    for (int variant = 0; variant < 3; variant++) begin
      sb.progress($sformatf("ring 128: doorbell while its read waits for the read channel%0s",
                            (variant == 0) ? "" : (variant == 1) ? ", behind a read of ring 129" : ", behind a read of ring 256"));
      ar_ready_pct = 0;
      if (variant == 1) post(129, 1);
      if (variant == 2) post(256, 1);
      mark = sb.ring_read_count[p];
      post(p, 1);
      wait_cycles(8);
      post(p, 1);
      if (sb.ring_read_count[p] != mark) sb.fail("ring 128: read taken before the second doorbell, so the case was not reached");
      wait_cycles(8);
      ar_ready_pct = 100;
      wait_idle(1000, "reads after the doorbells");
      wait_cycles(50);
      check_prefetched(p, $sformatf("second doorbell while the read waited, case %0d", variant + 1));
      for (int n = 0; n < 2; n++) sb.queue_frame(frame_to(p, 64, 0));
      if (variant == 1) sb.queue_frame(frame_to(129, 64, 0));
      if (variant == 2) sb.queue_frame(frame_to(256, 64, 0));
      wait_written_back(2000, "frames of ring 128");
    end

    // A frame launches the ring's read while a check of the ring waits for the
    // slice's fetch register, which the held reads of slices 2 and 3 keep busy
    sb.progress("ring 128: a frame meets a doorbell with the read channel held, a second doorbell follows; 24 timings");
    post(p, 1);
    wait_idle(1000, "one descriptor cached");
    wait_cycles(30);
    check_prefetched(p, "one descriptor cached");
    for (int offset = -16; offset < 8; offset++) begin
      ar_ready_pct = 0;
      post(256, 1);
      post(384, 1);
      start = sb.cycle;
      sb.queue_frame(frame_to(p, 64, start + 30));
      while (sb.cycle < start + 30 + offset) @(posedge clk);
      sb.host_post(p, 1);
      void'(sb.submit(sb.new_request(OP_DOORBELL, p, 32'(sb.host_tail[p]))));
      while (sb.cycle < start + 50) @(posedge clk);
      post(p, 1);
      wait_cycles(10);
      ar_ready_pct = 100;
      wait_idle(1000, "reads after the doorbells");
      wait_cycles(50);
      check_prefetched(p, $sformatf("first doorbell sent %0d cycles after the frame's first beat, second while the read waited",
                                    offset));
      sb.queue_frame(frame_to(p, 64, 0));
      sb.queue_frame(frame_to(256, 64, 0));
      sb.queue_frame(frame_to(384, 64, 0));
      wait_written_back(2000, "frames of the timing");
    end

    // One or two descriptors at a time with m_axi_arready often low
    sb.progress("ring 128: 16 rounds of doorbells one or two at a time, read channel often not ready");
    sb.queue_frame(frame_to(p, 64, 0));
    wait_written_back(2000, "frames of ring 128");
    r_latency_min = 4;
    r_latency_max = 20;
    for (int round = 0; round < 16; round++) begin
      ar_ready_pct = 30;
      posted = $urandom_range(2, 1);
      second = $urandom_range(2, 1);
      gap = $urandom_range(16, 0);
      if (round % 3 == 1) post(129, 1);
      post(p, posted);
      wait_cycles(gap);
      post(p, second);
      wait_cycles($urandom_range(12, 0));
      ar_ready_pct = 100;
      wait_idle(1000, "reads of the round");
      wait_cycles(50);
      check_prefetched(p, $sformatf("round %0d, %0d then %0d posted %0d cycles apart", round, posted, second, gap));
      for (int n = 0; n < posted + second; n++) sb.queue_frame(frame_to(p, 64, 0));
      if (round % 3 == 1) sb.queue_frame(frame_to(129, 64, 0));
      wait_written_back(2000, "frames of the round");
    end
    r_latency_min = 6;
    r_latency_max = 6;
    check_counters();
  endtask

  // A write error marks the writebacks of its own ring and of no other ring
  task automatic run_error_other_rings();
    flow_t flows[int];
    int failed[SLICES];
    int id;
    int base;
    int first_id;
    int last_id;
    sb.watchdog_cycles = 80000;
    apply_reset(5, 0.3);
    wait_cycles(3);
    sb.progress("512 rings up, timeout 64");
    all_rings_up(1, 16);
    set_timeout(64);
    for (int r = 0; r < RINGS; r++) flows[r] = sb.flow_to_ring(r);

    // Fail the first data write of one ring in each slice
    base = sb.events_by_kind[2];
    for (int k = 0; k < SLICES; k++) begin
      failed[k] = 128 * k + 17 + 31 * k;
      sb.progress($sformatf("data write of ring %0d answered with an error", failed[k]));
      id = frame_to(failed[k], 64, 0);
      b_error_frame = id;
      b_error_beat = 0;
      sb.queue_frame(id);
      wait_event_kind(2, base + k + 1, 2000);
    end
    wait_written_back(4000, "lines of the failed rings");

    // Fill one line of every ring, so that every ring of a slice writes back
    // after its slice has seen another ring's error
    sb.progress("four frames to every ring; only the failed rings' completions may carry the write error bit");
    queue_spread(4, 128, 64, flows, first_id, last_id);
    wait_written_back(60000, "a line of every ring");
    check_counters();
  endtask

  //--------------------------------------------------------------------------
  // error_pair: a write error of another ring follows closely
  //--------------------------------------------------------------------------

  // Ring a has `opened` completions waiting when a frame of ring a and one of
  // ring b arrive back to back. Both data writes are answered with SLVERR, ring
  // b's `gap` cycles after ring a's, and the first `latency` cycles after its
  // write. The writeback that carries ring a's failed frame (its full line, or
  // with a partial line the disable's drain) must carry the write error bit, as
  // must every later writeback of the ring. Mode 1 holds the events, and mode 2
  // sends a third frame of ring a right behind, into the next line.
  task automatic error_pair(input int a, input int b, input int gap, input int latency, input int opened,
                            input int mode);
    string what;
    int ids[3];
    frame_t failed;
    int writebacks_before;
    int flagged_before;
    int waited;
    longint measured;
    longint lead;
    what = $sformatf("ring %0d failing %0d %0s after ring %0d, %0s", b, gap, (gap == 1) ? "cycle" : "cycles", a,
                     (opened == 3) ? "line completed by the failed frame" : "partial line drained by a disable");
    if (mode == 1) what = {what, ", events held"};
    if (mode == 2) what = {what, ", a later frame into the next line"};
    sb.progress($sformatf("ring %0d: write error, then %0s", a, what));
    ring_up(a, 6, 2, 16);
    ring_up(b, 6, 2, 16);

    // Open the line of ring a
    for (int k = 0; k < opened; k++) sb.queue_frame(frame_to(a, 64, 0));
    wait_idle(1000, $sformatf("first frames of ring %0d", a));
    if (sb.ring_completions[a].size() != opened)
      sb.fail($sformatf("ring %0d: %0d completions wait, expected %0d, so the case was not reached", a,
                        sb.ring_completions[a].size(), opened));
    writebacks_before = sb.ring_writebacks[a];
    flagged_before = sb.ring_werr_writebacks[a];

    // Send both frames back to back and fail both writes
    ids[0] = frame_to(a, 64, 0);
    ids[1] = frame_to(b, 64, 0);
    ids[2] = frame_to(a, 64, 0);
    b_error_frame = ids[0];
    b_error_beat = 0;
    b_next_error_frame = ids[1];
    b_next_error_gap = gap;
    b_latency_min = latency;
    b_latency_max = latency + ((latency == 3) ? 1 : 0);
    evt_hold = (mode == 1);
    sb.queue_frame(ids[0]);
    sb.queue_frame(ids[1]);
    if (mode == 2) sb.queue_frame(ids[2]);
    waited = 0;
    while (!(sb.ring_werr[a] && sb.ring_werr[b]) && waited < 500) begin
      @(posedge clk);
      waited++;
    end
    if (!sb.ring_werr[a] || !sb.ring_werr[b]) begin
      sb.fail($sformatf("ring %0d or %0d: a failed write was never answered", a, b));
    end else begin
      measured = sb.ring_werr_edge[b] - sb.ring_werr_edge[a];
      if (measured != gap)
        sb.fail($sformatf("ring %0d's error answered %0d cycles after ring %0d's, not %0d, so the case was not reached",
                          b, measured, a, gap));
    end
    if (mode == 1) begin
      wait_cycles(40);
      evt_hold = 1'b0;
    end
    wait_idle(1000, $sformatf("write errors of rings %0d and %0d", a, b));
    b_latency_min = 3;
    b_latency_max = 4;
    if (opened != 3 || mode == 2) simple(OP_DISABLE, a, 32'h0);

    // The failed frame's writeback and every later one of ring a carry the bit
    failed = sb.frames[ids[0]];
    lead = failed.wb_edge - sb.ring_werr_edge[a];
    if (failed.fate != FATE_WRITE || failed.wb_edge < 0)
      sb.fail($sformatf("ring %0d: no writeback of the frame whose write failed (%0s)", a, what));
    else if (!failed.wb_werr)
      sb.fail($sformatf("ring %0d: the writeback of counts %0d to %0d, which holds the completion of the frame whose write failed, raised m_axi_awvalid %0d cycles after that SLVERR response without the write error bit (%0s)",
                        a, failed.count & ~3, failed.count, lead, what));
    if (sb.ring_werr_writebacks[a] - flagged_before != sb.ring_writebacks[a] - writebacks_before)
      sb.fail($sformatf("ring %0d: %0d of %0d writebacks after its write error carry the write error bit (%0s)", a,
                        sb.ring_werr_writebacks[a] - flagged_before, sb.ring_writebacks[a] - writebacks_before, what));
    sb.progress($sformatf("ring %0d: %0d of %0d writebacks after the error carry the write error bit, the failed frame's %0d cycles after the response",
                          a, sb.ring_werr_writebacks[a] - flagged_before, sb.ring_writebacks[a] - writebacks_before,
                          lead));
    if (opened == 3 && mode != 2) simple(OP_DISABLE, a, 32'h0);
    simple(OP_DISABLE, b, 32'h0);
  endtask

  task automatic run_error_pair();
    int rings[$];
    sb.watchdog_cycles = 30000;
    apply_reset(5, 0.3);
    wait_cycles(3);
    rings = '{50, 60, 307};
    write_key(MS_KEY);
    table_for_rings(rings);
    set_timeout(0);
    b_latency_min = 3;
    b_latency_max = 4;
    for (int gap = 1; gap <= 4; gap++) error_pair(50, 307, gap, 3, 3, 0);

    // Same slice, whose second write leaves later, so the first response waits longer
    for (int gap = 1; gap <= 2; gap++) error_pair(50, 60, gap, 8, 3, 0);
    error_pair(50, 307, 1, 3, 3, 1);
    error_pair(50, 60, 1, 8, 3, 1);
    error_pair(50, 307, 1, 3, 1, 0);
    error_pair(50, 307, 1, 3, 3, 2);
    check_counters();
  endtask

  //--------------------------------------------------------------------------
  // writeback_stalled: a due writeback waits behind a stalled write while its
  // ring's write error arrives
  //--------------------------------------------------------------------------

  task automatic wait_acked(input int id, input int cap);
    int n;
    n = 0;
    while (sb.frames[id].acked < sb.frames[id].write_beats) begin
      @(posedge clk);
      n++;
      if (n > cap) begin
        sb.fail($sformatf("frame %0d: write responses not taken after %0d cycles", id, cap));
        return;
      end
    end
  endtask

  // Ring e fills its line with counts 0 to 3 and writes count 4, all responses
  // held. A data write of ring x then stands on m_axi_aw with m_axi_awready
  // low, and on m_axi_w too unless only the address is stalled. Counts 0 to 3
  // are answered OKAY, so the line's writeback is due and waits behind that
  // write. Count 4 is answered SLVERR `lead` cycles before the edge that takes
  // ring x's address, and the writeback can rise on m_axi_awvalid only at that
  // edge or later.
  task automatic writeback_stalled(input int e, input int x, input bit address_only, input int lead);
    string what;
    string seen;
    int ids[5];
    int other;
    int mark;
    int waited;
    int writebacks_before;
    int flagged;
    int r;
    int gen;
    bit found;
    longint release_edge;
    longint error_edge;
    longint rise_edge;
    longint rise;
    what = address_only ? "first in line with only the address stalled" : "second in line behind a stalled address and data";
    sb.progress($sformatf("ring %0d: writeback %0s, count 4 failing %0d %0s before the release", e, what, lead,
                          (lead == 1) ? "cycle" : "cycles"));
    ring_up(e, 6, 2, 16);
    ring_up(x, 6, 2, 16);
    writebacks_before = sb.ring_writebacks[e];

    // Write counts 0 to 4 with their responses held
    b_valid_pct = 0;
    mark = sb.data_writes_seen;
    for (int k = 0; k < 4; k++) begin
      ids[k] = frame_to(e, 64, 0);
      sb.queue_frame(ids[k]);
    end
    wait_data_writes(mark + 4, 500);
    wait_cycles(40);
    ids[4] = frame_to(e, 64, 0);
    sb.queue_frame(ids[4]);
    wait_data_writes(mark + 5, 500);
    wait_cycles(20);

    // Stall the write channels under a data write of ring x
    aw_ready_from = NEVER;
    if (!address_only) w_ready_from = NEVER;
    other = frame_to(x, 64, 0);
    sb.queue_frame(other);
    waited = 0;
    while (!(m_axi_awvalid && aw_start >= 0) && waited < 300) begin
      @(posedge clk);
      waited++;
    end
    wait_cycles(20);
    if (!m_axi_awvalid || sb.ring_of_address(m_axi_awaddr, r, gen) || (!address_only && !m_axi_wvalid))
      sb.fail($sformatf("ring %0d: no data write stands on the stalled write channels, so the case was not reached", x));

    // Answer counts 0 to 3 and hold count 4's SLVERR
    found = 1'b0;
    foreach (b_fifo[i]) begin
      if (b_fifo[i].aw.kind == KIND_DATA && b_fifo[i].aw.frame == ids[4]) begin
        b_fifo[i].resp = 2'b10;
        b_fifo[i].due = NEVER;
        found = 1'b1;
      end
    end
    if (!found) sb.fail($sformatf("ring %0d: no held response of count 4", e));
    b_valid_pct = 100;
    wait_acked(ids[3], 200);
    wait_cycles(5);

    // Time the error response and the edge that takes ring x's address
    release_edge = sb.cycle + 30;
    error_edge = release_edge - lead;
    foreach (b_fifo[i]) begin
      if (b_fifo[i].aw.kind == KIND_DATA && b_fifo[i].aw.frame == ids[4]) b_fifo[i].due = error_edge;
    end
    aw_ready_from = release_edge;
    w_ready_from = release_edge;
    wait_writebacks(e, writebacks_before + 1, 300);
    aw_ready_from = 0;
    w_ready_from = 0;

    // All four completions carry the bit if m_axi_awvalid rose 2 or more cycles after the response
    if (!sb.ring_werr[e] || sb.ring_werr_edge[e] != error_edge)
      sb.fail($sformatf("ring %0d: count 4's SLVERR response not taken at cycle %0d, so the case was not reached", e,
                        error_edge));
    rise_edge = sb.frames[ids[0]].wb_edge - 1;
    if (rise_edge < release_edge)
      sb.fail($sformatf("ring %0d: the writeback rose at cycle %0d, before the release at %0d, so it did not wait", e,
                        rise_edge, release_edge));
    flagged = 0;
    for (int k = 0; k < 4; k++) begin
      if (sb.frames[ids[k]].wb_edge != sb.frames[ids[0]].wb_edge)
        sb.fail($sformatf("ring %0d: count %0d was not written back with count 0", e, k));
      if (sb.frames[ids[k]].wb_werr) flagged++;
    end
    rise = rise_edge - sb.ring_werr_edge[e];
    if (rise >= 2 && flagged < 4)
      sb.fail($sformatf("ring %0d: the writeback of counts 0 to 3, %0s, raised m_axi_awvalid %0d cycles after count 4's SLVERR response with the write error bit in %0d of its 4 completions",
                        e, what, rise, flagged));
    seen = $sformatf("ring %0d: m_axi_awvalid rose %0d %0s after the response, write error bit in %0d of 4 completions", e,
                     rise, (rise == 1) ? "cycle" : "cycles", flagged);
    if (rise < 2) seen = {seen, " (either value is allowed)"};
    sb.progress(seen);
    wait_idle(1000, $sformatf("ring %0d after the release", e));
    simple(OP_DISABLE, e, 32'h0);
    simple(OP_DISABLE, x, 32'h0);
  endtask

  task automatic run_writeback_stalled();
    int rings[$];
    int leads[$];
    sb.watchdog_cycles = 20000;
    apply_reset(5, 0.3);
    wait_cycles(3);
    rings = '{444, 61};
    write_key(MS_KEY);
    table_for_rings(rings);
    set_timeout(0);
    leads = '{23, 11, 2, 1, 0};
    foreach (leads[i]) writeback_stalled(444, 61, 1'b0, leads[i]);
    foreach (leads[i]) writeback_stalled(444, 61, 1'b1, leads[i]);
    check_counters();
  endtask

  //--------------------------------------------------------------------------
  // writeback_follows: a due writeback follows its last write response
  //--------------------------------------------------------------------------

  // Lines complete within 16 cycles of their last data write's address at an
  // idle block. Wait three times that before any response is taken, so the
  // writeback waits for the responses and not for the line.
  localparam int LINE_SETTLE = 48;

  task automatic wait_line_settled(input int id);
    longint rise_edge;
    rise_edge = sb.frames[id].aw_first_edge - 1;
    while (sb.cycle < rise_edge + LINE_SETTLE) @(posedge clk);
  endtask

  function automatic void check_line_waits(input int r, input int writebacks_before, input string what);
    if (sb.ring_writebacks[r] != writebacks_before || sb.ring_completions[r].size() != 4)
      sb.fail($sformatf("ring %0d: %0d writebacks and %0d completions waiting with every response held, expected 0 and 4, so the case was not reached (%0s)",
                        r, sb.ring_writebacks[r] - writebacks_before, sb.ring_completions[r].size(), what));
  endfunction

  // Take the held response of frame ids[k] at edge edges[k]
  function automatic void answer_at(input int ids[$], input longint edges[$], input string what);
    bit found;
    if (b_fifo.size() != ids.size())
      sb.fail($sformatf("%0d write responses held, expected %0d, so the case was not reached (%0s)", b_fifo.size(),
                        ids.size(), what));
    foreach (ids[k]) begin
      found = 1'b0;
      foreach (b_fifo[i]) begin
        if (b_fifo[i].aw.kind == KIND_DATA && b_fifo[i].aw.frame == ids[k]) begin
          b_fifo[i].due = edges[k];
          found = 1'b1;
        end
      end
      if (!found) sb.fail($sformatf("frame %0d: no held write response, so the case was not reached (%0s)", ids[k], what));
    end
    b_valid_pct = 100;
  endfunction

  function automatic void check_taken(input int ids[$], input longint edges[$], input string what);
    foreach (ids[k]) begin
      if (sb.frames[ids[k]].acked_edge != edges[k])
        sb.fail($sformatf("frame %0d: write response taken at cycle %0d, planned for cycle %0d, so the case was not reached (%0s)",
                          ids[k], sb.frames[ids[k]].acked_edge, edges[k], what));
    end
  endfunction

  // Compare with the edge that took the last response, planned or not. The
  // rise is one edge before the first edge that sees m_axi_awvalid high,
  // which with m_axi_awready high is the address handshake.
  function automatic longint check_rise(input int r, input int ids[$], input longint response_edge, input string what);
    frame_t first;
    longint rise_edge;
    first = sb.frames[ids[0]];
    rise_edge = first.wb_edge - 1;
    foreach (ids[k]) begin
      if (sb.frames[ids[k]].wb_edge != first.wb_edge)
        sb.fail($sformatf("ring %0d: count %0d was not written back with count %0d (%0s)", r, sb.frames[ids[k]].count,
                          first.count, what));
    end
    if (first.wb_edge < 0)
      sb.fail($sformatf("ring %0d: no writeback of counts %0d to %0d (%0s)", r, first.count, first.count + 3, what));
    else if (rise_edge != response_edge + 2)
      sb.fail($sformatf("ring %0d: the writeback of counts %0d to %0d raised m_axi_awvalid at cycle %0d, %0d cycles after cycle %0d, which took its last write response, expected 2 (%0s)",
                        r, first.count, first.count + 3, rise_edge, rise_edge - response_edge, response_edge, what));
    return rise_edge;
  endfunction

  // Ring r fills a line with counts 0 to 3, and the held responses are taken
  // gaps[k] cycles apart once the line has completed
  task automatic follow_line(input int r, input int gaps[$]);
    string what;
    int ids[$];
    longint edges[$];
    int mark;
    int writebacks_before;
    longint rise_edge;
    what = $sformatf("ring %0d, responses %0d, %0d and %0d cycles apart", r, gaps[0], gaps[1], gaps[2]);
    ring_up(r, 6, 2, 16);
    writebacks_before = sb.ring_writebacks[r];

    // Fill the line with every response held
    b_valid_pct = 0;
    mark = sb.data_writes_seen;
    for (int k = 0; k < 4; k++) begin
      ids.push_back(frame_to(r, 64, 0));
      sb.queue_frame(ids[k]);
    end
    wait_data_writes(mark + 4, 500);
    wait_line_settled(ids[3]);
    check_line_waits(r, writebacks_before, what);

    // Release the responses at planned edges
    edges.push_back(sb.cycle + 10);
    foreach (gaps[i]) edges.push_back(edges[i] + gaps[i]);
    answer_at(ids, edges, what);
    wait_writebacks(r, writebacks_before + 1, 300);
    check_taken(ids, edges, what);
    rise_edge = check_rise(r, ids, sb.frames[ids[3]].acked_edge, what);
    sb.progress($sformatf("ring %0d: responses taken at cycles %0d, %0d, %0d and %0d, writeback rose at cycle %0d", r,
                          sb.frames[ids[0]].acked_edge, sb.frames[ids[1]].acked_edge, sb.frames[ids[2]].acked_edge,
                          sb.frames[ids[3]].acked_edge, rise_edge));
    wait_idle(1000, what);
    simple(OP_DISABLE, r, 32'h0);
  endtask

  // Ring a writes counts 0 to 2, ring b counts 0 to 2, ring a count 3 and,
  // once a's line has completed, ring b count 3, every response held. Each
  // writeback then waits for its own count 3, and those two responses are
  // taken `gap` cycles apart.
  task automatic follow_pair(input int a, input int b, input int gap);
    string what;
    int ids_a[$];
    int ids_b[$];
    int order[$];
    longint edges[$];
    int mark;
    int before_a;
    int before_b;
    longint rise_a;
    longint rise_b;
    what = $sformatf("rings %0d and %0d in slices %0d and %0d, last responses %0d %0s apart", a, b, a / 128, b / 128,
                     gap, (gap == 1) ? "cycle" : "cycles");
    ring_up(a, 6, 2, 16);
    ring_up(b, 6, 2, 16);
    before_a = sb.ring_writebacks[a];
    before_b = sb.ring_writebacks[b];

    // Complete ring a's line with every response held
    b_valid_pct = 0;
    mark = sb.data_writes_seen;
    for (int k = 0; k < 3; k++) ids_a.push_back(frame_to(a, 64, 0));
    for (int k = 0; k < 3; k++) ids_b.push_back(frame_to(b, 64, 0));
    ids_a.push_back(frame_to(a, 64, 0));
    for (int k = 0; k < 3; k++) order.push_back(ids_a[k]);
    for (int k = 0; k < 3; k++) order.push_back(ids_b[k]);
    order.push_back(ids_a[3]);
    foreach (order[i]) sb.queue_frame(order[i]);
    wait_data_writes(mark + 7, 500);
    wait_line_settled(ids_a[3]);

    // Complete ring b's line
    ids_b.push_back(frame_to(b, 64, 0));
    order.push_back(ids_b[3]);
    sb.queue_frame(ids_b[3]);
    wait_data_writes(mark + 8, 500);
    wait_line_settled(ids_b[3]);
    check_line_waits(a, before_a, what);
    check_line_waits(b, before_b, what);

    // Release the first seven at successive edges and ring b's count 3 `gap` later
    edges.push_back(sb.cycle + 10);
    for (int k = 1; k < 7; k++) edges.push_back(edges[0] + k);
    edges.push_back(edges[6] + gap);
    answer_at(order, edges, what);
    wait_writebacks(a, before_a + 1, 300);
    wait_writebacks(b, before_b + 1, 300);
    check_taken(order, edges, what);
    rise_a = check_rise(a, ids_a, sb.frames[ids_a[3]].acked_edge, what);
    rise_b = check_rise(b, ids_b, sb.frames[ids_b[3]].acked_edge, what);
    sb.progress($sformatf("rings %0d and %0d (slices %0d and %0d): last responses taken at cycles %0d and %0d, writebacks rose at cycles %0d and %0d",
                          a, b, a / 128, b / 128, sb.frames[ids_a[3]].acked_edge, sb.frames[ids_b[3]].acked_edge,
                          rise_a, rise_b));
    wait_idle(1000, what);
    simple(OP_DISABLE, a, 32'h0);
    simple(OP_DISABLE, b, 32'h0);
  endtask

  task automatic run_writeback_follows();
    int rings[$];
    int gaps[$];
    sb.watchdog_cycles = 20000;
    apply_reset(5, 0.3);
    wait_cycles(3);
    rings = '{90, 91, 347};
    write_key(MS_KEY);
    table_for_rings(rings);
    set_timeout(0);

    // One line, four held responses
    gaps = '{1, 1, 1};
    follow_line(90, gaps);
    gaps = '{2, 2, 2};
    follow_line(90, gaps);
    gaps = '{6, 6, 6};
    follow_line(90, gaps);
    gaps = '{1, 1, 12};
    follow_line(90, gaps);

    // Two lines with different last responses, other slice and same slice
    for (int gap = 1; gap <= 3; gap++) follow_pair(90, 347, gap);
    for (int gap = 1; gap <= 3; gap++) follow_pair(90, 91, gap);
    check_counters();
  endtask

  //--------------------------------------------------------------------------
  // Frames of a disabled ring across its next enable
  //--------------------------------------------------------------------------

  // Send a ring's enable with its beat at the given edge or later
  function automatic int enable_at(input int r, input longint first_edge);
    request_t q;
    q = sb.new_request(OP_ENABLE, r, 32'h0);
    q.not_before = first_edge;
    return sb.submit(q);
  endfunction

  // Post n descriptors after an enable and watch their buffers
  task automatic post_watched(input int r, input int n, input string what);
    sb.host_tail[r] = 0;
    sb.host_post(r, n);
    watch_clear();
    watch_posted(r, 0);
    watch_what = what;
    simple(OP_DOORBELL, r, 32'(sb.host_tail[r]));
  endtask

  // Frames accepted at least 3 cycles before the enable's beat must be dropped as disabled
  task automatic check_enable_drops(input int r, input int ids[$], input string what);
    longint lead;

    // Give a write that the model does not expect time to show
    wait_cycles(150);
    wait_idle(3000, $sformatf("frames of ring %0d after its enable (%0s)", r, what));
    foreach (ids[i]) begin
      lead = sb.ring_enable_edge[r] - sb.frames[ids[i]].accept_edge;
      if (sb.frames[ids[i]].accept_edge < 0)
        sb.fail($sformatf("frame %0d to ring %0d never accepted (%0s)", ids[i], r, what));
      else if (lead < 3)
        sb.fail($sformatf("frame %0d to ring %0d accepted %0d cycles before the enable, not 3 or more, so the case was not reached",
                          ids[i], r, lead));
      else if (sb.frames[ids[i]].fate != FATE_DISABLED)
        sb.fail($sformatf("frame %0d to ring %0d, accepted %0d cycles before the enable while the ring was Disabled, ended with fate %0d, expected a drop as disabled (%0s)",
                          ids[i], r, lead, sb.frames[ids[i]].fate, what));
    end
    if (watch_writes > 0)
      sb.fail($sformatf("ring %0d: %0d data writes into buffers posted after the enable (first to %016h at cycle %0d), and every frame of the ring sent since its disable was accepted 3 or more cycles before the enable (%0s)",
                        r, watch_writes, watch_first_address, watch_first_edge, what));
    sb.progress($sformatf("ring %0d: first frame accepted %0d cycles before the enable, %0d writes into the new enable (%0s)",
                          r, sb.ring_enable_edge[r] - sb.frames[ids[0]].accept_edge, watch_writes, what));
    watch_clear();
  endtask

  //--------------------------------------------------------------------------
  // enable_block_full: frames of a disabled ring wait in the receive registers across its enable
  //--------------------------------------------------------------------------

  // Ring 424 fills the block with the write channels held, and two frames of
  // disabled ring 297 wait behind it. The enable and a doorbell of ring 297
  // follow, lead cycles after the second frame, before the channels open.
  task automatic enable_block_full(input int lead);
    int ids[$];
    int probe;
    int seq;
    int waited;
    bit held;
    string what;
    what = $sformatf("block full, enable %0d cycles after the second frame", lead);
    sb.progress($sformatf("ring 297 disabled, two of its frames wait in the receive registers, %0s", what));
    simple(OP_DISABLE, 297, 32'h0);

    // Fill the block with the write channels held
    aw_ready_pct = 0;
    w_ready_pct = 0;
    held = 1'b1;
    for (int n = 0; n < 34; n++) sb.queue_frame(frame_to(424, 64, 0));
    for (int n = 0; n < 2; n++) begin
      ids.push_back(frame_to(297, 64, 0));
      sb.queue_frame(ids[n]);
    end
    probe = frame_to(424, 64, 0);
    sb.queue_frame(probe);
    wait_accepted(ids[1], 500);

    // Enable, which may wait for the held frames
    seq = enable_at(297, sb.frames[ids[1]].accept_edge + lead);
    waited = 0;
    while (!sb.answer_status.exists(seq) && waited < lead + 120) begin
      @(posedge clk);
      waited++;
    end
    if (!sb.answer_status.exists(seq)) begin
      sb.progress("enable not answered with the write channels held; channels released");
      if (sb.frames[probe].accept_edge >= 0)
        sb.fail("ring 424: a frame beyond the receive registers was accepted with the write channels held, so the case was not reached");
      aw_ready_pct = 100;
      w_ready_pct = 100;
      held = 1'b0;
      wait_answer(seq);
    end
    sb.progress($sformatf("enable answered %0d cycles after its beat", sb.cycle - sb.ring_enable_edge[297]));
    post_watched(297, 40, "ring 297: a frame accepted while the ring was Disabled, 3 or more cycles before its enable, is written into a buffer posted after the enable");

    // Open the write channels
    if (held) begin
      wait_cycles(20);
      if (sb.frames[probe].accept_edge >= 0)
        sb.fail("ring 424: a frame beyond the receive registers was accepted with the write channels held, so the case was not reached");
      aw_ready_pct = 100;
      w_ready_pct = 100;
    end
    wait_idle(3000, $sformatf("frames after the write channels opened (%0s)", what));
    check_enable_drops(297, ids, what);
    wait_written_back(2000, "lines of ring 424");
    post(424, 35);
    check_counters();
  endtask

  task automatic run_enable_block_full();
    int rings[$];
    int leads[4];
    sb.watchdog_cycles = 30000;
    apply_reset(5, 0.3);
    wait_cycles(3);
    rings = '{297, 424};
    leads = '{3, 10, 40, 265};
    write_key(MS_KEY);
    table_for_rings(rings);
    set_timeout(50);
    ring_up(424, 7, 1, 64);
    ring_up(297, 6, 1, 8);
    for (int n = 0; n < 2; n++) sb.queue_frame(frame_to(297, 64, 0));
    wait_written_back(2000, "ring set-up");
    foreach (leads[i]) enable_block_full(leads[i]);
    simple(OP_DISABLE, 297, 32'h0);
    check_ring_registers(297, 1'b1);
  endtask

  //--------------------------------------------------------------------------
  // enable_frame_queued: a frame of a disabled ring queued behind a held read across its enable
  //--------------------------------------------------------------------------

  // A frame of ring 286 waits for a descriptor line that host memory holds,
  // and a frame of disabled ring 287 in the same slice queues behind it. The
  // enable of ring 287 follows lead cycles after that frame, then a doorbell,
  // then the line of ring 286 returns.
  task automatic enable_frame_queued(input int lead);
    int ids[$];
    int waiting;
    int mark;
    int seq;
    int waited;
    bit held;
    string what;
    what = $sformatf("frame held behind a read, enable %0d cycles after it", lead);
    sb.progress($sformatf("ring 287 disabled, its frame queued behind ring 286's held read, %0s", what));

    // Hold ring 286's next line and queue a frame of the ring behind it
    r_latency_min = 1000000;
    r_latency_max = 1000000;
    mark = sb.ring_read_count[286];
    post(286, 1);
    wait_read_of(286, mark, 200);
    r_latency_min = 6;
    r_latency_max = 6;
    held = 1'b1;
    waiting = frame_to(286, 64, 0);
    sb.queue_frame(waiting);
    wait_accepted(waiting, 200);
    wait_cycles(20);
    if (sb.frames[waiting].fate >= 0)
      sb.fail("ring 286: its frame did not wait for the held line, so the case was not reached");

    // Frame of ring 287, then its enable
    ids.push_back(frame_to(287, 64, 0));
    sb.queue_frame(ids[0]);
    wait_accepted(ids[0], 200);
    seq = enable_at(287, sb.frames[ids[0]].accept_edge + lead);
    waited = 0;
    while (!sb.answer_status.exists(seq) && waited < lead + 100) begin
      @(posedge clk);
      waited++;
    end
    if (!sb.answer_status.exists(seq)) begin
      sb.progress("enable not answered while the frame waits; host memory returns ring 286's line");
      release_held_reads();
      held = 1'b0;
      wait_answer(seq);
    end
    sb.progress($sformatf("enable answered %0d cycles after its beat", sb.cycle - sb.ring_enable_edge[287]));
    post_watched(287, 8, "ring 287: a frame accepted while the ring was Disabled, 3 or more cycles before its enable, is written into a buffer posted after the enable");

    // Return the held line after the doorbell
    if (held) begin
      wait_cycles(10);
      release_held_reads();
    end
    wait_idle(2000, $sformatf("frames after the line returned (%0s)", what));
    check_enable_drops(287, ids, what);
    simple(OP_DISABLE, 287, 32'h0);
    wait_written_back(1000, "line of ring 286");
    check_counters();
  endtask

  task automatic run_enable_frame_queued();
    int rings[$];
    int leads[5];
    sb.watchdog_cycles = 30000;
    apply_reset(5, 0.3);
    wait_cycles(3);
    rings = '{286, 287};
    leads = '{3, 4, 6, 12, 30};
    write_key(MS_KEY);
    table_for_rings(rings);
    set_timeout(50);
    ring_up(286, 4, 1, 0);
    ring_up(287, 6, 1, 8);
    for (int n = 0; n < 2; n++) sb.queue_frame(frame_to(287, 64, 0));
    wait_written_back(2000, "ring set-up");
    simple(OP_DISABLE, 287, 32'h0);
    foreach (leads[i]) enable_frame_queued(leads[i]);
    check_ring_registers(286, 1'b1);
  endtask

  //--------------------------------------------------------------------------
  // enable_bound: one frame of a disabled ring at a set offset from its enable
  //--------------------------------------------------------------------------

  task automatic read_value(input int address, output logic [63:0] value);
    int seq;
    seq = sb.submit(sb.new_request(OP_READ, address, 32'h0));
    wait_answer(seq);
    value = sb.answer_data.exists(seq) ? sb.answer_data[seq] : 64'h0;
  endtask

  // The frame's only beat is accepted offset cycles after the enable's beat.
  // Up to 2 cycles after it the frame must be dropped as disabled, and later
  // every outcome is allowed, so the model then takes the one the block counts.
  task automatic enable_bound(input int r, input int offset);
    int id;
    int seq;
    longint enable_edge;
    longint answer_edge;
    longint reached;
    logic [63:0] disabled_before;
    logic [63:0] empty_before;
    logic [63:0] disabled_after;
    logic [63:0] empty_after;
    bit written;
    string sign;
    string outcome;
    sign = (offset >= 0) ? "+" : "-";
    read_value(REG_DROP_DISABLED, disabled_before);
    read_value(REG_DROP_EMPTY, empty_before);

    // Schedule the enable's beat and the frame's beat
    enable_edge = sb.cycle + 8;
    id = frame_to(r, 64, enable_edge + offset);
    sb.forced_frame = id;
    sb.forced_fates.delete();
    sb.forced_fates.push_back(FATE_DISABLED);
    if (offset > 2) sb.forced_fates.push_back(FATE_WRITE);
    sb.queue_frame(id);
    seq = enable_at(r, enable_edge);
    wait_answer(seq);
    answer_edge = sb.cycle;
    wait_accepted(id, 100);

    // Check the edges reached
    reached = sb.frames[id].accept_edge - sb.ring_enable_edge[r];
    sb.progress($sformatf("offset %0s%0d: enable beat accepted at cycle %0d, frame at cycle %0d (offset %0d), enable answered at cycle %0d",
                          sign, (offset < 0) ? -offset : offset, sb.ring_enable_edge[r], sb.frames[id].accept_edge,
                          reached, answer_edge));
    if (sb.ring_enable_edge[r] != enable_edge || reached != offset)
      sb.fail($sformatf("ring %0d: frame accepted %0d cycles after the enable's beat (edges %0d and %0d), meant %0d at edge %0d, so the case was not reached",
                        r, reached, sb.frames[id].accept_edge, sb.ring_enable_edge[r], offset, enable_edge));

    // Post descriptors after the answer
    sb.host_tail[r] = 0;
    sb.host_post(r, 4);
    watch_clear();
    if (offset <= 2) begin
      watch_posted(r, 0);
      watch_what = $sformatf("ring %0d: a frame accepted %0d cycles from the enable's beat is written into a buffer posted after the enable",
                             r, offset);
    end
    simple(OP_DOORBELL, r, 32'(sb.host_tail[r]));
    wait_cycles(100);

    // Classify by the drop counters and the writes seen
    read_value(REG_DROP_DISABLED, disabled_after);
    read_value(REG_DROP_EMPTY, empty_after);
    written = sb.frames[id].fate == FATE_WRITE || watch_writes > 0;
    if (written) outcome = "written";
    else if (disabled_after[31:0] == disabled_before[31:0] + 1 && empty_after[31:0] == empty_before[31:0])
      outcome = "dropped as disabled";
    else if (empty_after[31:0] == empty_before[31:0] + 1 && disabled_after[31:0] == disabled_before[31:0])
      outcome = "dropped as empty";
    else
      outcome = $sformatf("not written, DROP_DISABLED rose by %0d and DROP_EMPTY by %0d",
                          disabled_after[31:0] - disabled_before[31:0], empty_after[31:0] - empty_before[31:0]);
    $display("enable_bound: offset %0s%0d: %0s", sign, (offset < 0) ? -offset : offset, outcome);
    if (offset <= 2 && outcome != "dropped as disabled")
      sb.fail($sformatf("ring %0d: frame accepted %0d cycles from the enable's beat, while the ring was Disabled, was %0s, expected a drop as disabled",
                        r, offset, outcome));
    if (sb.frames[id].fate < 0 && !written)
      sb.resolve_open(id, (outcome == "dropped as empty") ? FATE_EMPTY : FATE_DISABLED);
    sb.forced_frame = -1;

    wait_written_back(2000, $sformatf("frame at offset %0d", offset));
    watch_clear();
    simple(OP_DISABLE, r, 32'h0);
  endtask

  task automatic run_enable_bound();
    int rings[$];
    sb.watchdog_cycles = 30000;
    apply_reset(5, 0.3);
    wait_cycles(3);
    rings = '{297};
    write_key(MS_KEY);
    table_for_rings(rings);
    set_timeout(16);
    ring_up(297, 6, 1, 0);
    simple(OP_DISABLE, 297, 32'h0);
    for (int offset = -3; offset <= 5; offset++) enable_bound(297, offset);
    check_counters();
    check_ring_registers(297, 1'b1);
  endtask

  // Let one phase of a run finish before the next one resets the block
  task automatic end_phase(input string name);
    wait_idle(40000, {"end of ", name});
    sb.settle_drops();
    if (writes_open()) sb.fail($sformatf("frames still expected at the end of %s: %s", name, open_text()));
    sb.progress({name, " done"});
    sb.watchdog_base = sb.cycle;

    // Restore the partners' defaults for the next phase
    rx_gap_pct = 0;
    cfg_gap_pct = 0;
    aw_ready_pct = 100;
    w_ready_pct = 100;
    ar_ready_pct = 100;
    b_valid_pct = 100;
    r_valid_pct = 100;
    b_latency_min = 2;
    b_latency_max = 2;
    r_latency_min = 6;
    r_latency_max = 6;
    rsp_ready_pct = 100;
    evt_ready_pct = 100;
    evt_hold = 1'b0;
    partners_alone = 1'b0;
  endtask

  task automatic run_selected();
    case (sb.test_name)
      "basic": run_basic();
      "hash": run_hash();
      "workload": run_workload();
      "dispatch": run_dispatch();
      "beats": run_beats();
      "latency": begin
        run_latency();
        end_phase("latency");
        run_prefetch_doorbell();
        end_phase("prefetch_doorbell");
        run_writeback_follows();
      end
      "timeout": run_timeout();
      "errors": begin
        run_errors();
        end_phase("errors");
        run_error_waiting_line();
        end_phase("error_waiting_line");
        run_error_event_held();
        end_phase("error_event_held");
        run_read_error_bit();
        end_phase("read_error_bit");
        run_error_other_rings();
        end_phase("error_other_rings");
        run_error_pair();
        end_phase("error_pair");
        run_writeback_stalled();
      end
      "disable": begin
        run_disable();
        end_phase("disable");
        run_drain_queued();
        end_phase("drain_queued");
        run_enable_block_full();
        end_phase("enable_block_full");
        run_enable_frame_queued();
        end_phase("enable_frame_queued");
        run_enable_bound();
      end
      "reset": run_reset();
      "queue": run_queue();
      "mixed": run_mixed();
      "drain_queued": run_drain_queued();
      "error_waiting_line": run_error_waiting_line();
      "error_event_held": run_error_event_held();
      "read_error_bit": run_read_error_bit();
      "prefetch_doorbell": run_prefetch_doorbell();
      "error_other_rings": run_error_other_rings();
      "error_pair": run_error_pair();
      "writeback_stalled": run_writeback_stalled();
      "writeback_follows": run_writeback_follows();
      "enable_block_full": run_enable_block_full();
      "enable_frame_queued": run_enable_frame_queued();
      "enable_bound": run_enable_bound();
      default: sb.fail({"unknown test ", sb.test_name});
    endcase
    finish_run();
  endtask

  //--------------------------------------------------------------------------
  // Main
  //--------------------------------------------------------------------------

  initial begin
    int model_errors;
    void'($value$plusargs("test=%s", sb.test_name));
    sb.trace = $test$plusargs("trace");
    void'($value$plusargs("seed=%d", sb.seed));
    if ($value$plusargs("period_ns=%f", period_ns)) half_period = period_ns / 2.0;
    void'($urandom(sb.seed));
    for (int r = 0; r < RINGS; r++) begin
      sb.ring_state[r] = ST_DISABLED;
      sb.ring_gen[r] = 0;
      sb.ring_log2[r] = 4;
      sb.ring_units[r] = 1;
      sb.ring_base[r] = '0;
      sb.ring_drain_edge[r] = 0;
      sb.ring_read_count[r] = 0;
      sb.ring_werr_edge[r] = 0;
    end
    for (int i = 0; i < 256; i++) begin
      sb.table_valid[i] = 1'b0;
      sb.table_word[i] = '0;
    end
    for (int k = 0; k < 4; k++) sb.events_by_kind[k] = 0;
    for (int s = 0; s < SLICES; s++) begin
      for (int p = 0; p < 4; p++) sb.latency_seen[s][p] = 1'b0;
    end
    sb.progress($sformatf("seed %0d, clock period %0.3f ns", sb.seed, period_ns));
    model_errors = check_published_vectors();
    if (model_errors != 0) sb.fail($sformatf("bench hash model misses %0d published figures", model_errors));
    else sb.progress("hash model matches the 16 published RSS figures");
    run_selected();
  end

  initial begin
    forever begin
      #(half_period);
      clk = ~clk;
    end
  end

endmodule
// Testbench package for isopod_rss

`timescale 1ns/1ps

package isopod_rss_tb_pkg;

  localparam int SLICES = 4;
  localparam int RINGS = 128 * SLICES;

  // Ring states as RING_STATE reports them
  localparam int ST_DISABLED = 0;
  localparam int ST_ENABLED = 1;
  localparam int ST_DRAINING = 2;
  localparam int ST_STOPPED = 3;

  // Frame outcomes
  localparam int FATE_WRITE = 0;
  localparam int FATE_NO_RING = 1;
  localparam int FATE_DISABLED = 2;
  localparam int FATE_EMPTY = 3;

  // Request opcodes
  localparam int OP_READ = 1;
  localparam int OP_WRITE = 2;
  localparam int OP_KEY = 3;
  localparam int OP_TABLE = 4;
  localparam int OP_RING = 5;
  localparam int OP_ENABLE = 6;
  localparam int OP_DISABLE = 7;
  localparam int OP_DOORBELL = 8;

  // Register addresses
  localparam int REG_ID = 'h0000;
  localparam int REG_TIMEOUT = 'h0001;
  localparam int REG_FRAMES = 'h0010;
  localparam int REG_DROP_NO_RING = 'h0011;
  localparam int REG_DROP_DISABLED = 'h0012;
  localparam int REG_DROP_EMPTY = 'h0013;
  localparam int REG_TRUNCATED = 'h0014;
  localparam int REG_READ_ERRORS = 'h0015;
  localparam int REG_WRITE_ERRORS = 'h0016;
  localparam int REG_RING_POINTERS = 'h1000;
  localparam int REG_RING_STATE = 'h2000;

  localparam logic [63:0] ID_VALUE = 64'h0000_0000_0154_1550;

  // Usual RSS key, key byte 0 in bits 319:312
  localparam logic [319:0] MS_KEY = 320'h6d5a56da255b0ec24167253d43a38fb0d0ca2bcbae7b30b477cb2da38030f20c6a42b73bbeac01fa;

  // Hash input, input byte 0 in bits 287:280
  typedef logic [287:0] hash_input_t;

  // Toeplitz hash of the first nbits input bits
  function automatic logic [31:0] toeplitz(input logic [319:0] key, input hash_input_t data, input int nbits);
    /* verilator no_inline_task */
    logic [31:0] result;
    result = 32'h0;
    for (int i = 0; i < nbits; i++) begin
      if (data[287 - i]) begin
        result = result ^ key[319 - i -: 32];
      end
    end
    return result;
  endfunction

  // Pack addresses and ports in network order
  function automatic hash_input_t tuple_input(input bit ipv6, input logic [127:0] source,
                                              input logic [127:0] destination,
                                              input logic [15:0] source_port,
                                              input logic [15:0] destination_port);
    /* verilator no_inline_task */
    hash_input_t data;
    data = '0;
    if (ipv6) begin
      data[287 -: 128] = source;
      data[159 -: 128] = destination;
      data[31 -: 16] = source_port;
      data[15 -: 16] = destination_port;
    end else begin
      data[287 -: 32] = source[31:0];
      data[255 -: 32] = destination[31:0];
      data[223 -: 16] = source_port;
      data[207 -: 16] = destination_port;
    end
    return data;
  endfunction

  function automatic logic [31:0] tuple_hash(input logic [319:0] key, input bit ipv6, input bit ports,
                                             input logic [127:0] source, input logic [127:0] destination,
                                             input logic [15:0] source_port,
                                             input logic [15:0] destination_port);
    /* verilator no_inline_task */
    int nbits;
    if (ipv6) begin
      nbits = ports ? 288 : 256;
    end else begin
      nbits = ports ? 96 : 64;
    end
    return toeplitz(key, tuple_input(ipv6, source, destination, source_port, destination_port), nbits);
  endfunction

  // Published RSS verification figures for the usual key
  typedef struct packed {
    logic [127:0] source;
    logic [127:0] destination;
    logic [15:0] source_port;
    logic [15:0] destination_port;
    logic [31:0] hash_addresses;
    logic [31:0] hash_ports;
  } vector_t;

  function automatic vector_t ipv4_vector(input int n);
    /* verilator no_inline_task */
    vector_t v;
    v = '0;
    case (n)
      0: begin
        v.source = 128'h42_09_95_bb; v.destination = 128'ha1_8e_64_50;
        v.source_port = 2794; v.destination_port = 1766;
        v.hash_addresses = 32'h323e8fc2; v.hash_ports = 32'h51ccc178;
      end
      1: begin
        v.source = 128'hc7_5c_6f_02; v.destination = 128'h41_45_8c_53;
        v.source_port = 14230; v.destination_port = 4739;
        v.hash_addresses = 32'hd718262a; v.hash_ports = 32'hc626b0ea;
      end
      2: begin
        v.source = 128'h18_13_c6_5f; v.destination = 128'h0c_16_cf_b8;
        v.source_port = 12898; v.destination_port = 38024;
        v.hash_addresses = 32'hd2d0a5de; v.hash_ports = 32'h5c2b394a;
      end
      3: begin
        v.source = 128'h26_1b_cd_1e; v.destination = 128'hd1_8e_a3_06;
        v.source_port = 48228; v.destination_port = 2217;
        v.hash_addresses = 32'h82989176; v.hash_ports = 32'hafc7327f;
      end
      default: begin
        v.source = 128'h99_27_a3_bf; v.destination = 128'hca_bc_7f_02;
        v.source_port = 44251; v.destination_port = 1303;
        v.hash_addresses = 32'h5d1809c5; v.hash_ports = 32'h10e828a2;
      end
    endcase
    return v;
  endfunction

  function automatic vector_t ipv6_vector(input int n);
    /* verilator no_inline_task */
    vector_t v;
    v = '0;
    case (n)
      0: begin
        v.source = 128'h3ffe_2501_0200_1fff_0000_0000_0000_0007;
        v.destination = 128'h3ffe_2501_0200_0003_0000_0000_0000_0001;
        v.source_port = 2794; v.destination_port = 1766;
        v.hash_addresses = 32'h2cc18cd5; v.hash_ports = 32'h40207d3d;
      end
      1: begin
        v.source = 128'h3ffe_0501_0008_0000_0260_97ff_fe40_efab;
        v.destination = 128'hff02_0000_0000_0000_0000_0000_0000_0001;
        v.source_port = 14230; v.destination_port = 4739;
        v.hash_addresses = 32'h0f0c461c; v.hash_ports = 32'hdde51bbf;
      end
      default: begin
        v.source = 128'h3ffe_1900_4545_0003_0200_f8ff_fe21_67cf;
        v.destination = 128'hfe80_0000_0000_0000_0200_f8ff_fe21_67cf;
        v.source_port = 44251; v.destination_port = 38024;
        v.hash_addresses = 32'h4b61e985; v.hash_ports = 32'h02d1feef;
      end
    endcase
    return v;
  endfunction

  // Count the model's mismatches against the published figures
  function automatic int check_published_vectors();
    /* verilator no_inline_task */
    int errors;
    vector_t v;
    errors = 0;
    for (int n = 0; n < 5; n++) begin
      v = ipv4_vector(n);
      if (tuple_hash(MS_KEY, 1'b0, 1'b0, v.source, v.destination, v.source_port, v.destination_port) != v.hash_addresses)
        errors++;
      if (tuple_hash(MS_KEY, 1'b0, 1'b1, v.source, v.destination, v.source_port, v.destination_port) != v.hash_ports)
        errors++;
    end
    for (int n = 0; n < 3; n++) begin
      v = ipv6_vector(n);
      if (tuple_hash(MS_KEY, 1'b1, 1'b0, v.source, v.destination, v.source_port, v.destination_port) != v.hash_addresses)
        errors++;
      if (tuple_hash(MS_KEY, 1'b1, 1'b1, v.source, v.destination, v.source_port, v.destination_port) != v.hash_ports)
        errors++;
    end
    return errors;
  endfunction

  // Write strobes of a beat holding the first count bytes
  function automatic logic [63:0] keep_of(input int count);
    /* verilator no_inline_task */
    logic [63:0] keep;
    keep = '0;
    for (int i = 0; i < 64; i++) begin
      if (i < count) keep[i] = 1'b1;
    end
    return keep;
  endfunction

  function automatic logic [511:0] byte_mask(input logic [63:0] strobes);
    /* verilator no_inline_task */
    logic [511:0] mask;
    for (int i = 0; i < 64; i++) begin
      mask[8 * i +: 8] = {8{strobes[i]}};
    end
    return mask;
  endfunction

  // Bench records
  typedef struct {
    int id;
    longint not_before;
    longint accept_edge;
    longint last_edge;
    logic [7:0] tuser;
    int length;
    int beats;
    int beat_base;
    int candidates;
    int cand_ring[8];
    logic [31:0] cand_hash[8];
    int cand_fate[8];
    int ring;
    int fate;
    int hash_count;
    logic [31:0] hash_option[8];
    int count;
    logic [63:0] buffer;
    int written;
    bit truncated;
    int write_beats;
    int issued;
    int acked;
    bit bad_response;
    longint acked_edge;
    longint aw_first_edge;
    longint w_last_edge;
    longint wb_edge;
    bit wb_werr;
    bit expect_hash_known;
    logic [31:0] expect_hash;
  } frame_t;

  typedef struct {
    int ring;
    int count;
    int kind;
    longint stamp;
  } event_t;

  localparam int KIND_DATA = 0;
  localparam int KIND_WB = 1;
  typedef struct {
    logic [3:0] id;
    logic [63:0] addr;
    logic [7:0] len;
    logic [2:0] size;
    logic [1:0] burst;
    longint stamp;
    longint first_edge;
    int kind;
    int frame;
    int beat;
    int ring;
    int gen;
    int slots;
  } aw_t;

  typedef struct {
    logic [511:0] data;
    logic [63:0] strb;
    logic last;
    longint stamp;
    longint first_edge;
    bit ahead_of_address;
  } w_t;

  typedef struct {
    logic [3:0] id;
    logic [1:0] resp;
    longint due;
    aw_t aw;
  } b_t;

  typedef struct {
    logic [3:0] id;
    logic [63:0] addr;
    logic [7:0] len;
    logic [2:0] size;
    logic [1:0] burst;
    longint stamp;
    longint due;
    int ring;
    int gen;
    bit error;
    logic [511:0] data;  // host memory's line when the read was accepted
  } ar_t;

  localparam int RK_NONE = 0;
  localparam int RK_VALUE = 1;
  localparam int RK_COUNTER = 2;
  localparam int RK_POINTERS = 3;
  localparam int RK_STATE = 4;
  localparam int RK_TIMEOUT = 5;
  localparam int RK_SETTLED = 6;
  typedef struct {
    int seq;
    int op;
    int tag;
    int index;
    logic [31:0] imm;
    int nbeats;
    logic [63:0] beats[12];
    int forced_status;
    int expected_status;
    int state_before;
    int read_kind;
    logic [63:0] read_value;
    bit strict_state;
    longint accept_edge;
    longint not_before;
  } request_t;

  typedef struct {
    int function_number;
    bit vlan;
    int network;
    int transport;
    logic [127:0] source;
    logic [127:0] destination;
    logic [15:0] source_port;
    logic [15:0] destination_port;
    int ihl;
  } flow_t;

endpackage

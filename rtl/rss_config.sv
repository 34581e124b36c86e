// Configuration unit
module rss_config
  import rss_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset,

  input  logic [63:0]             cfg_tdata,
  input  logic                    cfg_tlast,
  input  logic                    cfg_tvalid,
  output logic                    cfg_tready,

  output logic [63:0]             rsp_tdata,
  output logic                    rsp_tlast,
  output logic                    rsp_tvalid,
  input  logic                    rsp_tready,

  output logic [319:0]            key,
  output logic                    key_written,

  output logic                    table_write_valid,
  output logic [7:0]              table_write_index,
  output logic [63:0]             table_write_data,
  input  logic                    table_write_done,

  output logic [SLICES-1:0]       request_valid,
  input  logic [SLICES-1:0]       request_ready,
  output logic [2:0]              request_op,
  output logic [6:0]              request_ring,
  output logic [63:0]             request_data0,
  output logic [63:0]             request_data1,
  input  logic [SLICES-1:0]       response_valid,
  input  logic [SLICES-1:0][1:0]  response_status,
  input  logic [SLICES-1:0][63:0] response_data,

  output logic                    timeout_tick,

  input  logic                    count_frame,
  input  logic                    count_drop_no_ring,
  input  logic [SLICES-1:0]       count_drop_disabled,
  input  logic [SLICES-1:0]       count_drop_empty,
  input  logic [SLICES-1:0]       count_read_error,
  input  logic                    count_truncated,
  input  logic                    count_write_error
);

  localparam logic [63:0] ID_VALUE = {32'd0, 4'd0, 8'h15, 4'(SLICES), 16'h1550};
  localparam logic [15:0] TIMEOUT_RESET = 16'd4096;

  localparam logic [3:0] OP_READ = 4'd1;
  localparam logic [3:0] OP_WRITE = 4'd2;
  localparam logic [3:0] OP_KEY = 4'd3;
  localparam logic [3:0] OP_TABLE = 4'd4;
  localparam logic [3:0] OP_RING = 4'd5;
  localparam logic [3:0] OP_ENABLE = 4'd6;
  localparam logic [3:0] OP_DISABLE = 4'd7;
  localparam logic [3:0] OP_DOORBELL = 4'd8;

  localparam int COUNTERS = 7;

  typedef enum logic [2:0] {
    RECEIVE,
    DECIDE,
    TABLE,
    REQUEST,
    ANSWER,
    RESPOND
  } state_t;

  state_t       state;

  // Port register
  logic         port_ready;
  logic         beat_valid;
  logic [63:0]  beat_data;
  logic         beat_last;
  logic [63:0]  beat_key_order;

  // Request fields
  logic [2:0]   beat_count;
  logic [2:0]   last_count;
  logic [3:0]   opcode;
  logic [7:0]   tag;
  logic [15:0]  index;
  logic [15:0]  immediate;
  logic [63:0]  data0;
  logic [63:0]  data1;
  logic [255:0] key_shadow;

  // Decision
  logic         known;
  logic [2:0]   final_count;
  logic         malformed;
  logic         ring_in_range;
  logic         register_ring;
  logic         register_local;
  logic [63:0]  register_value;
  logic [2:0]   slice;
  logic [SLICES-1:0] slice_select;

  // Response
  logic         finish;
  logic [1:0]   finish_status;
  logic         finish_two;
  logic [63:0]  finish_data;
  logic         rsp_valid_q;
  logic [63:0]  rsp_second;
  logic         rsp_take;

  // Timeout and counters
  logic [15:0]  timeout_period;
  logic [15:0]  timeout_count;
  logic [15:0]  timeout_next;
  logic [COUNTERS-1:0][31:0] counter;
  logic [COUNTERS-1:0][2:0]  counter_next_step;
  logic [COUNTERS-1:0][2:0]  counter_step;

  // Take request beats at the port
  assign cfg_tready = port_ready & ~reset;

  always_ff @(posedge clk) begin
    if (reset) begin
      port_ready <= 1'b1;
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= cfg_tvalid & cfg_tready;
      if (cfg_tvalid && cfg_tready && cfg_tlast) begin
        port_ready <= 1'b0;
      end else if (rsp_take && rsp_tlast) begin
        port_ready <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    beat_data <= cfg_tdata;
    beat_last <= cfg_tlast;
  end

  // Put key byte 0 of a beat first
  always_comb begin
    for (int n = 0; n < 8; n++) begin
      beat_key_order[63 - 8 * n -: 8] = beat_data[8 * n +: 8];
    end
  end

  // Count beats and keep the fields of the request
  always_ff @(posedge clk) begin
    if (reset) begin
      beat_count <= 3'd0;
    end else if (beat_valid) begin
      if (beat_last) begin
        beat_count <= 3'd0;
      end else if (beat_count != 3'd7) begin
        beat_count <= beat_count + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid) begin
      if (beat_count == 3'd0) begin
        opcode <= beat_data[3:0];
        tag <= beat_data[15:8];
        index <= beat_data[31:16];
        immediate <= beat_data[47:32];
        data0 <= {32'd0, beat_data[63:32]};
      end
      if (beat_count == 3'd1) begin
        data0 <= beat_data;
      end
      if (beat_count == 3'd2) begin
        data1 <= beat_data;
      end
      for (int b = 1; b <= 4; b++) begin
        if (beat_count == 3'(b)) begin
          key_shadow[255 - 64 * (b - 1) -: 64] <= beat_key_order;
        end
      end
      if (beat_last) begin
        last_count <= beat_count;
      end
    end
  end

  // Copy the whole key with its last beat, so that a frame sees either key
  always_ff @(posedge clk) begin
    if (reset) begin
      key_written <= 1'b0;
    end else if (beat_valid && beat_last && beat_count == 3'd5 && opcode == OP_KEY) begin
      key_written <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid && beat_last && beat_count == 3'd5 && opcode == OP_KEY) begin
      key <= {key_shadow, beat_key_order};
    end
  end

  // Check the beat count and ranges
  always_comb begin
    known = 1'b1;
    final_count = 3'd0;
    case (opcode)
      OP_READ, OP_WRITE, OP_ENABLE, OP_DISABLE, OP_DOORBELL: final_count = 3'd0;
      OP_KEY: final_count = 3'd5;
      OP_TABLE: final_count = 3'd1;
      OP_RING: final_count = 3'd2;
      default: known = 1'b0;
    endcase
  end

  assign malformed = !known
                   || last_count != final_count
                   || (opcode == OP_RING && (data1[3:0] < 4'd4 || data1[25:16] == 10'd0));

  assign ring_in_range = {4'd0, index[11:0]} < 16'(RINGS);
  assign register_ring = (index[15:12] == 4'h1 || index[15:12] == 4'h2) && ring_in_range;
  assign register_local = index == 16'h0000 || index == 16'h0001
                        || (index >= 16'h0010 && index <= 16'h0016);
  assign slice = index[9:7];

  always_comb begin
    register_value = ID_VALUE;
    if (index[0] && !index[4]) begin
      register_value = {48'd0, timeout_period};
    end
    for (int c = 0; c < COUNTERS; c++) begin
      if (index[4] && index[2:0] == 3'(c)) begin
        register_value = {32'd0, counter[c]};
      end
    end
  end

  always_comb begin
    for (int k = 0; k < SLICES; k++) begin
      slice_select[k] = slice == 3'(k);
    end
  end

  // Run the request
  always_comb begin
    finish = 1'b0;
    finish_status = STATUS_DONE;
    finish_two = 1'b0;
    finish_data = register_value;
    case (state)
      DECIDE: begin
        if (malformed) begin
          finish = 1'b1;
          finish_status = STATUS_BAD_REQUEST;
        end else begin
          case (opcode)
            OP_READ: begin
              if (register_local) begin
                finish = 1'b1;
                finish_two = 1'b1;
              end else if (!register_ring) begin
                finish = 1'b1;
                finish_status = STATUS_BAD_INDEX;
              end
            end
            OP_WRITE: begin
              finish = 1'b1;
              if (index != 16'h0001) begin
                finish_status = STATUS_BAD_INDEX;
              end
            end
            OP_KEY: begin
              finish = 1'b1;
            end
            OP_TABLE: begin
              if (index[15:8] != 8'd0) begin
                finish = 1'b1;
                finish_status = STATUS_BAD_INDEX;
              end
            end
            default: begin
              if (!(index < 16'(RINGS))) begin
                finish = 1'b1;
                finish_status = STATUS_BAD_INDEX;
              end
            end
          endcase
        end
      end
      TABLE: begin
        finish = table_write_done;
      end
      ANSWER: begin
        finish = |(response_valid & slice_select);
        finish_status = response_status[slice];
        finish_two = opcode == OP_READ && response_status[slice] == STATUS_DONE;
        finish_data = response_data[slice];
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= RECEIVE;
      table_write_valid <= 1'b0;
      request_valid <= '0;
    end else begin
      case (state)
        RECEIVE: begin
          if (beat_valid && beat_last) begin
            state <= DECIDE;
          end
        end
        DECIDE: begin
          if (finish) begin
            state <= RESPOND;
          end else if (opcode == OP_TABLE) begin
            state <= TABLE;
            table_write_valid <= 1'b1;
          end else begin
            state <= REQUEST;
            request_valid <= slice_select;
          end
        end
        TABLE: begin
          if (table_write_done) begin
            state <= RESPOND;
            table_write_valid <= 1'b0;
          end
        end
        REQUEST: begin
          if (|(request_valid & request_ready)) begin
            state <= ANSWER;
            request_valid <= '0;
          end
        end
        ANSWER: begin
          if (finish) begin
            state <= RESPOND;
          end
        end
        default: begin
          if (rsp_take && rsp_tlast) begin
            state <= RECEIVE;
          end
        end
      endcase
    end
  end

  // Drive the slice request from the request fields, which hold still until the response
  assign request_ring = index[6:0];
  assign request_data0 = data0;
  assign request_data1 = data1;

  always_comb begin
    case (opcode)
      OP_RING: request_op = REQ_CONFIGURE;
      OP_ENABLE: request_op = REQ_ENABLE;
      OP_DISABLE: request_op = REQ_DISABLE;
      OP_DOORBELL: request_op = REQ_DOORBELL;
      default: request_op = index[13] ? REQ_READ_STATE : REQ_READ_POINTERS;
    endcase
  end

  assign table_write_index = index[7:0];
  assign table_write_data = data0;

  // Write TIMEOUT
  always_ff @(posedge clk) begin
    if (reset) begin
      timeout_period <= TIMEOUT_RESET;
    end else if (state == DECIDE && !malformed && opcode == OP_WRITE && index == 16'h0001) begin
      timeout_period <= immediate;
    end
  end

  // Send the response
  assign rsp_tvalid = rsp_valid_q & ~reset;
  assign rsp_take = rsp_tvalid & rsp_tready;

  always_ff @(posedge clk) begin
    if (reset) begin
      rsp_valid_q <= 1'b0;
    end else if (finish) begin
      rsp_valid_q <= 1'b1;
    end else if (rsp_take && rsp_tlast) begin
      rsp_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (finish) begin
      rsp_tdata <= {32'd0, index, tag, 2'd0, finish_status, opcode};
      rsp_tlast <= ~finish_two;
      rsp_second <= finish_data;
    end else if (rsp_take) begin
      rsp_tdata <= rsp_second;
      rsp_tlast <= 1'b1;
    end
  end

  // Tick every TIMEOUT cycles
  assign timeout_next = timeout_count + 16'd1;

  always_ff @(posedge clk) begin
    if (reset) begin
      timeout_count <= '0;
      timeout_tick <= 1'b0;
    end else if (timeout_period == 16'd0 || timeout_next >= timeout_period) begin
      timeout_count <= '0;
      timeout_tick <= timeout_period != 16'd0;
    end else begin
      timeout_count <= timeout_next;
      timeout_tick <= 1'b0;
    end
  end

  // Add up the pulses of each counter
  always_comb begin
    counter_next_step = '0;
    counter_next_step[0] = {2'd0, count_frame};
    counter_next_step[1] = {2'd0, count_drop_no_ring};
    counter_next_step[4] = {2'd0, count_truncated};
    counter_next_step[6] = {2'd0, count_write_error};
    for (int k = 0; k < SLICES; k++) begin
      counter_next_step[2] = counter_next_step[2] + {2'd0, count_drop_disabled[k]};
      counter_next_step[3] = counter_next_step[3] + {2'd0, count_drop_empty[k]};
      counter_next_step[5] = counter_next_step[5] + {2'd0, count_read_error[k]};
    end
  end

  // Register the steps, because the pulses come from across the block
  always_ff @(posedge clk) begin
    if (reset) begin
      counter_step <= '0;
    end else begin
      counter_step <= counter_next_step;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      counter <= '0;
    end else begin
      for (int c = 0; c < COUNTERS; c++) begin
        counter[c] <= counter[c] + {29'd0, counter_step[c]};
      end
    end
  end

endmodule

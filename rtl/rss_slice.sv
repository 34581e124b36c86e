// Ring slice
module rss_slice
  import rss_pkg::*;
#(
  parameter int SLICE_INDEX = 0
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         frame_valid,
  output logic         frame_ready,
  input  logic [6:0]   frame_ring,
  input  logic [31:0]  frame_hash,
  input  logic [7:0]   frame_user,
  input  logic         frame_entered,
  input  logic         frame_accepted,
  input  logic         frame_left,
  input  logic [3:0]   front_count,

  output logic         result_valid,
  input  logic         result_ready,
  output logic         result_drop,
  output logic [6:0]   result_ring,
  output logic [1:0]   result_slot,
  output logic [57:0]  result_buffer,
  output logic [9:0]   result_units,
  output logic [31:0]  result_hash,
  output logic [7:0]   result_user,

  input  logic         complete_valid,
  output logic         complete_ready,
  input  logic [6:0]   complete_ring,
  input  logic [1:0]   complete_slot,
  input  logic [15:0]  complete_bytes,
  input  logic         complete_truncated,
  input  logic [31:0]  complete_hash,
  input  logic [7:0]   complete_user,

  output logic         writeback_valid,
  input  logic         writeback_ready,
  output logic [6:0]   writeback_ring,
  output logic [57:0]  writeback_address,
  output logic [3:0]   writeback_slots,
  output logic [2:0]   writeback_count,
  output logic         writeback_error,
  output logic [511:0] writeback_line,
  input  logic [7:0]   writeback_issued,
  input  logic [7:0]   writeback_answered,

  output logic         fetch_valid,
  input  logic         fetch_ready,
  output logic [57:0]  fetch_address,
  input  logic         fill_valid,
  output logic         fill_ready,
  input  logic [511:0] fill_data,
  input  logic         fill_error,

  input  logic         write_error_valid,
  input  logic [8:0]   write_error_ring,

  output logic         slice_event_valid,
  input  logic         slice_event_ready,
  output logic [15:0]  slice_event_data,
  input  logic [7:0]   event_queued,
  input  logic [7:0]   event_sent,

  input  logic         request_valid,
  output logic         request_ready,
  input  logic [2:0]   request_op,
  input  logic [6:0]   request_ring,
  input  logic [63:0]  request_data0,
  input  logic [63:0]  request_data1,
  output logic         response_valid,
  output logic [1:0]   response_status,
  output logic [63:0]  response_data,

  input  logic         timeout_tick,

  output logic         count_drop_disabled,
  output logic         count_drop_empty,
  output logic         count_read_error
);

  localparam logic [1:0] SLICE_CODE = 2'(SLICE_INDEX);
  localparam int QUEUE_DEPTH = 8;

  // Room cycles of the event queue after which the issuer's event register
  // has passed on both of its entries (round robin over the issuer and slices)
  localparam int SETTLE_CYCLES = 2 * (SLICES + 1);

  // Keep the line index bits below the ring size
  function automatic logic [13:0] line_mask(input logic [3:0] size);
    for (int i = 0; i < 14; i++) begin
      line_mask[i] = size > 4'(i + 2);
    end
  endfunction

  // Pointer word fields
  localparam int HEAD = 0;
  localparam int FETCH = 1;
  localparam int TAIL = 2;
  localparam int BACK = 3;

  // Ages of the completions that wait for their writeback
  localparam logic [1:0] AGE_NONE = 2'd0;
  localparam logic [1:0] AGE_WANTED = 2'd3;

  typedef enum logic [1:0] {
    FILL_IDLE,
    FILL_STORE,
    FILL_SECOND
  } fill_phase_t;

  typedef enum logic [1:0] {
    BACK_IDLE,
    BACK_ASK,
    BACK_READ
  } back_phase_t;

  typedef enum logic [1:0] {
    PREFETCH_IDLE,
    PREFETCH_ASK,
    PREFETCH_CHECK
  } prefetch_phase_t;

  typedef enum logic [3:0] {
    REQUEST_IDLE,
    REQUEST_CHECK,
    REQUEST_CONFIG_BASE,
    REQUEST_CONFIG_PARAMETERS,
    REQUEST_DRAIN,
    REQUEST_ANSWERED,
    REQUEST_QUEUED,
    REQUEST_SENT,
    REQUEST_DISABLE,
    REQUEST_ACCEPT
  } request_phase_t;

  // Per-ring flops
  logic [127:0][1:0] ring_state;
  logic [127:0]      ring_wants;
  logic [127:0]      ring_reading;
  logic [127:0]      ring_low;
  logic [127:0][1:0] ring_last;
  logic [127:0][1:0] ring_age;
  logic [127:0]      ring_failed;
  logic              ring_clk;

  // Ring stage issue
  logic        frame_open;
  logic        frame_start;
  logic        retry_start;
  logic        issue_frame;
  logic        issue_fill;
  logic        issue_back;
  logic        issue_prefetch;
  logic        prefetch_ask;
  logic        issue_request;
  logic        issue_any;
  logic [6:0]  issue_ring;
  logic [6:0]  other_ring;
  logic        issue_match;
  logic        issue_complete;
  logic [1:0]  issue_state;
  logic        issue_reading;
  logic [1:0]  issue_last;
  logic        issue_waiting;

  // Ring stage, second cycle
  logic        stage_frame;
  logic        stage_fill;
  logic        stage_back;
  logic        stage_prefetch;
  logic        stage_request;
  logic        stage_any;
  logic [6:0]  stage_ring;

  // Frame pipeline
  logic [1:0]  gap;
  logic        hold;
  logic        retry;
  logic        retry_event;
  logic [6:0]  frame_held_ring;
  logic [31:0] frame_held_hash;
  logic [7:0]  frame_held_user;
  logic        post_valid;
  logic        post_drop;
  logic [1:0]  post_slot;
  logic [9:0]  post_units;
  logic        new_result;
  logic        skid_valid;
  logic [57:0] skid_buffer;
  logic        result_full;
  logic [57:0] post_buffer;

  // Memories
  logic [63:0]  pointer_read;
  logic         pointer_write;
  logic [3:0]   pointer_fields;
  logic [15:0]  pointer_value;
  logic [63:0]  pointer_mask;
  logic         bypass_valid;
  logic [3:0]   bypass_fields;
  logic [15:0]  bypass_value;
  logic [3:0][15:0] pointer;
  logic         config_enable;
  logic         config_write;
  logic [7:0]   config_address;
  logic [63:0]  config_write_data;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0]  config_read;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [1:0]   desc_enable;
  logic         desc_write;
  logic [1:0][7:0] desc_address;
  logic [1:0][127:0] desc_write_data;
  logic [1:0][127:0] desc_read;
  logic [1:0]   cpl_enable;
  logic         cpl_write;
  logic [7:0]   cpl_address;
  logic [127:0] cpl_write_data;
  logic [1:0][127:0] cpl_read;

  // Ring stage decode
  logic [15:0] head;
  logic [15:0] fetch;
  logic [15:0] tail;
  logic [15:0] back;
  logic [1:0]  stage_state;
  logic        stage_enabled;
  logic        stage_waiting;
  logic [1:0]  stage_last;
  logic        stage_reading;
  logic [1:0]  waiting_span;
  logic [2:0]  waiting_count;
  logic        ring_empty;
  logic        ring_cached;
  logic        frame_use;
  logic        frame_wait;
  logic [2:0]  cache_room;
  logic [2:0]  line_room;
  logic [2:0]  store_count;
  logic [15:0] posted;
  logic [2:0]  posted_bound;
  logic [4:0]  posted_after_line;
  logic [2:0]  next_line_bound;
  logic        tail_in_line;
  logic [15:0] sum_base;
  logic [2:0]  sum_step;
  logic [15:0] pointer_sum;
  logic [2:0]  store_end;
  logic [3:0]  store_slots;
  logic        fill_store;
  logic        prefetch_room;
  logic        prefetch_go;
  logic        fill_more;
  logic        frame_more;
  logic        base_hit;
  logic        launch_free;
  logic        prefetch_launch;
  logic        prefetch_blocked;
  logic        fill_launch;
  logic        frame_launch;
  logic        second_needed;
  logic [57:0] line_address;
  logic [2:0]  back_end;
  logic [3:0]  back_slots;
  logic        back_holds_ring;
  logic        drain_quiet;

  // Staged kind for the ring flop writes
  logic        ring_frame;
  logic        ring_fill;
  logic        ring_prefetch;
  logic        ring_back;
  logic        ring_drain;
  logic        ring_enabled;
  logic        ring_wants_write;
  logic        ring_wants_clear;
  logic        ring_state_write;
  logic [1:0]  ring_state_value;
  logic        issue_check;

  // Staged request
  logic        stage_check;
  logic        stage_parameters;
  logic        stage_drain;
  logic        stage_final;
  logic        stage_disabled;
  logic        check_configure;
  logic        check_disable;
  logic        enable_go;
  logic        doorbell_go;

  // Ring flop write ports
  logic       state_write;
  logic [1:0] state_value;
  logic       wants_write;
  logic       wants_value;
  logic       reading_write;
  logic       reading_value;
  logic       age_write;
  logic [1:0] age_value;
  logic       low_write;
  logic       low_value;
  logic [2:0] cache_used;
  logic [2:0] fill_stored;
  logic       complete_write;
  logic       ring_enable;

  // Completions
  logic        cpl_valid;
  logic [6:0]  cpl_ring;
  logic [1:0]  cpl_slot;
  logic [15:0] cpl_bytes;
  logic        cpl_truncated;
  logic [31:0] cpl_hash;
  logic [7:0]  cpl_user;
  logic        cpl_blocked;
  logic        cpl_line_wanted;

  // Write errors and ticks
  logic       error_valid;
  logic [6:0] error_ring;
  logic       tick;

  // Descriptor reads
  fill_phase_t fill_phase;
  logic [1:0]  second_banks;
  logic        fill_held;
  logic        fill_held_error;
  logic [6:0]  fill_held_ring;
  logic [2:0]  fill_held_bound;
  logic [3:0][57:0] fill_held_slot;
  logic        fill_clk;
  logic        base_valid;
  logic [6:0]  base_ring;
  logic [57:0] base_address;
  logic [13:0] base_mask;
  logic        launch_valid;
  logic [6:0]  launch_ring;
  logic [13:0] launch_index;
  logic [2:0]  launch_bound;
  logic [6:0]  fetch_ring;
  logic [2:0]  fetch_bound;
  logic [QUEUE_DEPTH-1:0][6:0] queue_ring;
  logic [QUEUE_DEPTH-1:0][2:0] queue_bound;
  logic [2:0]  queue_write;
  logic [2:0]  queue_read;
  logic [2:0]  queue_read_next;
  logic [3:0]  queue_count;
  logic [6:0]  fill_ring;
  logic [2:0]  fill_bound;
  logic        fill_request;
  logic        fill_take;
  prefetch_phase_t prefetch_phase;
  logic [6:0]  prefetch_ring;
  logic [127:0] prefetch_candidates;
  logic [127:0] prefetch_low;
  logic         low_any;
  logic        prefetch_any;
  logic [6:0]  prefetch_pick;
  logic        fetch_pending;
  logic        fetch_take;

  // Writebacks
  back_phase_t back_phase;
  logic [6:0]  back_ring;
  logic [127:0] back_candidates;
  logic        back_any;
  logic [6:0]  back_pick;
  logic        back_low_done;
  logic        back_high_done;
  logic        back_read_low;
  logic        back_read_high;
  logic        back_capture_low;
  logic        back_capture_high;
  logic        back_pending;
  logic [3:0][56:0] line_slot;

  // Events
  logic        event_pending;
  logic [6:0]  event_ring;

  // Requests
  logic [2:0]  pending_op;
  logic [6:0]  pending_ring;
  logic [15:0] pending_tail;
  request_phase_t request_phase;
  logic        request_staged;
  logic        request_issue;
  logic        finish;
  logic [1:0]  finish_status;
  logic [7:0]  issued_target;
  logic [7:0]  queued_target;
  logic        event_room;
  logic [3:0]  settle_count;
  logic        reply_pending;
  logic [5:0]  queued;
  logic [5:0]  queued_next;
  logic [5:0]  ahead;
  logic [5:0]  ahead_next;
  logic [5:0]  ahead_sum;
  logic [3:0]  front;
  logic [3:0]  front_next;
  logic        enable_held;

  // Register the write error and the tick
  always_ff @(posedge clk) begin
    if (reset) begin
      error_valid <= 1'b0;
      tick <= 1'b0;
    end else begin
      error_valid <= write_error_valid && write_error_ring[8:7] == SLICE_CODE;
      tick <= timeout_tick;
    end
  end

  always_ff @(posedge clk) begin
    error_ring <= write_error_ring[6:0];
  end

  // Arbitrate the ring stage
  // Start frames without reset in the path to the memories. Dispatch holds
  // frame_valid low in reset, and the stage registers are reset anyway.
  assign frame_open = gap == 2'd0 & ~hold & ~skid_valid;
  assign frame_ready = ~reset & frame_open;
  assign frame_start = frame_valid & frame_open;
  assign retry_start = hold & (retry | (stage_fill & fill_held_ring == frame_held_ring)) & gap == 2'd0 & ~skid_valid;

  assign fill_request = fill_held & fill_phase == FILL_IDLE & ~(fill_held_error & event_pending);
  assign request_issue = ~request_staged & ~enable_held
                       & (request_phase == REQUEST_CHECK
                          | request_phase == REQUEST_CONFIG_BASE
                          | request_phase == REQUEST_CONFIG_PARAMETERS
                          | request_phase == REQUEST_DRAIN
                          | request_phase == REQUEST_DISABLE);

  // Check a ring for its read only while the launch register and the fetch
  // register are free, so that the check can launch the read at once
  assign prefetch_ask = prefetch_phase == PREFETCH_ASK & ~launch_valid & ~fetch_pending;

  assign issue_frame = frame_start | retry_start;
  assign issue_fill = ~issue_frame & fill_request;
  assign issue_back = ~issue_frame & ~fill_request & back_phase == BACK_ASK;
  assign issue_prefetch = ~issue_frame & ~fill_request & back_phase != BACK_ASK
                        & prefetch_ask;
  assign issue_request = ~issue_frame & ~fill_request & back_phase != BACK_ASK
                       & ~prefetch_ask & request_issue;
  assign issue_any = issue_frame | issue_fill | issue_back | issue_prefetch | issue_request;

  always_comb begin
    if (fill_request) begin
      other_ring = fill_held_ring;
    end else if (back_phase == BACK_ASK) begin
      other_ring = back_ring;
    end else if (prefetch_ask) begin
      other_ring = prefetch_ring;
    end else begin
      other_ring = pending_ring;
    end
  end

  // Take the dispatch ring straight to the memories
  assign issue_ring = frame_start ? frame_ring : (retry_start ? frame_held_ring : other_ring);

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_frame <= 1'b0;
      stage_fill <= 1'b0;
      stage_back <= 1'b0;
      stage_prefetch <= 1'b0;
      stage_request <= 1'b0;
    end else begin
      stage_frame <= issue_frame;
      stage_fill <= issue_fill;
      stage_back <= issue_back;
      stage_prefetch <= issue_prefetch;
      stage_request <= issue_request;
    end
  end

  always_ff @(posedge clk) begin
    stage_ring <= issue_ring;
  end

  assign stage_any = stage_frame | stage_fill | stage_back | stage_prefetch | stage_request;

  // Pointer register file
  rss_regfile_128x64 u_ptr_ram (
    .clk          (clk),
    .read_enable  (issue_any),
    .read_address (issue_ring),
    .read_data    (pointer_read),
    .write_enable (pointer_write),
    .write_address(stage_ring),
    .write_mask   (pointer_mask),
    .write_data   ({4{pointer_value}})
  );

  always_comb begin
    for (int f = 0; f < 4; f++) begin
      pointer_mask[16*f +: 16] = {16{pointer_fields[f]}};
    end
  end

  // Bypass the field written at the edge of the read, deciding the hit at issue
  always_ff @(posedge clk) begin
    if (reset) begin
      bypass_valid <= 1'b0;
    end else begin
      bypass_valid <= pointer_write & issue_match;
    end
  end

  always_ff @(posedge clk) begin
    bypass_fields <= pointer_fields;
    bypass_value <= pointer_value;
  end

  always_comb begin
    for (int f = 0; f < 4; f++) begin
      if (bypass_valid && bypass_fields[f]) begin
        pointer[f] = bypass_value;
      end else begin
        pointer[f] = pointer_read[16*f +: 16];
      end
    end
  end

  assign head = pointer[HEAD];
  assign fetch = pointer[FETCH];
  assign tail = pointer[TAIL];
  assign back = pointer[BACK];

  // Ring configuration
  always_comb begin
    config_enable = issue_frame | issue_fill | issue_back | issue_prefetch;
    config_write = 1'b0;
    config_address = {issue_ring, issue_frame};
    config_write_data = {request_data0[63:6], 2'b00, request_data1[3:0]};
    if (issue_request && request_phase == REQUEST_CONFIG_BASE) begin
      config_enable = 1'b1;
      config_write = 1'b1;
    end
    if (issue_request && request_phase == REQUEST_CONFIG_PARAMETERS) begin
      config_enable = 1'b1;
      config_write = 1'b1;
      config_address[0] = 1'b1;
      config_write_data = request_data1;
    end
  end

  rss_sram_256x64 u_cfg_ram (
    .clk       (clk),
    .enable    (config_enable),
    .write     (config_write),
    .address   (config_address),
    .write_data(config_write_data),
    .read_data (config_read)
  );

  // Read the ring flops at issue, so that the wide select stays out of the
  // second cycle. Writes at the same edge are merged in as the flops take them.
  assign issue_match = stage_ring == issue_ring;
  assign issue_complete = complete_write & cpl_ring == issue_ring;

  always_comb begin
    issue_state = ring_state[issue_ring];
    if (state_write && issue_match) begin
      issue_state = state_value;
    end else if (error_valid && error_ring == issue_ring && issue_state == RING_ENABLED) begin
      issue_state = RING_STOPPED;
    end
    issue_reading = reading_write && issue_match ? reading_value : ring_reading[issue_ring];
    issue_last = issue_complete ? cpl_slot : ring_last[issue_ring];
    if (issue_complete) begin
      issue_waiting = 1'b1;
    end else if (age_write && issue_match) begin
      issue_waiting = age_value != AGE_NONE;
    end else begin
      issue_waiting = ring_age[issue_ring] != AGE_NONE;
    end
  end

  always_ff @(posedge clk) begin
    stage_state <= issue_state;
    stage_reading <= issue_reading;
    stage_last <= issue_last;
    stage_waiting <= issue_waiting;
  end

  assign stage_enabled = stage_state == RING_ENABLED;

  // Decide the pointer writes at issue, so that each mask field, which loads
  // 16 macro pins, comes straight from its own register. Copy the staged kind for the ring flop writes,
  // to keep those nets out of the write enables of the 128 rings.
  assign issue_check = issue_request & request_phase == REQUEST_CHECK;

  always_ff @(posedge clk) begin
    if (reset) begin
      ring_frame <= 1'b0;
      ring_fill <= 1'b0;
      ring_prefetch <= 1'b0;
      ring_back <= 1'b0;
      ring_drain <= 1'b0;
      ring_wants_write <= 1'b0;
      ring_state_write <= 1'b0;
      enable_go <= 1'b0;
      doorbell_go <= 1'b0;
      pointer_fields <= 4'd0;
    end else begin
      pointer_fields <= {issue_back, issue_check & pending_op == REQ_DOORBELL & issue_state == RING_ENABLED,
                         issue_fill, issue_frame}
                      | {4{issue_check & pending_op == REQ_ENABLE & issue_state == RING_DISABLED}};
      enable_go <= issue_check & pending_op == REQ_ENABLE & issue_state == RING_DISABLED;
      doorbell_go <= issue_check & pending_op == REQ_DOORBELL & issue_state == RING_ENABLED;
      ring_frame <= issue_frame;
      ring_fill <= issue_fill;
      ring_prefetch <= issue_prefetch;
      ring_back <= issue_back;
      ring_drain <= issue_request & request_phase == REQUEST_DRAIN;
      ring_wants_write <= (issue_check & pending_op == REQ_ENABLE & issue_state == RING_DISABLED)
                        | (issue_check & pending_op == REQ_DOORBELL & issue_state == RING_ENABLED);
      ring_state_write <= (issue_check & pending_op == REQ_ENABLE & issue_state == RING_DISABLED)
                        | (issue_check & pending_op == REQ_DISABLE & issue_state != RING_DISABLED)
                        | (issue_request & request_phase == REQUEST_DISABLE);
    end
  end

  always_ff @(posedge clk) begin
    ring_enabled <= issue_state == RING_ENABLED;
    ring_wants_clear <= issue_prefetch | (issue_check & pending_op == REQ_ENABLE);
    ring_state_value <= {issue_check & pending_op == REQ_DISABLE, issue_check & pending_op == REQ_ENABLE};
  end

  // Count completions beyond the writeback pointer
  assign waiting_span = stage_last - back[1:0] + 2'd1;
  always_comb begin
    if (!stage_waiting) begin
      waiting_count = 3'd0;
    end else if (waiting_span == 2'd0) begin
      waiting_count = 3'd4;
    end else begin
      waiting_count = {1'b0, waiting_span};
    end
  end

  // Decide the frame
  assign ring_empty = head == tail;
  assign ring_cached = head != fetch;
  assign frame_use = stage_frame & stage_enabled & ~ring_empty & ring_cached;
  assign frame_wait = stage_frame & stage_enabled & ~ring_empty & ~ring_cached;

  // Bound the stored slots of a returned line
  assign cache_room = head[2:0] + 3'd4 - fetch[2:0];
  assign line_room = 3'd4 - {1'b0, fetch[1:0]};
  assign store_count = cache_room < line_room ? cache_room : line_room;
  assign posted = tail - fetch;
  assign tail_in_line = fill_held_bound < store_count;
  assign store_end = {1'b0, fetch[1:0]} + store_count;
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      store_slots[s] = 3'(s) >= {1'b0, fetch[1:0]} && 3'(s) < store_end;
    end
  end
  assign fill_store = stage_fill & ~fill_held_error & stage_enabled;
  assign second_needed = (store_slots[0] & store_slots[2]) | (store_slots[1] & store_slots[3]);

  // Check for the next read. After a return the ring wants one more only if
  // the line's end bounded the store ahead of head + 4 and of the tail taken
  // at the request. A doorbell since then has left the ring wanting a read.
  assign fill_more = fill_store & line_room < cache_room & fill_held_bound > line_room;
  assign frame_more = stage_frame & stage_enabled & ~stage_reading & fetch != tail;
  assign prefetch_room = fetch != tail & fetch[2:0] - head[2:0] != 3'd4;
  assign prefetch_go = stage_prefetch & stage_enabled & ~stage_reading & prefetch_room;

  // Launch the read from the stage that finds it wanted. A frame has read
  // the parameter word, so it launches only if the base register holds its
  // ring. A check or return that finds the registers busy leaves the ring
  // wanting, to be picked again. A check that finds the ring's read in
  // flight leaves the flag too, because a doorbell may have set it after
  // that read took its tail.
  assign launch_free = ~launch_valid & ~fetch_pending & queue_count != 4'(QUEUE_DEPTH);
  assign base_hit = base_valid & base_ring == stage_ring;
  assign prefetch_launch = prefetch_go & launch_free;
  assign prefetch_blocked = prefetch_go & ~launch_free;
  assign fill_launch = fill_more & launch_free;
  assign frame_launch = frame_more & launch_free & base_hit;

  // Advance head, fetch or writeback in one adder
  always_comb begin
    if (stage_frame) begin
      sum_base = head;
      sum_step = 3'd1;
    end else if (stage_fill) begin
      sum_base = fetch;
      sum_step = fill_stored;
    end else begin
      sum_base = back;
      sum_step = waiting_count;
    end
  end

  assign pointer_sum = sum_base + 16'(sum_step);

  // Address the line of the writeback pointer
  assign line_address = config_read[63:6] + {44'd0, back[15:2] & line_mask(config_read[3:0])};

  // Strobe the completed slots of a writeback
  assign back_end = {1'b0, back[1:0]} + waiting_count;
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      back_slots[s] = 3'(s) >= {1'b0, back[1:0]} && 3'(s) < back_end;
    end
  end

  // Check that a draining ring is quiet
  assign back_holds_ring = (back_phase == BACK_READ | back_pending) & back_ring == stage_ring;
  assign drain_quiet = head == pointer_sum & ~stage_reading & ~back_holds_ring;

  // Decode the staged request
  assign stage_check = stage_request & request_phase == REQUEST_CHECK;
  assign stage_parameters = stage_request & request_phase == REQUEST_CONFIG_PARAMETERS;
  assign stage_drain = stage_request & request_phase == REQUEST_DRAIN;
  assign stage_final = stage_request & request_phase == REQUEST_DISABLE;
  assign stage_disabled = stage_state == RING_DISABLED;
  assign check_configure = stage_check & pending_op == REQ_CONFIGURE;
  assign check_disable = stage_check & pending_op == REQ_DISABLE;

  // Write the pointer fields. A frame or a return always writes its field
  // and writes the old value back when it moves nothing, so that the mask,
  // which loads 16 macro pins a field, waits for no pointer check.
  assign pointer_write = pointer_fields != 4'd0;

  always_comb begin
    if (enable_go) begin
      pointer_value = 16'd0;
    end else if (doorbell_go) begin
      pointer_value = pending_tail;
    end else if (stage_frame && !frame_use) begin
      pointer_value = head;
    end else if (stage_fill && !fill_store) begin
      pointer_value = fetch;
    end else begin
      pointer_value = pointer_sum;
    end
  end

  // Write the ring flops. Each value depends only on the kind of the
  // staged operation, so that only the write enables wait for the pointers.
  assign state_write = (ring_fill & fill_held_error & ring_enabled) | ring_state_write;
  assign state_value = ring_state_value | {2{ring_fill}};
  assign wants_write = (ring_frame & frame_more & ~frame_launch)
                     | (ring_fill & fill_more & ~fill_launch)
                     | (ring_prefetch & ~prefetch_blocked & ~stage_reading) | ring_wants_write;
  assign wants_value = ~ring_wants_clear;
  assign reading_write = ring_fill | prefetch_launch | frame_launch;
  assign reading_value = ~ring_fill | fill_launch;
  assign age_write = ring_back | (ring_drain & drain_quiet & waiting_count != 3'd0);
  assign age_value = {2{~ring_back}};

  // Mark a ring whose cache holds two descriptors or fewer
  assign cache_used = fetch[2:0] - head[2:0];
  assign fill_stored = tail_in_line ? fill_held_bound : store_count;
  assign low_write = (ring_frame & frame_use) | (ring_fill & fill_store) | enable_go;
  always_comb begin
    if (ring_frame) begin
      low_value = cache_used <= 3'd3;
    end else if (ring_fill) begin
      low_value = cache_used + fill_stored <= 3'd2;
    end else begin
      low_value = 1'b1;
    end
  end

  // Finish the request
  assign finish = (stage_check & ~(check_configure & stage_disabled) & ~(check_disable & ~stage_disabled))
                | stage_parameters | stage_final;

  always_comb begin
    finish_status = STATUS_DONE;
    if (stage_check) begin
      case (pending_op)
        REQ_CONFIGURE: begin
          finish_status = STATUS_REFUSED;
        end
        REQ_ENABLE: begin
          if (!stage_disabled) begin
            finish_status = STATUS_REFUSED;
          end
        end
        REQ_DOORBELL: begin
          if (!stage_enabled) begin
            finish_status = STATUS_REFUSED;
          end
        end
        REQ_DISABLE, REQ_READ_POINTERS, REQ_READ_STATE: begin
        end
        default: begin
          finish_status = STATUS_BAD_REQUEST;
        end
      endcase
    end
  end

  // Gate the ring flops on every cycle that may write them
  assign ring_enable = reset | stage_any | cpl_valid | error_valid | tick;

  rss_clock_gate u_cg (
    .clk      (clk),
    .enable   (ring_enable),
    .scan_en  (scan_en),
    .gated_clk(ring_clk)
  );

  // Update the ring flops
  always_ff @(posedge ring_clk) begin
    if (reset) begin
      ring_state <= '0;
      ring_wants <= '0;
      ring_reading <= '0;
      ring_low <= '0;
      ring_last <= '0;
      ring_age <= '0;
      ring_failed <= '0;
    end else begin
      for (int r = 0; r < 128; r++) begin
        if (state_write && stage_ring == 7'(r)) begin
          ring_state[r] <= state_value;
        end else if (error_valid && error_ring == 7'(r) && ring_state[r] == RING_ENABLED) begin
          ring_state[r] <= RING_STOPPED;
        end

        if (wants_write && stage_ring == 7'(r)) begin
          ring_wants[r] <= wants_value;
        end

        if (reading_write && stage_ring == 7'(r)) begin
          ring_reading[r] <= reading_value;
        end

        if (low_write && stage_ring == 7'(r)) begin
          ring_low[r] <= low_value;
        end

        if (complete_write && cpl_ring == 7'(r)) begin
          ring_last[r] <= cpl_slot;
        end

        if (complete_write && cpl_ring == 7'(r) && cpl_slot == 2'd3) begin
          ring_age[r] <= AGE_WANTED;
        end else if (age_write && stage_ring == 7'(r)) begin
          ring_age[r] <= age_value;
        end else if (complete_write && cpl_ring == 7'(r) && ring_age[r] == AGE_NONE) begin
          ring_age[r] <= 2'd1;
        end else if (tick && ring_age[r] != AGE_NONE && ring_age[r] != AGE_WANTED) begin
          ring_age[r] <= ring_age[r] + 2'd1;
        end

        if (enable_go && stage_ring == 7'(r)) begin
          ring_failed[r] <= 1'b0;
        end else if (error_valid && error_ring == 7'(r)) begin
          ring_failed[r] <= 1'b1;
        end
      end
    end
  end

  // Space frame starts and hold a frame that waits for its descriptor
  always_ff @(posedge clk) begin
    if (reset) begin
      gap <= 2'd0;
      hold <= 1'b0;
      retry <= 1'b0;
      post_valid <= 1'b0;
    end else begin
      if (issue_frame) begin
        gap <= 2'd3;
      end else if (gap != 2'd0) begin
        gap <= gap - 2'd1;
      end

      if (frame_wait) begin
        hold <= 1'b1;
      end else if (retry_start) begin
        hold <= 1'b0;
      end

      if (retry_start) begin
        retry <= 1'b0;
      end else if (retry_event) begin
        retry <= 1'b1;
      end

      post_valid <= stage_frame & ~frame_wait;
    end
  end

  // Retry after a return or a state change of the held ring
  assign retry_event = (stage_fill & fill_held_ring == frame_held_ring)
                     | (stage_request & state_write)
                     | (error_valid & error_ring == frame_held_ring);

  always_ff @(posedge clk) begin
    if (frame_start) begin
      frame_held_ring <= frame_ring;
      frame_held_hash <= frame_hash;
      frame_held_user <= frame_user;
    end
  end

  always_ff @(posedge clk) begin
    if (stage_frame) begin
      post_drop <= ~frame_use;
      post_slot <= head[1:0];
      post_units <= config_read[25:16];
    end
  end

  // Descriptor cache. Each bank has its own address, so a return writes the
  // first of its slots in each bank at once, and a third or fourth slot in
  // a second cycle without a frame.
  always_comb begin
    desc_enable = 2'b00;
    desc_write = 1'b0;
    for (int b = 0; b < 2; b++) begin
      desc_address[b] = {fill_held_ring, 1'b1};
      desc_write_data[b] = {64'd0, fill_held_slot[2+b], 6'd0};
    end
    if (stage_frame) begin
      desc_enable = 2'b11;
      desc_address = {2{stage_ring, head[1]}};
    end else if (fill_store) begin
      desc_write = 1'b1;
      for (int b = 0; b < 2; b++) begin
        desc_enable[b] = store_slots[b] | store_slots[2+b];
        desc_address[b] = {fill_held_ring, ~store_slots[b]};
        if (store_slots[b]) begin
          desc_write_data[b] = {64'd0, fill_held_slot[b], 6'd0};
        end
      end
    end else if (fill_phase == FILL_SECOND) begin
      desc_enable = second_banks;
      desc_write = 1'b1;
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_desc
    rss_sram_256x128 u_ram (
      .clk       (clk),
      .enable    (desc_enable[b]),
      .write     (desc_write),
      .address   (desc_address[b]),
      .write_data(desc_write_data[b]),
      .read_data (desc_read[b])
    );
  end

  // Register the frame result. A result that finds the output full keeps
  // its buffer address in the skid register and its other fields in the
  // post and frame registers, which hold because no frame starts meanwhile.
  assign post_buffer = post_slot[0] ? desc_read[1][63:6] : desc_read[0][63:6];
  assign new_result = post_valid;
  assign result_full = result_valid & ~result_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      result_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (!result_full) begin
      result_valid <= skid_valid | new_result;
      skid_valid <= 1'b0;
    end else if (new_result) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!result_full) begin
      result_drop <= post_drop;
      result_ring <= frame_held_ring;
      result_slot <= post_slot;
      result_buffer <= skid_valid ? skid_buffer : post_buffer;
      result_units <= post_units;
      result_hash <= frame_held_hash;
      result_user <= frame_held_user;
    end
    if (new_result) begin
      skid_buffer <= post_buffer;
    end
  end

  // Count drops and read errors
  always_ff @(posedge clk) begin
    if (reset) begin
      count_drop_disabled <= 1'b0;
      count_drop_empty <= 1'b0;
      count_read_error <= 1'b0;
    end else begin
      count_drop_disabled <= stage_frame & ~stage_enabled;
      count_drop_empty <= stage_frame & stage_enabled & ring_empty;
      count_read_error <= stage_fill & fill_held_error;
    end
  end

  // Take completions into a register
  assign complete_ready = ~reset & ~cpl_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      cpl_valid <= 1'b0;
    end else if (complete_ready && complete_valid) begin
      cpl_valid <= 1'b1;
    end else if (complete_write) begin
      cpl_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (complete_ready) begin
      cpl_ring <= complete_ring;
      cpl_slot <= complete_slot;
      cpl_bytes <= complete_bytes;
      cpl_truncated <= complete_truncated;
      cpl_hash <= complete_hash;
      cpl_user <= complete_user;
    end
  end

  // Hold a completion whose line is being read out, and one that would
  // overwrite slot 0 of a line that still waits for its readout. The wait
  // flag is registered and may clear a cycle late, which only delays.
  always_ff @(posedge clk) begin
    cpl_line_wanted <= ring_age[complete_ready ? complete_ring : cpl_ring] == AGE_WANTED;
  end

  assign cpl_blocked = (back_phase == BACK_READ & back_ring == cpl_ring)
                     | (cpl_slot == 2'd0 & cpl_line_wanted);
  assign complete_write = cpl_valid & ~cpl_blocked;

  // Completion lines
  assign back_read_low = back_phase == BACK_READ & ~complete_write & ~back_low_done;
  assign back_read_high = back_phase == BACK_READ & ~complete_write & back_low_done & ~back_high_done;
  assign cpl_write = complete_write;
  assign cpl_write_data = {1'b1, 63'd0, cpl_user, 7'd0, cpl_truncated, cpl_bytes, cpl_hash};

  always_comb begin
    if (complete_write) begin
      cpl_enable = {cpl_slot[0], ~cpl_slot[0]};
      cpl_address = {cpl_ring, cpl_slot[1]};
    end else begin
      cpl_enable = {2{back_read_low | back_read_high}};
      cpl_address = {back_ring, back_low_done};
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_cpl
    rss_sram_256x128 u_ram (
      .clk       (clk),
      .enable    (cpl_enable[b]),
      .write     (cpl_write),
      .address   (cpl_address),
      .write_data(cpl_write_data),
      .read_data (cpl_read[b])
    );
  end

  // Pick a ring whose line waits for its writeback
  always_comb begin
    for (int r = 0; r < 128; r++) begin
      back_candidates[r] = ring_age[r] == AGE_WANTED;
    end
  end

  rss_slice_picker u_back_pick (
    .flags(back_candidates),
    .found(back_any),
    .index(back_pick)
  );

  // Read out the line and pass it to the issuer
  always_ff @(posedge clk) begin
    if (reset) begin
      back_phase <= BACK_IDLE;
      back_low_done <= 1'b0;
      back_high_done <= 1'b0;
      back_capture_low <= 1'b0;
      back_capture_high <= 1'b0;
      back_pending <= 1'b0;
    end else begin
      back_capture_low <= back_read_low;
      back_capture_high <= back_read_high;
      case (back_phase)
        BACK_IDLE: begin
          if (back_any && !back_pending) begin
            back_phase <= BACK_ASK;
          end
        end
        BACK_ASK: begin
          if (issue_back) begin
            back_phase <= BACK_READ;
            back_low_done <= 1'b0;
            back_high_done <= 1'b0;
          end
        end
        default: begin
          if (back_read_low) begin
            back_low_done <= 1'b1;
          end
          if (back_read_high) begin
            back_high_done <= 1'b1;
          end
          if (back_capture_high) begin
            back_phase <= BACK_IDLE;
          end
        end
      endcase
      if (back_capture_high) begin
        back_pending <= 1'b1;
      end else if (writeback_ready) begin
        back_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (back_phase == BACK_IDLE && !back_pending) begin
      back_ring <= back_pick;
    end
    if (stage_back) begin
      writeback_address <= line_address;
      writeback_slots <= back_slots;
      writeback_count <= waiting_count;
    end
    for (int b = 0; b < 2; b++) begin
      if (back_capture_low) begin
        line_slot[b] <= {cpl_read[b][63:56], cpl_read[b][48:0]};
      end
      if (back_capture_high) begin
        line_slot[2+b] <= {cpl_read[b][63:56], cpl_read[b][48:0]};
      end
    end
  end

  // Flag the line of a ring with a write error since its enable, following
  // the error while the line waits for the issuer
  always_ff @(posedge clk) begin
    writeback_error <= ring_failed[back_ring] | (error_valid & error_ring == back_ring);
  end

  assign writeback_valid = back_pending & ~reset;
  assign writeback_ring = back_ring;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      writeback_line[128*s +: 128] = {1'b1, 63'd0, line_slot[s][56:49], 7'd0, line_slot[s][48:0]};
    end
  end

  // Pick a ring that may want a descriptor read, a ring low on descriptors
  // first. Reads share the read channel, and a read of a fuller ring stores
  // fewer slots.
  always_comb begin
    for (int r = 0; r < 128; r++) begin
      prefetch_candidates[r] = ring_wants[r] & ring_state[r] == RING_ENABLED & ~ring_reading[r];
    end
  end

  assign prefetch_low = prefetch_candidates & ring_low;
  assign low_any = prefetch_low != '0;

  rss_slice_picker u_prefetch_pick (
    .flags(low_any ? prefetch_low : prefetch_candidates),
    .found(prefetch_any),
    .index(prefetch_pick)
  );

  // Check the picked ring in the ring stage
  always_ff @(posedge clk) begin
    if (reset) begin
      prefetch_phase <= PREFETCH_IDLE;
    end else begin
      case (prefetch_phase)
        PREFETCH_IDLE: begin
          if (prefetch_any && queue_count != 4'(QUEUE_DEPTH)) begin
            prefetch_phase <= PREFETCH_ASK;
          end
        end
        PREFETCH_ASK: begin
          if (issue_prefetch) begin
            prefetch_phase <= PREFETCH_CHECK;
          end
        end
        default: begin
          prefetch_phase <= PREFETCH_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (prefetch_phase == PREFETCH_IDLE) begin
      prefetch_ring <= prefetch_pick;
    end
  end

  // Keep the base of the last ring whose base word was read
  always_ff @(posedge clk) begin
    if (reset) begin
      base_valid <= 1'b0;
    end else if (config_write) begin
      base_valid <= 1'b0;
    end else if (stage_fill || stage_back || stage_prefetch) begin
      base_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (stage_fill || stage_back || stage_prefetch) begin
      base_ring <= stage_ring;
      base_address <= config_read[63:6];
      base_mask <= line_mask(config_read[3:0]);
    end
  end

  // Launch a read and address its line in the next cycle
  always_ff @(posedge clk) begin
    if (reset) begin
      launch_valid <= 1'b0;
      fetch_pending <= 1'b0;
    end else begin
      launch_valid <= prefetch_launch | fill_launch | frame_launch;
      if (launch_valid) begin
        fetch_pending <= 1'b1;
      end else if (fetch_ready) begin
        fetch_pending <= 1'b0;
      end
    end
  end

  // Bound the slots that a read may store by the tail at its request: the
  // count of posted slots from the read's first slot, saturated at 7, since
  // a store takes at most 4. A return's next read starts at the next line;
  // it is launched only when the tail lies beyond that line's start.
  assign posted_bound = posted[15:3] != 13'd0 ? 3'd7 : posted[2:0];
  assign posted_after_line = {1'b0, posted[3:0]} - {2'b0, line_room};
  assign next_line_bound = posted[15:4] != 12'd0 || posted_after_line[4:3] != 2'd0 ? 3'd7 : posted_after_line[2:0];

  always_ff @(posedge clk) begin
    launch_ring <= stage_ring;
    launch_index <= fill_launch ? fetch[15:2] + 14'd1 : fetch[15:2];
    launch_bound <= stage_fill ? next_line_bound : posted_bound;
    if (launch_valid) begin
      fetch_ring <= launch_ring;
      fetch_bound <= launch_bound;
      fetch_address <= base_address + {44'd0, launch_index & base_mask};
    end
  end

  assign fetch_valid = fetch_pending & ~reset;
  assign fetch_take = fetch_valid & fetch_ready;

  // Queue the rings of reads in flight, which return in order
  always_ff @(posedge clk) begin
    if (reset) begin
      queue_write <= 3'd0;
      queue_read <= 3'd0;
      queue_count <= 4'd0;
    end else begin
      if (fetch_take) begin
        queue_write <= queue_write + 3'd1;
      end
      queue_read <= queue_read_next;
      queue_count <= queue_count + 4'(fetch_take) - 4'(fill_take);
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_take) begin
      queue_ring[queue_write] <= fetch_ring;
      queue_bound[queue_write] <= fetch_bound;
    end
  end

  // Keep the ring at the head of the queue in a register
  assign queue_read_next = queue_read + 3'(fill_take);

  always_ff @(posedge clk) begin
    if (fetch_take && queue_write == queue_read_next) begin
      fill_ring <= fetch_ring;
      fill_bound <= fetch_bound;
    end else begin
      fill_ring <= queue_ring[queue_read_next];
      fill_bound <= queue_bound[queue_read_next];
    end
  end

  // Take a return into the fill register at once, which frees the issuer's
  // read buffer for the next return
  assign fill_ready = ~fill_held & ~reset;
  assign fill_take = fill_valid & fill_ready;

  rss_clock_gate u_fill_gate (
    .clk      (clk),
    .enable   (fill_take),
    .scan_en  (scan_en),
    .gated_clk(fill_clk)
  );

  always_ff @(posedge fill_clk) begin
    fill_held_ring <= fill_ring;
    fill_held_bound <= fill_bound;
    fill_held_error <= fill_error;
    for (int s = 0; s < 4; s++) begin
      fill_held_slot[s] <= fill_data[128*s+6 +: 58];
    end
  end

  // Store the held descriptors, a third or fourth slot in a cycle without a frame
  always_ff @(posedge clk) begin
    if (reset) begin
      fill_phase <= FILL_IDLE;
      fill_held <= 1'b0;
    end else begin
      if (fill_take) begin
        fill_held <= 1'b1;
      end
      case (fill_phase)
        FILL_IDLE: begin
          if (issue_fill) begin
            fill_phase <= FILL_STORE;
          end
        end
        FILL_STORE: begin
          if (fill_store && second_needed) begin
            fill_phase <= FILL_SECOND;
          end else begin
            fill_phase <= FILL_IDLE;
            fill_held <= 1'b0;
          end
        end
        default: begin
          if (!stage_frame) begin
            fill_phase <= FILL_IDLE;
            fill_held <= 1'b0;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (fill_phase == FILL_STORE) begin
      second_banks <= {store_slots[3] & store_slots[1], store_slots[2] & store_slots[0]};
    end
  end

  // Send a read error event
  always_ff @(posedge clk) begin
    if (reset) begin
      event_pending <= 1'b0;
    end else if (stage_fill && fill_held_error) begin
      event_pending <= 1'b1;
    end else if (slice_event_ready) begin
      event_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (stage_fill && fill_held_error) begin
      event_ring <= stage_ring;
    end
  end

  assign slice_event_valid = event_pending & ~reset;
  assign slice_event_data = {EVENT_READ_ERROR, 3'd0, SLICE_CODE, event_ring};

  // Register the request fields used in the checks. The request stays on
  // the bus until request_ready, so the copy needs no enable.
  always_ff @(posedge clk) begin
    pending_op <= request_op;
    pending_ring <= request_ring;
    pending_tail <= request_data0[15:0];
  end

  // Count the frames that dispatch holds for the slice
  assign queued_next = queued + 6'(frame_entered) - 6'(frame_start);

  // Hold an enable until every frame accepted on the receive port before it
  // has started: those queued for the slice when it takes the enable, and
  // those of the slice among the frames still ahead of dispatch then. Such a
  // frame finds the ring not Enabled and is dropped, rather than taking a
  // descriptor of the new enable. Frames reach dispatch in order, so the
  // first front frames to leave are the ones counted.
  assign ahead_sum = ahead + 6'(frame_entered & front != 4'd0);

  always_comb begin
    if (request_phase == REQUEST_IDLE && request_valid && !reply_pending) begin
      ahead_next = request_op == REQ_ENABLE ? queued_next : 6'd0;
      front_next = request_op == REQ_ENABLE ? 4'(front_count + 4'(frame_accepted) - 4'(frame_left)) : 4'd0;
    end else begin
      ahead_next = ahead_sum - 6'(frame_start & ahead_sum != 6'd0);
      front_next = front - 4'(frame_left & front != 4'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      queued <= 6'd0;
      ahead <= 6'd0;
      front <= 4'd0;
      enable_held <= 1'b0;
    end else begin
      queued <= queued_next;
      ahead <= ahead_next;
      front <= front_next;
      enable_held <= ahead_next != 6'd0 | front_next != 4'd0;
    end
  end

  // Serve configuration requests, holding the request until it is done
  always_ff @(posedge clk) begin
    if (reset) begin
      request_phase <= REQUEST_IDLE;
      request_staged <= 1'b0;
      reply_pending <= 1'b0;
    end else begin
      request_staged <= issue_request;
      reply_pending <= request_phase == REQUEST_ACCEPT;
      case (request_phase)
        REQUEST_IDLE: begin
          if (request_valid && !reply_pending) begin
            request_phase <= REQUEST_CHECK;
          end
        end
        REQUEST_CHECK: begin
          if (stage_request) begin
            if (finish) begin
              request_phase <= REQUEST_ACCEPT;
            end else if (pending_op == REQ_CONFIGURE) begin
              request_phase <= REQUEST_CONFIG_BASE;
            end else begin
              request_phase <= REQUEST_DRAIN;
            end
          end
        end
        REQUEST_CONFIG_BASE: begin
          if (stage_request) begin
            request_phase <= REQUEST_CONFIG_PARAMETERS;
          end
        end
        REQUEST_DRAIN: begin
          if (stage_request && drain_quiet && waiting_count == 3'd0) begin
            request_phase <= REQUEST_ANSWERED;
          end
        end
        REQUEST_ANSWERED: begin
          if (writeback_answered == issued_target && !event_pending) begin
            request_phase <= REQUEST_QUEUED;
          end
        end
        REQUEST_QUEUED: begin
          if (settle_count == 4'(SETTLE_CYCLES)) begin
            request_phase <= REQUEST_SENT;
          end
        end
        REQUEST_SENT: begin
          if (event_sent == queued_target) begin
            request_phase <= REQUEST_DISABLE;
          end
        end
        REQUEST_ACCEPT: begin
          request_phase <= REQUEST_IDLE;
        end
        default: begin
          if (stage_request && finish) begin
            request_phase <= REQUEST_ACCEPT;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (stage_drain) begin
      issued_target <= writeback_issued;
    end
    if (request_phase == REQUEST_QUEUED) begin
      queued_target <= event_queued;
    end
  end

  // Wait for the answered writeback's event to reach the event queue. The
  // issuer counts the response when the event enters its own output
  // register, which can be full while the queue is. Room is counted with
  // event_sent, which lags the port by a cycle and so underestimates it.
  assign event_room = 8'(event_queued - event_sent) < 8'(EVENT_DEPTH - 2);

  always_ff @(posedge clk) begin
    if (request_phase != REQUEST_QUEUED) begin
      settle_count <= 4'd0;
    end else if (event_room) begin
      settle_count <= settle_count + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (stage_request && finish) begin
      response_status <= finish_status;
      if (pending_op == REQ_READ_STATE) begin
        response_data <= {58'd0, stage_reading, waiting_count, stage_state};
      end else begin
        response_data <= pointer;
      end
    end
  end

  assign request_ready = request_phase == REQUEST_ACCEPT & ~reset;
  assign response_valid = reply_pending & ~reset;

endmodule

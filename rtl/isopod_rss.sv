// Isopod-RSS top level
module isopod_rss
  import rss_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic [511:0] rx_tdata,
  input  logic [63:0]  rx_tkeep,
  input  logic [7:0]   rx_tuser,
  input  logic         rx_tlast,
  input  logic         rx_tvalid,
  output logic         rx_tready,

  output logic [3:0]   m_axi_awid,
  output logic [63:0]  m_axi_awaddr,
  output logic [7:0]   m_axi_awlen,
  output logic [2:0]   m_axi_awsize,
  output logic [1:0]   m_axi_awburst,
  output logic         m_axi_awvalid,
  input  logic         m_axi_awready,
  output logic [511:0] m_axi_wdata,
  output logic [63:0]  m_axi_wstrb,
  output logic         m_axi_wlast,
  output logic         m_axi_wvalid,
  input  logic         m_axi_wready,
  input  logic [3:0]   m_axi_bid,
  input  logic [1:0]   m_axi_bresp,
  input  logic         m_axi_bvalid,
  output logic         m_axi_bready,
  output logic [3:0]   m_axi_arid,
  output logic [63:0]  m_axi_araddr,
  output logic [7:0]   m_axi_arlen,
  output logic [2:0]   m_axi_arsize,
  output logic [1:0]   m_axi_arburst,
  output logic         m_axi_arvalid,
  input  logic         m_axi_arready,
  input  logic [3:0]   m_axi_rid,
  input  logic [511:0] m_axi_rdata,
  input  logic [1:0]   m_axi_rresp,
  input  logic         m_axi_rlast,
  input  logic         m_axi_rvalid,
  output logic         m_axi_rready,

  input  logic [63:0]  cfg_tdata,
  input  logic         cfg_tlast,
  input  logic         cfg_tvalid,
  output logic         cfg_tready,
  output logic [63:0]  rsp_tdata,
  output logic         rsp_tlast,
  output logic         rsp_tvalid,
  input  logic         rsp_tready,

  output logic [15:0]  evt_data,
  output logic         evt_valid,
  input  logic         evt_ready,

  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  logic reset;

  // Receive to staging and extraction
  logic         rx_beat_valid;
  logic         rx_beat_ready;
  logic [511:0] rx_beat_data;
  logic         rx_beat_first;
  logic         rx_beat_last;
  logic [6:0]   rx_beat_bytes;
  logic         hdr_valid;
  logic [511:0] hdr_data;
  logic [7:0]   hdr_user;

  // Extraction to hash
  logic         tuple_valid;
  logic [287:0] tuple_data;
  logic [7:0]   tuple_user;

  // Hash to indirection
  logic         hash_valid;
  logic [31:0]  hash_value;
  logic [7:0]   hash_user;
  logic [319:0] key;
  logic         key_written;

  // Indirection to dispatch
  logic         ring_valid;
  logic [15:0]  ring_number;
  logic [31:0]  ring_hash;
  logic [7:0]   ring_user;
  logic         table_write_valid;
  logic [7:0]   table_write_index;
  logic [63:0]  table_write_data;
  logic         table_write_done;

  // Dispatch to slices
  logic [SLICES-1:0]       frame_valid;
  logic [SLICES-1:0]       frame_ready;
  logic [SLICES-1:0][6:0]  frame_ring;
  logic [SLICES-1:0][31:0] frame_hash;
  logic [SLICES-1:0][7:0]  frame_user;
  logic [SLICES-1:0]       frame_entered;
  logic                    frame_accepted;
  logic                    frame_left;
  logic [3:0]              front_count;

  // Dispatch to issuer
  logic                  order_valid;
  logic                  order_ready;
  logic [SLICE_BITS-1:0] order_slice;
  logic                  order_drop;

  // Slice to issuer, frame results
  logic [SLICES-1:0]        result_valid;
  logic [SLICES-1:0]        result_ready;
  logic [SLICES-1:0]        result_drop;
  logic [SLICES-1:0][6:0]   result_ring;
  logic [SLICES-1:0][1:0]   result_slot;
  logic [SLICES-1:0][63:6]  result_buffer;
  logic [SLICES-1:0][9:0]   result_units;
  logic [SLICES-1:0][31:0]  result_hash;
  logic [SLICES-1:0][7:0]   result_user;

  // Staging to issuer
  logic         stage_valid;
  logic         stage_ready;
  logic [511:0] stage_data;
  logic         stage_last;
  logic [6:0]   stage_bytes;

  // Issuer to slices, completions
  logic [SLICES-1:0] complete_valid;
  logic [SLICES-1:0] complete_ready;
  logic [6:0]        complete_ring;
  logic [1:0]        complete_slot;
  logic [15:0]       complete_bytes;
  logic              complete_truncated;
  logic [31:0]       complete_hash;
  logic [7:0]        complete_user;

  // Slice to issuer, writebacks
  logic [SLICES-1:0]         writeback_valid;
  logic [SLICES-1:0]         writeback_ready;
  logic [SLICES-1:0][6:0]    writeback_ring;
  logic [SLICES-1:0][63:6]   writeback_address;
  logic [SLICES-1:0][3:0]    writeback_slots;
  logic [SLICES-1:0][2:0]    writeback_count;
  logic [SLICES-1:0]         writeback_error;
  logic [SLICES-1:0][511:0]  writeback_line;
  logic [7:0]                writeback_issued;
  logic [7:0]                writeback_answered;

  // Slice to issuer, descriptor reads
  logic [SLICES-1:0]       fetch_valid;
  logic [SLICES-1:0]       fetch_ready;
  logic [SLICES-1:0][63:6] fetch_address;
  logic [SLICES-1:0]       fill_valid;
  logic [SLICES-1:0]       fill_ready;
  logic [511:0]            fill_data;
  logic                    fill_error;

  // Write errors
  logic       write_error_valid;
  logic [8:0] write_error_ring;

  // Events
  logic                    issuer_event_valid;
  logic                    issuer_event_ready;
  logic [15:0]             issuer_event_data;
  logic [SLICES-1:0]       slice_event_valid;
  logic [SLICES-1:0]       slice_event_ready;
  logic [SLICES-1:0][15:0] slice_event_data;
  logic [7:0]              event_queued;
  logic [7:0]              event_sent;

  // Configuration to slices
  logic [SLICES-1:0]       request_valid;
  logic [SLICES-1:0]       request_ready;
  logic [2:0]              request_op;
  logic [6:0]              request_ring;
  logic [63:0]             request_data0;
  logic [63:0]             request_data1;
  logic [SLICES-1:0]       response_valid;
  logic [SLICES-1:0][1:0]  response_status;
  logic [SLICES-1:0][63:0] response_data;
  logic                    timeout_tick;

  // Counters
  logic              count_frame;
  logic              count_drop_no_ring;
  logic [SLICES-1:0] count_drop_disabled;
  logic [SLICES-1:0] count_drop_empty;
  logic [SLICES-1:0] count_read_error;
  logic              count_truncated;
  logic              count_write_error;

  // Scan chains are stitched after synthesis.
  assign scan_out = '0;

  rss_reset_sync u_reset_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_mode(scan_mode),
    .reset    (reset)
  );

  // Front end
  rss_rx u_rx (
    .clk          (clk),
    .reset        (reset),
    .rx_tdata     (rx_tdata),
    .rx_tkeep     (rx_tkeep),
    .rx_tuser     (rx_tuser),
    .rx_tlast     (rx_tlast),
    .rx_tvalid    (rx_tvalid),
    .rx_tready    (rx_tready),
    .rx_beat_valid(rx_beat_valid),
    .rx_beat_ready(rx_beat_ready),
    .rx_beat_data (rx_beat_data),
    .rx_beat_first(rx_beat_first),
    .rx_beat_last (rx_beat_last),
    .rx_beat_bytes(rx_beat_bytes),
    .hdr_valid    (hdr_valid),
    .hdr_data     (hdr_data),
    .hdr_user     (hdr_user),
    .count_frame  (count_frame),
    .frame_accepted(frame_accepted)
  );

  rss_extract u_extract (
    .clk        (clk),
    .reset      (reset),
    .hdr_valid  (hdr_valid),
    .hdr_data   (hdr_data),
    .hdr_user   (hdr_user),
    .tuple_valid(tuple_valid),
    .tuple_data (tuple_data),
    .tuple_user (tuple_user)
  );

  rss_hash u_hash (
    .clk        (clk),
    .reset      (reset),
    .tuple_valid(tuple_valid),
    .tuple_data (tuple_data),
    .tuple_user (tuple_user),
    .key        (key),
    .key_written(key_written),
    .hash_valid (hash_valid),
    .hash_value (hash_value),
    .hash_user  (hash_user)
  );

  rss_indirection u_indirection (
    .clk              (clk),
    .reset            (reset),
    .hash_valid       (hash_valid),
    .hash_value       (hash_value),
    .hash_user        (hash_user),
    .table_write_valid(table_write_valid),
    .table_write_index(table_write_index),
    .table_write_data (table_write_data),
    .table_write_done (table_write_done),
    .ring_valid       (ring_valid),
    .ring_number      (ring_number),
    .ring_hash        (ring_hash),
    .ring_user        (ring_user)
  );

  rss_dispatch u_dispatch (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .ring_valid        (ring_valid),
    .ring_number       (ring_number),
    .ring_hash         (ring_hash),
    .ring_user         (ring_user),
    .frame_accepted    (frame_accepted),
    .frame_valid       (frame_valid),
    .frame_ready       (frame_ready),
    .frame_ring        (frame_ring),
    .frame_hash        (frame_hash),
    .frame_user        (frame_user),
    .frame_entered     (frame_entered),
    .frame_left        (frame_left),
    .front_count       (front_count),
    .order_valid       (order_valid),
    .order_ready       (order_ready),
    .order_slice       (order_slice),
    .order_drop        (order_drop),
    .count_drop_no_ring(count_drop_no_ring)
  );

  rss_staging u_staging (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .rx_beat_valid(rx_beat_valid),
    .rx_beat_ready(rx_beat_ready),
    .rx_beat_data (rx_beat_data),
    .rx_beat_first(rx_beat_first),
    .rx_beat_last (rx_beat_last),
    .rx_beat_bytes(rx_beat_bytes),
    .stage_valid  (stage_valid),
    .stage_ready  (stage_ready),
    .stage_data   (stage_data),
    .stage_last   (stage_last),
    .stage_bytes  (stage_bytes)
  );

  // Ring slices
  for (genvar k = 0; k < SLICES; k++) begin : g_slice
    rss_slice #(
      .SLICE_INDEX(k)
    ) u_slice (
      .clk                (clk),
      .reset              (reset),
      .scan_en            (scan_en),
      .frame_valid        (frame_valid[k]),
      .frame_ready        (frame_ready[k]),
      .frame_ring         (frame_ring[k]),
      .frame_hash         (frame_hash[k]),
      .frame_user         (frame_user[k]),
      .frame_entered      (frame_entered[k]),
      .frame_accepted     (frame_accepted),
      .frame_left         (frame_left),
      .front_count        (front_count),
      .result_valid       (result_valid[k]),
      .result_ready       (result_ready[k]),
      .result_drop        (result_drop[k]),
      .result_ring        (result_ring[k]),
      .result_slot        (result_slot[k]),
      .result_buffer      (result_buffer[k]),
      .result_units       (result_units[k]),
      .result_hash        (result_hash[k]),
      .result_user        (result_user[k]),
      .complete_valid     (complete_valid[k]),
      .complete_ready     (complete_ready[k]),
      .complete_ring      (complete_ring),
      .complete_slot      (complete_slot),
      .complete_bytes     (complete_bytes),
      .complete_truncated (complete_truncated),
      .complete_hash      (complete_hash),
      .complete_user      (complete_user),
      .writeback_valid    (writeback_valid[k]),
      .writeback_ready    (writeback_ready[k]),
      .writeback_ring     (writeback_ring[k]),
      .writeback_address  (writeback_address[k]),
      .writeback_slots    (writeback_slots[k]),
      .writeback_count    (writeback_count[k]),
      .writeback_error    (writeback_error[k]),
      .writeback_line     (writeback_line[k]),
      .writeback_issued   (writeback_issued),
      .writeback_answered (writeback_answered),
      .fetch_valid        (fetch_valid[k]),
      .fetch_ready        (fetch_ready[k]),
      .fetch_address      (fetch_address[k]),
      .fill_valid         (fill_valid[k]),
      .fill_ready         (fill_ready[k]),
      .fill_data          (fill_data),
      .fill_error         (fill_error),
      .write_error_valid  (write_error_valid),
      .write_error_ring   (write_error_ring),
      .slice_event_valid  (slice_event_valid[k]),
      .slice_event_ready  (slice_event_ready[k]),
      .slice_event_data   (slice_event_data[k]),
      .event_queued       (event_queued),
      .event_sent         (event_sent),
      .request_valid      (request_valid[k]),
      .request_ready      (request_ready[k]),
      .request_op         (request_op),
      .request_ring       (request_ring),
      .request_data0      (request_data0),
      .request_data1      (request_data1),
      .response_valid     (response_valid[k]),
      .response_status    (response_status[k]),
      .response_data      (response_data[k]),
      .timeout_tick       (timeout_tick),
      .count_drop_disabled(count_drop_disabled[k]),
      .count_drop_empty   (count_drop_empty[k]),
      .count_read_error   (count_read_error[k])
    );
  end

  // Write issuer and AXI4 master
  rss_issuer u_issuer (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .m_axi_awid        (m_axi_awid),
    .m_axi_awaddr      (m_axi_awaddr),
    .m_axi_awlen       (m_axi_awlen),
    .m_axi_awsize      (m_axi_awsize),
    .m_axi_awburst     (m_axi_awburst),
    .m_axi_awvalid     (m_axi_awvalid),
    .m_axi_awready     (m_axi_awready),
    .m_axi_wdata       (m_axi_wdata),
    .m_axi_wstrb       (m_axi_wstrb),
    .m_axi_wlast       (m_axi_wlast),
    .m_axi_wvalid      (m_axi_wvalid),
    .m_axi_wready      (m_axi_wready),
    .m_axi_bid         (m_axi_bid),
    .m_axi_bresp       (m_axi_bresp),
    .m_axi_bvalid      (m_axi_bvalid),
    .m_axi_bready      (m_axi_bready),
    .m_axi_arid        (m_axi_arid),
    .m_axi_araddr      (m_axi_araddr),
    .m_axi_arlen       (m_axi_arlen),
    .m_axi_arsize      (m_axi_arsize),
    .m_axi_arburst     (m_axi_arburst),
    .m_axi_arvalid     (m_axi_arvalid),
    .m_axi_arready     (m_axi_arready),
    .m_axi_rid         (m_axi_rid),
    .m_axi_rdata       (m_axi_rdata),
    .m_axi_rresp       (m_axi_rresp),
    .m_axi_rlast       (m_axi_rlast),
    .m_axi_rvalid      (m_axi_rvalid),
    .m_axi_rready      (m_axi_rready),
    .order_valid       (order_valid),
    .order_ready       (order_ready),
    .order_slice       (order_slice),
    .order_drop        (order_drop),
    .result_valid      (result_valid),
    .result_ready      (result_ready),
    .result_drop       (result_drop),
    .result_ring       (result_ring),
    .result_slot       (result_slot),
    .result_buffer     (result_buffer),
    .result_units      (result_units),
    .result_hash       (result_hash),
    .result_user       (result_user),
    .stage_valid       (stage_valid),
    .stage_ready       (stage_ready),
    .stage_data        (stage_data),
    .stage_last        (stage_last),
    .stage_bytes       (stage_bytes),
    .complete_valid    (complete_valid),
    .complete_ready    (complete_ready),
    .complete_ring     (complete_ring),
    .complete_slot     (complete_slot),
    .complete_bytes    (complete_bytes),
    .complete_truncated(complete_truncated),
    .complete_hash     (complete_hash),
    .complete_user     (complete_user),
    .writeback_valid   (writeback_valid),
    .writeback_ready   (writeback_ready),
    .writeback_ring    (writeback_ring),
    .writeback_address (writeback_address),
    .writeback_slots   (writeback_slots),
    .writeback_count   (writeback_count),
    .writeback_error   (writeback_error),
    .writeback_line    (writeback_line),
    .writeback_issued  (writeback_issued),
    .writeback_answered(writeback_answered),
    .fetch_valid       (fetch_valid),
    .fetch_ready       (fetch_ready),
    .fetch_address     (fetch_address),
    .fill_valid        (fill_valid),
    .fill_ready        (fill_ready),
    .fill_data         (fill_data),
    .fill_error        (fill_error),
    .write_error_valid (write_error_valid),
    .write_error_ring  (write_error_ring),
    .issuer_event_valid(issuer_event_valid),
    .issuer_event_ready(issuer_event_ready),
    .issuer_event_data (issuer_event_data),
    .count_truncated   (count_truncated),
    .count_write_error (count_write_error)
  );

  // Configuration and events
  rss_config u_config (
    .clk                (clk),
    .reset              (reset),
    .cfg_tdata          (cfg_tdata),
    .cfg_tlast          (cfg_tlast),
    .cfg_tvalid         (cfg_tvalid),
    .cfg_tready         (cfg_tready),
    .rsp_tdata          (rsp_tdata),
    .rsp_tlast          (rsp_tlast),
    .rsp_tvalid         (rsp_tvalid),
    .rsp_tready         (rsp_tready),
    .key                (key),
    .key_written        (key_written),
    .table_write_valid  (table_write_valid),
    .table_write_index  (table_write_index),
    .table_write_data   (table_write_data),
    .table_write_done   (table_write_done),
    .request_valid      (request_valid),
    .request_ready      (request_ready),
    .request_op         (request_op),
    .request_ring       (request_ring),
    .request_data0      (request_data0),
    .request_data1      (request_data1),
    .response_valid     (response_valid),
    .response_status    (response_status),
    .response_data      (response_data),
    .timeout_tick       (timeout_tick),
    .count_frame        (count_frame),
    .count_drop_no_ring (count_drop_no_ring),
    .count_drop_disabled(count_drop_disabled),
    .count_drop_empty   (count_drop_empty),
    .count_read_error   (count_read_error),
    .count_truncated    (count_truncated),
    .count_write_error  (count_write_error)
  );

  rss_events u_events (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .issuer_event_valid(issuer_event_valid),
    .issuer_event_ready(issuer_event_ready),
    .issuer_event_data (issuer_event_data),
    .slice_event_valid (slice_event_valid),
    .slice_event_ready (slice_event_ready),
    .slice_event_data  (slice_event_data),
    .event_queued      (event_queued),
    .event_sent        (event_sent),
    .evt_data          (evt_data),
    .evt_valid         (evt_valid),
    .evt_ready         (evt_ready)
  );

endmodule
